// Four-port FICON channel speed adapter: port partitions, staging, device queues, replay and returns.
module csa_top #(
  parameter NUM_QUEUES = 64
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
  input  wire [15:0] scan_in,
  output wire [15:0] scan_out
);

endmodule
