// Command streamer: sends each forwarded frame as tag word and body, then frees its buffer space.
module cmd_stream (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [1:0]  port_id,

  // DECIDED FRAMES
  input  wire        push,
  input  wire        push_forward,
  input  wire [7:0]  push_pair,
  input  wire [2:0]  push_type,
  input  wire [7:0]  push_sequence,
  input  wire [9:0]  push_length,
  input  wire [9:0]  push_addr,
  output reg  [2:0]  queue_count,

  // RECEIVE BUFFER
  output wire        buf_rd_req,
  output wire [9:0]  buf_rd_addr,
  input  wire        buf_rd_grant,
  input  wire [31:0] buf_rd_data,
  output reg         buf_free,
  output reg         forward_freed,     // the freed frame was sent on cmd_*

  // COMMAND WORDS
  input  wire        cmd_credit,
  output wire        cmd_valid,
  output wire [31:0] cmd_data,
  output wire        cmd_last
);

  // Queue entry: {forward, pair, type, sequence, length, address}.
  localparam ENTRY_WIDTH = 40;

  integer i;

  reg  [ENTRY_WIDTH-1:0] entry [0:3];
  reg  [1:0]             write_index;
  reg  [1:0]             read_index;
  wire [ENTRY_WIDTH-1:0] head;
  wire                   head_valid;

  reg  [3:0]             credit;
  reg                    sending;
  reg  [9:0]             read_addr;
  reg  [9:0]             words_left;
  reg  [1:0]             word_valid;       // words in flight, one bit per cycle of latency
  reg  [1:0]             word_tag;
  reg  [1:0]             word_last;

  wire                   have_credit;
  wire                   start_tag;
  wire                   skip;
  wire                   body_go;
  wire                   body_last;
  wire                   pop;

  assign head       = entry[read_index];
  assign head_valid = queue_count != 3'd0;

  // ISSUE
  assign have_credit = credit != 4'd0;
  assign start_tag   = head_valid && head[39] && !sending && have_credit;
  assign skip        = head_valid && !head[39] && !sending;
  assign buf_rd_req  = sending && have_credit;
  assign buf_rd_addr = read_addr;
  assign body_go     = buf_rd_req && buf_rd_grant;
  assign body_last   = body_go && words_left == 10'd1;
  assign pop         = skip || body_last;

  // FRAME QUEUE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (i = 0; i < 4; i = i + 1) begin
        entry[i] <= {ENTRY_WIDTH{1'b0}};
      end
      write_index <= 2'd0;
      read_index  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push) begin
        entry[write_index] <= {push_forward, push_pair, push_type, push_sequence, push_length, push_addr};
        write_index <= write_index + 2'd1;
      end

      if (pop) begin
        read_index <= read_index + 2'd1;
      end

      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
    end
  end

  // BODY READ
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending       <= 1'b0;
      read_addr     <= 10'd0;
      words_left    <= 10'd0;
      buf_free      <= 1'b0;
      forward_freed <= 1'b0;
    end else begin
      if (start_tag) begin
        sending    <= 1'b1;
        read_addr  <= head[9:0];
        words_left <= head[19:10];
      end else if (body_go) begin
        read_addr  <= read_addr + 10'd1;
        words_left <= words_left - 10'd1;
        if (body_last) begin
          sending <= 1'b0;
        end
      end

      buf_free      <= pop;
      forward_freed <= body_last;
    end
  end

  // CREDIT
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 4'd8;
    end else begin
      credit <= credit - {3'd0, start_tag || body_go} + {3'd0, cmd_credit};
    end
  end

  // OUTPUT ALIGNMENT
  // Body words return two cycles after their grant, so the tag word is delayed to match.
  // The head entry stays in place until the tag word has left, because a body has at least
  // two words.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 2'b00;
      word_tag   <= 2'b00;
      word_last  <= 2'b00;
    end else begin
      word_valid <= {word_valid[0], start_tag || body_go};
      word_tag   <= {word_tag[0], start_tag};
      word_last  <= {word_last[0], body_last};
    end
  end

  assign cmd_valid = word_valid[1];
  assign cmd_last  = word_last[1];
  assign cmd_data  = word_tag[1] ? {port_id, head[38:37], head[36:31], head[30:28], 1'b0, head[27:20], head[19:10]} : buf_rd_data;

endmodule
