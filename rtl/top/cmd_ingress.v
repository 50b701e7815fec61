// Command ingress of one port: word buffer, line packing and block allocation.
module cmd_ingress #(
  parameter PORT       = 0,
  parameter QUEUE_BITS = 6
) (
  input  wire                  clk,
  input  wire                  rst_n,

  // PARTITION SIDE
  input  wire                  cmd_valid,
  input  wire [31:0]           cmd_data,
  input  wire                  cmd_last,
  output reg                   cmd_credit,
  output wire                  arrival,        // last word of an IU taken in

  // BLOCK ALLOCATION
  output wire                  block_req,
  input  wire                  block_grant,
  input  wire [8:0]            block_num,

  // LINE WRITE
  output wire                  write_req,
  output wire [2:0]            write_bank,
  output wire [9:0]            write_addr,
  output wire [63:0]           write_data,
  input  wire                  write_grant,

  // BLOCK LINK WRITE
  output reg                   link_req,
  output reg  [8:0]            link_block,
  output reg  [10:0]           link_data,      // {last, next block or word count}
  input  wire                  link_grant,

  // STAGED IU
  output reg                   done_valid,
  output reg  [8:0]            done_first,
  output reg  [QUEUE_BITS-1:0] done_queue,
  output reg  [4:0]            done_blocks,
  input  wire                  done_ready
);

  localparam [1:0] OPEN      = 2'd0;
  localparam [1:0] LINK_LAST = 2'd1;
  localparam [1:0] HAND_OFF  = 2'd2;

  reg        in_valid;
  reg [31:0] in_data;
  reg        in_last;

  reg [32:0] buffer [0:7];
  reg [3:0]  buf_wr;
  reg [3:0]  buf_rd;
  reg [3:0]  owed;

  reg [8:0]  line_index;
  reg [9:0]  word_count;
  reg [8:0]  cur_block;
  reg [8:0]  first_block;
  reg [4:0]  block_count;
  reg        have_block;
  reg [1:0]  phase;
  reg [QUEUE_BITS-1:0] iu_queue;

  wire [3:0]  level;
  wire [32:0] word0;
  wire [32:0] word1;
  wire        single;
  wire        line_ready;
  wire        line_end;
  wire [3:0]  pop_count;
  wire [3:0]  owed_sum;
  wire [7:0]  device_id;
  wire        line_write;

  // INPUT REGISTER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data  <= 32'd0;
      in_last  <= 1'b0;
    end else begin
      in_valid <= cmd_valid;
      in_data  <= cmd_data;
      in_last  <= cmd_last;
    end
  end

  assign arrival = in_valid && in_last;

  // WORD BUFFER
  // The port holds one credit per entry, so a word in the input register always finds room.
  always @(posedge clk) begin
    if (in_valid) begin
      buffer[buf_wr[2:0]] <= {in_last, in_data};
    end
  end

  assign level      = buf_wr - buf_rd;
  assign word0      = buffer[buf_rd[2:0]];
  assign word1      = buffer[buf_rd[2:0] + 3'd1];
  assign single     = word0[32];
  assign line_ready = (level >= 4'd2) || ((level == 4'd1) && single);
  assign line_end   = single || word1[32];
  assign pop_count  = single ? 4'd1 : 4'd2;
  assign device_id  = {PORT[1:0], word0[27:22]};

  // LINE WRITE
  assign write_req  = line_ready && have_block && (phase == OPEN);
  assign write_bank = cur_block[2:0];
  assign write_addr = {cur_block[8:3], line_index[3:0]};
  assign write_data = {single ? 32'd0 : word1[31:0], word0[31:0]};
  assign line_write = write_req && write_grant;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_wr <= 4'd0;
      buf_rd <= 4'd0;
    end else begin
      if (in_valid) begin
        buf_wr <= buf_wr + 4'd1;
      end
      if (line_write) begin
        buf_rd <= buf_rd + pop_count;
      end
    end
  end

  // CREDIT RETURN
  // Two words can leave in one cycle, so the second credit is owed for a cycle.
  assign owed_sum = owed + (line_write ? pop_count : 4'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed       <= 4'd0;
      cmd_credit <= 1'b0;
    end else begin
      cmd_credit <= (owed_sum != 4'd0);
      owed       <= owed_sum - {3'd0, owed_sum != 4'd0};
    end
  end

  // BLOCKS AND LINKS
  assign block_req = line_ready && !have_block && (phase == OPEN) && !link_req;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_index  <= 9'd0;
      word_count  <= 10'd0;
      cur_block   <= 9'd0;
      first_block <= 9'd0;
      block_count <= 5'd0;
      have_block  <= 1'b0;
      phase       <= OPEN;
      iu_queue    <= {QUEUE_BITS{1'b0}};
      link_req    <= 1'b0;
      link_block  <= 9'd0;
      link_data   <= 11'd0;
      done_valid  <= 1'b0;
      done_first  <= 9'd0;
      done_queue  <= {QUEUE_BITS{1'b0}};
      done_blocks <= 5'd0;
    end else begin
      if (link_grant) begin
        link_req <= 1'b0;
      end
      if (done_ready) begin
        done_valid <= 1'b0;
      end

      // new block
      if (block_req && block_grant) begin
        cur_block  <= block_num;
        have_block <= 1'b1;
        if (line_index == 9'd0) begin
          first_block <= block_num;
          block_count <= 5'd1;
        end else begin
          block_count <= block_count + 5'd1;
          link_req    <= 1'b1;
          link_block  <= cur_block;
          link_data   <= {2'b00, block_num};
        end
      end

      // line written
      if (line_write) begin
        if (line_index == 9'd0) begin
          iu_queue <= device_id[QUEUE_BITS-1:0];
        end
        if (line_end) begin
          line_index <= 9'd0;
          word_count <= word_count + {6'd0, pop_count};
          phase      <= LINK_LAST;
        end else begin
          line_index <= line_index + 9'd1;
          word_count <= word_count + {6'd0, pop_count};
          if (line_index[3:0] == 4'd15) begin
            have_block <= 1'b0;
          end
        end
      end

      // last block carries the word count
      if (phase == LINK_LAST && !link_req) begin
        link_req   <= 1'b1;
        link_block <= cur_block;
        link_data  <= {1'b1, word_count};
        have_block <= 1'b0;
        word_count <= 10'd0;
        phase      <= HAND_OFF;
      end

      // The IU is handed to its queue only after its last link is written, so that
      // replay never reads a link that is not yet in the SRAM.
      if (phase == HAND_OFF && !link_req && !done_valid) begin
        done_valid  <= 1'b1;
        done_first  <= first_block;
        done_queue  <= iu_queue;
        done_blocks <= block_count;
        phase       <= OPEN;
      end
    end
  end

endmodule
