// Classifies received transmission words as data, ordered sets or invalid words.
module rx_os_detect (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire [33:0] in_data,        // {invalid, K in character 0, word}
  output reg         word_valid,
  output reg  [31:0] word,
  output reg         is_data,
  output reg         is_invalid,
  output reg         is_idle,
  output reg         is_rrdy,
  output reg         is_sofi3,
  output reg         is_sofn3,
  output reg         is_eoft,
  output reg         is_eofn,
  output reg         is_eof_other,
  output reg         is_lr,
  output reg         is_lrr,
  output reg         is_os_other
);

  localparam D9_2  = 8'h49;
  localparam D10_2 = 8'h4A;
  localparam D10_4 = 8'h8A;
  localparam D10_5 = 8'hAA;
  localparam D21_1 = 8'h35;
  localparam D21_3 = 8'h75;
  localparam D21_4 = 8'h95;
  localparam D21_5 = 8'hB5;
  localparam D21_6 = 8'hD5;
  localparam D21_7 = 8'hF5;
  localparam D22_1 = 8'h36;
  localparam D22_2 = 8'h56;
  localparam D25_4 = 8'h99;
  localparam D31_5 = 8'hBF;

  reg        raw_valid;
  reg        raw_invalid;
  reg        raw_k;
  reg [31:0] raw;

  wire [7:0] char1;
  wire [7:0] char2;
  wire [7:0] char3;
  wire       ordered;
  wire       eof_lead;
  wire       eof_tail;
  wire       idle;
  wire       rrdy;
  wire       sofi3;
  wire       sofn3;
  wire       eoft;
  wire       eofn;
  wire       eof_other;
  wire       lr;
  wire       lrr;

  // INPUT REGISTER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_valid   <= 1'b0;
      raw_invalid <= 1'b0;
      raw_k       <= 1'b0;
      raw         <= 32'd0;
    end else begin
      raw_valid   <= in_valid;
      raw_invalid <= in_data[33];
      raw_k       <= in_data[32];
      raw         <= in_data[31:0];
    end
  end

  // MATCH
  assign char1 = raw[23:16];
  assign char2 = raw[15:8];
  assign char3 = raw[7:0];

  assign ordered = raw_k && !raw_invalid;

  assign idle  = ordered && (char1 == D21_4) && (char2 == D21_5) && (char3 == D21_5);
  assign rrdy  = ordered && (char1 == D21_4) && (char2 == D10_2) && (char3 == D10_2);
  assign sofi3 = ordered && (char1 == D21_5) && (char2 == D22_2) && (char3 == D22_2);
  assign sofn3 = ordered && (char1 == D21_5) && (char2 == D22_1) && (char3 == D22_1);
  assign lr    = ordered && (char1 == D9_2)  && (char2 == D31_5) && (char3 == D9_2);
  assign lrr   = ordered && (char1 == D21_1) && (char2 == D31_5) && (char3 == D9_2);

  // The other delimiters of the EOF family (EOFa, EOFni, EOFdt and the rest) end a frame
  // as bad rather than being ignored as unknown ordered sets.
  assign eof_lead  = (char1 == D21_4) || (char1 == D21_5);
  assign eof_tail  = (char2 == char3) &&
                     ((char2 == D21_3) || (char2 == D21_4) || (char2 == D21_6) ||
                      (char2 == D21_7) || (char2 == D25_4));
  assign eoft      = ordered && eof_lead && (char2 == D21_3) && (char3 == D21_3);
  assign eofn      = ordered && eof_lead && (char2 == D21_6) && (char3 == D21_6);
  assign eof_other = ordered && (eof_lead || char1 == D10_4 || char1 == D10_5) && eof_tail && !eoft && !eofn;

  // CLASS REGISTER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid   <= 1'b0;
      word         <= 32'd0;
      is_data      <= 1'b0;
      is_invalid   <= 1'b0;
      is_idle      <= 1'b0;
      is_rrdy      <= 1'b0;
      is_sofi3     <= 1'b0;
      is_sofn3     <= 1'b0;
      is_eoft      <= 1'b0;
      is_eofn      <= 1'b0;
      is_eof_other <= 1'b0;
      is_lr        <= 1'b0;
      is_lrr       <= 1'b0;
      is_os_other  <= 1'b0;
    end else begin
      word_valid   <= raw_valid;
      word         <= raw;
      is_data      <= raw_valid && !raw_k && !raw_invalid;
      is_invalid   <= raw_valid && raw_invalid;
      is_idle      <= raw_valid && idle;
      is_rrdy      <= raw_valid && rrdy;
      is_sofi3     <= raw_valid && sofi3;
      is_sofn3     <= raw_valid && sofn3;
      is_eoft      <= raw_valid && eoft;
      is_eofn      <= raw_valid && eofn;
      is_eof_other <= raw_valid && eof_other;
      is_lr        <= raw_valid && lr;
      is_lrr       <= raw_valid && lrr;
      is_os_other  <= raw_valid && ordered && !(idle || rrdy || sofi3 || sofn3 || eoft || eofn || eof_other || lr || lrr);
    end
  end

endmodule
