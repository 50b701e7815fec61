// 8b/10b decoder for one symbol with running disparity and error flags.
module dec_8b10b (
  input  wire [9:0] symbol,      // bit 0 is a, the first bit on the line
  input  wire       rd_in,       // 1 is positive running disparity
  output wire [7:0] data,        // HGFEDCBA
  output wire       k,
  output wire       code_error,
  output wire       disp_error,
  output wire       rd_out
);

  wire [5:0] six;
  wire [3:0] four;
  wire [3:0] four_k28;

  reg  [4:0] x;
  reg  [1:0] six_col;            // {valid at RD-, valid at RD+}
  reg  [2:0] y;
  reg  [1:0] four_col;           // {valid at RD-, valid at RD+} before fghj

  wire six_k28;
  wire six_k_other;
  wire six_a7_minus;
  wire six_a7_plus;
  wire six_p2;
  wire six_m2;
  wire four_p2;
  wire four_m2;
  wire rd_six_minus;
  wire rd_six_plus;
  wire rd_six;
  wire seven_ok;
  wire valid_minus;
  wire valid_plus;

  // Literals below read left to right in line order (abcdei, fghj).
  assign six  = {symbol[0], symbol[1], symbol[2], symbol[3], symbol[4], symbol[5]};
  assign four = {symbol[6], symbol[7], symbol[8], symbol[9]};

  // 5B/6B
  always @(*) begin
    x       = 5'd0;
    six_col = 2'b11;
    case (six)
      6'b100111: begin x = 5'd0;  six_col = 2'b10; end
      6'b011000: begin x = 5'd0;  six_col = 2'b01; end
      6'b011101: begin x = 5'd1;  six_col = 2'b10; end
      6'b100010: begin x = 5'd1;  six_col = 2'b01; end
      6'b101101: begin x = 5'd2;  six_col = 2'b10; end
      6'b010010: begin x = 5'd2;  six_col = 2'b01; end
      6'b110001: x = 5'd3;
      6'b110101: begin x = 5'd4;  six_col = 2'b10; end
      6'b001010: begin x = 5'd4;  six_col = 2'b01; end
      6'b101001: x = 5'd5;
      6'b011001: x = 5'd6;
      6'b111000: begin x = 5'd7;  six_col = 2'b10; end
      6'b000111: begin x = 5'd7;  six_col = 2'b01; end
      6'b111001: begin x = 5'd8;  six_col = 2'b10; end
      6'b000110: begin x = 5'd8;  six_col = 2'b01; end
      6'b100101: x = 5'd9;
      6'b010101: x = 5'd10;
      6'b110100: x = 5'd11;
      6'b001101: x = 5'd12;
      6'b101100: x = 5'd13;
      6'b011100: x = 5'd14;
      6'b010111: begin x = 5'd15; six_col = 2'b10; end
      6'b101000: begin x = 5'd15; six_col = 2'b01; end
      6'b011011: begin x = 5'd16; six_col = 2'b10; end
      6'b100100: begin x = 5'd16; six_col = 2'b01; end
      6'b100011: x = 5'd17;
      6'b010011: x = 5'd18;
      6'b110010: x = 5'd19;
      6'b001011: x = 5'd20;
      6'b101010: x = 5'd21;
      6'b011010: x = 5'd22;
      6'b111010: begin x = 5'd23; six_col = 2'b10; end
      6'b000101: begin x = 5'd23; six_col = 2'b01; end
      6'b110011: begin x = 5'd24; six_col = 2'b10; end
      6'b001100: begin x = 5'd24; six_col = 2'b01; end
      6'b100110: x = 5'd25;
      6'b010110: x = 5'd26;
      6'b110110: begin x = 5'd27; six_col = 2'b10; end
      6'b001001: begin x = 5'd27; six_col = 2'b01; end
      6'b001110: x = 5'd28;
      6'b101110: begin x = 5'd29; six_col = 2'b10; end
      6'b010001: begin x = 5'd29; six_col = 2'b01; end
      6'b011110: begin x = 5'd30; six_col = 2'b10; end
      6'b100001: begin x = 5'd30; six_col = 2'b01; end
      6'b101011: begin x = 5'd31; six_col = 2'b10; end
      6'b010100: begin x = 5'd31; six_col = 2'b01; end
      6'b001111: begin x = 5'd28; six_col = 2'b10; end
      6'b110000: begin x = 5'd28; six_col = 2'b01; end
      default:   six_col = 2'b00;
    endcase
  end

  assign six_k28      = (six == 6'b001111) || (six == 6'b110000);
  assign six_k_other  = (six == 6'b111010) || (six == 6'b110110) || (six == 6'b101110) || (six == 6'b011110) ||
                        (six == 6'b000101) || (six == 6'b001001) || (six == 6'b010001) || (six == 6'b100001);
  assign six_a7_minus = (six == 6'b100011) || (six == 6'b010011) || (six == 6'b001011);
  assign six_a7_plus  = (six == 6'b110100) || (six == 6'b101100) || (six == 6'b011100);

  // K28 with positive disparity inverts its balanced fghj codes
  assign four_k28 = (six == 6'b110000) ? ~four : four;

  // 3B/4B
  always @(*) begin
    case (four_k28)
      4'b1011, 4'b0100: y = 3'd0;
      4'b1001:          y = 3'd1;
      4'b0101:          y = 3'd2;
      4'b1100, 4'b0011: y = 3'd3;
      4'b1101, 4'b0010: y = 3'd4;
      4'b1010:          y = 3'd5;
      4'b0110:          y = 3'd6;
      default:          y = 3'd7;
    endcase
  end

  always @(*) begin
    case (four)
      4'b1011, 4'b1100, 4'b1101, 4'b1110, 4'b0111: four_col = 2'b10;
      4'b0100, 4'b0011, 4'b0010, 4'b0001, 4'b1000: four_col = 2'b01;
      4'b1001, 4'b0101, 4'b1010, 4'b0110:          four_col = 2'b11;
      default:                                     four_col = 2'b00;
    endcase
  end

  // DISPARITY
  assign six_p2  = (six_col == 2'b10) && (six != 6'b111000);
  assign six_m2  = (six_col == 2'b01) && (six != 6'b000111);
  assign four_p2 = (four == 4'b1011) || (four == 4'b1101) || (four == 4'b1110) || (four == 4'b0111);
  assign four_m2 = (four == 4'b0100) || (four == 4'b0010) || (four == 4'b0001) || (four == 4'b1000);

  assign rd_six_minus = six_p2;
  assign rd_six_plus  = !six_m2;
  // D.7 and D.x.3 have balanced codes of their own for each disparity, so after a
  // disparity error the decoder follows the code that was received.
  assign rd_six = (six == 6'b000111) ? 1'b1 :
                  (six == 6'b111000) ? 1'b0 :
                  six_p2 ? 1'b1 :
                  six_m2 ? 1'b0 :
                  rd_in;
  assign rd_out = (four == 4'b0011) ? 1'b1 :
                  (four == 4'b1100) ? 1'b0 :
                  four_p2 ? 1'b1 :
                  four_m2 ? 1'b0 :
                  rd_six;

  // CODE CHECK
  // The alternate x.7 codes avoid a run of five across the sub-blocks, so each of the
  // two forms is legal only after its own 6b codes.
  assign seven_ok = (four == 4'b0111) ? (six_a7_minus || six_k_other || six == 6'b110000) :
                    (four == 4'b1000) ? (six_a7_plus  || six_k_other || six == 6'b001111) :
                    (four == 4'b1110) ? !(six_a7_minus || six_k28) :
                    (four == 4'b0001) ? !(six_a7_plus  || six_k28) :
                    1'b1;

  assign valid_minus = six_col[1] && (rd_six_minus ? four_col[0] : four_col[1]) && seven_ok;
  assign valid_plus  = six_col[0] && (rd_six_plus  ? four_col[0] : four_col[1]) && seven_ok;

  assign code_error = !(valid_minus || valid_plus);
  assign disp_error = !code_error && !(rd_in ? valid_plus : valid_minus);

  assign data = {y, x};
  assign k    = six_k28 || (six_k_other && ((four == 4'b0111) || (four == 4'b1000)));

endmodule
