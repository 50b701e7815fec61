// Symbol pair capture at the link pins, then one retiming register.
module rx_capture (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [19:0] rx_data,
  output reg  [19:0] pair
);

  reg [19:0] pin_q;   // capture flops, placed at the pins

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_q <= 20'd0;
    end else begin
      pin_q <= rx_data;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair <= 20'd0;
    end else begin
      pair <= pin_q;
    end
  end

endmodule
