// Captures the FC-2 and FC-SB header fields of the frame being received.
module rx_header (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        content_valid,
  input  wire [9:0]  content_index,
  input  wire [31:0] content_word,
  output reg  [23:0] d_id,
  output reg  [23:0] s_id,
  output reg         type_good,
  output reg  [31:0] sb_header,
  output reg  [31:0] iu_header,
  output wire [7:0]  pair
);

  localparam TYPE_FICON = 8'h1B;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_id      <= 24'd0;
      s_id      <= 24'd0;
      type_good <= 1'b0;
      sb_header <= 32'd0;
      iu_header <= 32'd0;
    end else if (content_valid) begin
      case (content_index)
        10'd0:   d_id      <= content_word[23:0];
        10'd1:   s_id      <= content_word[23:0];
        10'd2:   type_good <= (content_word[31:24] == TYPE_FICON);
        10'd6:   sb_header <= content_word;
        10'd7:   iu_header <= content_word;
        default: ;
      endcase
    end
  end

  // logical path, then device address
  assign pair = {sb_header[17:16], sb_header[5:0]};

endmodule
