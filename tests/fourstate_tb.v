`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_PERIOD = 9.4118;
  localparam real RX_PERIOD   = 18.8216;
  localparam real HCLK_PERIOD = 20.0;

  // Every pin stays low for 64 core cycles, longer than the 34 cycles the core domain may take
  // to enter reset, and far above the minimum of 4 cycles of each pin's own clock.
  localparam integer RESET_CORE_CYCLES = 64;
  localparam integer RUN_CORE_CYCLES   = 4000;

  // Idle ordered set (K28.5 D21.4 D21.5 D21.5) as two symbol pairs from negative disparity. The
  // word leaves the disparity negative, so the two pairs repeat unchanged.
  localparam [19:0] IDLE_PAIR0 = 20'h4557C;
  localparam [19:0] IDLE_PAIR1 = 20'h55555;

  // CLOCKS
  reg core_clk = 1'b0;
  reg hclk     = 1'b0;
  reg [3:0] rx_clk = 4'b0000;

  initial begin
    #3.1;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #7.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_rx_clock
      initial begin
        #(1.7 + 4.1 * lane);
        forever #(RX_PERIOD / 2.0) rx_clk[lane] = ~rx_clk[lane];
      end
    end
  endgenerate

  // RESET PINS
  reg       core_rst_n = 1'b0;
  reg       hresetn    = 1'b0;
  reg [3:0] rx_rst_n   = 4'b0000;
  reg       checking   = 1'b0;

  // IDLE LINKS
  reg [3:0]  rx_phase = 4'b0000;
  reg [19:0] rx_data [0:3];

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_rx_data
      initial rx_data[lane] = IDLE_PAIR0;
      always @(negedge rx_clk[lane]) begin
        rx_phase[lane] <= ~rx_phase[lane];
        rx_data[lane]  <= rx_phase[lane] ? IDLE_PAIR0 : IDLE_PAIR1;
      end
    end
  endgenerate

  // OUTPUT CHECK
  localparam integer OUTPUTS = 32;

  reg [8*16:1] output_name [0:OUTPUTS-1];
  integer      unknown [0:OUTPUTS-1];
  integer      checked [0:OUTPUTS-1];
  integer      samples = 0;
  integer      index;

  initial begin
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      output_name[index] = "";
      unknown[index] = 0;
      checked[index] = 0;
    end
  end

  // A data bus is passed with its qualifier, every other output with 1.
  task check;
    input integer      id;
    input [8*16:1]     name;
    input [63:0]       value;
    input              qualified;
    begin
      output_name[id] = name;
      if (qualified !== 1'b0) begin
        checked[id] = checked[id] + 1;
        if (^value === 1'bx) begin
          if (unknown[id] < 3)
            $display("fourstate: %0s is %0h at %0.3f ns", name, value, $realtime);
          unknown[id] = unknown[id] + 1;
        end
      end
    end
  endtask

`ifdef TOP

  // TOP LEVEL
  localparam integer LINKS = 4;

  wire [3:0]  tx_clk;
  wire [19:0] tx_data [0:3];
  wire        rpl_valid;
  wire [31:0] rpl_data;
  wire        rpl_last;
  wire        sts_ready;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire        ahb_irq;

  csa_top dut (
    .rx_clk0       (rx_clk[0]),
    .rx_data0      (rx_data[0]),
    .rx_rst_n0     (rx_rst_n[0]),
    .tx_clk0       (tx_clk[0]),
    .tx_data0      (tx_data[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_data1      (rx_data[1]),
    .rx_rst_n1     (rx_rst_n[1]),
    .tx_clk1       (tx_clk[1]),
    .tx_data1      (tx_data[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_data2      (rx_data[2]),
    .rx_rst_n2     (rx_rst_n[2]),
    .tx_clk2       (tx_clk[2]),
    .tx_data2      (tx_data[2]),
    .rx_clk3       (rx_clk[3]),
    .rx_data3      (rx_data[3]),
    .rx_rst_n3     (rx_rst_n[3]),
    .tx_clk3       (tx_clk[3]),
    .tx_data3      (tx_data[3]),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .rpl_valid     (rpl_valid),
    .rpl_ready     (1'b1),
    .rpl_data      (rpl_data),
    .rpl_last      (rpl_last),
    .sts_valid     (1'b0),
    .sts_ready     (sts_ready),
    .sts_data      (32'd0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // The bus is idle, so no read data phase ever qualifies ahb_hrdata.
  task check_outputs;
    begin
      check(0,  "tx_clk0",       tx_clk[0],     1'b1);
      check(1,  "tx_data0",      tx_data[0],    1'b1);
      check(2,  "tx_clk1",       tx_clk[1],     1'b1);
      check(3,  "tx_data1",      tx_data[1],    1'b1);
      check(4,  "tx_clk2",       tx_clk[2],     1'b1);
      check(5,  "tx_data2",      tx_data[2],    1'b1);
      check(6,  "tx_clk3",       tx_clk[3],     1'b1);
      check(7,  "tx_data3",      tx_data[3],    1'b1);
      check(8,  "rpl_valid",     rpl_valid,     1'b1);
      check(9,  "rpl_data",      rpl_data,      rpl_valid);
      check(10, "rpl_last",      rpl_last,      1'b1);
      check(11, "sts_ready",     sts_ready,     1'b1);
      check(12, "ahb_hreadyout", ahb_hreadyout, 1'b1);
      check(13, "ahb_hresp",     ahb_hresp,     1'b1);
      check(14, "ahb_hrdata",    ahb_hrdata,    1'b0);
      check(15, "ahb_irq",       ahb_irq,       1'b1);
      check(16, "scan_out",      dut.scan_out,  1'b1);
    end
  endtask

  always @(negedge hclk)
    if (checking)
      check_outputs;

`else

  // PARTITION
  // The top's reset controller stands in front of the partition, because the partition takes a
  // reset that is already synchronous to core_clk and the core_up handshake.
  localparam integer LINKS = 1;

  wire        port_rst_n;
  wire        core_up;
  wire        rx_core_ack;
  wire [0:0]  tx_clk;
  wire [19:0] tx_data;
  wire        cmd_valid;
  wire [31:0] cmd_data;
  wire        cmd_last;
  wire        rsp_rd_req;
  wire        rsp_rd_credit;
  wire        rsp_slot_flag;
  wire        reg_ack;
  wire [31:0] reg_rdata;

  reset_ctrl #(.PEERS(1)) u_core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (1'b0),
    .peer_ack  (rx_core_ack),
    .rst_n     (port_rst_n),
    .up        (core_up)
  );

  csa_port dut (
    .rx_clk         (rx_clk[0]),
    .rx_data        (rx_data[0]),
    .rx_rst_n       (rx_rst_n[0]),
    .tx_clk         (tx_clk),
    .tx_data        (tx_data),
    .core_clk       (core_clk),
    .core_rst_n     (port_rst_n),
    .core_up        (core_up),
    .rx_core_ack    (rx_core_ack),
    .port_id        (2'd0),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_last       (cmd_last),
    .cmd_credit     (1'b0),
    .cmd_resv_grant (1'b0),
    .rsp_note_valid (1'b0),
    .rsp_note_data  (32'd0),
    .rsp_rd_req     (rsp_rd_req),
    .rsp_rd_valid   (1'b0),
    .rsp_rd_data    (32'd0),
    .rsp_rd_last    (1'b0),
    .rsp_rd_credit  (rsp_rd_credit),
    .rsp_slot_req   (1'b0),
    .rsp_slot_pair  (8'd0),
    .rsp_slot_flag  (rsp_slot_flag),
    .rsp_sts_valid  (1'b0),
    .rsp_sts_data   (32'd0),
    .rsp_sts_last   (1'b0),
    .reg_valid      (1'b0),
    .reg_write      (1'b0),
    .reg_addr       (6'd0),
    .reg_wdata      (32'd0),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  task check_outputs;
    begin
      check(0,  "tx_clk",        tx_clk,        1'b1);
      check(1,  "tx_data",       tx_data,       1'b1);
      check(2,  "rx_core_ack",   rx_core_ack,   1'b1);
      check(3,  "cmd_valid",     cmd_valid,     1'b1);
      check(4,  "cmd_data",      cmd_data,      cmd_valid);
      check(5,  "cmd_last",      cmd_last,      1'b1);
      check(6,  "rsp_rd_req",    rsp_rd_req,    1'b1);
      check(7,  "rsp_rd_credit", rsp_rd_credit, 1'b1);
      check(8,  "rsp_slot_flag", rsp_slot_flag, 1'b1);
      check(9,  "reg_ack",       reg_ack,       1'b1);
      check(10, "reg_rdata",     reg_rdata,     reg_ack);
      check(11, "scan_out",      dut.scan_out,  1'b1);
    end
  endtask

`endif

  always @(negedge core_clk)
    if (checking) begin
      check_outputs;
      samples = samples + 1;
    end

  // LINK CLOCKS
  // A forwarded clock that runs shows that the core domain has left reset.
  integer tx_edges [0:3];

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_tx_clock
      initial tx_edges[lane] = 0;
      if (lane < LINKS)
        always @(posedge tx_clk[lane])
          if (checking)
            tx_edges[lane] = tx_edges[lane] + 1;
    end
  endgenerate

  // RESET SEQUENCE
  // Each pin is released half a period after a rising edge of its own clock, in a staggered
  // order, and the check starts with the last release.
  task release_pins;
    begin
      @(negedge hclk);
      hresetn = 1'b1;
      #23.0;
      @(negedge core_clk);
      core_rst_n = 1'b1;
      #11.0;
      @(negedge rx_clk[0]);
      rx_rst_n[0] = 1'b1;
      #5.0;
      @(negedge rx_clk[1]);
      rx_rst_n[1] = 1'b1;
      #5.0;
      @(negedge rx_clk[2]);
      rx_rst_n[2] = 1'b1;
      #5.0;
      @(negedge rx_clk[3]);
      rx_rst_n[3] = 1'b1;
    end
  endtask

  // RUN AND SUMMARY
  integer failures;
  integer outputs_seen;

  initial begin
    repeat (RESET_CORE_CYCLES)
      @(posedge core_clk);
    release_pins;
    checking = 1'b1;
    repeat (RUN_CORE_CYCLES)
      @(posedge core_clk);
    checking = 1'b0;

    failures = 0;
    outputs_seen = 0;
    for (index = 0; index < OUTPUTS; index = index + 1)
      if (output_name[index] != "") begin
        outputs_seen = outputs_seen + 1;
        $display("fourstate: %-16s %6d samples %6d unknown", output_name[index], checked[index],
                 unknown[index]);
        if (unknown[index] != 0)
          failures = failures + 1;
      end
    if (samples < RUN_CORE_CYCLES - 1 || outputs_seen == 0) begin
      $display("fourstate: only %0d samples of %0d outputs were taken", samples, outputs_seen);
      failures = failures + 1;
    end
    for (index = 0; index < LINKS; index = index + 1)
      if (tx_edges[index] < RUN_CORE_CYCLES / 4) begin
        $display("fourstate: tx_clk of link %0d rose only %0d times", index, tx_edges[index]);
        failures = failures + 1;
      end
    $display("fourstate: %0d checks failed", failures);
    $finish;
  end

endmodule
