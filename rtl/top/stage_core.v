// Command staging, device queues and replay of csa_top.
module stage_core #(
  parameter NUM_QUEUES = 64
) (
  // CLOCKS, RESETS AND CROSSING GUARDS
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        core_up,
  input  wire        core_open,
  input  wire        core_flush,
  input  wire        hclk,
  input  wire        hclk_rst_n,
  input  wire        hclk_up,
  input  wire        hclk_open,
  input  wire        hclk_flush,
  input  wire        test_mode,
  input  wire        scan_en,

  // PORT COMMANDS
  input  wire        cmd0_valid,
  input  wire [31:0] cmd0_data,
  input  wire        cmd0_last,
  output wire        cmd0_credit,
  output wire        cmd0_resv_grant,
  input  wire        cmd1_valid,
  input  wire [31:0] cmd1_data,
  input  wire        cmd1_last,
  output wire        cmd1_credit,
  output wire        cmd1_resv_grant,
  input  wire        cmd2_valid,
  input  wire [31:0] cmd2_data,
  input  wire        cmd2_last,
  output wire        cmd2_credit,
  output wire        cmd2_resv_grant,
  input  wire        cmd3_valid,
  input  wire [31:0] cmd3_data,
  input  wire        cmd3_last,
  output wire        cmd3_credit,
  output wire        cmd3_resv_grant,

  // REPLAY STREAM, HCLK
  output wire        rpl_valid,
  input  wire        rpl_ready,
  output wire [31:0] rpl_data,
  output wire        rpl_last,
  input  wire        rpl_enable,
  output wire        rpl_iu_done,

  // RETURN STAGING BANK CLIENTS
  input  wire        rw_req,
  input  wire [12:0] rw_addr,
  input  wire [63:0] rw_wdata,
  output wire        rw_grant,
  input  wire        rr_req,
  input  wire [12:0] rr_addr,
  output wire        rr_grant,
  output wire        rr_rvalid,
  output wire [63:0] rr_rdata,

  // REGISTER VALUES
  output wire [9:0]  free_blocks,
  output wire [10:0] queued_ius,
  output wire [7:0]  reservations
);

  // Return reads deliver rr_rdata this many cycles after rr_grant.
  localparam RD_LATENCY = 4;

  function integer queue_bits;
    input integer queues;
    integer width;
    begin
      width = 0;
      while ((1 << width) < queues) begin
        width = width + 1;
      end
      queue_bits = width;
    end
  endfunction

  localparam QUEUE_BITS = queue_bits(NUM_QUEUES);

  wire [3:0]   cmd_valid;
  wire [127:0] cmd_data;
  wire [3:0]   cmd_last;
  wire [3:0]   cmd_credit;
  wire [3:0]   resv_grant;

  wire [3:0]   arrival;
  wire [3:0]   block_req;
  wire [3:0]   block_grant;
  wire [8:0]   block_num;
  wire [3:0]   write_req;
  wire [11:0]  write_bank;
  wire [39:0]  write_addr;
  wire [255:0] write_data;
  wire [3:0]   write_grant;
  wire [3:0]   link_req;
  wire [35:0]  link_block;
  wire [43:0]  link_data;
  wire [3:0]   link_grant;
  wire [3:0]   done_valid;
  wire [35:0]  done_first;
  wire [4*QUEUE_BITS-1:0] done_queue;
  wire [19:0]  done_blocks;
  wire [3:0]   done_ready;

  wire [NUM_QUEUES-1:0] queue_busy;
  wire         deq_req;
  wire [QUEUE_BITS-1:0] deq_queue;
  wire         deq_ack;
  wire         deq_valid;
  wire [8:0]   deq_first;
  wire         room;

  wire         walk_req;
  wire [8:0]   walk_block;
  wire         walk_grant;
  wire         walk_rvalid;
  wire         fl_req;
  wire         fl_write;
  wire [9:0]   fl_addr;
  wire [10:0]  fl_wdata;
  wire         fl_grant;
  wire         fl_rvalid;
  wire [10:0]  dq_rdata;

  wire         read_req;
  wire [2:0]   read_bank;
  wire [9:0]   read_addr;
  wire         read_grant;
  wire [63:0]  read_rdata;
  wire         free_valid;
  wire [8:0]   free_first;
  wire [8:0]   free_last;
  wire [4:0]   free_count;
  wire         free_ready;

  wire [7:0]   bank_access;
  wire [7:0]   bank_write;
  wire [79:0]  bank_addr;
  wire [511:0] bank_wdata;
  wire [511:0] bank_rdata;

  genvar n;

  assign cmd_valid = {cmd3_valid, cmd2_valid, cmd1_valid, cmd0_valid};
  assign cmd_data  = {cmd3_data, cmd2_data, cmd1_data, cmd0_data};
  assign cmd_last  = {cmd3_last, cmd2_last, cmd1_last, cmd0_last};

  assign cmd0_credit     = cmd_credit[0];
  assign cmd1_credit     = cmd_credit[1];
  assign cmd2_credit     = cmd_credit[2];
  assign cmd3_credit     = cmd_credit[3];
  assign cmd0_resv_grant = resv_grant[0];
  assign cmd1_resv_grant = resv_grant[1];
  assign cmd2_resv_grant = resv_grant[2];
  assign cmd3_resv_grant = resv_grant[3];

  // PORT INGRESS
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_ingress
      cmd_ingress #(
        .PORT       (n),
        .QUEUE_BITS (QUEUE_BITS)
      ) u_ingress (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .cmd_valid   (cmd_valid[n]),
        .cmd_data    (cmd_data[n*32 +: 32]),
        .cmd_last    (cmd_last[n]),
        .cmd_credit  (cmd_credit[n]),
        .arrival     (arrival[n]),
        .block_req   (block_req[n]),
        .block_grant (block_grant[n]),
        .block_num   (block_num),
        .write_req   (write_req[n]),
        .write_bank  (write_bank[n*3 +: 3]),
        .write_addr  (write_addr[n*10 +: 10]),
        .write_data  (write_data[n*64 +: 64]),
        .write_grant (write_grant[n]),
        .link_req    (link_req[n]),
        .link_block  (link_block[n*9 +: 9]),
        .link_data   (link_data[n*11 +: 11]),
        .link_grant  (link_grant[n]),
        .done_valid  (done_valid[n]),
        .done_first  (done_first[n*9 +: 9]),
        .done_queue  (done_queue[n*QUEUE_BITS +: QUEUE_BITS]),
        .done_blocks (done_blocks[n*5 +: 5]),
        .done_ready  (done_ready[n])
      );
    end
  endgenerate

  // FREE LIST
  free_list u_free_list (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .block_req      (block_req),
    .block_grant    (block_grant),
    .block_num      (block_num),
    .iu_end         (done_ready),
    .iu_blocks      (done_blocks),
    .resv_grant     (resv_grant),
    .free_valid     (free_valid),
    .free_first     (free_first),
    .free_last      (free_last),
    .free_count     (free_count),
    .free_ready     (free_ready),
    .dq_req         (fl_req),
    .dq_write       (fl_write),
    .dq_addr        (fl_addr),
    .dq_wdata       (fl_wdata),
    .dq_grant       (fl_grant),
    .dq_rvalid      (fl_rvalid),
    .dq_rdata       (dq_rdata),
    .free_blocks    (free_blocks),
    .reservations   (reservations)
  );

  // DEVICE QUEUES
  desc_queue #(
    .NUM_QUEUES (NUM_QUEUES),
    .QUEUE_BITS (QUEUE_BITS)
  ) u_queues (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .arrival     (arrival),
    .done_valid  (done_valid),
    .done_first  (done_first),
    .done_queue  (done_queue),
    .done_ready  (done_ready),
    .link_req    (link_req),
    .link_block  (link_block),
    .link_data   (link_data),
    .link_grant  (link_grant),
    .queue_busy  (queue_busy),
    .deq_req     (deq_req),
    .deq_queue   (deq_queue),
    .deq_ack     (deq_ack),
    .deq_valid   (deq_valid),
    .deq_first   (deq_first),
    .walk_req    (walk_req),
    .walk_block  (walk_block),
    .walk_grant  (walk_grant),
    .walk_rvalid (walk_rvalid),
    .fl_req      (fl_req),
    .fl_write    (fl_write),
    .fl_addr     (fl_addr),
    .fl_wdata    (fl_wdata),
    .fl_grant    (fl_grant),
    .fl_rvalid   (fl_rvalid),
    .dq_rdata    (dq_rdata),
    .iu_freed    (free_valid && free_ready),
    .queued_ius  (queued_ius)
  );

  // REPLAY
  replay_sched #(
    .NUM_QUEUES (NUM_QUEUES),
    .QUEUE_BITS (QUEUE_BITS)
  ) u_sched (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .queue_busy (queue_busy),
    .room       (room),
    .deq_req    (deq_req),
    .deq_queue  (deq_queue),
    .deq_ack    (deq_ack)
  );

  replay_engine #(
    .READ_LATENCY (RD_LATENCY)
  ) u_replay (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .core_open   (core_open),
    .core_flush  (core_flush),
    .scan_en     (scan_en),
    .deq_valid   (deq_valid),
    .deq_first   (deq_first),
    .room        (room),
    .walk_req    (walk_req),
    .walk_block  (walk_block),
    .walk_grant  (walk_grant),
    .walk_rvalid (walk_rvalid),
    .walk_rdata  (dq_rdata),
    .read_req    (read_req),
    .read_bank   (read_bank),
    .read_addr   (read_addr),
    .read_grant  (read_grant),
    .read_rdata  (read_rdata),
    .free_valid  (free_valid),
    .free_first  (free_first),
    .free_last   (free_last),
    .free_count  (free_count),
    .free_ready  (free_ready),
    .hclk        (hclk),
    .hclk_rst_n  (hclk_rst_n),
    .hclk_open   (hclk_open),
    .hclk_flush  (hclk_flush),
    .rpl_enable  (rpl_enable),
    .rpl_valid   (rpl_valid),
    .rpl_ready   (rpl_ready),
    .rpl_data    (rpl_data),
    .rpl_last    (rpl_last),
    .rpl_iu_done (rpl_iu_done)
  );

  // SWITCH
  stage_switch u_switch (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .port_req     (write_req),
    .port_bank    (write_bank),
    .port_addr    (write_addr),
    .port_data    (write_data),
    .port_grant   (write_grant),
    .replay_req   (read_req),
    .replay_bank  (read_bank),
    .replay_addr  (read_addr),
    .replay_grant (read_grant),
    .replay_rdata (read_rdata),
    .rw_req       (rw_req),
    .rw_addr      (rw_addr),
    .rw_wdata     (rw_wdata),
    .rw_grant     (rw_grant),
    .rr_req       (rr_req),
    .rr_addr      (rr_addr),
    .rr_grant     (rr_grant),
    .rr_rvalid    (rr_rvalid),
    .rr_rdata     (rr_rdata),
    .bank_access  (bank_access),
    .bank_write   (bank_write),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata),
    .bank_rdata   (bank_rdata)
  );

  // STAGING BANKS
  // Instances are named one by one so that floorplan and sign-off scripts can find them.
  stage_bank u_bank0 (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .access  (bank_access[0]),
    .write   (bank_write[0]),
    .addr    (bank_addr[0 +: 10]),
    .wdata   (bank_wdata[0 +: 64]),
    .rdata   (bank_rdata[0 +: 64])
  );

  stage_bank u_bank1 (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .access  (bank_access[1]),
    .write   (bank_write[1]),
    .addr    (bank_addr[10 +: 10]),
    .wdata   (bank_wdata[64 +: 64]),
    .rdata   (bank_rdata[64 +: 64])
  );

  stage_bank u_bank2 (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .access  (bank_access[2]),
    .write   (bank_write[2]),
    .addr    (bank_addr[20 +: 10]),
    .wdata   (bank_wdata[128 +: 64]),
    .rdata   (bank_rdata[128 +: 64])
  );

  stage_bank u_bank3 (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .access  (bank_access[3]),
    .write   (bank_write[3]),
    .addr    (bank_addr[30 +: 10]),
    .wdata   (bank_wdata[192 +: 64]),
    .rdata   (bank_rdata[192 +: 64])
  );

  stage_bank u_bank4 (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .access  (bank_access[4]),
    .write   (bank_write[4]),
    .addr    (bank_addr[40 +: 10]),
    .wdata   (bank_wdata[256 +: 64]),
    .rdata   (bank_rdata[256 +: 64])
  );

  stage_bank u_bank5 (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .access  (bank_access[5]),
    .write   (bank_write[5]),
    .addr    (bank_addr[50 +: 10]),
    .wdata   (bank_wdata[320 +: 64]),
    .rdata   (bank_rdata[320 +: 64])
  );

  stage_bank u_bank6 (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .access  (bank_access[6]),
    .write   (bank_write[6]),
    .addr    (bank_addr[60 +: 10]),
    .wdata   (bank_wdata[384 +: 64]),
    .rdata   (bank_rdata[384 +: 64])
  );

  stage_bank u_bank7 (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .access  (bank_access[7]),
    .write   (bank_write[7]),
    .addr    (bank_addr[70 +: 10]),
    .wdata   (bank_wdata[448 +: 64]),
    .rdata   (bank_rdata[448 +: 64])
  );

endmodule
