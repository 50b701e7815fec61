// Forwarded clock divider and transmit data register, placed at the TX pins.
module tx_cluster (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire [19:0] pair_in,
  output wire        tx_clk,
  output wire [19:0] tx_data
);

  reg        divider;
  reg        load;
  reg [19:0] tx_register;

  // The load flop runs in step with the divider so that the divider drives only the delay cell,
  // which keeps the forwarded clock arc short and fixed.
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      divider <= 1'b0;
      load    <= 1'b0;
    end else begin
      divider <= ~divider;
      load    <= ~load;
    end
  end

  // Data moves only where the divider falls, one core_clk period before the forwarded rise.
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_register <= 20'd0;
    end else if (load) begin
      tx_register <= pair_in;
    end
  end

  delay_cell u_clock_delay (
    .delay_in  (divider),
    .delay_out (tx_clk)
  );

  assign tx_data = tx_register;

endmodule
