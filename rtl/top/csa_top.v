// Four-port FICON channel speed adapter: port partitions, staging, device queues, replay and returns.
module csa_top #(
  parameter NUM_QUEUES = 32
) (
  // LINKS, WEST EDGE
  input  wire        rx_clk0,
  input  wire [19:0] rx_data0,
  input  wire        rx_rst_n0,
  output wire        tx_clk0,
  output wire [19:0] tx_data0,
  input  wire        rx_clk1,
  input  wire [19:0] rx_data1,
  input  wire        rx_rst_n1,
  output wire        tx_clk1,
  output wire [19:0] tx_data1,
  input  wire        rx_clk2,
  input  wire [19:0] rx_data2,
  input  wire        rx_rst_n2,
  output wire        tx_clk2,
  output wire [19:0] tx_data2,
  input  wire        rx_clk3,
  input  wire [19:0] rx_data3,
  input  wire        rx_rst_n3,
  output wire        tx_clk3,
  output wire [19:0] tx_data3,

  // FABRIC, EAST EDGE
  input  wire        hclk,
  input  wire        hresetn,
  output wire        rpl_valid,
  input  wire        rpl_ready,
  output wire [31:0] rpl_data,
  output wire        rpl_last,
  input  wire        sts_valid,
  output wire        sts_ready,
  input  wire [31:0] sts_data,
  input  wire        ahb_hsel,
  input  wire [11:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,
  output wire [31:0] ahb_hrdata,
  output wire        ahb_irq,

  // CORE CLOCK, RESET AND SCAN, SOUTH EDGE
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [39:0] scan_in,
  output wire [39:0] scan_out
);


  // CLOCK DOMAIN STATE
  wire         core_rst_n_int;
  wire         core_up;
  wire [3:0]   core_rx_up;
  wire         core_reset_done;
  wire         hclk_rst_n_int;
  wire         hclk_up;
  wire         hclk_running;
  wire         hclk_reset_done;
  wire         core_open;
  wire         core_flush;
  wire         core_seen_down;
  wire         hclk_open;
  wire         hclk_flush;
  wire         hclk_seen_down;
  wire         ahb_rst_n;
  wire [3:0]   rx_core_ack;

  // PARTITION SIGNALS
  wire [3:0]   cmd_valid;
  wire [127:0] cmd_data;
  wire [3:0]   cmd_last;
  wire [3:0]   cmd_credit;
  wire [3:0]   cmd_resv_grant;
  wire [3:0]   note_valid;
  wire [31:0]  note_data;
  wire [3:0]   port_rd_req;
  wire [3:0]   rd_valid;
  wire [127:0] rd_data;
  wire [3:0]   rd_last;
  wire [3:0]   port_rd_credit;
  wire [3:0]   slot_req;
  wire [31:0]  slot_pair;
  wire [3:0]   port_slot_flag;
  wire [3:0]   port_sts_valid;
  wire [31:0]  port_sts_data;
  wire         port_sts_last;
  wire [3:0]   reg_valid;
  wire         reg_write;
  wire [5:0]   reg_addr;
  wire [31:0]  reg_wdata;
  wire [3:0]   port_reg_ack;
  wire [127:0] port_reg_rdata;

  // Top side of the partition outputs
  reg  [3:0]   rd_req_q;
  reg  [3:0]   rd_credit_q;
  reg  [3:0]   slot_flag_q;
  reg  [3:0]   reg_ack_q;
  reg  [127:0] reg_rdata_q;

  // STAGING INTERFACE
  wire         rw_req;
  wire [12:0]  rw_addr;
  wire [63:0]  rw_wdata;
  wire         rw_grant;
  wire         rr_req;
  wire [12:0]  rr_addr;
  wire         rr_grant;
  wire         rr_rvalid;
  wire [63:0]  rr_rdata;
  wire [9:0]   free_blocks;
  wire [10:0]  queued_ius;
  wire [7:0]   reservations;
  wire         rpl_enable;
  wire         rpl_iu_done;

  // RETURN PATH
  wire         ret_wr_en;
  wire [33:0]  ret_wr_data;
  wire         ret_wr_full;
  wire [4:0]   ret_wr_level;
  wire         ret_rd_en;
  wire [33:0]  ret_rd_data;
  wire         ret_rd_empty;
  wire [4:0]   ret_rd_level;
  wire         ret_rd_flush;
  wire         ret_wr_flush;
  wire         ret_wr_open;
  wire         ret_kept_hclk;
  reg          ret_kept;
  wire         sts_wr_en;
  wire [32:0]  sts_wr_data;
  wire         sts_wr_full;
  wire [3:0]   sts_wr_level;
  wire         sts_rd_en;
  wire [32:0]  sts_rd_data;
  wire         sts_rd_empty;
  wire [3:0]   sts_taken;
  wire [3:0]   sts_sent;
  wire         sts_closed;
  wire [3:0]   slot_flag_back;
  wire         malformed;
  wire         sts_iu;

  // REGISTERS
  wire         top_write;
  wire [5:0]   top_addr;
  wire [31:0]  top_wdata;
  wire [31:0]  top_rdata;
  wire         bridge_start;
  wire [9:0]   bridge_addr;
  wire         bridge_write;
  wire [31:0]  bridge_wdata;
  wire         bridge_open;
  wire         bridge_idle;
  wire         bridge_done;
  wire [31:0]  bridge_rdata;
  wire         core_req;
  wire [9:0]   core_addr;
  wire         core_write;
  wire [31:0]  core_wdata;
  wire         core_done;
  wire [31:0]  core_rdata;

  assign scan_out = 40'd0;

  // RESETS AND CROSSING GUARDS
  reset_ctrl #(.PEERS(5)) u_core_reset (
    .clk        (core_clk),
    .rst_pin_n  (core_rst_n),
    .test_mode  (test_mode),
    .peer_ack   ({hclk_seen_down, rx_core_ack}),
    .rst_n      (core_rst_n_int),
    .up         ({core_up, core_rx_up}),
    .running    (),
    .reset_done (core_reset_done)
  );

  reset_ctrl #(.PEERS(1)) u_hclk_reset (
    .clk        (hclk),
    .rst_pin_n  (hresetn),
    .test_mode  (test_mode),
    .peer_ack   (core_seen_down),
    .rst_n      (hclk_rst_n_int),
    .up         (hclk_up),
    .running    (hclk_running),
    .reset_done (hclk_reset_done)
  );

  xdom_guard u_core_guard (
    .clk           (core_clk),
    .own_up        (core_up),
    .peer_up_raw   (hclk_up),
    .peer_ack_raw  (hclk_seen_down),
    .peer_done_raw (hclk_reset_done),
    .open          (core_open),
    .flush         (core_flush),
    .seen_down     (core_seen_down)
  );

  xdom_guard u_hclk_guard (
    .clk           (hclk),
    .own_up        (hclk_up),
    .peer_up_raw   (core_up),
    .peer_ack_raw  (core_seen_down),
    .peer_done_raw (core_reset_done),
    .open          (hclk_open),
    .flush         (hclk_flush),
    .seen_down     (hclk_seen_down)
  );

  // PORT PARTITIONS
  csa_port u_port0 (
    .rx_clk         (rx_clk0),
    .rx_data        (rx_data0),
    .rx_rst_n       (rx_rst_n0),
    .tx_clk         (tx_clk0),
    .tx_data        (tx_data0),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_int),
    .core_up        (core_rx_up[0]),
    .rx_core_ack    (rx_core_ack[0]),
    .port_id        (2'd0),
    .cmd_valid      (cmd_valid[0]),
    .cmd_data       (cmd_data[31:0]),
    .cmd_last       (cmd_last[0]),
    .cmd_credit     (cmd_credit[0]),
    .cmd_resv_grant (cmd_resv_grant[0]),
    .rsp_note_valid (note_valid[0]),
    .rsp_note_data  (note_data),
    .rsp_rd_req     (port_rd_req[0]),
    .rsp_rd_valid   (rd_valid[0]),
    .rsp_rd_data    (rd_data[31:0]),
    .rsp_rd_last    (rd_last[0]),
    .rsp_rd_credit  (port_rd_credit[0]),
    .rsp_slot_req   (slot_req[0]),
    .rsp_slot_pair  (slot_pair[7:0]),
    .rsp_slot_flag  (port_slot_flag[0]),
    .rsp_sts_valid  (port_sts_valid[0]),
    .rsp_sts_data   (port_sts_data),
    .rsp_sts_last   (port_sts_last),
    .reg_valid      (reg_valid[0]),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (port_reg_ack[0]),
    .reg_rdata      (port_reg_rdata[31:0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  csa_port u_port1 (
    .rx_clk         (rx_clk1),
    .rx_data        (rx_data1),
    .rx_rst_n       (rx_rst_n1),
    .tx_clk         (tx_clk1),
    .tx_data        (tx_data1),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_int),
    .core_up        (core_rx_up[1]),
    .rx_core_ack    (rx_core_ack[1]),
    .port_id        (2'd1),
    .cmd_valid      (cmd_valid[1]),
    .cmd_data       (cmd_data[63:32]),
    .cmd_last       (cmd_last[1]),
    .cmd_credit     (cmd_credit[1]),
    .cmd_resv_grant (cmd_resv_grant[1]),
    .rsp_note_valid (note_valid[1]),
    .rsp_note_data  (note_data),
    .rsp_rd_req     (port_rd_req[1]),
    .rsp_rd_valid   (rd_valid[1]),
    .rsp_rd_data    (rd_data[63:32]),
    .rsp_rd_last    (rd_last[1]),
    .rsp_rd_credit  (port_rd_credit[1]),
    .rsp_slot_req   (slot_req[1]),
    .rsp_slot_pair  (slot_pair[15:8]),
    .rsp_slot_flag  (port_slot_flag[1]),
    .rsp_sts_valid  (port_sts_valid[1]),
    .rsp_sts_data   (port_sts_data),
    .rsp_sts_last   (port_sts_last),
    .reg_valid      (reg_valid[1]),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (port_reg_ack[1]),
    .reg_rdata      (port_reg_rdata[63:32]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  csa_port u_port2 (
    .rx_clk         (rx_clk2),
    .rx_data        (rx_data2),
    .rx_rst_n       (rx_rst_n2),
    .tx_clk         (tx_clk2),
    .tx_data        (tx_data2),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_int),
    .core_up        (core_rx_up[2]),
    .rx_core_ack    (rx_core_ack[2]),
    .port_id        (2'd2),
    .cmd_valid      (cmd_valid[2]),
    .cmd_data       (cmd_data[95:64]),
    .cmd_last       (cmd_last[2]),
    .cmd_credit     (cmd_credit[2]),
    .cmd_resv_grant (cmd_resv_grant[2]),
    .rsp_note_valid (note_valid[2]),
    .rsp_note_data  (note_data),
    .rsp_rd_req     (port_rd_req[2]),
    .rsp_rd_valid   (rd_valid[2]),
    .rsp_rd_data    (rd_data[95:64]),
    .rsp_rd_last    (rd_last[2]),
    .rsp_rd_credit  (port_rd_credit[2]),
    .rsp_slot_req   (slot_req[2]),
    .rsp_slot_pair  (slot_pair[23:16]),
    .rsp_slot_flag  (port_slot_flag[2]),
    .rsp_sts_valid  (port_sts_valid[2]),
    .rsp_sts_data   (port_sts_data),
    .rsp_sts_last   (port_sts_last),
    .reg_valid      (reg_valid[2]),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (port_reg_ack[2]),
    .reg_rdata      (port_reg_rdata[95:64]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  csa_port u_port3 (
    .rx_clk         (rx_clk3),
    .rx_data        (rx_data3),
    .rx_rst_n       (rx_rst_n3),
    .tx_clk         (tx_clk3),
    .tx_data        (tx_data3),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_int),
    .core_up        (core_rx_up[3]),
    .rx_core_ack    (rx_core_ack[3]),
    .port_id        (2'd3),
    .cmd_valid      (cmd_valid[3]),
    .cmd_data       (cmd_data[127:96]),
    .cmd_last       (cmd_last[3]),
    .cmd_credit     (cmd_credit[3]),
    .cmd_resv_grant (cmd_resv_grant[3]),
    .rsp_note_valid (note_valid[3]),
    .rsp_note_data  (note_data),
    .rsp_rd_req     (port_rd_req[3]),
    .rsp_rd_valid   (rd_valid[3]),
    .rsp_rd_data    (rd_data[127:96]),
    .rsp_rd_last    (rd_last[3]),
    .rsp_rd_credit  (port_rd_credit[3]),
    .rsp_slot_req   (slot_req[3]),
    .rsp_slot_pair  (slot_pair[31:24]),
    .rsp_slot_flag  (port_slot_flag[3]),
    .rsp_sts_valid  (port_sts_valid[3]),
    .rsp_sts_data   (port_sts_data),
    .rsp_sts_last   (port_sts_last),
    .reg_valid      (reg_valid[3]),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (port_reg_ack[3]),
    .reg_rdata      (port_reg_rdata[127:96]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  always @(posedge core_clk or negedge core_rst_n_int) begin
    if (!core_rst_n_int) begin
      rd_req_q    <= 4'd0;
      rd_credit_q <= 4'd0;
      slot_flag_q <= 4'd0;
      reg_ack_q   <= 4'd0;
      reg_rdata_q <= 128'd0;
    end else begin
      rd_req_q    <= port_rd_req;
      rd_credit_q <= port_rd_credit;
      slot_flag_q <= port_slot_flag;
      reg_ack_q   <= port_reg_ack;
      reg_rdata_q <= port_reg_rdata;
    end
  end

  // STAGING, DEVICE QUEUES AND REPLAY
  stage_core #(.NUM_QUEUES(NUM_QUEUES)) u_stage (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n_int),
    .core_up            (core_up),
    .core_open          (core_open),
    .core_flush         (core_flush),
    .hclk               (hclk),
    .hclk_rst_n         (hclk_rst_n_int),
    .hclk_up            (hclk_up),
    .hclk_open          (hclk_open),
    .hclk_flush         (hclk_flush),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .cmd0_valid       (cmd_valid[0]),
    .cmd0_data        (cmd_data[31:0]),
    .cmd0_last        (cmd_last[0]),
    .cmd0_credit      (cmd_credit[0]),
    .cmd0_resv_grant  (cmd_resv_grant[0]),
    .cmd1_valid       (cmd_valid[1]),
    .cmd1_data        (cmd_data[63:32]),
    .cmd1_last        (cmd_last[1]),
    .cmd1_credit      (cmd_credit[1]),
    .cmd1_resv_grant  (cmd_resv_grant[1]),
    .cmd2_valid       (cmd_valid[2]),
    .cmd2_data        (cmd_data[95:64]),
    .cmd2_last        (cmd_last[2]),
    .cmd2_credit      (cmd_credit[2]),
    .cmd2_resv_grant  (cmd_resv_grant[2]),
    .cmd3_valid       (cmd_valid[3]),
    .cmd3_data        (cmd_data[127:96]),
    .cmd3_last        (cmd_last[3]),
    .cmd3_credit      (cmd_credit[3]),
    .cmd3_resv_grant  (cmd_resv_grant[3]),
    .rpl_valid          (rpl_valid),
    .rpl_ready          (rpl_ready),
    .rpl_data           (rpl_data),
    .rpl_last           (rpl_last),
    .rw_req             (rw_req),
    .rw_addr            (rw_addr),
    .rw_wdata           (rw_wdata),
    .rw_grant           (rw_grant),
    .rr_req             (rr_req),
    .rr_addr            (rr_addr),
    .rr_grant           (rr_grant),
    .rr_rvalid          (rr_rvalid),
    .rr_rdata           (rr_rdata),
    .free_blocks        (free_blocks),
    .queued_ius         (queued_ius),
    .reservations       (reservations),
    .rpl_enable         (rpl_enable),
    .rpl_iu_done        (rpl_iu_done)
  );

  // RETURN SPLIT AND CROSSINGS
  // The return and status FIFOs are cleared only by a core reset. An hclk reset leaves them as
  // they are, and the core side reads on, so that every return accepted whole before the reset
  // is still sent. Their pointers are trusted only once the crossing has opened since the core
  // reset (ret_kept): until then the core side is held empty while the core domain is up, and the
  // hclk side is held empty and takes nothing. So a power-up state of either side, as left by a
  // clock that did not run during its domain's reset, is never read.
  always @(posedge core_clk or negedge core_rst_n_int) begin
    if (!core_rst_n_int) begin
      ret_kept <= 1'b0;
    end else if (core_open) begin
      ret_kept <= 1'b1;
    end
  end

  sync_2ff #(.WIDTH(1)) u_ret_kept_sync (
    .clk      (hclk),
    .async_in (ret_kept),
    .sync_out (ret_kept_hclk)
  );

  assign ret_rd_flush = core_up ? !ret_kept : core_flush;
  assign ret_wr_flush = hclk_seen_down || !ret_kept_hclk;
  assign ret_wr_open  = hclk_open && ret_kept_hclk;

  ret_split u_ret_split (
    .clk          (hclk),
    .rst_n        (hclk_rst_n_int),
    .open         (ret_wr_open),
    .flush        (ret_wr_flush),
    .sts_valid    (sts_valid),
    .sts_ready    (sts_ready),
    .sts_data     (sts_data),
    .ret_wr_en    (ret_wr_en),
    .ret_wr_data  (ret_wr_data),
    .ret_wr_full  (ret_wr_full),
    .ret_wr_level (ret_wr_level),
    .sts_wr_en    (sts_wr_en),
    .sts_wr_data  (sts_wr_data),
    .sts_wr_full  (sts_wr_full),
    .sts_wr_level (sts_wr_level),
    .slot_flag    (slot_flag_back),
    .malformed    (malformed),
    .iu_accepted  (sts_iu)
  );

  async_fifo #(.WIDTH(34), .ADDR(4)) u_ret_fifo (
    .wr_clk   (hclk),
    .wr_flush (ret_wr_flush),
    .wr_en    (ret_wr_en),
    .wr_data  (ret_wr_data),
    .wr_full  (ret_wr_full),
    .wr_level (ret_wr_level),
    .rd_clk   (core_clk),
    .rd_flush (ret_rd_flush),
    .rd_en    (ret_rd_en),
    .rd_data  (ret_rd_data),
    .rd_empty (ret_rd_empty),
    .rd_level (ret_rd_level)
  );

  async_fifo #(.WIDTH(33), .ADDR(3)) u_sts_fifo (
    .wr_clk   (hclk),
    .wr_flush (ret_wr_flush),
    .wr_en    (sts_wr_en),
    .wr_data  (sts_wr_data),
    .wr_full  (sts_wr_full),
    .wr_level (sts_wr_level),
    .rd_clk   (core_clk),
    .rd_flush (ret_rd_flush),
    .rd_en    (sts_rd_en),
    .rd_data  (sts_rd_data),
    .rd_empty (sts_rd_empty),
    .rd_level ()
  );

  // RETURN STAGING AND STATUS ROUTE
  ret_stage u_ret_stage (
    .clk            (core_clk),
    .rst_n          (core_rst_n_int),
    .up             (core_up),
    .flush          (ret_rd_flush),
    .ret_rd_en      (ret_rd_en),
    .ret_rd_data    (ret_rd_data),
    .ret_rd_empty   (ret_rd_empty),
    .ret_rd_level   (ret_rd_level),
    .rw_req         (rw_req),
    .rw_addr        (rw_addr),
    .rw_wdata       (rw_wdata),
    .rw_grant       (rw_grant),
    .rr_req         (rr_req),
    .rr_addr        (rr_addr),
    .rr_grant       (rr_grant),
    .rr_rvalid      (rr_rvalid),
    .rr_rdata       (rr_rdata),
    .sts_taken      (sts_taken),
    .sts_sent       (sts_sent),
    .sts_closed     (sts_closed),
    .note_valid     (note_valid),
    .note_data      (note_data),
    .rd_req         (rd_req_q),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_last        (rd_last),
    .rd_credit      (rd_credit_q),
    .slot_req       (slot_req),
    .slot_pair      (slot_pair)
  );

  sts_router u_sts_router (
    .clk          (core_clk),
    .rst_n        (core_rst_n_int),
    .up           (core_up),
    .sts_rd_en    (sts_rd_en),
    .sts_rd_data  (sts_rd_data),
    .sts_rd_empty (sts_rd_empty),
    .taken        (sts_taken),
    .sent         (sts_sent),
    .closed       (sts_closed),
    .sts_valid    (port_sts_valid),
    .sts_data     (port_sts_data),
    .sts_last     (port_sts_last),
    .flag_in      (slot_flag_q),
    .flag_out     (slot_flag_back)
  );

  // REGISTER ACCESS
  // The slave has a reset synchronizer of its own beside the hclk reset controller, because it must
  // be idle with hreadyout high as soon as hresetn falls and take a transfer in the first cycle
  // after the release, long before the controller releases the domain.
  reset_sync u_ahb_reset (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (ahb_rst_n)
  );

  ahb_slave u_ahb_slave (
    .clk          (hclk),
    .rst_n        (ahb_rst_n),
    .up           (hclk_running),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .hrdata       (ahb_hrdata),
    .top_write    (top_write),
    .top_addr     (top_addr),
    .top_wdata    (top_wdata),
    .top_rdata    (top_rdata),
    .bridge_start (bridge_start),
    .bridge_addr  (bridge_addr),
    .bridge_write (bridge_write),
    .bridge_wdata (bridge_wdata),
    .bridge_open  (bridge_open),
    .bridge_idle  (bridge_idle),
    .bridge_done  (bridge_done),
    .bridge_rdata (bridge_rdata)
  );

  top_regs u_top_regs (
    .clk        (hclk),
    .rst_n      (hclk_rst_n_int),
    .write      (top_write),
    .addr       (top_addr),
    .wdata      (top_wdata),
    .rdata      (top_rdata),
    .malformed  (malformed),
    .sts_iu     (sts_iu),
    .rpl_iu     (rpl_iu_done),
    .core_down  (hclk_seen_down),
    .rpl_enable (rpl_enable),
    .irq        (ahb_irq)
  );

  ahb_bridge u_ahb_bridge (
    .hclk       (hclk),
    .hclk_open  (hclk_open),
    .hclk_flush (hclk_flush),
    .start      (bridge_start),
    .addr       (bridge_addr),
    .write      (bridge_write),
    .wdata      (bridge_wdata),
    .open       (bridge_open),
    .idle       (bridge_idle),
    .done       (bridge_done),
    .rdata      (bridge_rdata),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n_int),
    .core_open  (core_open),
    .core_flush (core_flush),
    .core_req   (core_req),
    .core_addr  (core_addr),
    .core_write (core_write),
    .core_wdata (core_wdata),
    .core_done  (core_done),
    .core_rdata (core_rdata)
  );

  core_regs #(.NUM_QUEUES(NUM_QUEUES)) u_core_regs (
    .clk          (core_clk),
    .rst_n        (core_rst_n_int),
    .req          (core_req),
    .addr         (core_addr),
    .write        (core_write),
    .wdata        (core_wdata),
    .done         (core_done),
    .rdata        (core_rdata),
    .free_blocks  (free_blocks),
    .queued_ius   (queued_ius),
    .reservations (reservations),
    .port_valid   (reg_valid),
    .port_write   (reg_write),
    .port_addr    (reg_addr),
    .port_wdata   (reg_wdata),
    .port_ack     (reg_ack_q),
    .port_rdata   (reg_rdata_q)
  );

endmodule
