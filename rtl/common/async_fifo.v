// Dual-clock FIFO with Gray pointers and flush inputs driven by the crossing guards.
module async_fifo #(
  parameter WIDTH = 32,
  parameter ADDR  = 3            // depth is 2**ADDR
) (
  // WRITE SIDE
  input  wire             wr_clk,
  input  wire             wr_flush,
  input  wire             wr_en,
  input  wire [WIDTH-1:0] wr_data,
  output wire             wr_full,
  output wire [ADDR:0]    wr_level,

  // READ SIDE
  input  wire             rd_clk,
  input  wire             rd_flush,
  input  wire             rd_en,
  output wire [WIDTH-1:0] rd_data,
  output wire             rd_empty,
  output wire [ADDR:0]    rd_level
);

  localparam DEPTH = 1 << ADDR;

  reg  [WIDTH-1:0] storage [0:DEPTH-1];

  reg  [ADDR:0] wr_bin;
  reg  [ADDR:0] wr_gray;
  reg  [ADDR:0] rd_bin;
  reg  [ADDR:0] rd_gray;
  reg  [ADDR:0] rd_gray_s1;
  reg  [ADDR:0] rd_gray_s2;
  reg  [ADDR:0] wr_gray_s1;
  reg  [ADDR:0] wr_gray_s2;

  wire [ADDR:0] wr_bin_next;
  wire [ADDR:0] rd_bin_next;
  wire [ADDR:0] rd_bin_at_wr;
  wire [ADDR:0] wr_bin_at_rd;

  genvar i;

  // GRAY TO BINARY
  assign rd_bin_at_wr[ADDR] = rd_gray_s2[ADDR];
  assign wr_bin_at_rd[ADDR] = wr_gray_s2[ADDR];
  generate
    for (i = ADDR - 1; i >= 0; i = i - 1) begin : g_bin
      assign rd_bin_at_wr[i] = rd_bin_at_wr[i+1] ^ rd_gray_s2[i];
      assign wr_bin_at_rd[i] = wr_bin_at_rd[i+1] ^ wr_gray_s2[i];
    end
  endgenerate

  // WRITE SIDE
  assign wr_level    = wr_bin - rd_bin_at_wr;
  assign wr_full     = wr_level[ADDR];
  assign wr_bin_next = wr_bin + {{ADDR{1'b0}}, 1'b1};

  always @(posedge wr_clk) begin
    if (wr_en && !wr_full && !wr_flush) begin
      storage[wr_bin[ADDR-1:0]] <= wr_data;
    end
  end

  // Pointers are cleared by flush only, never by an asynchronous reset, so that the other
  // side cannot sample a pointer in the middle of a jump.
  always @(posedge wr_clk) begin
    if (wr_flush) begin
      wr_bin     <= {(ADDR+1){1'b0}};
      wr_gray    <= {(ADDR+1){1'b0}};
      rd_gray_s1 <= {(ADDR+1){1'b0}};
      rd_gray_s2 <= {(ADDR+1){1'b0}};
    end else begin
      rd_gray_s1 <= rd_gray;
      rd_gray_s2 <= rd_gray_s1;
      if (wr_en && !wr_full) begin
        wr_bin  <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
    end
  end

  // READ SIDE
  assign rd_level    = wr_bin_at_rd - rd_bin;
  assign rd_empty    = (rd_level == {(ADDR+1){1'b0}});
  assign rd_bin_next = rd_bin + {{ADDR{1'b0}}, 1'b1};
  assign rd_data     = storage[rd_bin[ADDR-1:0]];

  always @(posedge rd_clk) begin
    if (rd_flush) begin
      rd_bin     <= {(ADDR+1){1'b0}};
      rd_gray    <= {(ADDR+1){1'b0}};
      wr_gray_s1 <= {(ADDR+1){1'b0}};
      wr_gray_s2 <= {(ADDR+1){1'b0}};
    end else begin
      wr_gray_s1 <= wr_gray;
      wr_gray_s2 <= wr_gray_s1;
      if (rd_en && !rd_empty) begin
        rd_bin  <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
    end
  end

endmodule
