// Decodes aligned symbol pairs and packs them into transmission words for the crossing FIFO.
module rx_packer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [19:0] aligned,
  input  wire        word_start,
  input  wire        hunting,
  input  wire        sync,
  output wire        pair_code_error,
  output reg         word_done,
  output reg         word_invalid,
  output reg         fifo_write,
  output reg  [33:0] fifo_data          // {invalid, K in character 0, word}
);

  localparam K28_5 = 8'hBC;

  wire [7:0] data_low;
  wire [7:0] data_high;
  wire       k_low;
  wire       k_high;
  wire       code_low;
  wire       code_high;
  wire       disp_low;
  wire       disp_high;
  wire       rd_middle;
  wire       rd_next;

  reg        rd;
  reg [15:0] chars;
  reg [1:0]  chars_k;
  reg [1:0]  chars_code;
  reg [1:0]  chars_disp;
  reg        chars_start;
  reg        chars_sync;

  reg [15:0] half;                     // characters 0 and 1
  reg        half_k;                   // K in character 0
  reg        half_error;

  wire       first_error;
  wire       second_error;
  wire       invalid;

  // DECODE
  dec_8b10b u_dec_low (
    .symbol     (aligned[9:0]),
    .rd_in      (rd),
    .data       (data_low),
    .k          (k_low),
    .code_error (code_low),
    .disp_error (disp_low),
    .rd_out     (rd_middle)
  );

  dec_8b10b u_dec_high (
    .symbol     (aligned[19:10]),
    .rd_in      (rd_middle),
    .data       (data_high),
    .k          (k_high),
    .code_error (code_high),
    .disp_error (disp_high),
    .rd_out     (rd_next)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd          <= 1'b0;
      chars       <= 16'd0;
      chars_k     <= 2'd0;
      chars_code  <= 2'd0;
      chars_disp  <= 2'd0;
      chars_start <= 1'b0;
      chars_sync  <= 1'b0;
    end else begin
      rd          <= hunting ? 1'b0 : rd_next;
      chars       <= {data_low, data_high};
      chars_k     <= {k_low, k_high};
      chars_code  <= {code_low, code_high};
      chars_disp  <= {disp_low, disp_high};
      chars_start <= word_start;
      chars_sync  <= sync;
    end
  end

  assign pair_code_error = |chars_code;

  // PACK
  assign first_error  = (|chars_code) || (|chars_disp) || chars_k[0] || (chars_k[1] && chars[15:8] != K28_5);
  assign second_error = (|chars_code) || (|chars_disp) || (|chars_k);
  assign invalid      = half_error || second_error;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half         <= 16'd0;
      half_k       <= 1'b0;
      half_error   <= 1'b0;
      word_done    <= 1'b0;
      word_invalid <= 1'b0;
      fifo_write   <= 1'b0;
      fifo_data    <= 34'd0;
    end else begin
      word_done    <= !chars_start;
      word_invalid <= !chars_start && invalid;
      fifo_write   <= !chars_start && chars_sync;
      if (chars_start) begin
        half       <= chars;
        half_k     <= chars_k[1];
        half_error <= first_error;
      end else begin
        fifo_data  <= {invalid, half_k, half, chars};
      end
    end
  end

endmodule
