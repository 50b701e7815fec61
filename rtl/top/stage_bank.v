// One staging bank: the SRAM with its input and read-data registers.
module stage_bank (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        access,
  input  wire        write,
  input  wire [9:0]  addr,
  input  wire [63:0] wdata,
  output reg  [63:0] rdata      // valid three cycles after the access
);

  reg        access_q;
  reg        write_q;
  reg [9:0]  addr_q;
  reg [63:0] wdata_q;
  reg        read_q;

  wire        in_clk;
  wire        out_clk;
  wire [63:0] sram_rdata;

  // INPUT REGISTERS
  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always @(posedge in_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      addr_q  <= 10'd0;
      wdata_q <= 64'd0;
    end else begin
      write_q <= write;
      addr_q  <= addr;
      wdata_q <= wdata;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      read_q   <= 1'b0;
    end else begin
      access_q <= access;
      read_q   <= access_q && !write_q;
    end
  end

  sram_1024x64 u_sram (
    .clk    (clk),
    .enable (access_q),
    .write  (write_q),
    .addr   (addr_q),
    .wdata  (wdata_q),
    .rdata  (sram_rdata)
  );

  // READ DATA
  // Loaded on a gated clock so that nothing sits between the macro output and the flop.
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= 64'd0;
    end else begin
      rdata <= sram_rdata;
    end
  end

endmodule
