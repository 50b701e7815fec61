// 8b/10b encoder for one character, symbol bit 0 ('a') sent first.
module enc_8b10b (
  input  wire [7:0] data,        // HGF EDCBA
  input  wire       k,           // control character, K28.y only
  input  wire       rd_in,       // running disparity, 1 = positive
  output wire [9:0] symbol,      // j h g f i e d c b a
  output wire       rd_out
);

  reg [5:0] code6;               // a b c d e i, for negative disparity
  reg       unbalanced6;
  reg       alternate6;
  reg [3:0] code4;               // f g h j, for negative disparity after the 6b block
  reg       unbalanced4;
  reg       alternate4;

  wire [4:0] low  = data[4:0];
  wire [2:0] high = data[7:5];

  // 5B/6B
  always @(*) begin
    unbalanced6 = 1'b1;
    alternate6  = 1'b0;
    case (low)
      5'd0:    code6 = 6'b100111;
      5'd1:    code6 = 6'b011101;
      5'd2:    code6 = 6'b101101;
      5'd3:    begin code6 = 6'b110001; unbalanced6 = 1'b0; end
      5'd4:    code6 = 6'b110101;
      5'd5:    begin code6 = 6'b101001; unbalanced6 = 1'b0; end
      5'd6:    begin code6 = 6'b011001; unbalanced6 = 1'b0; end
      5'd7:    begin code6 = 6'b111000; unbalanced6 = 1'b0; alternate6 = 1'b1; end
      5'd8:    code6 = 6'b111001;
      5'd9:    begin code6 = 6'b100101; unbalanced6 = 1'b0; end
      5'd10:   begin code6 = 6'b010101; unbalanced6 = 1'b0; end
      5'd11:   begin code6 = 6'b110100; unbalanced6 = 1'b0; end
      5'd12:   begin code6 = 6'b001101; unbalanced6 = 1'b0; end
      5'd13:   begin code6 = 6'b101100; unbalanced6 = 1'b0; end
      5'd14:   begin code6 = 6'b011100; unbalanced6 = 1'b0; end
      5'd15:   code6 = 6'b010111;
      5'd16:   code6 = 6'b011011;
      5'd17:   begin code6 = 6'b100011; unbalanced6 = 1'b0; end
      5'd18:   begin code6 = 6'b010011; unbalanced6 = 1'b0; end
      5'd19:   begin code6 = 6'b110010; unbalanced6 = 1'b0; end
      5'd20:   begin code6 = 6'b001011; unbalanced6 = 1'b0; end
      5'd21:   begin code6 = 6'b101010; unbalanced6 = 1'b0; end
      5'd22:   begin code6 = 6'b011010; unbalanced6 = 1'b0; end
      5'd23:   code6 = 6'b111010;
      5'd24:   code6 = 6'b110011;
      5'd25:   begin code6 = 6'b100110; unbalanced6 = 1'b0; end
      5'd26:   begin code6 = 6'b010110; unbalanced6 = 1'b0; end
      5'd27:   code6 = 6'b110110;
      5'd28:   begin code6 = 6'b001110; unbalanced6 = 1'b0; end
      5'd29:   code6 = 6'b101110;
      5'd30:   code6 = 6'b011110;
      default: code6 = 6'b101011;
    endcase
    if (k) begin
      code6       = 6'b001111;
      unbalanced6 = 1'b1;
      alternate6  = 1'b0;
    end
  end

  wire       flip6     = rd_in & (unbalanced6 | alternate6);
  wire [5:0] sub6      = flip6 ? ~code6 : code6;
  wire       rd_middle = rd_in ^ unbalanced6;

  // 3B/4B
  wire use_a7 = k
              | (~rd_middle & ((low == 5'd17) | (low == 5'd18) | (low == 5'd20)))
              | ( rd_middle & ((low == 5'd11) | (low == 5'd13) | (low == 5'd14)));

  always @(*) begin
    unbalanced4 = 1'b1;
    alternate4  = 1'b0;
    case (high)
      3'd0:    code4 = 4'b1011;
      3'd1:    begin code4 = 4'b1001; unbalanced4 = 1'b0; end
      3'd2:    begin code4 = 4'b0101; unbalanced4 = 1'b0; end
      3'd3:    begin code4 = 4'b1100; unbalanced4 = 1'b0; alternate4 = 1'b1; end
      3'd4:    code4 = 4'b1101;
      3'd5:    begin code4 = 4'b1010; unbalanced4 = 1'b0; end
      3'd6:    begin code4 = 4'b0110; unbalanced4 = 1'b0; end
      default: code4 = use_a7 ? 4'b0111 : 4'b1110;
    endcase
  end

  // K28 complements its balanced 3B/4B codes as well, so the whole symbol inverts with disparity.
  wire       flip4 = (rd_middle & (unbalanced4 | alternate4))
                   | (k & ~rd_middle & ~unbalanced4 & ~alternate4);
  wire [3:0] sub4  = flip4 ? ~code4 : code4;

  assign symbol = {sub4[0], sub4[1], sub4[2], sub4[3],
                   sub6[0], sub6[1], sub6[2], sub6[3], sub6[4], sub6[5]};
  assign rd_out = rd_middle ^ unbalanced4;

endmodule
