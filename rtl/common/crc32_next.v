// CRC-32 (IEEE 802.3, reflected) advanced over one word, character 0 first.
module crc32_next (
  input  wire [31:0] crc_in,     // running remainder, all ones at frame start
  input  wire [31:0] word,
  output reg  [31:0] crc_out     // invert to get the CRC word
);

  integer byte_index;
  integer bit_index;
  reg [31:0] state;
  reg [7:0]  char;

  always @(*) begin
    state = crc_in;
    for (byte_index = 3; byte_index >= 0; byte_index = byte_index - 1) begin
      char = word[byte_index*8 +: 8];
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
        if (state[0] ^ char[bit_index]) begin
          state = (state >> 1) ^ 32'hEDB88320;
        end else begin
          state = state >> 1;
        end
      end
    end
    crc_out = state;
  end

endmodule
