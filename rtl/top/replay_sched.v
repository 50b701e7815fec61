// Round-robin choice of the next device queue to replay.
module replay_sched #(
  parameter NUM_QUEUES = 64,
  parameter QUEUE_BITS = 6
) (
  input  wire                  clk,
  input  wire                  rst_n,

  input  wire [NUM_QUEUES-1:0] queue_busy,
  input  wire                  room,         // the engine can take another IU

  output wire                  deq_req,
  output wire [QUEUE_BITS-1:0] deq_queue,
  input  wire                  deq_ack
);

  localparam WIDTH  = 2 * NUM_QUEUES;
  localparam GROUPS = WIDTH / 16;

  integer g;
  integer i;

  reg [QUEUE_BITS-1:0] turn;
  reg                  pick_valid;
  reg [QUEUE_BITS-1:0] pick_queue;

  reg [WIDTH-1:0]      search;
  reg [GROUPS-1:0]     group_any;
  reg [3:0]            group_index [0:GROUPS-1];
  reg [QUEUE_BITS-4:0] pick_group;
  reg [QUEUE_BITS:0]   first;

  // FIRST BUSY QUEUE FROM THE TURN
  // The upper copy of the vector wraps the search around past the last queue.
  always @(*) begin
    search = {queue_busy, queue_busy & ({NUM_QUEUES{1'b1}} << turn)};
    for (g = 0; g < GROUPS; g = g + 1) begin
      group_any[g]   = |search[g*16 +: 16];
      group_index[g] = 4'd0;
      for (i = 15; i >= 0; i = i - 1) begin
        if (search[g*16 + i]) begin
          group_index[g] = i[3:0];
        end
      end
    end
    pick_group = {(QUEUE_BITS-3){1'b0}};
    for (g = GROUPS - 1; g >= 0; g = g - 1) begin
      if (group_any[g]) begin
        pick_group = g[QUEUE_BITS-4:0];
      end
    end
    first = {pick_group, group_index[pick_group]};
  end

  // The choice is registered, and dropped for a cycle after each dequeue because it was
  // made on the busy flags from before.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn       <= {QUEUE_BITS{1'b0}};
      pick_valid <= 1'b0;
      pick_queue <= {QUEUE_BITS{1'b0}};
    end else begin
      pick_valid <= (|queue_busy) && !deq_ack;
      pick_queue <= first[QUEUE_BITS-1:0];
      if (deq_ack) begin
        turn <= deq_queue + {{(QUEUE_BITS-1){1'b0}}, 1'b1};
      end
    end
  end

  assign deq_req   = pick_valid && room;
  assign deq_queue = pick_queue;

endmodule
