// CRC-32 over the frame content, compared with the received CRC word at the frame end.
module rx_crc_check (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        content_valid,
  input  wire        content_first,
  input  wire [31:0] content_word,
  input  wire        end_valid,
  input  wire        end_eof_good,
  input  wire        end_short,
  input  wire [31:0] end_crc_word,
  output reg         check_valid,
  output reg         check_eof_good,
  output reg         check_short,
  output reg         check_crc_good
);

  reg  [31:0] remainder;
  wire [31:0] remainder_in;
  wire [31:0] remainder_next;

  assign remainder_in = content_first ? 32'hFFFFFFFF : remainder;

  crc32_next u_crc (
    .crc_in  (remainder_in),
    .word    (content_word),
    .crc_out (remainder_next)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= 32'hFFFFFFFF;
    end else if (content_valid) begin
      remainder <= remainder_next;
    end
  end

  // COMPARE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid    <= 1'b0;
      check_eof_good <= 1'b0;
      check_short    <= 1'b0;
      check_crc_good <= 1'b0;
    end else begin
      check_valid    <= end_valid;
      check_eof_good <= end_eof_good;
      check_short    <= end_short;
      check_crc_good <= (~remainder == end_crc_word);
    end
  end

endmodule
