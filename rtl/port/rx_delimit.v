// Frame delimiting with length limits; content is passed on one word late.
module rx_delimit (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        accept,            // link active and crossing open
  input  wire        word_valid,
  input  wire [31:0] word,
  input  wire        is_data,
  input  wire        is_invalid,
  input  wire        is_sof,
  input  wire        is_eof_good,
  input  wire        is_eof_other,
  output reg         frame_start,
  output reg         content_valid,
  output reg         content_first,
  output reg  [9:0]  content_index,
  output reg  [31:0] content_word,
  output reg         end_valid,
  output reg         end_eof_good,
  output reg         end_short,
  output reg  [31:0] end_crc_word,
  output reg         abort_valid,
  output reg         abort_overlength,
  output reg         abort_code,
  output reg         abort_bad          // SOF while the frame was open
);

  localparam MAX_CONTENT = 10'd533;
  localparam MIN_CONTENT = 10'd9;

  reg        open;
  reg [9:0]  count;                     // content words so far, held word included
  reg [31:0] held;

  wire       eof;
  wire       too_long;

  assign eof      = is_eof_good || is_eof_other;
  assign too_long = (count == MAX_CONTENT);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open             <= 1'b0;
      count            <= 10'd0;
      held             <= 32'd0;
      frame_start      <= 1'b0;
      content_valid    <= 1'b0;
      content_first    <= 1'b0;
      content_index    <= 10'd0;
      content_word     <= 32'd0;
      end_valid        <= 1'b0;
      end_eof_good     <= 1'b0;
      end_short        <= 1'b0;
      end_crc_word     <= 32'd0;
      abort_valid      <= 1'b0;
      abort_overlength <= 1'b0;
      abort_code       <= 1'b0;
      abort_bad        <= 1'b0;
    end else begin
      frame_start      <= 1'b0;
      content_valid    <= 1'b0;
      end_valid        <= 1'b0;
      abort_valid      <= 1'b0;
      abort_overlength <= 1'b0;
      abort_code       <= 1'b0;
      abort_bad        <= 1'b0;

      // CLOSE ON ACCEPT LOSS
      if (!accept) begin
        open        <= 1'b0;
        abort_valid <= open;

      // START
      end else if (word_valid && is_sof) begin
        open        <= 1'b1;
        count       <= 10'd0;
        frame_start <= 1'b1;
        abort_valid <= open;
        abort_bad   <= open;

      // CONTENT
      end else if (word_valid && open && is_data) begin
        if (too_long) begin
          open             <= 1'b0;
          abort_valid      <= 1'b1;
          abort_overlength <= 1'b1;
        end else begin
          count         <= count + 10'd1;
          held          <= word;
          content_valid <= (count != 10'd0);
          content_first <= (count == 10'd1);
          content_index <= count - 10'd1;
          content_word  <= held;
        end

      // INVALID WORD
      end else if (word_valid && open && is_invalid) begin
        open        <= 1'b0;
        abort_valid <= 1'b1;
        abort_code  <= 1'b1;

      // END
      end else if (word_valid && eof) begin
        open         <= 1'b0;
        end_valid    <= open;
        end_eof_good <= is_eof_good;
        end_short    <= (count < MIN_CONTENT);
        end_crc_word <= held;
      end
    end
  end

endmodule
