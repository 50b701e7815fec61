// Staging block free list with command reservations.
module free_list (
  input  wire        clk,
  input  wire        rst_n,

  // COMMAND BLOCKS
  input  wire [3:0]  block_req,
  output wire [3:0]  block_grant,
  output wire [8:0]  block_num,

  // COMMAND RESERVATIONS
  input  wire [3:0]  iu_end,            // an IU of the port is staged
  input  wire [19:0] iu_blocks,         // its block count, 5 bits per port
  output reg  [3:0]  resv_grant,

  // FREED IUS
  input  wire        free_valid,
  input  wire [8:0]  free_first,
  input  wire [8:0]  free_last,
  input  wire [4:0]  free_count,
  output wire        free_ready,

  // DESCRIPTOR SRAM
  output reg         dq_req,
  output reg         dq_write,
  output reg  [9:0]  dq_addr,
  output reg  [10:0] dq_wdata,
  input  wire        dq_grant,
  input  wire        dq_rvalid,
  input  wire [10:0] dq_rdata,

  // REGISTERS
  output reg  [9:0]  free_blocks,
  output wire [7:0]  reservations
);

  // Blocks 0 to 135 are set aside for read data, two frame slots of 17 blocks per port at fixed
  // places, so they never enter the list. They count as free in free_blocks.
  localparam [8:0] READ_BLOCKS = 9'd136;
  localparam [9:0] CMD_BLOCKS  = 10'd376;
  localparam [9:0] FRESH_END   = 10'd512;
  localparam [9:0] RESV_SIZE   = 10'd17;

  integer i;
  integer port;
  integer turn_base;

  reg [8:0]  ready_block [0:3];
  reg [2:0]  ready_wr;
  reg [2:0]  ready_rd;
  reg [9:0]  fresh;
  reg [8:0]  list_head;
  reg [8:0]  list_tail;
  reg [9:0]  list_count;
  reg        head_wait;

  reg [9:0]  pool;
  reg [1:0]  resv [0:3];
  reg [1:0]  resv_turn;
  reg [3:0]  end_seen;
  reg [19:0] end_blocks;

  wire [2:0] ready_level;
  wire       ready_empty;
  wire       ready_room;
  wire [3:0] port_pick;
  wire       take;
  wire       append;
  wire       append_empty;
  wire       push_fresh;
  wire       pop_list;
  wire       pop_read;
  wire       push;
  wire [8:0] push_block;

  reg  [3:0] want;
  reg  [3:0] resv_pick;
  reg  [4:0] returned [0:3];
  reg  [6:0] return_sum;
  reg  [6:0] pool_gain;                 // blocks freed or returned in the cycle before
  wire [4:0] freed;

  // READY BLOCKS
  assign ready_level = ready_wr - ready_rd;
  assign ready_empty = (ready_level == 3'd0);
  assign ready_room  = (ready_level != 3'd4);

  assign port_pick[0] = block_req[0];
  assign port_pick[1] = block_req[1] && !block_req[0];
  assign port_pick[2] = block_req[2] && !(|block_req[1:0]);
  assign port_pick[3] = block_req[3] && !(|block_req[2:0]);

  assign take        = (|block_req) && !ready_empty;
  assign block_grant = port_pick & {4{!ready_empty}};
  assign block_num   = ready_block[ready_rd[1:0]];

  // LIST OPERATIONS
  // A pop of the only block needs no read. Otherwise the new head comes back from the
  // SRAM, and no second pop starts until it has.
  assign append_empty = free_valid && (list_count == 10'd0);
  assign append       = free_valid && ((list_count == 10'd0) || !dq_req);
  assign free_ready   = append;
  assign push_fresh   = ready_room && (fresh != FRESH_END);
  assign pop_list     = ready_room && (fresh == FRESH_END) && !free_valid && !head_wait &&
                        (list_count != 10'd0) && ((list_count == 10'd1) || !dq_req);
  assign pop_read     = pop_list && (list_count != 10'd1);
  assign push         = push_fresh || pop_list;
  assign push_block   = push_fresh ? fresh[8:0] : list_head;

  always @(posedge clk) begin
    if (push) begin
      ready_block[ready_wr[1:0]] <= push_block;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_wr   <= 3'd0;
      ready_rd   <= 3'd0;
      fresh      <= {1'b0, READ_BLOCKS};
      list_head  <= 9'd0;
      list_tail  <= 9'd0;
      list_count <= 10'd0;
      head_wait  <= 1'b0;
      dq_req     <= 1'b0;
      dq_write   <= 1'b0;
      dq_addr    <= 10'd0;
      dq_wdata   <= 11'd0;
    end else begin
      if (push) begin
        ready_wr <= ready_wr + 3'd1;
      end
      if (take) begin
        ready_rd <= ready_rd + 3'd1;
      end
      if (push_fresh) begin
        fresh <= fresh + 10'd1;
      end
      if (dq_grant) begin
        dq_req <= 1'b0;
      end
      if (dq_rvalid) begin
        list_head <= dq_rdata[8:0];
        head_wait <= 1'b0;
      end

      // append a freed chain
      if (append_empty) begin
        list_head  <= free_first;
        list_tail  <= free_last;
        list_count <= {5'd0, free_count};
      end else if (append) begin
        list_tail  <= free_last;
        list_count <= list_count + {5'd0, free_count};
        dq_req     <= 1'b1;
        dq_write   <= 1'b1;
        dq_addr    <= {1'b1, list_tail};
        dq_wdata   <= {2'b00, free_first};
      end

      // pop the head
      if (pop_list) begin
        list_count <= list_count - 10'd1;
      end
      if (pop_read) begin
        head_wait <= 1'b1;
        dq_req    <= 1'b1;
        dq_write  <= 1'b0;
        dq_addr   <= {1'b1, list_head};
      end
    end
  end

  // RESERVATIONS
  always @(*) begin
    turn_base = {30'd0, resv_turn};
    for (i = 0; i < 4; i = i + 1) begin
      want[i] = (resv[i] != 2'd3);
    end
    resv_pick = 4'd0;
    for (i = 3; i >= 0; i = i - 1) begin
      if (want[(turn_base + i) % 4]) begin
        resv_pick = 4'd0;
        resv_pick[(turn_base + i) % 4] = 1'b1;
      end
    end
    if (pool < RESV_SIZE) begin
      resv_pick = 4'd0;
    end
    for (i = 0; i < 4; i = i + 1) begin
      returned[i] = end_seen[i] ? RESV_SIZE[4:0] - end_blocks[i*5 +: 5] : 5'd0;
    end
    return_sum = ({2'b00, returned[0]} + {2'b00, returned[1]}) +
                 ({2'b00, returned[2]} + {2'b00, returned[3]});
  end

  assign freed = append ? free_count : 5'd0;

  // Freed and returned blocks reach the pool a cycle late, through pool_gain, to keep the free
  // pointer's mux off the pool's adder. A late gain only holds the pool below the command
  // blocks that are really unreserved, so a reservation is never granted without its blocks.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool       <= CMD_BLOCKS;
      resv_turn  <= 2'd0;
      resv_grant <= 4'd0;
      end_seen   <= 4'd0;
      end_blocks <= 20'd0;
      pool_gain  <= 7'd0;
      for (port = 0; port < 4; port = port + 1) begin
        resv[port] <= 2'd0;
      end
    end else begin
      end_seen   <= iu_end;
      end_blocks <= iu_blocks;
      resv_grant <= resv_pick;
      pool_gain  <= return_sum + {2'b00, freed};
      pool       <= pool + {3'd0, pool_gain} - ((|resv_pick) ? RESV_SIZE : 10'd0);
      if (|resv_pick) begin
        resv_turn <= resv_turn + 2'd1;
      end
      for (port = 0; port < 4; port = port + 1) begin
        resv[port] <= resv[port] + {1'b0, resv_pick[port]} - {1'b0, end_seen[port]};
      end
    end
  end

  assign reservations = {resv[3], resv[2], resv[1], resv[0]};

  // FREE COUNT
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_blocks <= 10'd512;
    end else begin
      free_blocks <= free_blocks
                   + {5'd0, freed}
                   - {9'd0, take};
    end
  end

endmodule
