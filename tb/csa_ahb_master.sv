module csa_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);
  import csa_ref_pkg::*;
  import csa_tb_pkg::*;

  int          last_waits;
  bit          last_error;
  int          accesses;
  int          core_low_edges;
  int          host_up_edges;
  bit          busy;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  always @(posedge hclk) begin
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    host_up_edges = hresetn ? host_up_edges + 1 : 0;
  end

  // The address phase is placed right after a rising edge and taken by the first edge
  // that sees hready high.
  task automatic access(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                        input logic [2:0] size, output logic [31:0] rdata, output bit error);
    bit core_down_throughout;
    bit core_down_at_start;
    bit previous_error;
    bit previous_ready;

    while (busy)
      @(posedge hclk);
    busy = 1'b1;
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= address;
    hwrite <= write;
    hsize <= size;
    do
      @(posedge hclk);
    while (hready !== 1'b1);
    core_down_throughout = core_low_edges > CORE_SEEN_EDGES;
    core_down_at_start = core_down_throughout && host_up_edges > 16;
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= write ? wdata : 32'h0;

    last_waits = 0;
    previous_error = 1'b0;
    forever begin
      @(posedge hclk);
      if (core_rst_n)
        core_down_throughout = 1'b0;
      if (hreadyout === 1'b1)
        break;
      previous_error = hresp === 1'b1;
      last_waits++;
      if (last_waits > 40) begin
        board.fail($sformatf("AHB access to %03h never completes", address));
        break;
      end
    end
    rdata = hrdata;
    error = hresp === 1'b1;
    last_error = error;
    accesses++;

    if (error && !previous_error)
      board.fail($sformatf("AHB ERROR to %03h is not a two-cycle response", address));
    if (last_waits > 12 && !error)
      board.fail($sformatf("AHB access to %03h took %0d wait states", address, last_waits));
    if (core_down_throughout && !error && address >= 12'h100 && address < 12'h600)
      board.fail($sformatf("AHB access to %03h answered OKAY while the core domain was in reset", address));
    if (core_down_at_start && error && last_waits != 1 && address >= 12'h100 && address < 12'h600)
      board.fail($sformatf("AHB ERROR to %03h with the core domain down took %0d cycles, not two", address,
                           last_waits + 1));
    busy = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    access(address, 1'b0, 32'h0, 3'd2, data, error);
    if (error)
      board.fail($sformatf("AHB read of %03h answered ERROR", address));
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    access(address, 1'b1, data, 3'd2, unused, error);
    if (error)
      board.fail($sformatf("AHB write of %03h answered ERROR", address));
  endtask

  task automatic check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    read(address, data);
    if (!last_error && ((data ^ expected) & mask) != 0)
      board.fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
  endtask

endmodule
