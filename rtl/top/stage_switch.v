// Staging switch: one access per bank and cycle from the ports, replay and return staging.
module stage_switch (
  input  wire         clk,
  input  wire         rst_n,

  // PORT LINE WRITES
  input  wire [3:0]   port_req,
  input  wire [11:0]  port_bank,
  input  wire [39:0]  port_addr,
  input  wire [255:0] port_data,
  output wire [3:0]   port_grant,

  // REPLAY READS
  input  wire         replay_req,
  input  wire [2:0]   replay_bank,
  input  wire [9:0]   replay_addr,
  output wire         replay_grant,
  output reg  [63:0]  replay_rdata,

  // RETURN STAGING
  input  wire         rw_req,
  input  wire [12:0]  rw_addr,
  input  wire [63:0]  rw_wdata,
  output wire         rw_grant,
  input  wire         rr_req,
  input  wire [12:0]  rr_addr,
  output wire         rr_grant,
  output reg          rr_rvalid,
  output reg  [63:0]  rr_rdata,

  // BANKS
  output reg  [7:0]   bank_access,
  output reg  [7:0]   bank_write,
  output reg  [79:0]  bank_addr,
  output reg  [511:0] bank_wdata,
  input  wire [511:0] bank_rdata
);

  // The return write and the ports share one write slot per cycle, which covers their
  // 0.74 line per cycle and lets every bank take the same write data.
  integer c;
  integer stage;
  integer b;
  integer turn_base;

  reg [1:0]  port_turn;
  reg [3:0]  port_pick;
  reg [2:0]  port_sel_bank;
  reg [9:0]  port_sel_addr;
  reg [63:0] port_sel_data;

  reg [2:0] rr_bank_pipe [0:2];
  reg [2:0] rr_valid_pipe;
  reg [2:0] replay_bank_pipe [0:2];

  wire [2:0] rr_bank;
  wire [2:0] rw_bank;
  wire       replay_free;
  wire       rw_free;
  wire [3:0] port_free;
  wire       port_write;
  wire [63:0] write_data;

  // ARBITRATION
  // Priority is return read, replay, return write, then the ports in turn.
  assign rr_bank     = rr_addr[6:4];
  assign rw_bank     = rw_addr[6:4];
  assign replay_free = !(rr_req && (rr_bank == replay_bank));
  assign rw_free     = !(rr_req && (rr_bank == rw_bank)) &&
                       !(replay_req && (replay_bank == rw_bank));

  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_port_free
      assign port_free[n] = port_req[n] && !rw_grant &&
                            !(rr_req && (rr_bank == port_bank[n*3 +: 3])) &&
                            !(replay_req && (replay_bank == port_bank[n*3 +: 3])) &&
                            !(rw_req && (rw_bank == port_bank[n*3 +: 3]));
    end
  endgenerate

  always @(*) begin
    turn_base = {30'd0, port_turn};
    port_pick = 4'd0;
    for (c = 3; c >= 0; c = c - 1) begin
      if (port_free[(turn_base + c) % 4]) begin
        port_pick = 4'd0;
        port_pick[(turn_base + c) % 4] = 1'b1;
      end
    end
    port_sel_bank = 3'd0;
    port_sel_addr = 10'd0;
    port_sel_data = 64'd0;
    for (c = 0; c < 4; c = c + 1) begin
      if (port_pick[c]) begin
        port_sel_bank = port_bank[c*3 +: 3];
        port_sel_addr = port_addr[c*10 +: 10];
        port_sel_data = port_data[c*64 +: 64];
      end
    end
  end

  assign rr_grant     = rr_req;
  assign replay_grant = replay_req && replay_free;
  assign rw_grant     = rw_req && rw_free;
  assign port_grant   = port_pick;
  assign port_write   = |port_pick;
  assign write_data   = rw_grant ? rw_wdata : port_sel_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_turn <= 2'd0;
    end else if (port_write) begin
      port_turn <= port_turn + 2'd1;
    end
  end

  // BANK INPUTS
  always @(*) begin
    for (b = 0; b < 8; b = b + 1) begin
      bank_access[b]         = 1'b0;
      bank_write[b]          = 1'b0;
      bank_addr[b*10 +: 10]  = 10'd0;
      bank_wdata[b*64 +: 64] = write_data;
      if (rr_grant && (rr_bank == b[2:0])) begin
        bank_access[b]        = 1'b1;
        bank_addr[b*10 +: 10] = {rr_addr[12:7], rr_addr[3:0]};
      end
      if (replay_grant && (replay_bank == b[2:0])) begin
        bank_access[b]        = 1'b1;
        bank_addr[b*10 +: 10] = replay_addr;
      end
      if (rw_grant && (rw_bank == b[2:0])) begin
        bank_access[b]         = 1'b1;
        bank_write[b]          = 1'b1;
        bank_addr[b*10 +: 10]  = {rw_addr[12:7], rw_addr[3:0]};
      end
      if (port_write && (port_sel_bank == b[2:0])) begin
        bank_access[b]        = 1'b1;
        bank_write[b]         = 1'b1;
        bank_addr[b*10 +: 10] = port_sel_addr;
      end
    end
  end

  // READ RETURN
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_valid_pipe <= 3'd0;
      rr_rvalid     <= 1'b0;
      rr_rdata      <= 64'd0;
      replay_rdata  <= 64'd0;
      for (stage = 0; stage < 3; stage = stage + 1) begin
        rr_bank_pipe[stage]     <= 3'd0;
        replay_bank_pipe[stage] <= 3'd0;
      end
    end else begin
      rr_valid_pipe       <= {rr_valid_pipe[1:0], rr_grant};
      rr_bank_pipe[0]     <= rr_bank;
      replay_bank_pipe[0] <= replay_bank;
      for (stage = 1; stage < 3; stage = stage + 1) begin
        rr_bank_pipe[stage]     <= rr_bank_pipe[stage-1];
        replay_bank_pipe[stage] <= replay_bank_pipe[stage-1];
      end
      rr_rvalid    <= rr_valid_pipe[2];
      rr_rdata     <= bank_rdata[rr_bank_pipe[2]*64 +: 64];
      replay_rdata <= bank_rdata[replay_bank_pipe[2]*64 +: 64];
    end
  end

endmodule
