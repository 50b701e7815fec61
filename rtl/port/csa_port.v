// FICON link port partition: receive, local replies, IU release and transmit for one link.
module csa_port (
  // LINK, WEST EDGE
  input  wire        rx_clk,
  input  wire [19:0] rx_data,
  input  wire        rx_rst_n,
  output wire        tx_clk,
  output wire [19:0] tx_data,

  // CLOCK, RESET AND IDENTITY
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        core_up,
  output wire        rx_core_ack,
  input  wire [1:0]  port_id,

  // RELEASED IUS TO THE TOP
  output wire        cmd_valid,
  output wire [31:0] cmd_data,
  output wire        cmd_last,
  input  wire        cmd_credit,
  input  wire        cmd_resv_grant,

  // RETURNS FROM THE TOP
  input  wire        rsp_note_valid,
  input  wire [31:0] rsp_note_data,
  output wire        rsp_rd_req,
  input  wire        rsp_rd_valid,
  input  wire [31:0] rsp_rd_data,
  input  wire        rsp_rd_last,
  output wire        rsp_rd_credit,
  input  wire        rsp_slot_req,
  input  wire [7:0]  rsp_slot_pair,
  output wire        rsp_slot_flag,
  input  wire        rsp_sts_valid,
  input  wire [31:0] rsp_sts_data,
  input  wire        rsp_sts_last,

  // REGISTERS
  input  wire        reg_valid,
  input  wire        reg_write,
  input  wire [5:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output wire [31:0] reg_rdata,

  // SCAN
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

endmodule
