// The delay cell that the RTL instantiates, as a wire, for the power-up sweep's Verilator build;
// its clock gates come from tests/scan_shift_cells.v.
module sg13g2_dlygate4sd1_1 (
  output wire X,
  input  wire A
);

  assign X = A;

endmodule
