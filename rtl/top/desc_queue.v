// Device queues of staged IUs, linked through the descriptor SRAM.
module desc_queue #(
  parameter NUM_QUEUES = 64,
  parameter QUEUE_BITS = 6
) (
  input  wire                    clk,
  input  wire                    rst_n,

  // ARRIVAL ORDER
  input  wire [3:0]              arrival,

  // STAGED IUS
  input  wire [3:0]              done_valid,
  input  wire [35:0]             done_first,       // 9 bits per port
  input  wire [4*QUEUE_BITS-1:0] done_queue,
  output wire [3:0]              done_ready,

  // BLOCK LINK WRITES
  input  wire [3:0]              link_req,
  input  wire [35:0]             link_block,
  input  wire [43:0]             link_data,        // 11 bits per port
  output wire [3:0]              link_grant,

  // DEQUEUE
  output wire [NUM_QUEUES-1:0]   queue_busy,
  input  wire                    deq_req,
  input  wire [QUEUE_BITS-1:0]   deq_queue,
  output wire                    deq_ack,
  output reg                     deq_valid,
  output reg  [8:0]              deq_first,

  // REPLAY LINK READS
  input  wire                    walk_req,
  input  wire [8:0]              walk_block,
  output wire                    walk_grant,
  output wire                    walk_rvalid,

  // FREE LIST
  input  wire                    fl_req,
  input  wire                    fl_write,
  input  wire [9:0]              fl_addr,
  input  wire [10:0]             fl_wdata,
  output wire                    fl_grant,
  output wire                    fl_rvalid,

  // READ DATA, ALL CLIENTS
  output reg  [10:0]             dq_rdata,

  // COUNT
  input  wire                    iu_freed,
  output reg  [10:0]             queued_ius
);

  localparam [1:0] TAG_QUEUE = 2'd1;
  localparam [1:0] TAG_WALK  = 2'd2;
  localparam [1:0] TAG_FREE  = 2'd3;

  integer requester;
  integer queue;
  integer link;

  reg [3:0]  order [0:31];
  reg [5:0]  order_wr;
  reg [5:0]  order_rd;
  reg [3:0]  pending;

  reg        enq_valid;
  reg [QUEUE_BITS-1:0] enq_queue;
  reg [8:0]  enq_first;

  reg [8:0]  head [0:NUM_QUEUES-1];
  reg [8:0]  tail [0:NUM_QUEUES-1];
  reg [NUM_QUEUES-1:0] busy;
  reg        lock_valid;
  reg [QUEUE_BITS-1:0] lock_queue;

  reg        sram_enable;
  reg        sram_write;
  reg [9:0]  sram_addr;
  reg [10:0] sram_wdata;
  reg [1:0]  tag_issue;
  reg [1:0]  tag_access;
  reg [1:0]  tag_data;

  wire       order_empty;
  wire [3:0] pick;
  wire       take;
  wire [QUEUE_BITS-1:0] sel_queue;
  wire [8:0] sel_head;
  wire [8:0] sel_tail;
  wire       sel_busy;
  wire       deq_only;
  wire       queue_op;
  wire       queue_access;
  wire       lock_done;
  wire [31:0] sram_rdata;

  reg  [QUEUE_BITS-1:0] take_queue;
  reg  [8:0]  take_first;
  reg         mux_enable;
  reg         mux_write;
  reg  [9:0]  mux_addr;
  reg  [10:0] mux_wdata;
  reg  [1:0]  mux_tag;

  // ARRIVAL ORDER
  // One entry per cycle with arrivals, ports in the entry served lowest first.
  assign order_empty = (order_wr == order_rd);

  always @(posedge clk) begin
    if (|arrival) begin
      order[order_wr[4:0]] <= arrival;
    end
  end

  assign pick[0] = pending[0];
  assign pick[1] = pending[1] && !pending[0];
  assign pick[2] = pending[2] && !(|pending[1:0]);
  assign pick[3] = pending[3] && !(|pending[2:0]);

  assign done_ready = pick & done_valid;
  assign take       = |done_ready;

  always @(*) begin
    take_queue = {QUEUE_BITS{1'b0}};
    take_first = 9'd0;
    for (requester = 0; requester < 4; requester = requester + 1) begin
      if (pick[requester]) begin
        take_queue = done_queue[requester*QUEUE_BITS +: QUEUE_BITS];
        take_first = done_first[requester*9 +: 9];
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_wr  <= 6'd0;
      order_rd  <= 6'd0;
      pending   <= 4'd0;
      enq_valid <= 1'b0;
      enq_queue <= {QUEUE_BITS{1'b0}};
      enq_first <= 9'd0;
    end else begin
      if (|arrival) begin
        order_wr <= order_wr + 6'd1;
      end
      if (pending == 4'd0) begin
        if (!order_empty) begin
          pending  <= order[order_rd[4:0]];
          order_rd <= order_rd + 6'd1;
        end
      end else if (take) begin
        pending <= pending & ~pick;
      end
      enq_valid <= take;
      enq_queue <= take_queue;
      enq_first <= take_first;
    end
  end

  // QUEUE OPERATION
  // An enqueue or a dequeue owns the SRAM in its cycle, whether or not it needs it.
  assign deq_ack   = deq_req && !enq_valid && !lock_valid;
  assign deq_only  = !enq_valid;
  assign queue_op  = enq_valid || deq_ack;
  assign sel_queue = enq_valid ? enq_queue : deq_queue;
  assign sel_head  = head[sel_queue];
  assign sel_tail  = tail[sel_queue];
  assign sel_busy  = busy[sel_queue];
  assign queue_access = enq_valid ? sel_busy : (sel_head != sel_tail);
  assign lock_done = (tag_data == TAG_QUEUE);
  assign queue_busy = busy;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= {NUM_QUEUES{1'b0}};
      lock_valid <= 1'b0;
      lock_queue <= {QUEUE_BITS{1'b0}};
      deq_valid  <= 1'b0;
      deq_first  <= 9'd0;
      for (queue = 0; queue < NUM_QUEUES; queue = queue + 1) begin
        head[queue] <= 9'd0;
        tail[queue] <= 9'd0;
      end
    end else begin
      deq_valid <= deq_ack;
      if (deq_ack) begin
        deq_first <= sel_head;
        if (sel_head == sel_tail) begin
          busy[deq_queue] <= 1'b0;
        end else begin
          lock_valid <= 1'b1;
          lock_queue <= deq_queue;
        end
      end
      if (enq_valid) begin
        tail[enq_queue] <= enq_first;
        if (!sel_busy) begin
          head[enq_queue] <= enq_first;
          busy[enq_queue] <= 1'b1;
        end
      end
      if (lock_done) begin
        head[lock_queue] <= dq_rdata[8:0];
        lock_valid       <= 1'b0;
      end
    end
  end

  // SRAM ARBITER
  assign walk_grant    = walk_req && !queue_op;
  assign link_grant[0] = link_req[0] && !queue_op && !walk_req;
  assign link_grant[1] = link_req[1] && !queue_op && !walk_req && !link_req[0];
  assign link_grant[2] = link_req[2] && !queue_op && !walk_req && !(|link_req[1:0]);
  assign link_grant[3] = link_req[3] && !queue_op && !walk_req && !(|link_req[2:0]);
  assign fl_grant      = fl_req && !queue_op && !walk_req && !(|link_req);

  always @(*) begin
    mux_enable = 1'b0;
    mux_write  = 1'b0;
    mux_addr   = 10'd0;
    mux_wdata  = 11'd0;
    mux_tag    = 2'd0;
    if (queue_op) begin
      mux_enable = queue_access;
      mux_write  = enq_valid;
      mux_addr   = {1'b0, enq_valid ? sel_tail : sel_head};
      mux_wdata  = {2'b00, enq_first};
      mux_tag    = (deq_only && queue_access) ? TAG_QUEUE : 2'd0;
    end else if (walk_req) begin
      mux_enable = 1'b1;
      mux_addr   = {1'b1, walk_block};
      mux_tag    = TAG_WALK;
    end else if (|link_req) begin
      mux_enable = 1'b1;
      mux_write  = 1'b1;
      for (link = 3; link >= 0; link = link - 1) begin
        if (link_req[link]) begin
          mux_addr  = {1'b1, link_block[link*9 +: 9]};
          mux_wdata = link_data[link*11 +: 11];
        end
      end
    end else if (fl_req) begin
      mux_enable = 1'b1;
      mux_write  = fl_write;
      mux_addr   = fl_addr;
      mux_wdata  = fl_wdata;
      mux_tag    = fl_write ? 2'd0 : TAG_FREE;
    end
  end

  // DESCRIPTOR SRAM
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
      sram_addr   <= 10'd0;
      sram_wdata  <= 11'd0;
      tag_issue   <= 2'd0;
      tag_access  <= 2'd0;
      tag_data    <= 2'd0;
      dq_rdata    <= 11'd0;
    end else begin
      sram_enable <= mux_enable;
      sram_write  <= mux_write;
      sram_addr   <= mux_addr;
      sram_wdata  <= mux_wdata;
      tag_issue   <= mux_tag;
      tag_access  <= tag_issue;
      tag_data    <= tag_access;
      dq_rdata    <= sram_rdata[10:0];
    end
  end

  sram_1024x32 u_descq (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  ({21'd0, sram_wdata}),
    .rdata  (sram_rdata)
  );

  assign walk_rvalid = (tag_data == TAG_WALK);
  assign fl_rvalid   = (tag_data == TAG_FREE);

  // COUNT
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_ius <= 11'd0;
    end else begin
      queued_ius <= queued_ius + {10'd0, enq_valid} - {10'd0, iu_freed};
    end
  end

endmodule
