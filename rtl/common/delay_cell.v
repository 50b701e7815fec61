// Designed delay cell, kept in one place so its kit cell can be swapped.
module delay_cell (
  input  wire delay_in,
  output wire delay_out
);

  sg13g2_dlygate4sd1_1 u_cell (
    .A (delay_in),
    .X (delay_out)
  );

endmodule
