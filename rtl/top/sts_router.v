// Status path from the status FIFO across the bank region to the port boundaries, and slot flags back.
module sts_router (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        up,                // the core domain is up

  // STATUS FIFO READ SIDE
  output wire        sts_rd_en,
  input  wire [32:0] sts_rd_data,       // {last, data}
  input  wire        sts_rd_empty,

  // SLOT PROGRESS
  output reg  [3:0]  taken,
  output reg  [3:0]  sent,
  output reg         closed,            // the close mark of the hclk side was read between statuses

  // PORT BOUNDARY
  output reg  [3:0]  sts_valid,
  output reg  [31:0] sts_data,
  output reg         sts_last,

  // SLOT FLAGS BACK TO THE HCLK SIDE
  input  wire [3:0]  flag_in,
  output reg  [3:0]  flag_out
);

  reg         in_status;
  reg  [1:0]  status_port;

  reg         read_valid;
  reg         read_head;
  reg         read_last;
  reg  [31:0] read_data;

  reg         decode_valid;
  reg         decode_head;
  reg         decode_last;
  reg  [1:0]  decode_port;
  reg  [31:0] decode_data;

  reg         repeat1_valid;
  reg         repeat1_head;
  reg         repeat1_last;
  reg  [1:0]  repeat1_port;
  reg  [31:0] repeat1_data;

  reg         repeat2_valid;
  reg         repeat2_head;
  reg         repeat2_last;
  reg  [1:0]  repeat2_port;
  reg  [31:0] repeat2_data;

  reg  [3:0]  flag_repeat;

  wire        pop;
  wire        mark;

  // FIFO READ
  // The FIFO is read on while the hclk domain is down, because an hclk reset leaves it as it is.
  // The close mark of the hclk side is a zero word marked last. Inside a status it is that
  // status's last word, so that the port can end the frame that it has already started. Between
  // statuses, where every header has bit 31 set, it is not sent on.
  assign pop       = up && !sts_rd_empty;
  assign mark      = pop && !in_status && !sts_rd_data[31];
  assign sts_rd_en = pop;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_status  <= 1'b0;
      read_valid <= 1'b0;
      read_head  <= 1'b0;
      read_last  <= 1'b0;
      read_data  <= 32'd0;
      taken      <= 4'd0;
      closed     <= 1'b0;
    end else begin
      read_valid <= pop && !mark;
      read_head  <= pop && !mark && !in_status;
      read_last  <= sts_rd_data[32];
      read_data  <= sts_rd_data[31:0];
      taken      <= 4'd0;
      closed     <= mark;
      if (pop) begin
        in_status <= !sts_rd_data[32];
        if (!in_status && !mark) begin
          taken[sts_rd_data[29:28]] <= 1'b1;
        end
      end
    end
  end

  // DECODE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_port  <= 2'd0;
      decode_valid <= 1'b0;
      decode_head  <= 1'b0;
      decode_last  <= 1'b0;
      decode_port  <= 2'd0;
      decode_data  <= 32'd0;
    end else begin
      if (read_valid && read_head) begin
        status_port <= read_data[29:28];
      end
      decode_valid <= read_valid;
      decode_head  <= read_head;
      decode_last  <= read_last;
      decode_port  <= read_head ? read_data[29:28] : status_port;
      decode_data  <= read_data;
    end
  end

  // REPEATERS ACROSS THE BANKS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat1_valid <= 1'b0;
      repeat1_head  <= 1'b0;
      repeat1_last  <= 1'b0;
      repeat1_port  <= 2'd0;
      repeat1_data  <= 32'd0;
      repeat2_valid <= 1'b0;
      repeat2_head  <= 1'b0;
      repeat2_last  <= 1'b0;
      repeat2_port  <= 2'd0;
      repeat2_data  <= 32'd0;
      flag_repeat   <= 4'd0;
      flag_out      <= 4'd0;
    end else begin
      repeat1_valid <= decode_valid;
      repeat1_head  <= decode_head;
      repeat1_last  <= decode_last;
      repeat1_port  <= decode_port;
      repeat1_data  <= decode_data;
      repeat2_valid <= repeat1_valid;
      repeat2_head  <= repeat1_head;
      repeat2_last  <= repeat1_last;
      repeat2_port  <= repeat1_port;
      repeat2_data  <= repeat1_data;
      flag_repeat   <= flag_in;
      flag_out      <= flag_repeat;
    end
  end

  // PORT BOUNDARY
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_valid <= 4'd0;
      sts_data  <= 32'd0;
      sts_last  <= 1'b0;
      sent      <= 4'd0;
    end else begin
      sts_valid <= 4'd0;
      sent      <= 4'd0;
      sts_data  <= repeat2_data;
      sts_last  <= repeat2_last;
      if (repeat2_valid) begin
        sts_valid[repeat2_port] <= 1'b1;
        sent[repeat2_port]      <= repeat2_head;
      end
    end
  end

endmodule
