// Transmit side of the port: return queue, status slot, framer and TX cluster.
module port_tx (
  input  wire        core_clk,
  input  wire        core_rst_n,

  // PORT CONTROL
  input  wire [1:0]  tx_mode,
  input  wire        link_up,
  input  wire        rrdy_due,
  input  wire        tx_credit_ok,
  input  wire        lr_valid,
  input  wire [7:0]  lr_pair,
  input  wire [2:0]  lr_code,
  input  wire [7:0]  lr_seq,
  output wire        lr_ready,
  input  wire [95:0] lp_s_id,
  input  wire [95:0] lp_d_id,
  output wire        rrdy_sent,
  output wire        frame_sent,
  output wire        frame_waiting,
  output wire        slot_held,
  output wire        ev_frame_tx,
  output wire        ev_ret_dropped,

  // RETURNS FROM THE TOP
  input  wire        rsp_note_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [31:0] rsp_note_data,     // pair and length are used
  // verilator lint_on UNUSEDSIGNAL
  output reg         rsp_rd_req,
  input  wire        rsp_rd_valid,
  input  wire [31:0] rsp_rd_data,
  // verilator lint_off UNUSEDSIGNAL
  input  wire        rsp_rd_last,       // the note gives the length
  // verilator lint_on UNUSEDSIGNAL
  output reg         rsp_rd_credit,
  input  wire        rsp_slot_req,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [7:0]  rsp_slot_pair,     // the status header carries the pair
  // verilator lint_on UNUSEDSIGNAL
  output reg         rsp_slot_flag,
  input  wire        rsp_sts_valid,
  input  wire [31:0] rsp_sts_data,
  input  wire        rsp_sts_last,

  // LINK
  output wire        tx_clk,
  output wire [19:0] tx_data
);

  // BOUNDARY REGISTERS
  reg        note_valid;
  reg [7:0]  note_pair;
  reg [9:0]  note_length;
  reg        rd_valid;
  reg [31:0] rd_data;
  reg        slot_req;
  reg        sts_valid;
  reg [31:0] sts_data;
  reg        sts_last;

  wire       rd_req;
  wire       rd_credit;
  wire       slot_flag;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      note_valid    <= 1'b0;
      note_pair     <= 8'd0;
      note_length   <= 10'd0;
      rd_valid      <= 1'b0;
      rd_data       <= 32'd0;
      slot_req      <= 1'b0;
      sts_valid     <= 1'b0;
      sts_data      <= 32'd0;
      sts_last      <= 1'b0;
      rsp_rd_req    <= 1'b0;
      rsp_rd_credit <= 1'b0;
      rsp_slot_flag <= 1'b0;
    end else begin
      note_valid    <= rsp_note_valid;
      note_pair     <= rsp_note_data[27:20];
      note_length   <= rsp_note_data[9:0];
      rd_valid      <= rsp_rd_valid;
      rd_data       <= rsp_rd_data;
      slot_req      <= rsp_slot_req;
      sts_valid     <= rsp_sts_valid;
      sts_data      <= rsp_sts_data;
      sts_last      <= rsp_sts_last;
      rsp_rd_req    <= rd_req;
      rsp_rd_credit <= rd_credit;
      rsp_slot_flag <= slot_flag;
    end
  end

  // RETURN QUEUE AND SLOT
  wire        head_valid;
  wire        head_read;
  wire [7:0]  head_pair;
  wire [10:0] head_info;
  wire        head_pop;
  wire        head_drop;
  wire        slot_waiting;
  wire        status_drop;
  wire        slot_ready;
  wire        status_header;
  wire        status_dropped;
  wire        status_start;
  wire        status_pending;
  wire        status_in_frame;

  ret_queue u_ret_queue (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .link_up         (link_up),
    .tx_credit_ok    (tx_credit_ok),
    .lr_valid        (lr_valid),
    .lr_pair         (lr_pair),
    .lr_code         (lr_code),
    .lr_seq          (lr_seq),
    .lr_ready        (lr_ready),
    .note_valid      (note_valid),
    .note_pair       (note_pair),
    .note_length     (note_length),
    .head_valid      (head_valid),
    .head_read       (head_read),
    .head_pair       (head_pair),
    .head_info       (head_info),
    .head_pop        (head_pop),
    .head_drop       (head_drop),
    .slot_req        (slot_req),
    .slot_flag       (slot_flag),
    .slot_held       (slot_held),
    .slot_waiting    (slot_waiting),
    .status_drop     (status_drop),
    .slot_ready      (slot_ready),
    .status_header   (status_header),
    .status_dropped  (status_dropped),
    .status_start    (status_start),
    .status_pending  (status_pending),
    .status_in_frame (status_in_frame),
    .ev_ret_dropped  (ev_ret_dropped)
  );

  // FRAMER
  wire [19:0] pair;

  tx_framer u_framer (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tx_mode         (tx_mode),
    .link_up         (link_up),
    .rrdy_due        (rrdy_due),
    .tx_credit_ok    (tx_credit_ok),
    .lp_s_id         (lp_s_id),
    .lp_d_id         (lp_d_id),
    .rrdy_sent       (rrdy_sent),
    .frame_sent      (frame_sent),
    .frame_waiting   (frame_waiting),
    .ev_frame_tx     (ev_frame_tx),
    .head_valid      (head_valid),
    .head_read       (head_read),
    .head_pair       (head_pair),
    .head_info       (head_info),
    .head_pop        (head_pop),
    .head_drop       (head_drop),
    .hold_start      (slot_waiting | slot_held),
    .slot_waiting    (slot_waiting),
    .slot_held       (slot_held),
    .status_drop     (status_drop),
    .slot_ready      (slot_ready),
    .status_header   (status_header),
    .status_dropped  (status_dropped),
    .status_start    (status_start),
    .status_pending  (status_pending),
    .status_in_frame (status_in_frame),
    .rd_req          (rd_req),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_credit       (rd_credit),
    .sts_valid       (sts_valid),
    .sts_data        (sts_data),
    .sts_last        (sts_last),
    .pair_out        (pair)
  );

  // TX CLUSTER
  tx_cluster u_tx_cluster (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .pair_in    (pair),
    .tx_clk     (tx_clk),
    .tx_data    (tx_data)
  );

endmodule
