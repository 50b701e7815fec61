`timescale 1ns/1ps

module csa_tb;
  import csa_ref_pkg::*;
  import csa_tb_pkg::*;

  localparam realtime WORKLOAD_WINDOW_START_NS = 60000.0;
  localparam int      WORKLOAD_WINDOW_CYCLES   = 5000;
  localparam int      CORE_CYCLES_PER_LINE_WORD = 4;
  localparam realtime LR_AFTER_RX_RESET_NS      = 250.0;   // four rx_clk, two core flops and one word, with margin
  localparam int      SYNC_IDLES                = 3;
  localparam logic [31:0] WORD_NO_COMMA         = 32'hB5B5B5B5;   // D21.5 in every character

  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime RX_PERIOD   = 18.8216;

  // REGISTER MAP
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h00C;
  localparam logic [11:0] REG_MALFORMED    = 12'h010;
  localparam logic [11:0] REG_RPL_IUS      = 12'h014;
  localparam logic [11:0] REG_STS_IUS      = 12'h018;
  localparam logic [11:0] REG_SCRATCH      = 12'h01C;
  localparam logic [11:0] REG_FREE_BLOCKS  = 12'h100;
  localparam logic [11:0] REG_QUEUED_IUS   = 12'h104;
  localparam logic [11:0] REG_RESERVATIONS = 12'h108;
  localparam logic [11:0] REG_NUM_QUEUES   = 12'h10C;
  localparam logic [11:0] REG_CORE_SCRATCH = 12'h110;
  localparam logic [7:0]  PORT_LINK        = 8'h00;
  localparam logic [7:0]  PORT_CTRL        = 8'h04;
  localparam logic [7:0]  PORT_FRAMES_RX   = 8'h08;
  localparam logic [7:0]  PORT_FRAMES_TX   = 8'h0C;
  localparam logic [7:0]  PORT_CRC_ERRORS  = 8'h10;
  localparam logic [7:0]  PORT_CODE_VIOL   = 8'h14;
  localparam logic [7:0]  PORT_OVERLENGTH  = 8'h18;
  localparam logic [7:0]  PORT_BAD_FRAMES  = 8'h1C;
  localparam logic [7:0]  PORT_SEQ_ERRORS  = 8'h20;
  localparam logic [7:0]  PORT_SYNC_LOSSES = 8'h24;
  localparam logic [7:0]  PORT_LINK_RESETS = 8'h28;
  localparam logic [7:0]  PORT_RET_DROPPED = 8'h2C;
  localparam logic [7:0]  PORT_PAIR_ADDR   = 8'h30;
  localparam logic [7:0]  PORT_PAIR_DATA   = 8'h34;

  // CLOCKS AND RESETS
  realtime     core_period = 9.4118;
  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic [3:0]  rx_clk = '0;
  bit          core_run = 1'b1;
  bit          hclk_run = 1'b1;
  bit   [3:0]  rx_run = '1;
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [3:0]  rx_rst_n = '0;
  logic        test_mode = 1'b0;
  realtime     first_host_release = -1.0;
  realtime     rx_fall_at [4];

  // DUT SIGNALS
  logic [19:0] rx_data [4];
  logic [19:0] tx_data [4];
  logic [3:0]  tx_clk;
  logic        rpl_valid;
  logic        rpl_ready;
  logic [31:0] rpl_data;
  logic        rpl_last;
  logic        sts_valid;
  logic        sts_ready;
  logic [31:0] sts_data;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ahb_irq;
  logic [39:0] scan_out;

  // RUN STATE
  string       test_name;
  int          seed;
  bit          traffic_on [4];
  int          traffic_kind;
  int          traffic_pairs = 8;
  int          extra_max = 24;
  int          seq_error_percent;
  int          cmr_percent = 30;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #($urandom_range(9000) / 1000.0);
    forever begin
      #(core_period / 2.0);
      if (core_run || core_clk)
        core_clk = ~core_clk;
    end
  end

  initial begin
    #($urandom_range(19000) / 1000.0);
    forever begin
      #(HCLK_PERIOD / 2.0);
      if (hclk_run || hclk)
        hclk = ~hclk;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_rx_clock
    initial begin
      #($urandom_range(18000) / 1000.0);
      forever begin
        #(RX_PERIOD / 2.0);
        if (rx_run[n] || rx_clk[n])
          rx_clk[n] = ~rx_clk[n];
      end
    end
  end

  assign ahb_hready = ahb_hreadyout;

  // DESIGN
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
    .rpl_ready     (rpl_ready),
    .rpl_data      (rpl_data),
    .rpl_last      (rpl_last),
    .sts_valid     (sts_valid),
    .sts_ready     (sts_ready),
    .sts_data      (sts_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (40'd0),
    .scan_out      (scan_out)
  );

  // CHANNELS, DEVICE MODEL AND BUS MASTER
  for (genvar n = 0; n < 4; n++) begin : g_link
    csa_link_model #(.PORT(n)) link (
      .rx_clk     (rx_clk[n]),
      .rx_data    (rx_data[n]),
      .tx_clk     (tx_clk[n]),
      .tx_data    (tx_data[n]),
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n)
    );
  end

  csa_device_model device (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .core_rst_n (core_rst_n),
    .rpl_valid  (rpl_valid),
    .rpl_ready  (rpl_ready),
    .rpl_data   (rpl_data),
    .rpl_last   (rpl_last),
    .sts_valid  (sts_valid),
    .sts_ready  (sts_ready),
    .sts_data   (sts_data)
  );

  csa_ahb_master ahb (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .core_rst_n (core_rst_n),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hwdata     (ahb_hwdata),
    .hready     (ahb_hready),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp),
    .hrdata     (ahb_hrdata)
  );

  // RESET ASSERTIONS
  // A domain closes its crossings only after its own synchronizer and up flag, so the
  // hclk side may still move words for HOST_CLOSE_EDGES edges after hresetn falls and
  // for CORE_SEEN_EDGES edges after core_rst_n falls.
  int host_low_edges;
  int core_low_edges_h;

  always @(posedge hclk) begin
    host_low_edges = hresetn ? 0 : host_low_edges + 1;
    core_low_edges_h = core_rst_n ? 0 : core_low_edges_h + 1;
    if (host_low_edges > HOST_CLOSE_EDGES && board != null) begin
      assert (rpl_valid !== 1'b1)
      else board.fail("rpl_valid high while the hclk domain is in reset");
      assert (sts_ready !== 1'b1)
      else board.fail("sts_ready high while the hclk domain is in reset");
    end
    if (core_low_edges_h > CORE_SEEN_EDGES && board != null) begin
      assert (!(rpl_valid === 1'b1 && rpl_ready))
      else board.fail("replay handshake while the core domain is in reset");
      assert (!(sts_valid && sts_ready === 1'b1))
      else board.fail("return handshake while the core domain is in reset");
    end
  end

  // HELPERS
  function automatic logic [11:0] port_register(input int port, input logic [7:0] offset);
    return 12'h200 + 12'(port) * 12'h100 + {4'h0, offset};
  endfunction

  function automatic int pair_of(input int port, input int index);
    int lp = index % 4;
    int device = (index * 5 + 3) % 64;
    return lp * 64 + device;
  endfunction

  function automatic logic [31:0] predicted_state(input int port, input int pair);
    logic [31:0] state = board.pair_state[port][pair];
    link_agent   agent = links[port];
    decision_t   unused;
    if (agent.current != null && agent.current.fault == FAULT_NONE &&
        agent.current.info.lp * 64 + agent.current.info.device == pair)
      unused = decide(state, agent.current.info.header, state);
    foreach (agent.frames[i])
      if (agent.frames[i].fault == FAULT_NONE && agent.frames[i].info.lp * 64 + agent.frames[i].info.device == pair)
        unused = decide(state, agent.frames[i].info.header, state);
    return state;
  endfunction

  // First bit offset of a K28.5 in two captured pairs, the earlier in the low half, else -1.
  function automatic int comma_offset(input logic [39:0] window);
    bit          rd_minus = 1'b0;
    bit          rd_plus = 1'b1;
    logic [9:0]  minus = encode_symbol(K28_5, 1'b1, rd_minus);
    logic [9:0]  plus = encode_symbol(K28_5, 1'b1, rd_plus);
    for (int i = 0; i <= 30; i++)
      if (window[i +: 10] == minus || window[i +: 10] == plus)
        return i;
    return -1;
  endfunction

  function automatic link_frame make_iu(input int port, input int pair, input int iu_type, input bit flag_cmr,
                                        input bit flag_end, input int function_code, input int pacing,
                                        input int extra, input int fault, input int sequence_offset);
    logic [31:0] state = predicted_state(port, pair);
    int          sequence_number = state[7:0] + sequence_offset;
    return build_frame(port, pair >> 6, pair & 63,
                       iu_header(iu_type, flag_cmr, flag_end, function_code, sequence_number, pacing,
                                 $urandom_range(255)),
                       extra, fault);
  endfunction

  function automatic void queue_frame(input link_frame frame);
    links[frame.info.port].frames.push_back(frame);
  endfunction

  function automatic void push_raw(input int port, input logic [31:0] value, input logic [3:0] k, input int count);
    for (int i = 0; i < count; i++) begin
      links[port].raw_words.push_back(value);
      links[port].raw_k.push_back(k);
    end
  endfunction

  function automatic void send_iu(input int port, input int pair, input int iu_type, input bit flag_cmr,
                                  input bit flag_end, input int function_code, input int pacing, input int extra);
    queue_frame(make_iu(port, pair, iu_type, flag_cmr, flag_end, function_code, pacing, extra, FAULT_NONE, 0));
  endfunction

  function automatic link_frame next_frame(input int port);
    int          pair = pair_of(port, $urandom_range(traffic_pairs - 1));
    logic [31:0] state;
    int          roll = $urandom_range(99);

    // pairs left uncertain by a link reset wait until they are read back
    for (int i = 0; i < 8 && board.pair_candidates[port][pair].size() > 0; i++)
      pair = pair_of(port, $urandom_range(traffic_pairs - 1));
    if (board.pair_candidates[port][pair].size() > 0)
      return null;
    state = predicted_state(port, pair);

    if (traffic_kind == 1) begin
      if (!state[24] || roll < 2)
        return make_iu(port, pair, IU_COMMAND, $urandom_range(99) < 10, 1'b0, 0, $urandom_range(3), 2, FAULT_NONE,
                       0);
      return make_iu(port, pair, IU_DATA, 1'b0, $urandom_range(99) < 5, 0, 0, $urandom_range(524, 300),
                     FAULT_NONE, 0);
    end

    if ($urandom_range(99) < seq_error_percent) begin
      case ($urandom_range(3))
        0: return make_iu(port, pair, IU_COMMAND, 1'b1, 1'b0, 0, 1, 2, FAULT_NONE, 1 + $urandom_range(200));
        1: return make_iu(port, pair, IU_STATUS, 1'b0, 1'b0, 0, 0, 1, FAULT_NONE, 0);
        2: return make_iu(port, pair, IU_RESPONSE, 1'b0, 1'b0, 0, 0, 0, FAULT_NONE, 0);
        default: return make_iu(port, pair, IU_DATA, 1'b0, 1'b0, 0, 0, 3, FAULT_NONE, 7);
      endcase
    end
    if (!state[24] || roll < 15)
      return make_iu(port, pair, IU_COMMAND, $urandom_range(99) < cmr_percent, 1'b0, 0, $urandom_range(3),
                     $urandom_range(8), FAULT_NONE, 0);
    if (roll < 22)
      return make_iu(port, pair, IU_CONTROL, 1'b0, 1'b0, 1, 0, 0, FAULT_NONE, $urandom_range(255));
    if (roll < 27)
      return make_iu(port, pair, IU_CONTROL, 1'b0, 1'b0, 2, 0, $urandom_range(4), FAULT_NONE, 0);
    return make_iu(port, pair, IU_DATA, 1'b0, $urandom_range(99) < 20, 0, 0, $urandom_range(extra_max), FAULT_NONE,
                   0);
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_traffic
    link_frame frame;

    initial begin
      forever begin
        #100;
        if (traffic_on[n] && links[n] != null && links[n].active() && links[n].frames.size() < 2) begin
          frame = next_frame(n);
          if (frame != null)
            queue_frame(frame);
        end
      end
    end
  end

  task automatic all_traffic(input bit on);
    for (int p = 0; p < 4; p++)
      traffic_on[p] = on;
  endtask

  task automatic wait_ns(input realtime delay);
    #(delay);
  endtask

  task automatic wait_links_up(input realtime limit);
    realtime start = $realtime;
    bit up;
    do begin
      #200;
      up = 1'b1;
      for (int p = 0; p < 4; p++)
        up &= links[p].active();
    end while (!up && $realtime - start < limit);
    if (!up)
      for (int p = 0; p < 4; p++)
        if (!links[p].active())
          board.fail($sformatf("link %0d did not come up (channel state %0d, LR seen %0d)", p, links[p].state,
                               links[p].lr_seen));
  endtask

  task automatic wait_lr_seen(input int port, input int prior, input realtime limit);
    realtime start = $realtime;
    while (links[port].lr_seen == prior && $realtime - start < limit)
      #50;
  endtask

  task automatic wait_lrr_seen(input int port, input int prior, input realtime limit);
    realtime start = $realtime;
    while (links[port].lrr_seen == prior && $realtime - start < limit)
      #50;
  endtask

  task automatic wait_link_reset(input int port, input int lr_before);
    realtime start = $realtime;
    while (links[port].lr_seen == lr_before && $realtime - start < 20000)
      #100;
    if (links[port].lr_seen == lr_before)
      board.fail($sformatf("port %0d started no link reset", port));
    wait_links_up(20000);
  endtask

  task automatic wait_quiet(input realtime limit);
    realtime start = $realtime;
    bit quiet;
    do begin
      #500;
      quiet = device.idle() && board.pending(1'b0) == 0;
      for (int p = 0; p < 4; p++)
        quiet &= links[p].idle();
    end while (!quiet && $realtime - start < limit);
    #2000;
  endtask

  // An IU that never reached replay would hold every later wait_quiet to its limit, so once it
  // has been reported the scoreboard stops waiting for it.
  function automatic void forget_lost_ius();
    for (int d = 0; d < 256; d++)
      foreach (board.replay_queue[d][i])
        board.replay_queue[d][i].optional = 1'b1;
    board.drop_optional();
  endfunction

  task automatic resync_pairs();
    logic [31:0] value;
    for (int p = 0; p < 4; p++) begin
      for (int pair = 0; pair < 256; pair++)
        if (board.pair_candidates[p][pair].size() > 0) begin
          ahb.write(port_register(p, PORT_PAIR_ADDR), pair);
          ahb.read(port_register(p, PORT_PAIR_DATA), value);
          board.resync_pair(p, pair, value);
        end
      board.settle_lp(p);
    end
  endtask

  // Reset pins are moved half a period after an edge of their own clock.
  task automatic pulse_core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    board.core_down();
    repeat (cycles)
      @(posedge core_clk);
    #(core_period / 2.0);
    core_rst_n = 1'b1;
    fork
      begin
        realtime released = $realtime;
        #300;
        // A stopped hclk leaves replay words from before the reset on rpl_*
        wait (device.core_fall_edges >= CORE_SEEN_EDGES);
        board.core_up(released);
      end
    join_none
  endtask

  task automatic pulse_host_reset(input int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles)
      @(posedge hclk);
    #(HCLK_PERIOD / 2.0);
    hresetn = 1'b1;
  endtask

  task automatic pulse_rx_reset(input int port, input int cycles);
    case (port)
      0: @(negedge rx_clk[0]);
      1: @(negedge rx_clk[1]);
      2: @(negedge rx_clk[2]);
      default: @(negedge rx_clk[3]);
    endcase
    rx_rst_n[port] = 1'b0;
    rx_fall_at[port] = $realtime;
    links[port].expect_link_reset();
    repeat (cycles)
      case (port)
        0: @(posedge rx_clk[0]);
        1: @(posedge rx_clk[1]);
        2: @(posedge rx_clk[2]);
        default: @(posedge rx_clk[3]);
      endcase
    #(RX_PERIOD / 2.0);
    rx_rst_n[port] = 1'b1;
  endtask

  task automatic power_on();
    realtime release_at [6];
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    rx_rst_n = '0;
    #200;
    for (int i = 0; i < 6; i++)
      release_at[i] = 200.0 + $urandom_range(300);
    fork
      begin
        #(release_at[0]);
        @(negedge hclk);
        hresetn = 1'b1;
        first_host_release = $realtime;
      end
      begin
        #(release_at[1]);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        #(release_at[2]);
        rx_rst_n[0] = 1'b1;
      end
      begin
        #(release_at[3]);
        rx_rst_n[1] = 1'b1;
      end
      begin
        #(release_at[4]);
        rx_rst_n[2] = 1'b1;
      end
      begin
        #(release_at[5]);
        rx_rst_n[3] = 1'b1;
      end
    join
  endtask

  function automatic int wait_states_low(input logic [11:0] address);
    if (address < 12'h100)
      return 1;
    if (address < 12'h200)
      return 4;
    return 6;
  endfunction

  function automatic int wait_states_high(input logic [11:0] address);
    if (address < 12'h100)
      return 1;
    if (address < 12'h200)
      return 8;
    return 12;
  endfunction

  task automatic check_timed(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    ahb.check(address, expected, mask);
    if (ahb.last_waits < wait_states_low(address) || ahb.last_waits > wait_states_high(address))
      board.fail($sformatf("register %03h answered after %0d wait states", address, ahb.last_waits));
  endtask

  task automatic write_timed(input logic [11:0] address, input logic [31:0] data);
    ahb.write(address, data);
    if (ahb.last_waits < wait_states_low(address) || ahb.last_waits > wait_states_high(address))
      board.fail($sformatf("register write %03h answered after %0d wait states", address, ahb.last_waits));
  endtask

  task automatic expect_error(input logic [11:0] address, input bit write, input logic [2:0] size);
    logic [31:0] data;
    bit error;
    ahb.access(address, write, 32'h1234_5678, size, data, error);
    if (!error)
      board.fail($sformatf("access to %03h size %0d write %0d was not answered with ERROR", address, size, write));
  endtask

  task automatic expect_short_error(input logic [11:0] address, input bit write, input logic [2:0] size);
    expect_error(address, write, size);
    if (ahb.last_error && ahb.last_waits != 1)
      board.fail($sformatf("ERROR to %03h took %0d cycles, not two", address, ahb.last_waits + 1));
  endtask

  task automatic read_counter(input int port, input logic [7:0] offset, output int value);
    logic [31:0] data;
    ahb.read(port_register(port, offset), data);
    value = data;
  endtask

  task automatic check_counter(input int port, input logic [7:0] offset, input int expected, input string name);
    int value;
    read_counter(port, offset, value);
    if (value != expected)
      board.fail($sformatf("port %0d %s is %0d, expected %0d", port, name, value, expected));
  endtask

  task automatic clear_port_counters();
    for (int p = 0; p < 4; p++)
      for (int offset = 8; offset <= 'h2C; offset += 4)
        ahb.write(port_register(p, 8'(offset)), 32'h0);
  endtask

  task automatic snapshot_counters(output int baseline [4][12]);
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 10; i++)
        read_counter(p, 8'(8 + 4 * i), baseline[p][i]);
  endtask

  function automatic return_item status_return(input int port, input int pair, input int length);
    return build_return(1'b1, port, pair >> 6, pair & 63, length, length);
  endfunction

  function automatic return_item read_return(input int port, input int pair, input int length);
    return build_return(1'b0, port, pair >> 6, pair & 63, length, length);
  endfunction

  function automatic bit frame_busy(input int port);
    if (links[port].current == null)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit accepted(input return_item item);
    if (item.expected == null)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic int count_sent(input int port, input int first, input int pair, input int iu_type);
    int count = 0;
    for (int i = first; i < board.sent_log[port].size(); i++)
      if (board.sent_log[port][i] == pair * 8 + iu_type)
        count++;
    return count;
  endfunction

  function automatic void expect_sent(input int port, input int first, input int pair, input int iu_type,
                                      input int expected, input string what);
    int count = count_sent(port, first, pair, iu_type);
    if (count != expected)
      board.fail($sformatf("port %0d sent %0d frames of IU type %0d for pair %02h, expected %0d (%s)", port, count,
                           iu_type, pair, expected, what));
  endfunction

  // Waits for the next frame that the channel starts, or the one it is sending, to end.
  task automatic wait_frame_sent(input int port);
    for (int t = 0; t < 2000 && !frame_busy(port); t++)
      #10;
    for (int t = 0; t < 8000 && frame_busy(port); t++)
      #5;
  endtask

  // Waits until the channel has sent every frame that its credit allows.
  task automatic wait_credit_spent(input int port, input realtime limit);
    realtime start = $realtime;
    while ((frame_busy(port) || (links[port].frames.size() > 0 && links[port].credit > 0)) &&
           $realtime - start < limit)
      #100;
  endtask

  task automatic wait_accepted(input return_item item, input realtime limit);
    realtime start = $realtime;
    while (!accepted(item) && $realtime - start < limit)
      @(posedge hclk);
  endtask

  task automatic wait_status_accepted(input int prior, input realtime limit);
    realtime start = $realtime;
    while (board.statuses_measured <= prior && $realtime - start < limit)
      #100;
  endtask

  // WORKLOAD
  task automatic run_workload();
    longint  words_start;
    longint  words_end;
    int      link_words_start [4];
    realtime window_start;
    realtime window_end;
    realtime throttled_at [4];
    int      starved [4];
    bit      throttled;
    bit      loaded = 1'b1;
    real     line_rate;
    real     word_rate;

    traffic_kind = 1;
    traffic_pairs = 16;
    device.ready_percent = 100;
    device.status_percent = 20;
    device.read_percent = 5;
    device.read_min = 8;
    device.read_max = 64;
    all_traffic(1'b1);

    // statuses and read data for random pairs while the links are loaded
    fork
      while (loaded) begin
        #($urandom_range(3000, 1000));
        if ($urandom_range(3) == 0)
          device.push(build_return(1'b0, $urandom_range(3), $urandom_range(3), $urandom_range(63), 64, 64));
        device.push(build_return(1'b1, $urandom_range(3), $urandom_range(3), $urandom_range(63), 1, 1));
      end
    join_none

    while ($realtime < first_host_release + WORKLOAD_WINDOW_START_NS)
      #100;
    @(posedge hclk);
    window_start = $realtime;
    words_start = device.words_accepted;
    for (int p = 0; p < 4; p++)
      link_words_start[p] = links[p].words_sent;
    repeat (WORKLOAD_WINDOW_CYCLES)
      @(posedge hclk);
    window_end = $realtime;
    words_end = device.words_accepted;

    $display("FIGURE replay_words_per_kcycle %0.1f", (words_end - words_start) * 1000.0 / WORKLOAD_WINDOW_CYCLES);
    line_rate = 1000.0 / (CORE_CYCLES_PER_LINE_WORD * core_period);
    $display("note: line rate %0.2f words per us", line_rate);
    for (int p = 0; p < 4; p++) begin
      word_rate = (links[p].words_sent - link_words_start[p]) * 1000.0 / (window_end - window_start);
      $display("FIGURE port%0d_rx_words_per_us %0.2f", p, word_rate);
      if (word_rate > line_rate)
        board.fail($sformatf("port %0d received %0.2f frame words per us, above the line rate", p, word_rate));
    end

    // keep the links loaded until every channel has waited at zero credit for a microsecond
    for (int p = 0; p < 4; p++) begin
      throttled_at[p] = -1.0;
      starved[p] = 0;
    end
    do begin
      #500;
      throttled = 1'b1;
      for (int p = 0; p < 4; p++) begin
        starved[p] = (links[p].credit == 0 && links[p].frames.size() > 0) ? starved[p] + 1 : 0;
        if (throttled_at[p] < 0 && starved[p] >= 3)
          throttled_at[p] = $realtime;
        throttled &= throttled_at[p] >= 0;
      end
    end while (!throttled && $realtime < first_host_release + 260000.0);
    for (int p = 0; p < 4; p++)
      if (throttled_at[p] >= 0)
        $display("FIGURE port%0d_credit_throttled_us %0.1f", p, (throttled_at[p] - first_host_release) / 1000.0);
      else
        $display("note: port %0d was not throttled by credit", p);
    loaded = 1'b0;
    all_traffic(1'b0);
  endtask

  // R_RDYS DURING A LINK RESET
  // The channel returns the R_RDYs that it owes for three frames just as the port's LR reaches
  // it, so they arrive while the port sends LR. The channel restores its credit only when the
  // reset completes, so the port must start again from TX_CREDIT and send no more frames than
  // that before an R_RDY.
  task automatic rrdy_during_link_reset(input int port);
    logic [31:0] value;
    int          prior;
    int          first;

    for (int credit = 1; credit <= 2; credit++) begin
      write_timed(port_register(port, PORT_CTRL), 32'h0400_0000 | (credit << 8));
      links[port].hold_rrdy = 1'b1;
      for (int i = 0; i < 3; i++)
        send_iu(port, pair_of(port, i), IU_COMMAND, 1'b1, 1'b0, 0, 0, 0);
      for (int t = 0; t < 100 && links[port].owed_rrdy < 3; t++)
        #100;

      repeat (3)
        links[port].words_on_lr.push_back(WORD_R_RDY);
      links[port].tx_credit_limit = credit;
      prior = links[port].lr_seen;
      write_timed(port_register(port, PORT_CTRL), 32'h0400_0001 | (credit << 8));
      wait_link_reset(port, prior);
      links[port].words_on_lr.delete();
      ahb.read(port_register(port, PORT_LINK), value);
      if (value[10:9] != credit)
        board.fail($sformatf("port %0d transmit credit %0d after a link reset with TX_CREDIT %0d (LINK %03h)", port,
                             value[10:9], credit, value));

      first = links[port].frames_received;
      for (int i = 0; i < 6; i++)
        send_iu(port, pair_of(port, 3 + i), IU_COMMAND, 1'b1, 1'b0, 0, 0, 0);
      #10000;
      if (links[port].frames_received - first > credit)
        board.fail($sformatf("port %0d sent %0d frames with no R_RDY on a transmit credit of %0d", port,
                             links[port].frames_received - first, credit));
      links[port].hold_rrdy = 1'b0;
      wait_quiet(20000);
    end

    prior = links[port].lr_seen;
    write_timed(port_register(port, PORT_CTRL), 32'h0400_0301);
    links[port].tx_credit_limit = 3;
    wait_link_reset(port, prior);
  endtask

  // LINK RESET AT A FRAME START
  // A link reset is started just after a one-word read data has been taken on sts_*, so that its
  // cause often meets the start of the read-data frame. That frame belongs to the credit from
  // before the link reset, so the transmit credit reads TX_CREDIT once the link reset completes.
  task automatic link_reset_at_frame_start(input int port, input int rounds);
    logic [31:0] value;
    int          count;
    int          prior;

    for (int credit = 3; credit >= 1; credit -= 2) begin
      write_timed(port_register(port, PORT_CTRL), 32'h0400_0000 | (credit << 8));
      links[port].tx_credit_limit = credit;
      for (int round = 0; round < rounds; round++) begin
        count = device.returns_done;
        device.push(read_return(port, pair_of(port, round % 8), 1));
        while (device.returns_done == count)
          @(posedge hclk);
        if ($urandom_range(3) == 0)
          repeat ($urandom_range(59))
            @(posedge hclk);
        prior = links[port].lr_seen;
        ahb.write(port_register(port, PORT_CTRL), 32'h0400_0001 | (credit << 8));
        wait_link_reset(port, prior);
        ahb.read(port_register(port, PORT_LINK), value);
        if (value[10:9] != credit)
          board.fail($sformatf("port %0d transmit credit %0d after a link reset with TX_CREDIT %0d (LINK %03h, round %0d)",
                               port, value[10:9], credit, value, round));
      end
      wait_quiet(20000);
    end

    prior = links[port].lr_seen;
    write_timed(port_register(port, PORT_CTRL), 32'h0400_0301);
    links[port].tx_credit_limit = 3;
    wait_link_reset(port, prior);
  endtask

  // REGISTERS AND COLLISIONS
  task automatic run_registers();
    logic [31:0] value;
    int          count;
    int          prior;
    link_frame   frame;
    return_item  item;
    logic [31:0] patterns [4] = '{32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'hFFFF_FFFF, 32'h0};
    bit          found;

    // identity and reset values
    check_timed(REG_ID, ID_VALUE, '1);
    check_timed(REG_CTRL, 32'h1, '1);
    ahb.read(REG_IRQ_STATUS, value);
    ahb.write(REG_IRQ_STATUS, value);
    check_timed(REG_IRQ_STATUS, 32'h0, '1);
    check_timed(REG_IRQ_ENABLE, 32'h0, '1);
    check_timed(REG_SCRATCH, 32'h0, '1);
    check_timed(REG_FREE_BLOCKS, 32'd512, '1);
    check_timed(REG_QUEUED_IUS, 32'd0, '1);
    check_timed(REG_RESERVATIONS, 32'h0000_00FF, '1);
    check_timed(REG_NUM_QUEUES, 32'd32, '1);
    check_timed(REG_CORE_SCRATCH, 32'h0, '1);
    for (int p = 0; p < 4; p++) begin
      check_timed(port_register(p, PORT_LINK), 32'h0000_07FB, '1);
      check_timed(port_register(p, PORT_CTRL), 32'h0400_0300, '1);
      for (int offset = 8; offset <= 'h2C; offset += 4)
        if (offset != 'h28 && offset != 'h24)
          check_timed(port_register(p, 8'(offset)), 32'h0, '1);
      check_timed(port_register(p, PORT_PAIR_ADDR), 32'h0, '1);
    end

    // read and write
    for (int i = 0; i < 4; i++) begin
      value = patterns[i];
      write_timed(REG_SCRATCH, value);
      check_timed(REG_SCRATCH, value, '1);
      write_timed(REG_CORE_SCRATCH, ~value);
      check_timed(REG_CORE_SCRATCH, ~value, '1);
    end
    write_timed(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    check_timed(REG_IRQ_ENABLE, 32'h3, '1);

    // each hclk register takes only its own writes
    for (int i = 1; i <= 2; i++) begin
      write_timed(REG_IRQ_ENABLE, i);
      write_timed(REG_ID, ~i);
      write_timed(REG_SCRATCH, ~i);
      write_timed(REG_IRQ_STATUS, 32'h0);
      write_timed(REG_CTRL, (i == 1) ? 32'h3 : 32'h1);
      check_timed(REG_IRQ_ENABLE, i, '1);
      check_timed(REG_SCRATCH, ~i, '1);
      check_timed(REG_CTRL, 32'h1, '1);
    end
    write_timed(REG_SCRATCH, 32'h0);
    write_timed(REG_IRQ_ENABLE, 32'h0);
    write_timed(REG_CTRL, 32'hFFFF_FFFF);
    check_timed(REG_CTRL, 32'h1, '1);
    for (int p = 0; p < 4; p++) begin
      write_timed(port_register(p, PORT_CTRL), 32'hFFFF_FCFE);
      check_timed(port_register(p, PORT_CTRL), 32'hFFFF_0000, '1);
      write_timed(port_register(p, PORT_CTRL), 32'h0400_0300);
      write_timed(port_register(p, PORT_PAIR_ADDR), 32'hFFFF_FF00 | p);
      check_timed(port_register(p, PORT_PAIR_ADDR), p, '1);
      write_timed(port_register(p, PORT_LINK), 32'hFFFF_FFFF);
      check_timed(port_register(p, PORT_LINK), 32'h0000_07FB, '1);
    end
    write_timed(REG_ID, 32'h0);
    check_timed(REG_ID, ID_VALUE, '1);
    write_timed(REG_NUM_QUEUES, 32'h0);
    check_timed(REG_NUM_QUEUES, 32'd32, '1);

    // bus errors, each answered in two cycles
    expect_short_error(REG_SCRATCH, 1'b0, 3'd1);
    expect_short_error(REG_SCRATCH, 1'b1, 3'd0);
    expect_short_error(REG_SCRATCH + 2, 1'b0, 3'd2);
    expect_short_error(port_register(1, PORT_CTRL) + 1, 1'b1, 3'd2);
    expect_short_error(12'h600, 1'b0, 3'd2);
    expect_short_error(12'hFFC, 1'b1, 3'd2);
    check_timed(REG_SCRATCH, 32'h0, '1);

    // counters against traffic
    clear_port_counters();
    device.status_percent = 50;
    device.read_percent = 30;
    seq_error_percent = 10;
    all_traffic(1'b1);
    #15000;
    all_traffic(1'b0);
    wait_quiet(40000);
    for (int p = 0; p < 4; p++) begin
      check_counter(p, PORT_FRAMES_RX, board.good_frames[p], "FRAMES_RX");
      check_counter(p, PORT_FRAMES_TX, board.frames_checked[p], "FRAMES_TX");
      check_counter(p, PORT_SEQ_ERRORS, board.sequence_errors[p], "SEQ_ERRORS");
      check_counter(p, PORT_CRC_ERRORS, 0, "CRC_ERRORS");
    end
    check_timed(REG_RPL_IUS, board.replayed_ius, '1);
    check_timed(REG_STS_IUS, board.returns_accepted, '1);
    check_timed(REG_FREE_BLOCKS, 32'd512, '1);
    check_timed(REG_QUEUED_IUS, 32'd0, '1);
    check_timed(REG_RESERVATIONS, 32'h0000_00FF, '1);
    write_timed(REG_RPL_IUS, 32'h5);
    check_timed(REG_RPL_IUS, 32'h0, '1);
    write_timed(REG_STS_IUS, 32'h5);
    check_timed(REG_STS_IUS, 32'h0, '1);
    write_timed(port_register(2, PORT_FRAMES_RX), 32'h7);
    check_timed(port_register(2, PORT_FRAMES_RX), 32'h0, '1);
    for (int p = 0; p < 4; p++)
      for (int pair_index = 0; pair_index < traffic_pairs; pair_index++) begin
        ahb.write(port_register(p, PORT_PAIR_ADDR), pair_of(p, pair_index));
        ahb.read(port_register(p, PORT_PAIR_DATA), value);
        if (!pair_state_match(value, board.pair_state[p][pair_of(p, pair_index)]))
          board.fail($sformatf("port %0d pair %02h reads %08h, model %08h", p, pair_of(p, pair_index), value,
                               board.pair_state[p][pair_of(p, pair_index)]));
      end

    // replay enable
    write_timed(REG_CTRL, 32'h0);
    prior = board.replayed_ius;
    for (int i = 0; i < 4; i++)
      send_iu(i, pair_of(i, 6), IU_COMMAND, 1'b0, 1'b0, 0, 0, 4);
    #6000;
    if (board.replayed_ius != prior)
      board.fail("IUs replayed with replay disabled");
    check_timed(REG_QUEUED_IUS, 32'd4, '1);
    write_timed(REG_CTRL, 32'h1);
    wait_quiet(20000);

    // malformed returns and the interrupt
    write_timed(REG_IRQ_ENABLE, 32'h1);
    device.push(build_return(1'b1, 0, 0, 3, 0, 0));
    device.push(build_return(1'b1, 1, 0, 3, 5, 5));
    device.push(build_return(1'b0, 2, 0, 3, 0, 0));
    device.push(build_return(1'b0, 3, 0, 3, 513, 513));
    device.push(build_return(1'b1, 3, 1, 9, 2, 2));
    wait_quiet(20000);
    check_timed(REG_MALFORMED, 32'd4, '1);
    check_timed(REG_IRQ_STATUS, 32'h1, '1);
    if (ahb_irq !== 1'b1)
      board.fail("ahb_irq low with a malformed return enabled");
    write_timed(REG_IRQ_ENABLE, 32'h2);
    #100;
    if (ahb_irq !== 1'b0)
      board.fail("ahb_irq high with its status bit disabled");
    write_timed(REG_IRQ_STATUS, 32'h1);
    check_timed(REG_IRQ_STATUS, 32'h0, '1);
    write_timed(REG_MALFORMED, 32'h0);
    check_timed(REG_MALFORMED, 32'h0, '1);
    write_timed(REG_IRQ_ENABLE, 32'h0);

    // write to a counter and a W1C bit near the cycle that sets them
    for (int offset = 0; offset < 8; offset++) begin
      write_timed(REG_STS_IUS, 32'h0);
      prior = board.returns_accepted;
      fork
        begin
          repeat (offset)
            @(posedge hclk);
          ahb.write(REG_STS_IUS, 32'h0);
        end
        begin
          repeat (3)
            @(posedge hclk);
          device.push(build_return(1'b0, 1, 2, 7, 1, 1));
          for (int t = 0; t < 2000 && board.returns_accepted == prior; t++)
            @(posedge hclk);
        end
      join
      ahb.read(REG_STS_IUS, value);
      if (value > 1)
        board.fail($sformatf("STS_IUS is %0d after a clearing write beside one return", value));
    end
    for (int offset = 0; offset < 8; offset++) begin
      prior = board.returns_accepted;
      fork
        begin
          repeat (offset)
            @(posedge hclk);
          ahb.write(REG_IRQ_STATUS, 32'h1);
        end
        begin
          repeat (3)
            @(posedge hclk);
          device.push(build_return(1'b1, 0, 1, 4, 0, 0));
          for (int t = 0; t < 2000 && board.returns_accepted == prior; t++)
            @(posedge hclk);
        end
      join
      #200;
      ahb.read(REG_IRQ_STATUS, value);
      if (value[31:2] != 0)
        board.fail($sformatf("IRQ_STATUS reads %08h", value));
      ahb.write(REG_IRQ_STATUS, 32'h1);
    end
    ahb.read(REG_MALFORMED, value);
    if (value != 8)
      board.fail($sformatf("MALFORMED is %0d after eight malformed returns", value));
    wait_quiet(20000);

    // LINK_RESET near a status slot: the status frame is sent whole or the status is dropped
    for (int offset = 0; offset < 4; offset++) begin
      prior = links[1].lr_seen;
      fork
        begin
          repeat (offset)
            @(posedge hclk);
          ahb.write(port_register(1, PORT_CTRL), 32'h0400_0301);
        end
        device.push(build_return(1'b1, 1, 2, 10, 3, 3));
      join
      wait_link_reset(1, prior);
      check_timed(port_register(1, PORT_CTRL), 32'h0400_0300, '1);
      wait_quiet(20000);
    end

    // TX_CREDIT takes effect at the next link reset
    prior = links[3].lr_seen;
    write_timed(port_register(3, PORT_CTRL), 32'h0400_0101);
    links[3].tx_credit_limit = 1;
    wait_link_reset(3, prior);
    links[3].hold_rrdy = 1'b1;
    for (int i = 0; i < 3; i++)
      send_iu(3, pair_of(3, i), IU_COMMAND, 1'b1, 1'b0, 0, 0, 1);
    #8000;
    ahb.read(port_register(3, PORT_LINK), value);
    if (value[10:9] != 2'd0)
      board.fail($sformatf("port 3 transmit credit %0d with one frame sent and credit 1", value[10:9]));
    links[3].hold_rrdy = 1'b0;
    wait_quiet(20000);
    prior = links[3].lr_seen;
    write_timed(port_register(3, PORT_CTRL), 32'h0400_0301);
    links[3].tx_credit_limit = 3;
    wait_link_reset(3, prior);

    rrdy_during_link_reset(3);
    link_reset_at_frame_start(2, 120);

    // PAIR_DATA while frames of the pair are decided
    board.trace_port = 0;
    board.trace_pair = pair_of(0, 1);
    board.trace_states.push_back(board.pair_state[0][pair_of(0, 1)]);
    ahb.write(port_register(0, PORT_PAIR_ADDR), pair_of(0, 1));
    for (int i = 0; i < 12; i++)
      send_iu(0, pair_of(0, 1), (i % 3 == 0) ? IU_COMMAND : IU_DATA, 1'b0, 1'b0, 0, 2, 0);
    repeat (30) begin
      ahb.read(port_register(0, PORT_PAIR_DATA), value);
      found = 1'b0;
      foreach (board.trace_states[i])
        found |= pair_state_match(value, board.trace_states[i]);
      if (!found)
        board.fail($sformatf("PAIR_DATA %08h is no state that the pair has had", value));
    end
    board.trace_port = -1;
    wait_quiet(20000);
  endtask

  // IDS CHANGING UNDER A RETURN
  // Every status IU from the channel carries new IDs for the path and is decided in the port. A
  // one-word return for the same path follows its SOF by one more core cycle each round, so that
  // the new IDs land at every point of the return frame's header.
  task automatic ids_under_returns(input int port, input int lp);
    int        pair = lp * 64 + 17;
    int        checked;
    link_frame frame;

    for (int delay = 0; delay < 200; delay++) begin
      links[port].channel_id[lp] = 24'($urandom);
      links[port].port_side_id[lp] = 24'($urandom);
      frame = make_iu(port, pair, IU_STATUS, 1'b0, 1'b0, 0, 0, 0, FAULT_NONE, 0);
      checked = board.frames_checked[port];
      queue_frame(frame);
      while (links[port].current != frame)
        #2;
      repeat (delay)
        @(posedge core_clk);
      device.push(delay % 2 == 0 ? status_return(port, pair, 1) : read_return(port, pair, 1));
      for (int t = 0; t < 1000 && board.frames_checked[port] == checked; t++)
        #10;
      if (board.frames_checked[port] == checked)
        board.fail($sformatf("port %0d sent no frame for the return %0d cycles after a new ID", port, delay));
    end
    wait_quiet(20000);
  endtask

  // STATUS LATENCY CASES
  task automatic run_status();
    return_item item;
    int         count;
    int         first;
    realtime    released;

    device.status_percent = 0;
    device.read_percent = 0;

    // behind read data of its own port and of another port
    device.push(build_return(1'b0, 0, 0, 5, 64, 64));
    device.push(build_return(1'b1, 1, 0, 5, 1, 1));
    device.push(build_return(1'b0, 0, 1, 6, 512, 512));
    device.push(build_return(1'b1, 0, 1, 6, 4, 4));
    device.push(build_return(1'b1, 0, 2, 7, 2, 2));
    device.push(build_return(1'b0, 2, 3, 8, 300, 300));
    device.push(build_return(1'b0, 3, 3, 8, 300, 300));
    device.push(build_return(1'b1, 2, 0, 9, 1, 1));
    device.push(build_return(1'b1, 3, 0, 9, 1, 1));
    wait_quiet(40000);

    // behind a local reply
    for (int i = 0; i < 4; i++) begin
      send_iu(2, pair_of(2, i), IU_COMMAND, 1'b1, 1'b0, 0, 1, 0);
      #($urandom_range(400));
      device.push(build_return(1'b1, 2, i, 20 + i, 1, 1));
    end
    wait_quiet(20000);

    // at zero transmit credit the status waits on sts_* until an R_RDY arrives
    links[3].hold_rrdy = 1'b1;
    for (int i = 0; i < 3; i++)
      send_iu(3, pair_of(3, i), IU_COMMAND, 1'b1, 1'b0, 0, 0, 0);
    #6000;
    item = build_return(1'b1, 3, 1, 30, 2, 2);
    device.push(item);
    #4000;
    if (item.expected != null)
      board.fail("status accepted while its port had no transmit credit");
    released = $realtime;
    links[3].hold_rrdy = 1'b0;
    wait_quiet(20000);
    if (item.expected == null || item.expected.accepted_at < released)
      board.fail("status at zero credit not accepted after the credit returned");

    // read data and a status of one port back to back while two of its frames wait at zero credit
    // The third header then waits in the staging head register while the return FIFO fills
    // behind it, and its first payload word waits in the register's spare entry until a frame
    // slot frees.
    links[3].hold_rrdy = 1'b1;
    for (int i = 0; i < 3; i++)
      send_iu(3, pair_of(3, i), IU_COMMAND, 1'b1, 1'b0, 0, 0, 0);
    #6000;
    first = board.sent_log[3].size();
    count = device.returns_done;
    for (int i = 0; i < 4; i++)
      device.push(read_return(3, 64 * i + 48 + i, (i == 2) ? 64 : 16));
    device.push(status_return(3, 64 * 3 + 48 + 3, 2));
    device.push(read_return(1, 64 + 52, 16));
    while (device.returns_done < count + 2)
      #100;
    #4000;
    if (device.returns_done != count + 2)
      board.fail($sformatf("%0d returns accepted with two frames of port 3 staged and unsent",
                           device.returns_done - count));
    links[3].hold_rrdy = 1'b0;
    wait_quiet(40000);
    for (int i = 0; i < 3; i++)
      board.check_before(3, first, 64 * i + 48 + i, IU_DATA, 64 * (i + 1) + 48 + i + 1, IU_DATA);
    board.check_before(3, first, 64 * 3 + 48 + 3, IU_DATA, 64 * 3 + 48 + 3, IU_STATUS);

    // read data with sts_valid gaps, and hresetn in the middle of a read
    device.gap_percent = 40;
    device.push(build_return(1'b0, 0, 2, 11, 400, 400));
    device.push(build_return(1'b0, 1, 2, 11, 400, 400));
    device.push(build_return(1'b1, 0, 2, 11, 1, 1));
    device.push(build_return(1'b1, 1, 2, 11, 1, 1));
    wait_quiet(60000);
    device.push(build_return(1'b0, 2, 1, 12, 480, 480));
    device.push(build_return(1'b1, 2, 1, 12, 3, 3));
    #3000;
    pulse_host_reset(6);
    wait_quiet(60000);
    device.gap_percent = 0;

    // two statuses back to back to one port, then a reply and R_RDYs through that port
    for (int round = 0; round < 3; round++) begin
      first = board.sent_log[1].size();
      for (int i = 0; i <= round + 1; i++)
        device.push(status_return(1, 64 * i + 40 + round, 1 + (i + round) % 4));
      wait_quiet(20000);
      for (int i = 0; i <= round + 1; i++)
        expect_sent(1, first, 64 * i + 40 + round, IU_STATUS, 1, "statuses back to back");
      send_iu(1, pair_of(1, round), IU_COMMAND, 1'b1, 1'b0, 0, 0, 0);
      for (int i = 0; i < 3; i++)
        send_iu(1, pair_of(1, 4 + i), IU_COMMAND, 1'b0, 1'b0, 0, 0, 0);
      wait_quiet(20000);
      expect_sent(1, first, pair_of(1, round), IU_RESPONSE, 1, "reply after statuses back to back");
      if (links[1].credit != BB_CREDIT)
        board.fail($sformatf("port 1 holds %0d R_RDY after statuses back to back", BB_CREDIT - links[1].credit));
    end

    // write command, link reset, then the ending status and one more status
    for (int offset = 0; offset < 3; offset++) begin
      send_iu(1, pair_of(1, 1), IU_COMMAND, 1'b0, 1'b0, 0, 0, 2);
      #3000;
      count = links[1].lr_seen;
      fork
        ahb.write(port_register(1, PORT_CTRL), 32'h0400_0301);
        begin
          repeat (offset * 3)
            @(posedge hclk);
          device.push(status_return(1, pair_of(1, 1), 2));
        end
      join
      wait_link_reset(1, count);
      #3000;
      first = board.sent_log[1].size();
      device.push(status_return(1, pair_of(1, 1), 1));
      device.push(status_return(1, pair_of(1, 2), 3));
      wait_quiet(20000);
      send_iu(1, pair_of(1, 3), IU_COMMAND, 1'b1, 1'b0, 0, 0, 0);
      wait_quiet(20000);
      expect_sent(1, first, pair_of(1, 1), IU_STATUS, 1, "status after a link reset");
      expect_sent(1, first, pair_of(1, 2), IU_STATUS, 1, "second status after a link reset");
      expect_sent(1, first, pair_of(1, 3), IU_RESPONSE, 1, "reply after the statuses");
    end

    // DR-17: an R_RDY falls due while the slot is granted
    board.slot_watch[3] = 1'b1;
    for (int offset = 0; offset < 16; offset++) begin
      send_iu(3, pair_of(3, offset % 4), IU_COMMAND, 1'b0, 1'b0, 0, 0, 0);
      wait_frame_sent(3);
      #(offset * 25.0);
      device.push(status_return(3, 128 + 50 + offset % 8, 1 + offset % 4));
      wait_quiet(10000);
      if (links[3].credit != BB_CREDIT)
        board.fail($sformatf("port 3 holds %0d R_RDY after its status", BB_CREDIT - links[3].credit));
    end

    // DR-17: an R_RDY due and an rx reset while the slot is granted
    for (int offset = 0; offset < 8; offset++) begin
      first = board.sent_log[3].size();
      count = links[3].lr_seen;
      send_iu(3, pair_of(3, offset % 4), IU_COMMAND, 1'b0, 1'b0, 0, 0, 0);
      wait_frame_sent(3);
      item = status_return(3, 128 + 60 + offset, 4);
      device.push(item);
      wait_accepted(item, 5000);
      #(offset * 50.0);
      pulse_rx_reset(3, 4);
      wait_link_reset(3, count);
      wait_quiet(20000);
      expect_sent(3, first, 128 + 60 + offset, IU_STATUS, 1, "status with an rx reset in its slot");
    end
    board.slot_watch[3] = 1'b0;

    ids_under_returns(0, 2);

    // statuses under mixed traffic
    device.status_percent = 60;
    device.read_percent = 30;
    all_traffic(1'b1);
    #20000;
    all_traffic(1'b0);
  endtask

  // STATUS CUT BY HRESETN
  task automatic run_status_cut();
    int          port = 2;
    int          first;
    int          prior;
    int          full_pair;
    int          cut_pair;
    return_item  cut;
    tx_item      cut_expected;
    logic [31:0] expected_payload[$];

    device.status_percent = 0;
    device.read_percent = 0;
    device.gap_percent = 0;
    device.ready_percent = 100;

    for (int round = 0; round < 2; round++) begin
      full_pair = pair_of(port, 1 + 2 * round);
      cut_pair = pair_of(port, 2 + 2 * round);

      // full status, its payload words non-zero through the port number in their top byte
      first = board.sent_log[port].size();
      prior = board.statuses_measured;
      device.push(status_return(port, full_pair, 4));
      wait_status_accepted(prior, 20000);
      wait_quiet(20000);
      expect_sent(port, first, full_pair, IU_STATUS, 1, "full status before the cut");

      // next status, cut after its header and first payload word
      first = board.sent_log[port].size();
      cut = status_return(port, cut_pair, 4 - round);
      device.push(cut);
      for (int t = 0; t < 2000 && !accepted(cut); t++) begin
        @(posedge hclk);
        #1;
      end
      if (!accepted(cut)) begin
        board.fail($sformatf("port %0d status for pair %02h was never accepted", port, cut_pair));
        return;
      end
      cut_expected = cut.expected;
      pulse_host_reset(4);

      expected_payload.delete();
      expected_payload.push_back(cut.words[1]);
      for (int i = 2; i < cut.words.size(); i++)
        expected_payload.push_back(32'h0);
      if (!cut_expected.optional || cut_expected.payload != expected_payload) begin
        board.fail($sformatf("hresetn did not cut the status for pair %02h after its first payload word:%s",
                             cut_pair, hex_list(cut_expected.payload, 4)));
        return;
      end

      // The device model leaves every cut return optional, because a cut read-data copy may be
      // lost. A status cut after its header is still sent, so its frame is required here and no
      // later frame may stand in for it.
      cut_expected.optional = 1'b0;

      // cut frame, then the whole status sent again by the device
      wait_quiet(40000);
      expect_sent(port, first, cut_pair, IU_STATUS, 2, "status cut by hresetn and its resend");
    end
  endtask

  // ORDERING CASES
  // Two IUs answered locally wait in the receive buffer behind a maximum IU that is still
  // leaving on cmd_*. The IU that the channel sends on their credit must still find room.
  task automatic replies_behind_long_iu();
    int frames_before;

    ahb.write(port_register(0, PORT_BAD_FRAMES), 32'h0);
    send_iu(0, 'h10, IU_COMMAND, 1'b0, 1'b0, 0, 0, 0);
    send_iu(0, 'h20, IU_COMMAND, 1'b0, 1'b0, 0, 0, 0);
    wait_quiet(20000);
    read_counter(0, PORT_FRAMES_RX, frames_before);

    send_iu(0, 'h10, IU_DATA, 1'b0, 1'b0, 0, 0, 524);
    send_iu(0, 'h20, IU_DATA, 1'b0, 1'b0, 0, 0, 7);
    send_iu(0, 'h40, IU_CONTROL, 1'b0, 1'b0, 1, 0, 0);
    send_iu(0, 'h41, IU_CONTROL, 1'b0, 1'b0, 1, 0, 0);
    send_iu(0, 'h20, IU_DATA, 1'b0, 1'b0, 0, 0, 25);
    wait_quiet(60000);
    void'(board.pending(1'b1));
    check_counter(0, PORT_FRAMES_RX, frames_before + 5, "FRAMES_RX");
    check_counter(0, PORT_BAD_FRAMES, 0, "BAD_FRAMES");
  endtask

  // FRAMES BEHIND AN UNDECIDED REPLY
  // Status accepts fill the reply queue while the channel holds its R_RDYs, until one is left
  // undecided in the receive buffer. Two maximum data IUs then follow on whatever credit the
  // channel holds. Each must find room and be replayed, since an R_RDY promises room for a
  // maximum frame.
  task automatic frames_behind_undecided_reply();
    int frames_before;

    ahb.write(port_register(0, PORT_BAD_FRAMES), 32'h0);
    send_iu(0, 'h10, IU_COMMAND, 1'b0, 1'b0, 0, 0, 0);
    wait_quiet(20000);
    read_counter(0, PORT_FRAMES_RX, frames_before);

    links[0].hold_rrdy = 1'b1;
    for (int i = 0; i < 13; i++) begin
      send_iu(0, 'h40 + i, IU_CONTROL, 1'b0, 1'b0, 1, 0, 0);
      #10000;
    end

    send_iu(0, 'h10, IU_DATA, 1'b0, 1'b0, 0, 0, 524);
    send_iu(0, 'h10, IU_DATA, 1'b0, 1'b0, 0, 0, 524);
    wait_credit_spent(0, 100000);
    #5000;
    links[0].hold_rrdy = 1'b0;
    wait_quiet(60000);

    check_counter(0, PORT_FRAMES_RX, frames_before + 15, "FRAMES_RX");
    check_counter(0, PORT_BAD_FRAMES, 0, "BAD_FRAMES");
    if (board.pending(1'b1) != 0)
      forget_lost_ius();
  endtask

  // FRAMES AFTER A LINK RESET WITH REPLIES QUEUED
  // The port's transmitter has no credit, two long read data wait behind it, and status accepts
  // fill the reply queues until one is left undecided. A link reset then gives the channel a credit
  // of 3, which the channel spends at once on a status accept and two maximum data IUs. Both data
  // IUs must find room and be replayed: the credit that a link reset restores promises room as an
  // R_RDY does.
  task automatic frames_after_link_reset(input int tx_credit);
    int          frames_before;
    int          sent_before;
    int          count;
    int          prior;
    realtime     start;
    logic [31:0] value;
    bit          undecided;

    ahb.write(port_register(0, PORT_BAD_FRAMES), 32'h0);
    send_iu(0, 'h10, IU_COMMAND, 1'b0, 1'b0, 0, 0, 0);
    for (int i = 0; i < 24; i++)
      send_iu(0, 'h40 + i, IU_COMMAND, 1'b0, 1'b0, 0, 0, 0);
    wait_quiet(60000);
    write_timed(port_register(0, PORT_CTRL), 32'h0000_0300);

    // three frames on the port's credit of 3, then two read data that wait for credit
    links[0].hold_rrdy = 1'b1;
    sent_before = links[0].frames_received;
    for (int i = 0; i < 3; i++)
      send_iu(0, 'h30 + i, IU_COMMAND, 1'b1, 1'b0, 0, 0, 0);
    for (int t = 0; t < 400 && links[0].frames_received - sent_before < 3; t++)
      #100;
    count = device.returns_done;
    device.push(read_return(0, 'h10, 512));
    device.push(read_return(0, 'h10, 512));
    for (int t = 0; t < 2000 && device.returns_done < count + 2; t++)
      #100;
    if (device.returns_done < count + 2)
      board.fail("port 0 did not take two read data while its transmit credit was 0");

    // status accepts until one is left undecided
    undecided = 1'b0;
    for (int i = 0; i < 24 && !undecided; i++) begin
      send_iu(0, 'h40 + i, IU_CONTROL, 1'b0, 1'b0, 1, 0, 0);
      #10000;
      ahb.write(port_register(0, PORT_PAIR_ADDR), 'h40 + i);
      ahb.read(port_register(0, PORT_PAIR_DATA), value);
      undecided = value[24];
    end
    if (!undecided)
      board.fail("port 0 decided every status accept with its transmit credit at 0");

    // link reset, then the restored credit spent at once
    links[0].tx_credit_limit = tx_credit;
    prior = links[0].lr_seen;
    start = $realtime;
    write_timed(port_register(0, PORT_CTRL), 32'h0000_0001 | (tx_credit << 8));
    wait_lr_seen(0, prior, 20000);
    while (!links[0].active() && $realtime - start < 200000)
      #100;
    if (!links[0].active())
      board.fail("port 0 did not complete its link reset");
    $display("note: port 0 link reset with TX_CREDIT %0d behind two queued read data took %0.2f us", tx_credit,
             ($realtime - start) / 1000.0);
    read_counter(0, PORT_FRAMES_RX, frames_before);
    send_iu(0, 'h60, IU_CONTROL, 1'b0, 1'b0, 1, 0, 0);
    send_iu(0, 'h10, IU_DATA, 1'b0, 1'b0, 0, 0, 524);
    send_iu(0, 'h10, IU_DATA, 1'b0, 1'b0, 0, 0, 524);
    wait_credit_spent(0, 100000);
    #5000;
    links[0].hold_rrdy = 1'b0;
    wait_quiet(100000);

    check_counter(0, PORT_FRAMES_RX, frames_before + 3, "FRAMES_RX");
    check_counter(0, PORT_BAD_FRAMES, 0, "BAD_FRAMES");

    // With TX_CREDIT 0 the reply to the last status accept waits until the next link reset.
    prior = links[0].lr_seen;
    write_timed(port_register(0, PORT_CTRL), 32'h0400_0301);
    links[0].tx_credit_limit = 3;
    wait_link_reset(0, prior);
    wait_quiet(20000);
    if (board.pending(1'b1) != 0)
      forget_lost_ius();
  endtask

  task automatic run_ordering();
    int          first;
    int          count;
    int          prior;
    int          port_first [4];
    int          check_pairs [4] = '{0, 1, 2, 5};
    logic [31:0] value;
    bit          stuck;
    link_frame   held[$];

    device.status_percent = 0;
    device.read_percent = 0;
    replies_behind_long_iu();
    frames_behind_undecided_reply();
    frames_after_link_reset(0);
    frames_after_link_reset(1);

    // returns of one port leave in arrival order, local replies wait behind returns of their pair
    links[0].hold_rrdy = 1'b1;
    for (int i = 0; i < 3; i++)
      send_iu(0, pair_of(0, 4 + i), IU_COMMAND, 1'b1, 1'b0, 0, 0, 0);
    #6000;
    first = board.frames_checked[0];
    count = device.returns_done;
    device.push(build_return(1'b0, 0, 0, 40, 500, 500));
    device.push(build_return(1'b0, 0, 1, 41, 16, 16));
    // A reply can only wait behind a return that has reached the port, so the command follows
    // once both reads are accepted and staged.
    while (device.returns_done < count + 2)
      #100;
    #3000;
    send_iu(0, 64 + 41, IU_COMMAND, 1'b1, 1'b0, 0, 0, 0);
    #2000;
    device.push(build_return(1'b1, 0, 1, 41, 2, 2));
    #2000;
    links[0].hold_rrdy = 1'b0;
    wait_quiet(40000);
    board.check_before(0, first, 40, IU_DATA, 64 + 41, IU_DATA);
    board.check_before(0, first, 64 + 41, IU_DATA, 64 + 41, IU_RESPONSE);
    board.check_before(0, first, 64 + 41, IU_DATA, 64 + 41, IU_STATUS);

    // IUs of one pair held behind blocked replies, then read back to back as a link reset drains
    // the replies. No frame may be dropped: the channel sends the second maximum frame only on an
    // R_RDY that promises it room.
    ahb.write(port_register(0, PORT_BAD_FRAMES), 32'h0);
    links[0].hold_rrdy = 1'b1;
    send_iu(0, 128 + 45, IU_COMMAND, 1'b0, 1'b0, 0, 0, 0);
    // A data IU without reply follows each command with CMR. The first one that is not replayed
    // is held in the release queue behind a command whose reply finds no room.
    stuck = 1'b0;
    for (int i = 0; i < 24 && !stuck; i++) begin
      send_iu(0, 128 + 46 + i, IU_COMMAND, 1'b1, 1'b0, 0, 0, 0);
      send_iu(0, 128 + 45, IU_DATA, 1'b0, 1'b0, 0, 0, 0);
      while (!links[0].idle())
        #100;
      #1500;
      stuck = board.replay_queue[45].size() > 0;
    end
    if (!stuck)
      board.fail("port 0 decided every frame with its replies blocked");
    send_iu(0, 128 + 45, IU_DATA, 1'b0, 1'b0, 0, 0, 524);
    send_iu(0, 128 + 45, IU_DATA, 1'b0, 1'b0, 0, 0, 524);
    send_iu(0, 128 + 45, IU_DATA, 1'b0, 1'b0, 0, 0, 0);
    wait_credit_spent(0, 100000);
    #3000;

    // The channel drops its queued frames when the port's LR arrives, so those still waiting for
    // credit are sent again once the link is up. They follow every frame already sent, so their
    // sequence numbers still hold.
    held = links[0].frames;
    prior = links[0].lr_seen;
    ahb.write(port_register(0, PORT_CTRL), 32'h0400_0301);
    links[0].hold_rrdy = 1'b0;
    wait_link_reset(0, prior);
    foreach (held[i])
      queue_frame(held[i]);
    wait_quiet(60000);
    check_counter(0, PORT_BAD_FRAMES, 0, "BAD_FRAMES");
    if (board.pending(1'b1) != 0)
      forget_lost_ius();
    ahb.write(port_register(0, PORT_PAIR_ADDR), 128 + 45);
    ahb.read(port_register(0, PORT_PAIR_DATA), value);
    if (!pair_state_match(value, board.pair_state[0][128 + 45]))
      board.fail($sformatf("port 0 pair %02h reads %08h, model %08h", 128 + 45, value,
                           board.pair_state[0][128 + 45]));

    // status for a device whose IUs wait in the replay queue
    device.ready_percent = 0;
    for (int i = 0; i < 4; i++)
      send_iu(1, pair_of(1, 2), IU_COMMAND, 1'b0, 1'b0, 0, 0, 20);
    #5000;
    device.push(build_return(1'b1, 1, pair_of(1, 2) >> 6, pair_of(1, 2) & 63, 1, 1));
    #3000;
    device.ready_percent = 100;
    wait_quiet(20000);

    // IUs of two ports for one device queue
    for (int i = 0; i < 10; i++) begin
      send_iu(0, 5, (i == 0) ? IU_COMMAND : IU_DATA, 1'b0, 1'b0, 0, 0, $urandom_range(30));
      send_iu(1, 5, (i == 0) ? IU_COMMAND : IU_DATA, 1'b0, 1'b0, 0, 0, $urandom_range(30));
      send_iu(2, 64 + 5, (i == 0) ? IU_COMMAND : IU_DATA, 1'b0, 1'b0, 0, 0, $urandom_range(30));
    end
    wait_quiet(40000);

    // back-to-back IUs on one pair, also with replay stalled so that they are released together
    for (int round = 0; round < 2; round++) begin
      device.ready_percent = round == 0 ? 100 : 0;
      for (int i = 0; i < 16; i++) begin
        case (i % 6)
          0: send_iu(2, pair_of(2, 0), IU_COMMAND, 1'b1, 1'b0, 0, 2, 0);
          1, 2, 3: send_iu(2, pair_of(2, 0), IU_DATA, 1'b0, i == 3, 0, 0, 0);
          4: send_iu(2, pair_of(2, 0), IU_CONTROL, 1'b0, 1'b0, 1, 0, 0);
          default: send_iu(2, pair_of(2, 0), IU_DATA, 1'b0, 1'b0, 0, 0, 0);
        endcase
        if (i % 2 == 0)
          send_iu(2, pair_of(2, 1), IU_COMMAND, 1'b0, 1'b0, 0, 0, 0);
      end
      #15000;
      device.ready_percent = 100;
      wait_quiet(30000);
    end

    // read data and its status close together, alone and behind a long read of the same port
    for (int round = 0; round < 2; round++) begin
      first = board.sent_log[2].size();
      for (int length = 1; length <= 8; length++) begin
        if (round == 1)
          device.push(read_return(2, 64 * 3 + 20 + length, 200));
        device.push(read_return(2, 64 * (length % 4) + 30 + length, length));
        device.push(status_return(2, 64 * (length % 4) + 30 + length, 1));
        if (round == 0)
          wait_quiet(10000);
      end
      wait_quiet(150000);
      for (int length = 1; length <= 8; length++)
        board.check_before(2, first, 64 * (length % 4) + 30 + length, IU_DATA, 64 * (length % 4) + 30 + length,
                           IU_STATUS);
    end

    // read data queued at the port when its link resets, and the status after link-up
    for (int round = 0; round < 2; round++) begin
      ahb.write(port_register(1, PORT_RET_DROPPED), 32'h0);
      links[1].hold_rrdy = 1'b1;
      for (int i = 0; i < 3; i++)
        send_iu(1, pair_of(1, 8 + i), IU_COMMAND, 1'b1, 1'b0, 0, 0, 0);
      #6000;
      first = board.sent_log[1].size();
      count = device.returns_done;
      device.push(read_return(1, 64 + 44, 24));
      while (device.returns_done == count)
        #100;
      #3000;
      if (board.sent_log[1].size() != first)
        board.fail("port 1 sent read data without transmit credit");
      prior = links[1].lr_seen;
      if (round == 0)
        ahb.write(port_register(1, PORT_CTRL), 32'h0400_0301);
      else
        links[1].start_link_reset();
      links[1].hold_rrdy = 1'b0;
      if (round == 0)
        wait_link_reset(1, prior);
      else
        wait_links_up(20000);
      #3000;
      device.push(status_return(1, 64 + 44, 2));
      wait_quiet(20000);
      check_counter(1, PORT_RET_DROPPED, 1, "RET_DROPPED");
      expect_sent(1, first, 64 + 44, IU_STATUS, 1, "status after link-up");
      expect_sent(1, first, 64 + 44, IU_DATA, 0, "read data queued when the link reset");
    end

    // frames released together behind blocked replies: a command on pair 1, then pair 0 on its
    // write cycle, and data after a command with pacing count 0
    for (int round = 0; round < 4; round++) begin
      ahb.write(port_register(3, PORT_SEQ_ERRORS), 32'h0);
      count = board.sequence_errors[3];
      links[3].hold_rrdy = 1'b1;
      for (int i = 0; i < 3 + round * 2; i++)
        send_iu(3, 64 + 36 + i, IU_COMMAND, 1'b1, 1'b0, 0, 0, 0);
      send_iu(3, 1, IU_COMMAND, 1'b0, 1'b0, 0, round, 0);
      if (round % 2 == 1)
        send_iu(3, 2, IU_COMMAND, 1'b0, 1'b0, 0, 0, 0);
      send_iu(3, 0, IU_COMMAND, 1'b0, 1'b0, 0, 0, 0);
      send_iu(3, 5, IU_COMMAND, 1'b0, 1'b0, 0, 0, 1);
      for (int i = 0; i < 3; i++)
        send_iu(3, 5, IU_DATA, 1'b0, 1'b0, 0, 0, 1);
      send_iu(3, 1, IU_DATA, 1'b0, 1'b0, 0, 0, 0);
      send_iu(3, 0, IU_DATA, 1'b0, 1'b0, 0, 0, 0);
      #15000;
      links[3].hold_rrdy = 1'b0;
      wait_quiet(30000);
      check_counter(3, PORT_SEQ_ERRORS, board.sequence_errors[3] - count, "SEQ_ERRORS");
      foreach (check_pairs[i]) begin
        ahb.write(port_register(3, PORT_PAIR_ADDR), check_pairs[i]);
        ahb.read(port_register(3, PORT_PAIR_DATA), value);
        if (!pair_state_match(value, board.pair_state[3][check_pairs[i]]))
          board.fail($sformatf("port 3 pair %02h reads %08h, model %08h", check_pairs[i], value,
                               board.pair_state[3][check_pairs[i]]));
      end
    end

    // DR-16: read data then status of one pair while all four ports stream into the banks
    traffic_kind = 1;
    traffic_pairs = 16;
    all_traffic(1'b1);
    #10000;
    for (int p = 0; p < 4; p++)
      port_first[p] = board.sent_log[p].size();
    for (int i = 0; i < 12; i++) begin
      device.push(read_return(i % 4, 192 + 50 + i, 64 + 37 * i));
      device.push(status_return(i % 4, 192 + 50 + i, 1 + i % 4));
      #($urandom_range(1500, 300));
    end
    #20000;
    all_traffic(1'b0);
    wait_quiet(300000);
    traffic_kind = 0;
    traffic_pairs = 8;
    for (int i = 0; i < 12; i++)
      board.check_before(i % 4, port_first[i % 4], 192 + 50 + i, IU_DATA, 192 + 50 + i, IU_STATUS);

    // mixed traffic with returns
    device.status_percent = 40;
    device.read_percent = 40;
    seq_error_percent = 5;
    all_traffic(1'b1);
    #20000;
    all_traffic(1'b0);
  endtask

  // WORD SYNCHRONIZATION FROM K IDLES
  // After a loss of synchronization, or from a cold start of the receive domain, 20 data words
  // with no comma and then k Idles reach the port, and only data words follow. LINK[3] is read
  // during those data words.
  task automatic sync_from_idles(input int port, input bit cold);
    logic [31:0] data;
    int          lr_before;
    string       start = "after a loss of sync";

    if (cold)
      start = "from a cold start";

    for (int idles = 1; idles <= 6; idles++) begin
      lr_before = links[port].lr_seen;
      if (cold) begin
        push_raw(port, WORD_NO_COMMA, 4'b0000, 40);
        pulse_rx_reset(port, 20);
      end else begin
        push_raw(port, 32'h1C95B5B5, 4'b1000, 6);
      end
      push_raw(port, WORD_NO_COMMA, 4'b0000, 20);
      push_raw(port, WORD_IDLE, 4'b1000, idles);
      push_raw(port, WORD_NO_COMMA, 4'b0000, 40);
      while (links[port].raw_words.size() > 30)
        #20;
      ahb.read(port_register(port, PORT_LINK), data);
      if (data[3] != (idles >= SYNC_IDLES))
        board.fail($sformatf("port %0d LINK[3] is %0d after %0d Idles %s (LINK %03h)", port, data[3], idles, start,
                             data));
      wait_link_reset(port, lr_before);
      #1000;
    end
  endtask

  // STRAY COMMA BEFORE SYNC
  // Each round starts the receive domain cold with one Idle, slips the bit stream by 1 to 9 bits
  // in the data words after it, and then sends three Idles: the port must take word sync from
  // those three at their own offset, as the symbol alignment rule asks, and not stay on the
  // offset of the first comma.
  task automatic sync_after_slip(input int port);
    logic [31:0] data;
    int          lr_before;

    for (int slip = 1; slip <= 9; slip++) begin
      lr_before = links[port].lr_seen;
      push_raw(port, WORD_NO_COMMA, 4'b0000, 40);
      pulse_rx_reset(port, 20);
      push_raw(port, WORD_IDLE, 4'b1000, 1);
      push_raw(port, WORD_NO_COMMA, 4'b0000, 4);
      while (links[port].raw_words.size() > 2)
        #20;
      for (int b = 0; b < slip; b++)
        links[port].bits.push_back(1'b0);
      push_raw(port, WORD_IDLE, 4'b1000, SYNC_IDLES);
      push_raw(port, WORD_NO_COMMA, 4'b0000, 40);
      while (links[port].raw_words.size() > 30)
        #20;
      ahb.read(port_register(port, PORT_LINK), data);
      if (!data[3])
        board.fail($sformatf("port %0d has no word sync after %0d Idles behind one Idle and a slip of %0d bits (LINK %03h)",
                             port, SYNC_IDLES, slip, data));
      wait_link_reset(port, lr_before);
      #1000;
    end
  endtask

  // LOSS RIGHT AFTER ACQUISITION
  // Each round starts the receive domain cold on a bit stream slipped by one more bit, so that
  // the commas come at every bit offset. The third of three Idles carries K28.0 in character 1,
  // which makes it invalid, and more invalid words follow it before data: the port must keep
  // word sync after three invalid words and lose it after four.
  task automatic loss_after_sync(input int port);
    logic [31:0] data;
    int          lr_before;
    int          losses;
    int          invalid;

    for (int round = 0; round < 42; round++) begin
      invalid = (round < 40) ? 3 : 4;
      lr_before = links[port].lr_seen;
      read_counter(port, PORT_SYNC_LOSSES, losses);
      push_raw(port, WORD_NO_COMMA, 4'b0000, 40);
      pulse_rx_reset(port, 20);
      links[port].bits.push_back(1'b0);
      push_raw(port, WORD_IDLE, 4'b1000, 2);
      push_raw(port, {K28_5, 8'h1C, 8'hB5, 8'hB5}, 4'b1100, 1);
      push_raw(port, 32'h1C95B5B5, 4'b1000, invalid - 1);
      push_raw(port, WORD_NO_COMMA, 4'b0000, 40);
      while (links[port].raw_words.size() > 30)
        #20;
      ahb.read(port_register(port, PORT_LINK), data);
      if (data[3] != (invalid < 4))
        board.fail($sformatf("port %0d LINK[3] is %0d after three Idles and %0d invalid words, round %0d (LINK %03h)",
                             port, data[3], invalid, round, data));
      check_counter(port, PORT_SYNC_LOSSES, losses + (invalid < 4 ? 0 : 1), "SYNC_LOSSES");
      wait_link_reset(port, lr_before);
      #1000;
    end
  endtask

  // LOSS OF SYNC ON CODE VIOLATIONS
  // On a synchronized link, words with an invalid code group in character 0 or 1 are invalid
  // transmission words: four in a row must end word sync and count one loss, and three must not.
  task automatic loss_on_code_violations(input int port);
    logic [31:0] data;
    int          lr_before;
    int          losses;
    link_agent   agent = links[port];

    for (int invalid = 3; invalid <= 4; invalid++) begin
      wait_quiet(30000);
      while (agent.raw_words.size() > 0)
        #20;
      lr_before = agent.lr_seen;
      read_counter(port, PORT_SYNC_LOSSES, losses);
      for (int word = 0; word < invalid; word++)
        agent.push_word(WORD_NO_COMMA, 4'b0000, word % 2, 1'b1);
      repeat (40)
        agent.push_word(WORD_NO_COMMA, 4'b0000, -1);

      while (agent.bits.size() > 30 * 40)
        #20;
      ahb.read(port_register(port, PORT_LINK), data);
      if (data[3] != (invalid < 4))
        board.fail($sformatf("port %0d LINK[3] is %0d after %0d words with a code violation in character 0 or 1 (LINK %03h)",
                             port, data[3], invalid, data));
      check_counter(port, PORT_SYNC_LOSSES, losses + (invalid < 4 ? 0 : 1), "SYNC_LOSSES");
      if (invalid == 4)
        wait_link_reset(port, lr_before);
      #1000;
    end
  endtask

  // WORD SYNC AFTER A CODE VIOLATION
  // After a loss of synchronization and 20 data words with no comma, an Idle with an invalid code
  // group in character 1, 2 or 3 reaches the port, then two or three good Idles and only data
  // words. The violation starts the count again, so LINK[3] must read 1 only after three good
  // Idles. The words go straight to the line queue, so that no fill word comes between them.
  task automatic sync_after_violation(input int port);
    logic [31:0] data;
    int          lr_before;
    link_agent   agent = links[port];

    for (int position = 1; position <= 3; position++)
      for (int idles = SYNC_IDLES - 1; idles <= SYNC_IDLES; idles++) begin
        while (agent.raw_words.size() > 0)
          #20;
        lr_before = agent.lr_seen;
        repeat (6)
          agent.push_word(32'h1C95B5B5, 4'b1000, -1);
        repeat (20)
          agent.push_word(WORD_NO_COMMA, 4'b0000, -1);
        agent.push_word(WORD_IDLE, 4'b1000, position, 1'b1);
        repeat (idles)
          agent.push_word(WORD_IDLE, 4'b1000, -1);
        repeat (40)
          agent.push_word(WORD_NO_COMMA, 4'b0000, -1);

        while (agent.bits.size() > 30 * 40)
          #20;
        ahb.read(port_register(port, PORT_LINK), data);
        if (data[3] != (idles >= SYNC_IDLES))
          board.fail($sformatf("port %0d LINK[3] is %0d after an Idle with a code violation in character %0d and %0d good Idles (LINK %03h)",
                               port, data[3], position, idles, data));
        wait_link_reset(port, lr_before);
        #1000;
      end
  endtask

  // LR FROM BOTH ENDS
  // The channel starts a link reset of its own just as the port's LR reaches it, so the port
  // takes LR while it sends LR, and the channel answers the port's LR with LRR. The port holds
  // R = 3 and F = 0, so it must send LRR from its first word after LR: a channel in LR Receive
  // takes an Idle there as the end of the reset. Before each round rx_clk of port 2 is held low
  // for one more half period, which moves the channel's LR by about a core cycle against the
  // port's word boundary.
  task automatic lrr_on_entry();
    int lr_before;
    int first_lrr;

    for (int round = 0; round < 12; round++) begin
      @(negedge rx_clk[2]);
      rx_run[2] = 1'b0;
      #(RX_PERIOD * 0.75);
      rx_run[2] = 1'b1;
      #2000;

      links[2].port_words.delete();
      links[2].keep_port_words = 1'b1;
      repeat (3)
        links[2].words_on_lr.push_back(WORD_LR);
      lr_before = links[2].lr_seen;
      write_timed(port_register(2, PORT_CTRL), 32'h0400_0301);
      wait_link_reset(2, lr_before);
      #2000;
      links[2].keep_port_words = 1'b0;
      links[2].words_on_lr.delete();

      first_lrr = -1;
      foreach (links[2].port_words[i])
        if (first_lrr < 0 && links[2].port_words[i] == WORD_LRR)
          first_lrr = i;
      if (first_lrr < 0)
        board.fail($sformatf("port 2 did not answer LR with LRR while sending LR, round %0d", round));
      else if (first_lrr > 0 && links[2].port_words[first_lrr - 1] != WORD_LR)
        board.fail($sformatf("port 2 sent %08h between its LR and its LRR, round %0d",
                             links[2].port_words[first_lrr - 1], round));
    end
  endtask

  // LINK ERRORS
  task automatic run_errors();
    int          baseline [4][12];
    int          value;
    int          lr_before;
    int          lrr_before [4];
    int          port_first [4];
    int          starved [4];
    int          activations;
    bit          full;
    logic [31:0] link_value;
    link_frame   frame;
    return_item  item;
    return_item  held;
    return_item  dropped[$];

    device.status_percent = 30;
    device.read_percent = 10;
    clear_port_counters();

    // dropped frames between good ones
    for (int p = 0; p < 4; p++) begin
      for (int fault = FAULT_CRC; fault <= FAULT_EOFA; fault++) begin
        send_iu(p, pair_of(p, 0), IU_COMMAND, 1'b1, 1'b0, 0, 1, 1);
        queue_frame(make_iu(p, pair_of(p, 1), IU_COMMAND, 1'b1, 1'b0, 0, 1,
                            fault == FAULT_LONG ? 540 : 6, fault, 0));
      end
      frame = make_iu(p, pair_of(p, 2), IU_COMMAND, 1'b1, 1'b0, 0, 0, 3, FAULT_NONE, 0);
      frame.sof_normal = 1'b1;
      queue_frame(frame);
      frame = make_iu(p, pair_of(p, 2), IU_DATA, 1'b0, 1'b1, 0, 0, 3, FAULT_NONE, 0);
      frame.eof_normal = 1'b1;
      queue_frame(frame);
      links[p].raw_words.push_back(32'hBC55BF45);
      links[p].raw_k.push_back(4'b1000);
      send_iu(p, pair_of(p, 3), IU_COMMAND, 1'b0, 1'b0, 0, 0, 0);
      queue_frame(make_iu(p, pair_of(p, 3), IU_COMMAND, 1'b0, 1'b0, 0, 0, 0, FAULT_NONE, 5));
      queue_frame(make_iu(p, pair_of(p, 4), IU_DATA, 1'b0, 1'b0, 0, 0, 0, FAULT_NONE, 0));
      queue_frame(make_iu(p, pair_of(p, 3), IU_STATUS, 1'b0, 1'b0, 0, 0, 0, FAULT_NONE, 0));
      queue_frame(make_iu(p, pair_of(p, 3), IU_RESPONSE, 1'b0, 1'b0, 0, 0, 0, FAULT_NONE, 0));
    end
    wait_quiet(60000);
    for (int p = 0; p < 4; p++) begin
      check_counter(p, PORT_FRAMES_RX, board.good_frames[p], "FRAMES_RX");
      read_counter(p, PORT_CRC_ERRORS, value);
      if (value < links[p].crc_errors || value > links[p].crc_errors + links[p].code_violations)
        board.fail($sformatf("port %0d CRC_ERRORS is %0d, expected %0d", p, value, links[p].crc_errors));
      check_counter(p, PORT_CODE_VIOL, links[p].code_violations, "CODE_VIOLATIONS");
      check_counter(p, PORT_OVERLENGTH, links[p].overlength, "OVERLENGTH");
      check_counter(p, PORT_BAD_FRAMES, links[p].bad_frames, "BAD_FRAMES");
      check_counter(p, PORT_SEQ_ERRORS, board.sequence_errors[p], "SEQ_ERRORS");
      check_counter(p, PORT_LINK_RESETS, 0, "LINK_RESETS");
    end

    // loss of synchronization
    lr_before = links[3].lr_seen;
    repeat (6) begin
      links[3].raw_words.push_back(32'h1C95B5B5);
      links[3].raw_k.push_back(4'b1000);
    end
    wait_link_reset(3, lr_before);
    check_counter(3, PORT_SYNC_LOSSES, 1, "SYNC_LOSSES");
    check_counter(3, PORT_LINK_RESETS, 1, "LINK_RESETS");

    // transmit credit at zero until the timeout starts a link reset
    write_timed(port_register(0, PORT_CTRL), 32'h0001_0300);
    lr_before = links[0].lr_seen;
    links[0].hold_rrdy = 1'b1;
    for (int i = 0; i < 5; i++)
      send_iu(0, pair_of(0, 5), IU_COMMAND, 1'b1, 1'b0, 0, 0, 0);
    #16000;
    links[0].hold_rrdy = 1'b0;
    if (links[0].lr_seen == lr_before)
      board.fail("port 0 ran no link reset after the transmit-credit timeout");
    wait_links_up(20000);
    write_timed(port_register(0, PORT_CTRL), 32'h0400_0300);
    check_counter(0, PORT_LINK_RESETS, 1, "LINK_RESETS");

    // link reset from the channel
    lr_before = links[2].lrr_seen;
    links[2].start_link_reset();
    wait_links_up(20000);
    if (links[2].lrr_seen == lr_before)
      board.fail("port 2 did not answer LR with LRR");

    // EOFa with LR right behind it, and no fill word between: the EOFa ends the frame, which is
    // counted as bad while the link is still active, before the LR takes the link down. A port
    // that let the EOFa pass would still hold the frame open at the LR, and a frame closed by
    // the loss of the link is dropped without a count.
    read_counter(2, PORT_BAD_FRAMES, value);
    queue_frame(make_iu(2, pair_of(2, 1), IU_COMMAND, 1'b1, 1'b0, 0, 1, 6, FAULT_EOFA, 0));
    links[2].reset_after_frame = 1'b1;
    wait_frame_sent(2);
    wait_links_up(20000);
    check_counter(2, PORT_BAD_FRAMES, value + 1, "BAD_FRAMES after EOFa with LR behind it");

    // link reset after a reset of the receive domain
    lr_before = links[1].lr_seen;
    pulse_rx_reset(1, 4);
    wait_link_reset(1, lr_before);

    wait_quiet(40000);
    resync_pairs();
    device.status_percent = 0;
    device.read_percent = 0;

    // commas off the word boundary while the port searches after a loss of synchronization
    read_counter(0, PORT_SYNC_LOSSES, value);
    lr_before = links[0].lr_seen;
    push_raw(0, 32'h1C95B5B5, 4'b1000, 6);
    push_raw(0, {8'h95, K28_5, 8'hB5, 8'hB5}, 4'b0100, 1);
    push_raw(0, WORD_IDLE, 4'b1000, 3);
    push_raw(0, {8'h95, 8'hB5, K28_5, 8'hB5}, 4'b0010, 1);
    push_raw(0, WORD_IDLE, 4'b1000, 2);
    wait_link_reset(0, lr_before);
    check_counter(0, PORT_SYNC_LOSSES, value + 1, "SYNC_LOSSES");

    sync_from_idles(0, 1'b0);
    sync_from_idles(0, 1'b1);
    loss_after_sync(0);
    sync_after_slip(0);
    sync_after_violation(0);
    loss_on_code_violations(0);

    // LR from both ends: the channel withholds LRR, so the port can only have sent LRR after
    // taking the channel's LR in LR_TX
    links[0].hold_lrr = 1'b1;
    lr_before = links[0].lr_seen;
    write_timed(port_register(0, PORT_CTRL), 32'h0400_0301);
    wait_lr_seen(0, lr_before, 5000);
    #1000;
    lrr_before[0] = links[0].lrr_seen;
    push_raw(0, WORD_LR, 4'b1000, 3);
    wait_lrr_seen(0, lrr_before[0], 5000);
    if (links[0].lrr_seen == lrr_before[0])
      board.fail("port 0 did not answer LR with LRR while sending LR");

    // LR while the port answers LRR with Idle
    #2000;
    lr_before = links[0].lr_seen;
    write_timed(port_register(0, PORT_CTRL), 32'h0400_0301);
    wait_lr_seen(0, lr_before, 5000);
    #1000;
    lrr_before[0] = links[0].lrr_seen;
    push_raw(0, WORD_LRR, 4'b1000, 8);
    push_raw(0, WORD_LR, 4'b1000, 3);
    wait_lrr_seen(0, lrr_before[0], 5000);
    if (links[0].lrr_seen == lrr_before[0])
      board.fail("port 0 did not answer LR with LRR while sending Idle after LRR");

    // LINK_RESET while the port answers LRR with Idle: LR must follow while LRR still arrives
    #2000;
    lr_before = links[0].lr_seen;
    write_timed(port_register(0, PORT_CTRL), 32'h0400_0301);
    wait_lr_seen(0, lr_before, 5000);
    #1000;
    push_raw(0, WORD_LRR, 4'b1000, 30);
    #600;
    lr_before = links[0].lr_seen;
    write_timed(port_register(0, PORT_CTRL), 32'h0400_0301);
    while (links[0].lr_seen == lr_before && links[0].raw_words.size() > 0)
      #50;
    if (links[0].lr_seen == lr_before)
      board.fail("port 0 sent no LR after LINK_RESET while sending Idle after LRR");
    links[0].hold_lrr = 1'b0;
    wait_links_up(20000);

    // LINK_RESET WHILE LRR ARRIVES
    // LRR ends LR_TX only after LR has been sent for eight core cycles, so at least two LR
    // words go out each time. Before each round rx_clk of port 2 is held low for one more half
    // period, which moves the arriving LRR words by about a core cycle against the port's own
    // word boundary, and each write lands on a random core cycle.
    links[2].hold_lrr = 1'b1;
    lr_before = links[2].lr_seen;
    write_timed(port_register(2, PORT_CTRL), 32'h0400_0301);
    wait_lr_seen(2, lr_before, 5000);
    #1000;
    for (int round = 0; round < 4; round++) begin
      if (round > 0) begin
        @(negedge rx_clk[2]);
        rx_run[2] = 1'b0;
        #(RX_PERIOD * (round + 0.5) / 2.0);
        rx_run[2] = 1'b1;
      end
      push_raw(2, WORD_LRR, 4'b1000, 300);
      #600;
      for (int i = 0; i < 12; i++) begin
        repeat ($urandom_range(15))
          @(posedge hclk);
        lr_before = links[2].lr_seen;
        ahb.write(port_register(2, PORT_CTRL), 32'h0400_0301);
        #400;
        if (links[2].lr_seen - lr_before < 2)
          board.fail($sformatf("port 2 sent %0d LR after LINK_RESET with LRR arriving",
                               links[2].lr_seen - lr_before));
      end
      while (links[2].raw_words.size() > 0)
        #50;
      #500;
    end
    links[2].hold_lrr = 1'b0;
    wait_links_up(20000);

    lrr_on_entry();

    // DR-13: a status for port 0, which has no transmit credit, heads sts_* until the timeout
    ahb.write(port_register(0, PORT_RET_DROPPED), 32'h0);
    write_timed(port_register(0, PORT_CTRL), 32'h0001_0300);
    links[0].hold_rrdy = 1'b1;
    for (int i = 0; i < 3; i++)
      send_iu(0, pair_of(0, 6 + i), IU_COMMAND, 1'b1, 1'b0, 0, 0, 0);
    #6000;
    links[0].hold_lrr = 1'b1;
    lr_before = links[0].lr_seen;
    for (int p = 0; p < 4; p++)
      port_first[p] = board.sent_log[p].size();
    held = status_return(0, 64 + 20, 2);
    device.push(held);
    for (int p = 1; p < 4; p++) begin
      device.push(read_return(p, 64 + 20, 16));
      device.push(status_return(p, 64 + 20, 1));
    end
    #5000;
    if (accepted(held))
      board.fail("port 0 granted a slot with no transmit credit before the timeout");
    wait_accepted(held, 20000);
    if (!accepted(held))
      board.fail("the status for port 0 was never taken after the transmit-credit timeout");
    if (links[0].lr_seen == lr_before)
      board.fail("port 0 ran no link reset after the transmit-credit timeout");
    dropped.push_back(held);
    for (int i = 0; i < 2; i++) begin
      item = status_return(0, 128 + 21 + i, 1 + i);
      dropped.push_back(item);
      device.push(item);
      item = read_return(0, 128 + 23 + i, 8);
      dropped.push_back(item);
      device.push(item);
      for (int p = 1; p < 4; p++) begin
        device.push(read_return(p, 128 + 21 + i, 32));
        device.push(status_return(p, 128 + 21 + i, 2));
      end
    end
    for (int t = 0; t < 200 && !device.idle(); t++)
      #100;
    foreach (dropped[i])
      if (accepted(dropped[i]))
        dropped[i].expected.optional = 1'b1;
    wait_quiet(20000);
    if (!device.idle() || board.pending(1'b0) != 0)
      board.fail("returns of ports 1 to 3 stopped behind the failed port 0");
    if (links[0].active())
      board.fail("port 0 link came up while the channel withheld LRR");
    check_counter(0, PORT_RET_DROPPED, dropped.size(), "RET_DROPPED");
    foreach (dropped[i])
      expect_sent(0, port_first[0], {dropped[i].words[0][27:26], dropped[i].words[0][25:20]},
                  dropped[i].words[0][31] ? IU_STATUS : IU_DATA, 0, "return for a failed link");
    for (int p = 1; p < 4; p++)
      for (int i = 0; i < 3; i++)
        expect_sent(p, port_first[p], i == 0 ? 64 + 20 : 128 + 20 + i, IU_STATUS, 1, "status beside a failed link");
    links[0].hold_lrr = 1'b0;
    links[0].hold_rrdy = 1'b0;
    wait_links_up(20000);
    write_timed(port_register(0, PORT_CTRL), 32'h0400_0300);
    wait_quiet(20000);

    // STAGING FULL
    // Ports 0, 2 and 3 fill the command blocks with replay stalled, while port 1 keeps its
    // three reservations. A channel counts as throttled only after waiting longer than one
    // maximum frame, because the port counts a frame from its SOF.
    ahb.write(port_register(1, PORT_BAD_FRAMES), 32'h0);
    device.ready_percent = 0;
    for (int p = 0; p < 4; p++) begin
      if (p == 1)
        continue;
      send_iu(p, pair_of(p, 9), IU_COMMAND, 1'b0, 1'b0, 0, 0, 2);
      for (int i = 0; i < 10; i++)
        send_iu(p, pair_of(p, 9), IU_DATA, 1'b0, 1'b0, 0, 0, 524);
    end
    for (int p = 0; p < 4; p++)
      starved[p] = 0;
    for (int t = 0; t < 800; t++) begin
      #500;
      full = 1'b1;
      for (int p = 0; p < 4; p++) begin
        if (p == 1)
          continue;
        starved[p] = (links[p].credit == 0 && links[p].frames.size() > 0) ? starved[p] + 1 : 0;
        full &= starved[p] >= 50;
      end
      if (full)
        break;
    end
    if (!full)
      board.fail("replay stalled, yet the channels of ports 0, 2 and 3 were never throttled");
    ahb.read(REG_RESERVATIONS, link_value);
    $display("note: staging full at %0t ns, RESERVATIONS %02h", $realtime, link_value[7:0]);

    // link reset while a received frame is still decided
    // The frame is a maximum IU, so that its reservation comes back to the pool empty and the
    // top cannot grant another.
    activations = links[1].activations;
    lrr_before[1] = links[1].lrr_seen;
    send_iu(1, pair_of(1, 9), IU_COMMAND, 1'b0, 1'b0, 0, 0, 524);
    links[1].reset_after_frame = 1'b1;
    wait_frame_sent(1);
    #10000;
    ahb.read(port_register(1, PORT_LINK), link_value);
    $display("note: port 1 LINK %03h after LR behind its frame", link_value);
    if (links[1].activations != activations || link_value[2:0] == 3'd3)
      board.fail($sformatf("port 1 completed a link reset with its frame decided and no reservation behind it (LINK %03h)",
                           link_value));
    if (links[1].lrr_seen != lrr_before[1])
      board.fail("port 1 sent LRR with fewer than three reservations");

    // DR-14: rx reset with staging full and replay stalled
    lrr_before[1] = links[1].lrr_seen;
    pulse_rx_reset(1, 6);
    #10000;
    ahb.read(port_register(1, PORT_LINK), link_value);
    $display("note: port 1 LINK %03h after its rx reset", link_value);
    if (links[1].activations != activations || link_value[2:0] == 3'd3)
      board.fail($sformatf("port 1 completed the link reset of an rx reset without three reservations (LINK %03h)",
                           link_value));
    if (links[1].lrr_seen != lrr_before[1])
      board.fail("port 1 sent LRR after its rx reset with fewer than three reservations");
    device.ready_percent = 100;
    for (int t = 0; t < 4000 && !links[1].active(); t++)
      #100;
    device.ready_percent = 0;
    if (!links[1].active())
      board.fail("port 1 link never came up after replay resumed");
    send_iu(1, pair_of(1, 10), IU_COMMAND, 1'b0, 1'b0, 0, 0, 2);
    for (int i = 0; i < 4; i++)
      send_iu(1, pair_of(1, 10), IU_DATA, 1'b0, 1'b0, 0, 0, 524);
    #80000;
    check_counter(1, PORT_BAD_FRAMES, 0, "BAD_FRAMES");
    device.ready_percent = 100;
    wait_quiet(500000);
    check_timed(REG_FREE_BLOCKS, 32'd512, '1);
    device.status_percent = 30;
    device.read_percent = 10;

    // mixed traffic with sequence errors
    seq_error_percent = 10;
    all_traffic(1'b1);
    #15000;
    all_traffic(1'b0);
  endtask

  // RESETS
  task automatic core_access_after_release();
    logic [31:0] data;
    bit          error;
    int          tries = 0;
    do begin
      ahb.access(REG_CORE_SCRATCH, 1'b0, 32'h0, 3'd2, data, error);
      tries++;
    end while (error && tries < 400);
    if (error)
      board.fail("core registers never answered after the core reset");
    else if (data != 32'h0)
      board.fail($sformatf("CORE_SCRATCH reads %08h after the core reset", data));
    else if (ahb.last_waits < 4 || ahb.last_waits > 8)
      board.fail($sformatf("first core register access took %0d wait states", ahb.last_waits));
    check_timed(port_register(2, PORT_CTRL), 32'h0400_0300, '1);
  endtask

  // Every pair state reads 0 after a core reset, also while the port still clears the SRAM,
  // and each register request gets exactly one answer meanwhile. The first read retries until
  // the core domain answers, so it lands early in the clearing walk.
  task automatic pair_state_after_release(input int port);
    logic [31:0] data;
    bit          error;
    int          tries = 0;
    do begin
      ahb.access(port_register(port, PORT_PAIR_DATA), 1'b0, 32'h0, 3'd2, data, error);
      tries++;
    end while (error && tries < 400);
    if (error)
      board.fail($sformatf("PAIR_DATA of port %0d never answered after the core reset", port));
    else if (data != 32'h0)
      board.fail($sformatf("port %0d PAIR_DATA reads %08h after the core reset", port, data));
    else if (ahb.last_waits < wait_states_low(port_register(port, PORT_PAIR_DATA)) ||
             ahb.last_waits > wait_states_high(port_register(port, PORT_PAIR_DATA)))
      board.fail($sformatf("first PAIR_DATA read of port %0d took %0d wait states", port, ahb.last_waits));
    check_timed(port_register(port, PORT_CTRL), 32'h0400_0300, '1);
    check_timed(port_register(port, PORT_PAIR_ADDR), 32'h0, '1);
    check_timed(port_register(port, PORT_PAIR_DATA), 32'h0, '1);
    check_timed(port_register(port, PORT_CTRL), 32'h0400_0300, '1);
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    device.status_percent = 40;
    device.read_percent = 20;
    write_timed(REG_SCRATCH, 32'h1234_ABCD);
    write_timed(REG_CORE_SCRATCH, 32'h5555_AAAA);
    ahb.read(REG_IRQ_STATUS, value);
    ahb.write(REG_IRQ_STATUS, value);
    all_traffic(1'b1);
    #($urandom_range(12000, 8000));

    fork
      pulse_core_reset(200 + $urandom_range(50));
      begin
        #40;
        repeat (6)
          expect_error(REG_CORE_SCRATCH, 1'b0, 3'd2);
        expect_error(port_register(3, PORT_FRAMES_RX), 1'b0, 3'd2);
      end
    join
    core_access_after_release();
    check_timed(REG_SCRATCH, 32'h1234_ABCD, '1);
    check_timed(REG_IRQ_STATUS, 32'h2, 32'h2);
    wait_links_up(30000);
    #10000;
    all_traffic(1'b0);
    wait_quiet(60000);
    check_timed(REG_FREE_BLOCKS, 32'd512, '1);
    check_timed(REG_RESERVATIONS, 32'h0000_00FF, '1);

    // core reset with the receive release queues part way round, then maximum frames
    // back to back, which need the whole receive buffer
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 4; p++)
        send_iu(p, pair_of(p, 0), IU_COMMAND, 1'b0, 1'b0, 0, 0, 0);
      wait_quiet(20000);
      pulse_core_reset(4);
      recover();
      for (int p = 0; p < 4; p++) begin
        send_iu(p, pair_of(p, 1), IU_COMMAND, 1'b0, 1'b0, 0, 0, 2);
        for (int i = 0; i < 5; i++)
          send_iu(p, pair_of(p, 1), IU_DATA, 1'b0, 1'b0, 0, 0, 524);
      end
      wait_quiet(200000);
      for (int p = 0; p < 4; p++)
        check_counter(p, PORT_BAD_FRAMES, 0, "BAD_FRAMES");
    end

    // TRANSMIT CREDIT ACROSS A CORE RESET
    // TX_CREDIT 1 takes effect in the link reset that starts as the core domain goes down.
    // The core reset then returns the field to 3, and the link comes back with that credit.
    write_timed(port_register(0, PORT_CTRL), 32'h0400_0100);
    pulse_core_reset(4);
    pair_state_after_release(0);
    recover();
    for (int p = 0; p < 4; p++)
      check_timed(port_register(p, PORT_LINK), 32'h0000_07FB, '1);

    all_traffic(1'b1);
    #8000;
    all_traffic(1'b0);
  endtask

  task automatic run_reset_host();
    logic [31:0] data;
    bit          error;
    device.status_percent = 40;
    device.read_percent = 20;
    device.read_min = 100;
    device.read_max = 400;
    device.gap_percent = 20;
    write_timed(REG_SCRATCH, 32'h1234_ABCD);
    write_timed(REG_CORE_SCRATCH, 32'h5555_AAAA);
    all_traffic(1'b1);
    #($urandom_range(12000, 8000));
    device.push(build_return(1'b0, 2, 1, 33, 400, 400));
    for (int t = 0; t < 20000 && !(device.active != null && device.word_index > 20); t++)
      @(posedge hclk);

    // A master starts no transfer while HRESETn is low, so the first address phase is driven
    // right after the release and sampled at the first rising edge after it.
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (5)
      @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    ahb.access(REG_SCRATCH, 1'b0, 32'h0, 3'd2, data, error);
    if (error || data != 32'h0)
      board.fail($sformatf("first access after hresetn: error %0d data %08h", error, data));
    check_timed(REG_ID, ID_VALUE, '1);
    check_timed(REG_CTRL, 32'h1, '1);
    check_timed(REG_CORE_SCRATCH, 32'h5555_AAAA, '1);
    #20000;
    all_traffic(1'b0);
    wait_quiet(160000);
    check_timed(REG_FREE_BLOCKS, 32'd512, '1);
    device.gap_percent = 0;

    // a byte access started right after the release
    access_after_host_reset(REG_SCRATCH, 3'd0, data, error);
    if (!error)
      board.fail("byte access right after hresetn was not answered with ERROR");

    // The device stops returning first, so that the resets below cut no return.
    device.status_percent = 0;
    device.read_percent = 0;
    wait_quiet(20000);
    host_release_sweep();
    host_release_first_write();

    // a core register access right after hresetn while the core domain is still in reset
    fork
      pulse_core_reset(100);
      begin
        #100;
        access_after_host_reset(REG_CORE_SCRATCH, 3'd2, data, error);
        if (!error)
          board.fail("core register access right after hresetn answered OKAY with the core domain in reset");
      end
    join
    core_access_after_release();
    recover();
  endtask

  task automatic access_after_host_reset(input logic [11:0] address, input logic [2:0] size, output logic [31:0] data,
                                        output bit error);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (5)
      @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    ahb.access(address, 1'b0, 32'h0, size, data, error);
  endtask

  // A core and a port register read at each distance from the release of a short hresetn, with
  // the core domain up throughout. Each is answered ERROR or served in its group's time.
  task automatic host_release_sweep();
    logic [31:0] data;
    logic [31:0] expected;
    logic [11:0] address;
    bit          error;
    int          last_refused = -1;
    for (int distance = 0; distance <= 24; distance++)
      for (int group = 0; group < 2; group++) begin
        address = group == 0 ? REG_NUM_QUEUES : port_register(distance % 4, PORT_CTRL);
        expected = group == 0 ? 32'd32 : 32'h0400_0300;
        pulse_host_reset(4);
        repeat (distance)
          @(negedge hclk);
        ahb.access(address, 1'b0, 32'h0, 3'd2, data, error);
        if (ahb.last_waits > 12)
          board.fail($sformatf("read of %03h %0d cycles after hresetn took %0d wait states (error %0d)", address,
                               distance, ahb.last_waits, error));
        else if (!error && ahb.last_waits < wait_states_low(address))
          board.fail($sformatf("read of %03h %0d cycles after hresetn took %0d wait states", address, distance,
                               ahb.last_waits));
        else if (!error && data != expected)
          board.fail($sformatf("read of %03h %0d cycles after hresetn gave %08h", address, distance, data));
        else if (error && distance == 24)
          board.fail($sformatf("read of %03h 24 cycles after hresetn answered ERROR", address));
        if (error)
          last_refused = distance;
      end
    $display("note: core and port reads refused up to %0d cycles after hresetn", last_refused);
  endtask

  // A write in the first or second cycle after hresetn's release is carried out exactly when it is
  // answered OKAY, and the transfers after it are served.
  task automatic host_release_first_write();
    logic [31:0] data;
    logic [31:0] core_value = 32'h5555_AAAA;
    logic [31:0] value;
    logic [31:0] expected;
    logic [11:0] address;
    bit          refused;
    bit          error;
    int          tries;
    for (int distance = 0; distance < 2; distance++)
      for (int group = 0; group < 2; group++) begin
        address = group == 0 ? REG_SCRATCH : REG_CORE_SCRATCH;
        value = 32'hC0DE_0000 + 32'(distance * 2 + group);
        pulse_host_reset(4);
        repeat (distance)
          @(negedge hclk);
        ahb.access(address, 1'b1, value, 3'd2, data, refused);
        if (refused && group == 0)
          board.fail($sformatf("write of %03h %0d cycles after hresetn answered ERROR", address, distance));
        if (group == 0)
          expected = refused ? 32'h0 : value;
        else
          expected = refused ? core_value : value;
        if (group == 1)
          core_value = expected;
        tries = 0;
        do begin
          ahb.access(address, 1'b0, 32'h0, 3'd2, data, error);
          tries++;
        end while (error && tries < 40);
        if (error)
          board.fail($sformatf("%03h never answered after hresetn", address));
        else if (data != expected)
          board.fail($sformatf("write of %03h %0d cycles after hresetn (error %0d) left %08h", address, distance,
                               refused, data));
        check_timed(REG_ID, ID_VALUE, '1);
        check_timed(REG_NUM_QUEUES, 32'd32, '1);
      end
  endtask

  task automatic run_reset_rx();
    logic [31:0] data;
    bit          error;
    link_frame   frame;
    int          frames_before;
    int          lr_before;
    realtime     lr_delay;
    realtime     worst_lr_delay = 0.0;

    device.status_percent = 30;
    device.read_percent = 10;
    all_traffic(1'b1);
    for (int p = 0; p < 4; p++) begin
      #($urandom_range(6000, 3000));
      for (int t = 0; t < 2000 && !(links[p].current != null && links[p].position > 4); t++)
        #20;
      pulse_rx_reset(p, 4 + $urandom_range(4));
      fork
        ahb.access(port_register(p, PORT_LINK), 1'b0, 32'h0, 3'd2, data, error);
      join
      if (error)
        board.fail($sformatf("LINK of port %0d answered ERROR after its receive reset", p));
      wait_links_up(30000);
    end
    all_traffic(1'b0);
    wait_quiet(40000);
    resync_pairs();

    // a frame sent while the receive domain is held in reset is not taken
    read_counter(0, PORT_FRAMES_RX, frames_before);
    rx_rst_n[0] = 1'b0;
    links[0].expect_link_reset();
    frame = make_iu(0, pair_of(0, 0), IU_COMMAND, 1'b1, 1'b0, 0, 0, 2, FAULT_NONE, 0);
    links[0].raw_words.push_back(WORD_SOFI3);
    links[0].raw_k.push_back(4'b1000);
    foreach (frame.content[i]) begin
      links[0].raw_words.push_back(frame.content[i]);
      links[0].raw_k.push_back(4'b0000);
    end
    links[0].raw_words.push_back({K28_5, 8'h95, EOFT_TAIL});
    links[0].raw_k.push_back(4'b1000);
    #3000;
    rx_rst_n[0] = 1'b1;
    wait_links_up(30000);
    check_counter(0, PORT_FRAMES_RX, frames_before, "FRAMES_RX");

    // RECEIVE RESET SWEEP
    // The channel slips its bit stream by one bit in each receive reset, so that the port
    // must find the comma at every offset, and by one more pair in every other reset, so that
    // words start on either rx_clk edge. The port sends nothing else, so LR follows the
    // receive domain going down closely.
    wait_quiet(20000);
    for (int p = 0; p < 4; p++)
      for (int step = 0; step < 20; step++) begin
        lr_before = links[p].lr_seen;
        links[p].lr_first_at = -1.0;
        pulse_rx_reset(p, 4);
        links[p].start_offset(1 + 20 * (step % 2));
        wait_link_reset(p, lr_before);
        if (links[p].lr_first_at >= 0) begin
          lr_delay = links[p].lr_first_at - rx_fall_at[p];
          if (lr_delay > worst_lr_delay)
            worst_lr_delay = lr_delay;
          if (lr_delay > LR_AFTER_RX_RESET_NS)
            board.fail($sformatf("port %0d sent LR %0.1f ns after its receive reset pin fell", p, lr_delay));
        end
        #1000;
      end
    $display("note: LR at most %0.1f ns after a receive reset pin fell", worst_lr_delay);

    // WORD SYNCHRONIZATION FROM A SHORT RUN OF IDLES
    // Data words with no comma carry port 1 through its receive reset, and only SYNC_IDLES Idles
    // follow before more data, so the port must reach word sync on those commas alone. Each
    // round holds the pin one rx_clk longer, so that the first comma meets the aligner's word
    // phase both ways.
    for (int round = 0; round < 4; round++) begin
      lr_before = links[1].lr_seen;
      push_raw(1, WORD_NO_COMMA, 4'b0000, 40);
      pulse_rx_reset(1, 20 + round);
      push_raw(1, WORD_IDLE, 4'b1000, SYNC_IDLES);
      push_raw(1, WORD_NO_COMMA, 4'b0000, 40);
      while (links[1].raw_words.size() > 30)
        #20;
      ahb.read(port_register(1, PORT_LINK), data);
      if (!data[3])
        board.fail($sformatf("port 1 has no word sync after %0d Idles (LINK %03h)", SYNC_IDLES, data));
      wait_link_reset(1, lr_before);
      #1000;
    end

    all_traffic(1'b1);
    #10000;
    all_traffic(1'b0);
  endtask

  task automatic recover();
    wait_links_up(40000);
    wait_quiet(40000);
    resync_pairs();
  endtask

  task automatic run_reset_min();
    device.status_percent = 40;
    device.read_percent = 20;

    // each reset alone at its minimum length
    for (int round = 0; round < 3; round++) begin
      all_traffic(1'b1);
      #($urandom_range(5000, 2000));
      case (round)
        0: pulse_core_reset(4);
        1: pulse_host_reset(4);
        default: pulse_rx_reset($urandom_range(3), 4);
      endcase
      #4000;
      all_traffic(1'b0);
      recover();
    end

    // all resets together from a random start
    all_traffic(1'b1);
    #($urandom_range(5000, 2000));
    #($urandom_range(20000) / 1000.0);
    fork
      pulse_core_reset(4);
      pulse_host_reset(4);
      pulse_rx_reset(0, 4);
      pulse_rx_reset(1, 4);
      pulse_rx_reset(2, 4);
      pulse_rx_reset(3, 4);
    join
    #4000;
    all_traffic(1'b0);
    recover();

    // all resets together in test_mode, where the pins act at once: a replay word held on
    // rpl_* must fall with hresetn, before any hclk edge
    device.ready_percent = 0;
    send_iu(0, pair_of(0, 2), IU_COMMAND, 1'b0, 1'b0, 0, 0, 4);
    for (int t = 0; t < 2000 && rpl_valid !== 1'b1; t++)
      #10;
    if (rpl_valid !== 1'b1)
      board.fail("no replay word held on rpl_* before the test_mode reset");
    test_mode = 1'b1;
    @(posedge hclk);
    #(HCLK_PERIOD / 4.0);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    rx_rst_n = '0;
    board.core_down();
    for (int p = 0; p < 4; p++) begin
      rx_fall_at[p] = $realtime;
      links[p].expect_link_reset();
    end
    #1;
    if (rpl_valid !== 1'b0)
      board.fail("rpl_valid still high after hresetn fell in test_mode");
    #200;
    fork
      begin
        realtime released;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        released = $realtime;
        #300;
        board.core_up(released);
      end
      begin
        @(negedge hclk);
        hresetn = 1'b1;
      end
      for (int p = 0; p < 4; p++)
        fork
          automatic int port = p;
          begin
            case (port)
              0: @(negedge rx_clk[0]);
              1: @(negedge rx_clk[1]);
              2: @(negedge rx_clk[2]);
              default: @(negedge rx_clk[3]);
            endcase
            rx_rst_n[port] = 1'b1;
          end
        join_none
    join
    device.ready_percent = 100;
    #2000;
    test_mode = 1'b0;
    recover();

    core_access_after_release();
    all_traffic(1'b1);
    #6000;
    all_traffic(1'b0);
  endtask

  function automatic bit last_word_offered(input return_item item);
    if (device.active != item)
      return 1'b0;
    return device.word_index == item.words.size() - 1;
  endfunction

  // RETURNS ACCEPTED WHOLE BEFORE HRESETN
  // Four read-data returns for random ports back to back, then hresetn from the cycle of the
  // last word to nine cycles after it. Each return was accepted whole, so each is sent. The
  // device then keeps sending after hresetn falls, until the hclk side closes sts_* at the fourth
  // edge, so that a status or read data can end at any of those edges.
  task automatic host_reset_after_returns();
    int         port [4];
    int         pair [4];
    int         first [4];
    return_item item;

    for (int round = 0; round < 20; round++) begin
      for (int p = 0; p < 4; p++)
        first[p] = board.sent_log[p].size();
      for (int i = 0; i < 4; i++) begin
        port[i] = $urandom_range(3);
        pair[i] = 64 * $urandom_range(3) + 4 * (round % 10) + i;
        item = read_return(port[i], pair[i], $urandom_range(6, 2));
        device.push(item);
      end

      // from half a cycle before the edge that takes the last word
      for (int t = 0; t < 2000 && !last_word_offered(item); t++) begin
        @(posedge hclk);
        #1;
      end
      repeat (round % 10)
        @(posedge hclk);
      pulse_host_reset(4);
      wait_quiet(20000);
      for (int i = 0; i < 4; i++)
        expect_sent(port[i], first[port[i]], pair[i], IU_DATA, 1,
                    $sformatf("read data with hresetn %0d cycles after its last word", round % 10));
    end

    device.drive_in_reset = 1'b1;
    for (int offset = 0; offset < 6; offset++)
      for (int status = 0; status < 2; status++) begin
        port[0] = 1 + status;
        pair[0] = 64 * (offset % 4) + 48 + offset;
        first[0] = board.sent_log[port[0]].size();
        item = status ? status_return(port[0], pair[0], 4) : read_return(port[0], pair[0], 6);
        device.push(item);
        for (int t = 0; t < 2000 && !accepted(item); t++) begin
          @(posedge hclk);
          #1;
        end
        repeat (offset)
          @(posedge hclk);
        pulse_host_reset(4);
        wait_quiet(20000);
        expect_sent(port[0], first[0], pair[0], status ? IU_STATUS : IU_DATA, 1,
                    $sformatf("return with hresetn %0d cycles after its header", offset));
      end
    device.drive_in_reset = 1'b0;
  endtask

  // A one-word read data waits for a frame slot behind two 64-word frames of its port, which
  // has no transmit credit, and hresetn comes 3 us after it was accepted. In the first round
  // one-word read data for other ports fill the return FIFO behind it until sts_ready falls. In
  // the second a status of port 0 follows, whose slot request waits behind it in the FIFO. The
  // device gives that status up in the reset, so the request must not reach the port afterwards,
  // where the slot would stop port 0.
  task automatic host_reset_behind_frames();
    int port = 3;
    int first [4];
    int done;
    int held;

    for (int round = 0; round < 2; round++) begin
      links[port].hold_rrdy = 1'b1;
      for (int i = 0; i < 3; i++)
        send_iu(port, pair_of(port, i), IU_COMMAND, 1'b1, 1'b0, 0, 0, 0);
      #6000;
      for (int p = 0; p < 4; p++)
        first[p] = board.sent_log[p].size();
      done = device.returns_done;
      for (int i = 0; i < 3; i++)
        device.push(read_return(port, 64 * i + 56 + round, (i == 2) ? 1 : 64));
      if (round == 0)
        for (int i = 0; i < 10; i++)
          device.push(read_return(i % 3, 64 * (i / 3) + 58, 1));
      else
        device.push(status_return(0, 58, 2));
      for (int t = 0; t < 4000 && device.returns_done < done + 3; t++)
        @(posedge hclk);
      #3000;
      held = device.returns_done - done;
      if (round == 0 && held >= 13)
        board.fail("the return FIFO never filled behind the read data waiting for a frame slot");
      pulse_host_reset(4);
      if (round == 1) begin
        if (device.active == null || device.word_index != 0)
          board.fail("the status of port 0 was not held on sts_* through hresetn");
        device.active = null;
        device.push(read_return(0, 59, 2));
        device.push(status_return(0, 60, 1));
      end
      #2000;
      links[port].hold_rrdy = 1'b0;
      wait_quiet(60000);
      for (int i = 0; i < 3; i++)
        expect_sent(port, first[port], 64 * i + 56 + round, IU_DATA, 1, "read data accepted whole before hresetn");
      if (round == 0) begin
        for (int i = 0; i < 10; i++)
          expect_sent(i % 3, first[i % 3], 64 * (i / 3) + 58, IU_DATA, 1,
                      $sformatf("read data %0d behind the frame slot wait", i));
      end else begin
        expect_sent(0, first[0], 59, IU_DATA, 1, "read data after a withdrawn slot request");
        expect_sent(0, first[0], 60, IU_STATUS, 1, "status after a withdrawn slot request");
        board.check_before(0, first[0], 59, IU_DATA, 60, IU_STATUS);
      end
    end
  endtask

  // A minimum-length reset in each cycle of a transfer between clocks.
  task automatic run_reset_sweep();
    logic [31:0] data;
    bit          error;
    int          prior;
    realtime     frame_end;
    realtime     replay_latency;

    device.status_percent = 0;
    device.read_percent = 0;

    // hresetn against the replay crossing
    for (int offset = 0; offset < 6; offset++) begin
      send_iu(0, pair_of(0, offset), IU_COMMAND, 1'b0, 1'b0, 0, 0, 40);
      prior = device.words_accepted;
      for (int t = 0; t < 2000 && device.words_accepted == prior; t++)
        @(posedge hclk);
      repeat (offset)
        @(posedge hclk);
      pulse_host_reset(4);
      wait_quiet(20000);
    end

    // DR-15: hresetn and core_rst_n in each cycle of a replay FIFO transfer, timed from the
    // frame's end with the latency measured once
    send_iu(0, pair_of(0, 7), IU_COMMAND, 1'b0, 1'b0, 0, 0, 8);
    wait_frame_sent(0);
    frame_end = $realtime;
    prior = device.words_accepted;
    for (int t = 0; t < 2000 && device.words_accepted == prior; t++)
      @(posedge hclk);
    replay_latency = $realtime - frame_end;
    $display("note: %0.1f ns from the frame's end to its first replay word", replay_latency);
    wait_quiet(20000);
    for (int step = 0; step < 32; step++) begin
      send_iu(0, pair_of(0, step % 8), IU_COMMAND, 1'b0, 1'b0, 0, 0, 8);
      wait_frame_sent(0);
      #(replay_latency - 12 * core_period + (step / 2) * core_period);
      if (step % 2 == 0) begin
        pulse_host_reset(4);
        wait_quiet(20000);
      end else begin
        pulse_core_reset(4);
        recover();
      end
    end

    // hresetn against the return FIFO
    for (int offset = 0; offset < 6; offset++) begin
      device.push(build_return(1'b0, 2, 0, 30 + offset, 3, 3));
      prior = board.returns_accepted;
      for (int t = 0; t < 2000 && board.returns_accepted == prior; t++)
        @(posedge hclk);
      repeat (offset)
        @(posedge hclk);
      pulse_host_reset(4);
      wait_quiet(20000);
    end
    host_reset_after_returns();
    host_reset_behind_frames();

    // core_rst_n against the return and status crossings
    for (int offset = 0; offset < 18; offset++) begin
      device.push(build_return(offset % 2, 1, 0, 20 + offset, 2, 2));
      prior = board.returns_accepted;
      for (int t = 0; t < 2000 && board.returns_accepted == prior; t++)
        @(posedge hclk);
      repeat (offset)
        @(posedge core_clk);
      pulse_core_reset(4);
      recover();
    end

    // core_rst_n against the register bridge
    for (int offset = 0; offset < 8; offset++) begin
      fork
        ahb.access(REG_CORE_SCRATCH, 1'b1, 32'h0000_0F0F, 3'd2, data, error);
        begin
          @(posedge hclk);
          repeat (offset)
            @(posedge core_clk);
          pulse_core_reset(4);
        end
      join
      core_access_after_release();
      recover();
    end

    // core_rst_n while a write waits for the bridge to settle after a read
    for (int offset = 6; offset < 14; offset++) begin
      fork
        begin
          ahb.access(REG_CORE_SCRATCH, 1'b0, 32'h0, 3'd2, data, error);
          ahb.access(REG_CORE_SCRATCH, 1'b1, 32'h0000_F0F0, 3'd2, data, error);
        end
        begin
          @(posedge hclk);
          repeat (offset)
            @(posedge core_clk);
          pulse_core_reset(4);
        end
      join
      core_access_after_release();
      recover();
    end

    // rx_rst_n against the receive crossing, from the end of a frame
    for (int offset = 0; offset < 6; offset++) begin
      send_iu(3, pair_of(3, offset), IU_COMMAND, 1'b1, 1'b0, 0, 0, 2);
      for (int t = 0; t < 2000 && links[3].current == null; t++)
        #20;
      for (int t = 0; t < 2000 && links[3].current != null; t++)
        #20;
      repeat (offset)
        @(posedge rx_clk[3]);
      pulse_rx_reset(3, 4);
      recover();
    end

    device.status_percent = 40;
    device.read_percent = 20;
    all_traffic(1'b1);
    #6000;
    all_traffic(1'b0);
  endtask

  // STOPPED CLOCKS
  task automatic wait_ports_up(input bit [3:0] ports, input realtime limit, input string what);
    realtime start = $realtime;
    bit      up;
    do begin
      #200;
      up = 1'b1;
      for (int p = 0; p < 4; p++)
        if (ports[p])
          up &= links[p].active();
    end while (!up && $realtime - start < limit);
    for (int p = 0; p < 4; p++)
      if (ports[p] && !links[p].active())
        board.fail($sformatf("link %0d did not come up %s", p, what));
  endtask

  task automatic check_idle_staging(input string what);
    logic [31:0] value;
    ahb.read(REG_QUEUED_IUS, value);
    if (value != 0)
      board.fail($sformatf("QUEUED_IUS reads %0d at idle %s", value, what));
    ahb.read(REG_FREE_BLOCKS, value);
    if (value != 512)
      board.fail($sformatf("FREE_BLOCKS reads %0d at idle %s", value, what));
  endtask

  // hclk and the PHY clock of port 0 do not run from power-up, with hresetn and rx_rst_n0 low.
  // The core domain and ports 1 to 3 must come up without them, and port 0 must read its
  // receive domain down, with no word sync, until its clock runs and its receive reset is
  // applied. core_rst_n is held until the core domain has waited out its 24 cycles for hclk and
  // reset its logic, so that the links are judged only after that.
  task automatic power_on_clocks_stopped();
    logic [31:0] data;
    bit          error;

    // The pins rise for a moment before the first clock edge and fall again, so that the
    // asynchronous clears in simulation act as they do on a pin that is low from power-up.
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    rx_rst_n = '1;
    #1;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    rx_rst_n = '0;
    #200;
    choose_ids();
    fork
      begin
        #(400 + $urandom_range(300));
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      for (int p = 1; p < 4; p++)
        fork
          automatic int port = p;
          begin
            #($urandom_range(300));
            rx_rst_n[port] = 1'b1;
          end
        join_none
    join
    wait_ports_up(4'b1110, 40000, "with hclk and rx_clk0 stopped from power-up");
    if (links[0].active())
      board.fail("link 0 came up with rx_clk0 stopped from power-up");

    // hclk starts with hresetn low
    hclk_run = 1'b1;
    repeat (6)
      @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    first_host_release = $realtime;
    repeat (12)
      @(posedge hclk);
    ahb.access(REG_CORE_SCRATCH, 1'b0, 32'h0, 3'd2, data, error);
    if (error)
      board.fail("core registers answer ERROR 12 hclk cycles after hresetn with rx_clk0 stopped");
    for (int p = 0; p < 4; p++) begin
      ahb.access(port_register(p, PORT_LINK), 1'b0, 32'h0, 3'd2, data, error);
      if (error)
        board.fail($sformatf("LINK of port %0d answers ERROR with rx_clk0 stopped", p));
      else if (p == 0 && (data[4] || data[3] || data[2:0] == 3'd3))
        board.fail($sformatf("port 0 LINK reads %03h with rx_clk0 stopped from power-up", data));
      else if (p != 0 && data[2:0] != 3'd3)
        board.fail($sformatf("port %0d LINK reads %03h with rx_clk0 stopped", p, data));
    end

    // traffic on ports 1 to 3
    for (int p = 1; p < 4; p++)
      traffic_on[p] = 1'b1;
    #10000;
    all_traffic(1'b0);
    wait_quiet(40000);
    check_idle_staging("after hclk started late");

    // the clock of port 0 starts with its pin still low
    @(negedge core_clk);
    rx_run[0] = 1'b1;
    repeat (20)
      @(posedge rx_clk[0]);
    ahb.read(port_register(0, PORT_LINK), data);
    if (data[4] || data[3] || data[2:0] == 3'd3 || links[0].active())
      board.fail($sformatf("port 0 LINK reads %03h with rx_clk0 running and its pin low", data));
    @(negedge rx_clk[0]);
    rx_rst_n[0] = 1'b1;
    wait_links_up(30000);
  endtask

  // hresetn while core_clk is stopped, with a long IU partly out on rpl_* and three behind it
  task automatic host_reset_core_stopped_cut();
    device.status_percent = 0;
    device.read_percent = 0;
    device.ready_percent = 50;
    for (int round = 0; round < 3; round++) begin
      wait_quiet(20000);
      send_iu(1, pair_of(1, 12), IU_COMMAND, 1'b0, 1'b0, 0, 0, 300);
      for (int i = 13; i < 16; i++)
        send_iu(1, pair_of(1, i), IU_COMMAND, 1'b0, 1'b0, 0, 0, 4);
      for (int t = 0; t < 40000 && !(device.in_iu && device.tag[9:0] == 10'd302 && device.body.size() >= 20); t++)
        @(posedge hclk);
      if (!(device.in_iu && device.tag[9:0] == 10'd302))
        board.fail("the long IU was never replayed before the hclk reset");
      @(negedge core_clk);
      core_run = 1'b0;
      repeat (2)
        @(posedge hclk);
      pulse_host_reset(4);
      repeat (40)
        @(posedge hclk);
      core_run = 1'b1;
    end
    wait_quiet(40000);
    device.ready_percent = 100;
    wait_quiet(20000);
    if (board.pending(1'b0) != 0)
      board.fail($sformatf("%0d IUs never replayed after hresetn with core_clk stopped", board.pending(1'b0)));
    check_idle_staging("after hresetn with core_clk stopped and an IU cut");
  endtask

  // The same with nothing in flight, then the command blocks filled nearly to the end with replay
  // stalled, and drained. One IU is replayed before each reset, so that the completion count
  // stands away from zero.
  task automatic host_reset_core_stopped_idle();
    bit sent;

    device.status_percent = 0;
    device.read_percent = 0;
    for (int round = 0; round < 3; round++) begin
      send_iu(2, pair_of(2, 12 + round), IU_COMMAND, 1'b0, 1'b0, 0, 0, 4);
      wait_quiet(30000);
      @(negedge core_clk);
      core_run = 1'b0;
      repeat (2)
        @(posedge hclk);
      pulse_host_reset(4);
      repeat (40)
        @(posedge hclk);
      core_run = 1'b1;
      recover();
      check_idle_staging($sformatf("after hresetn %0d with core_clk stopped", round + 1));
    end

    device.ready_percent = 0;
    for (int p = 0; p < 4; p++) begin
      send_iu(p, pair_of(p, 11), IU_COMMAND, 1'b0, 1'b0, 0, 0, 2);
      for (int i = 0; i < 5; i++)
        send_iu(p, pair_of(p, 11), IU_DATA, 1'b0, 1'b0, 0, 0, 524);
    end
    for (int t = 0; t < 800; t++) begin
      #500;
      sent = 1'b1;
      for (int p = 0; p < 4; p++)
        sent &= links[p].frames.size() == 0 && links[p].current == null;
      if (sent)
        break;
    end
    #5000;
    device.ready_percent = 100;
    wait_quiet(500000);
    check_idle_staging("after the staging was filled and drained");
  endtask

  // The receive domain of port 3 is reset and its clock then stops with the pin still low, as
  // on loss of signal. A core reset follows, and the core domain must come back up without it.
  task automatic core_reset_rx_stopped();
    logic [31:0] data;
    bit          error;

    device.status_percent = 40;
    device.read_percent = 20;
    all_traffic(1'b1);
    #6000;
    @(negedge rx_clk[3]);
    rx_rst_n[3] = 1'b0;
    rx_fall_at[3] = $realtime;
    links[3].expect_link_reset();
    repeat (6)
      @(posedge rx_clk[3]);
    #(RX_PERIOD / 4.0);
    rx_run[3] = 1'b0;
    #($urandom_range(20000, 5000));
    pulse_core_reset(4);
    repeat (12)
      @(posedge hclk);
    ahb.access(REG_CORE_SCRATCH, 1'b0, 32'h0, 3'd2, data, error);
    if (error)
      board.fail("core registers answer ERROR 12 hclk cycles after core_rst_n with rx_clk3 stopped in reset");
    wait_ports_up(4'b0111, 30000, "after a core reset with rx_clk3 stopped");
    ahb.access(port_register(3, PORT_LINK), 1'b0, 32'h0, 3'd2, data, error);
    if (error || data[4] || data[3] || data[2:0] == 3'd3)
      board.fail($sformatf("port 3 LINK reads %03h (error %0d) with rx_clk3 stopped in reset", data, error));
    traffic_on[3] = 1'b0;
    #10000;
    all_traffic(1'b0);
    wait_quiet(40000);

    // the clock comes back and the pin is released
    @(negedge core_clk);
    rx_run[3] = 1'b1;
    repeat (6)
      @(posedge rx_clk[3]);
    #(RX_PERIOD / 2.0);
    rx_rst_n[3] = 1'b1;
    recover();
  endtask

  task automatic run_reset_stopped();
    logic [31:0] data;
    logic [19:0] earlier;
    int          offset;
    int          lr_before;

    device.status_percent = 40;
    device.read_percent = 20;

    // hclk stopped across a core reset
    all_traffic(1'b1);
    #6000;
    all_traffic(1'b0);
    device.returns_enabled = 1'b0;
    #2000;
    @(negedge hclk);
    hclk_run = 1'b0;
    #200;
    pulse_core_reset(4);
    #2000;
    hclk_run = 1'b1;
    #1000;
    device.returns_enabled = 1'b1;
    core_access_after_release();
    recover();

    // core_clk stopped across an hclk reset
    all_traffic(1'b1);
    #6000;
    all_traffic(1'b0);
    wait_quiet(30000);
    @(negedge core_clk);
    core_run = 1'b0;
    #200;
    pulse_host_reset(4);
    #1000;

    // The hclk domain comes up on its two 24-cycle limits and serves its own registers.
    #1000;
    check_timed(REG_ID, ID_VALUE, '1);
    core_run = 1'b1;
    recover();
    check_timed(REG_CTRL, 32'h1, '1);

    // the PHY clock of port 2 stopped across a core reset
    @(negedge rx_clk[2]);
    rx_run[2] = 1'b0;
    #200;
    pulse_core_reset(4);
    #3000;
    rx_run[2] = 1'b1;
    recover();

    // core_clk stopped across two receive resets of port 0, the second while the receive
    // domain still waits for the core side to see the first
    wait_quiet(30000);
    @(negedge core_clk);
    core_run = 1'b0;
    #200;
    pulse_rx_reset(0, 4);
    #1000;
    pulse_rx_reset(0, 4);
    #1000;
    core_run = 1'b1;
    recover();

    // TEST_MODE RECEIVE RESET WITH RX_CLK STOPPED
    // The clock of port 0 stops while the pair register holds a K28.5, and the pin then resets
    // the receive domain directly, so that comma must be gone. Idles follow at once, 5 bits or a
    // pair and 5 bits off the old word boundary, and must bring word sync as after any reset. In
    // the third round two Idles follow on the old word boundary, where a comma left in the pair
    // register would count as the first of three: they must not bring word sync. In the fourth the
    // Idles come exactly one pair off the old boundary, where such a comma would hold the aligner
    // at its offset with the words' halves swapped, so that it lost the first Idles: they must
    // bring word sync.
    for (int round = 0; round < 4; round++) begin
      wait_quiet(30000);
      lr_before = links[0].lr_seen;
      offset = -1;
      @(posedge rx_clk[0]);
      for (int t = 0; t < 8 && (offset < 0 || offset > 19); t++) begin
        earlier = rx_data[0];
        @(posedge rx_clk[0]);
        offset = comma_offset({rx_data[0], earlier});
      end
      if (offset < 0 || offset > 19)
        board.fail("port 0 receives no K28.5 before the test_mode receive reset");

      // A K28.5 from bit 11 up spans two pairs, so the channel first moves its words by 10 bits.
      if (offset > 10) begin
        pulse_rx_reset(0, 4);
        links[0].start_offset(10);
        wait_link_reset(0, lr_before);
        wait_quiet(30000);
        lr_before = links[0].lr_seen;
      end

      // stop with a K28.5 in the pair register
      @(posedge rx_clk[0]);
      earlier = rx_data[0];
      for (int t = 0; t < 8; t++) begin
        @(posedge rx_clk[0]);
        offset = comma_offset({20'd0, earlier});
        if (offset >= 0 && offset <= 10)
          break;
        earlier = rx_data[0];
      end
      if (offset < 0 || offset > 10)
        board.fail($sformatf("port 0 held no whole K28.5 in one pair before the test_mode receive reset (%0d)", offset));

      // The channel has only the tail of its current word queued here.
      if (round < 2) begin
        links[0].start_offset(5 + 20 * round);
        push_raw(0, WORD_IDLE, 4'b1000, SYNC_IDLES);
      end else if (round == 2) begin
        push_raw(0, WORD_IDLE, 4'b1000, SYNC_IDLES - 1);
      end else begin
        links[0].start_offset(20);
        push_raw(0, WORD_IDLE, 4'b1000, SYNC_IDLES);
      end
      push_raw(0, WORD_NO_COMMA, 4'b0000, 40);
      rx_run[0] = 1'b0;
      #100;
      test_mode = 1'b1;
      #10;
      rx_rst_n[0] = 1'b0;
      rx_fall_at[0] = $realtime;
      links[0].expect_link_reset();
      #100;
      rx_rst_n[0] = 1'b1;
      #10;
      test_mode = 1'b0;
      #100;
      rx_run[0] = 1'b1;

      while (links[0].raw_words.size() > 30)
        #20;
      ahb.read(port_register(0, PORT_LINK), data);
      if (round != 2 && !data[3])
        board.fail($sformatf("port 0 has no word sync after %0d Idles following a test_mode receive reset (LINK %03h)",
                             SYNC_IDLES, data));
      if (round == 2 && data[3])
        board.fail($sformatf("port 0 has word sync after %0d Idles on the old word boundary following a test_mode receive reset (LINK %03h)",
                             SYNC_IDLES - 1, data));
      wait_link_reset(0, lr_before);
      #1000;
    end

    host_reset_core_stopped_idle();
    host_reset_core_stopped_cut();
    core_reset_rx_stopped();

    all_traffic(1'b1);
    #8000;
    all_traffic(1'b0);
  endtask

  // RUN CONTROL
  task automatic finish_run(input bit drain);
    if (drain) begin
      wait_quiet(80000);
      void'(board.pending(1'b1));
      for (int p = 0; p < 4; p++)
        if (links[p].active() && !links[p].hold_rrdy && links[p].credit != BB_CREDIT)
          board.fail($sformatf("port %0d still owes %0d R_RDY at the end", p, BB_CREDIT - links[p].credit));
    end
    $display("FIGURE status_latency_ns %0.3f", board.worst_latency);
    $display("note: %0d statuses measured, %0d IUs replayed, %0d returns accepted", board.statuses_measured,
             board.replayed_ius, board.returns_accepted);
    if (board.statuses_measured == 0)
      board.fail("no status was measured in this run");
    if (board.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", board.errors);
    $finish;
  endtask

  // Each run gives every logical path its own S_ID and D_ID, drawn from the run's name and
  // seed, so that the runs together set and clear every ID bit that the port echoes.
  function automatic void choose_ids();
    logic [31:0] mix = 32'h811C_9DC5 ^ seed;
    for (int i = 0; i < test_name.len(); i++)
      mix = (mix ^ test_name[i]) * 32'h0100_0193;
    for (int p = 0; p < 4; p++)
      for (int lp = 0; lp < 4; lp++) begin
        mix = mix * 32'h0019_660D + 32'h3C6E_F35F;
        links[p].channel_id[lp] = mix[31:8];
        mix = mix * 32'h0019_660D + 32'h3C6E_F35F;
        links[p].port_side_id[lp] = mix[31:8];
      end
  endfunction

  realtime watchdog_limit;

  initial begin
    board = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    case (test_name)
      "workload":      watchdog_limit = 400000.0;
      "errors":        watchdog_limit = 1500000.0;
      "ordering":      watchdog_limit = 2500000.0;
      "reset_stopped": watchdog_limit = 1500000.0;
      default:         watchdog_limit = 800000.0;
    endcase

    // zlib.crc32 of these eight words, sent character 0 first, is ea3fa89a
    if (crc32('{32'h01000000, 32'h02000000, 32'h1B990000, 32'h00000000, 32'h00050012, 32'h00000000,
                32'h00010005, 32'h80010000}) != 32'hEA3FA89A)
      board.fail("reference CRC disagrees with zlib");

    // This run starts with hclk and rx_clk0 stopped.
    if (test_name == "reset_stopped") begin
      hclk_run = 1'b0;
      rx_run[0] = 1'b0;
      power_on_clocks_stopped();
    end else begin
      power_on();
      choose_ids();
      wait_links_up(40000);
    end
    #2000;

    case (test_name)
      "workload":      run_workload();
      "registers":     run_registers();
      "status":        run_status();
      "ordering":      run_ordering();
      "errors":        run_errors();
      "reset_core":    run_reset_core();
      "reset_host":    run_reset_host();
      "reset_rx":      run_reset_rx();
      "reset_min":     run_reset_min();
      "reset_sweep":   run_reset_sweep();
      "reset_stopped": run_reset_stopped();
      "status_cut":    run_status_cut();
      default:         board.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run(test_name != "workload");
  end

  initial begin
    #1;
    #(watchdog_limit);
    board.fail("watchdog expired");
    $display("FIGURE status_latency_ns %0.3f", board.worst_latency);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
