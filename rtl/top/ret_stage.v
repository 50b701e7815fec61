// Return staging: read data into bank blocks, notes and payload streams to the ports, slot requests.
module ret_stage (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         up,                // the core domain is up
  input  wire         flush,             // the core domain is down and the FIFO read side is cleared

  // RETURN FIFO READ SIDE
  output wire         ret_rd_en,
  input  wire [33:0]  ret_rd_data,       // {kind, data}
  input  wire         ret_rd_empty,
  input  wire [4:0]   ret_rd_level,

  // BANK WRITE CLIENT
  output wire         rw_req,
  output wire [12:0]  rw_addr,
  output wire [63:0]  rw_wdata,
  input  wire         rw_grant,

  // BANK READ CLIENT
  output wire         rr_req,
  output wire [12:0]  rr_addr,
  input  wire         rr_grant,
  input  wire         rr_rvalid,
  input  wire [63:0]  rr_rdata,

  // STATUS PROGRESS FROM THE ROUTER
  input  wire [3:0]   sts_taken,         // a status header left the status FIFO
  input  wire [3:0]   sts_sent,          // a status header is at the port boundary
  input  wire         sts_closed,        // the hclk side has closed, and all it wrote is in the FIFOs

  // PORTS
  output reg  [3:0]   note_valid,
  output reg  [31:0]  note_data,
  input  wire [3:0]   rd_req,
  output reg  [3:0]   rd_valid,
  output reg  [127:0] rd_data,
  output reg  [3:0]   rd_last,
  input  wire [3:0]   rd_credit,
  output reg  [3:0]   slot_req,
  output reg  [31:0]  slot_pair
);

  localparam KIND_HEAD = 2'd0;
  localparam KIND_WORD = 2'd1;
  localparam KIND_LAST = 2'd2;
  localparam KIND_SLOT = 2'd3;

  localparam IDLE  = 1'b0;
  localparam STAGE = 1'b1;

  integer slot_port;
  integer read_port;
  integer data_port;
  integer frame_port;

  reg  [9:0]  frame_length [0:7];

  // Per port frame slots
  reg  [1:0]  frames [0:3];              // frame slots in use, staging or staged
  reg  [3:0]  wr_slot;
  reg  [3:0]  rd_slot;

  reg  [3:0]  tag_queue [0:7];           // {port, two words, frame end}
  reg  [2:0]  tag_wr;
  reg  [2:0]  tag_rd;
  reg  [3:0]  tag_count;
  wire [3:0]  tag_head;

  // WRITE SIDE
  reg         wr_state;
  reg  [1:0]  cur_port;
  reg         cur_slot;
  reg  [31:0] cur_header;
  reg  [9:0]  word_index;
  reg  [31:0] low_word;
  reg         line_valid;
  reg  [12:0] line_addr;
  reg  [63:0] line_data;
  reg         line_final;

  // HEAD REGISTER
  reg  [1:0]  head_count;                // words held, head first
  reg  [33:0] head_entry;
  reg  [33:0] spare_entry;
  wire        head_valid;
  wire        consume;

  wire [1:0]  head_kind;
  wire [31:0] head_word;
  wire [1:0]  head_port;
  wire        head_payload;
  wire        completes_line;
  wire        line_free;
  wire        pop_word;
  wire        pop_header;
  wire        pop_other;
  wire        final_done;
  wire        abort;
  wire [8:0]  write_block;

  reg  [4:0]  stale_left;                // entries ahead that were written before the last close
  wire        stale;

  // The FIFO is read into a two-word head register, so that its read enable depends only on
  // the register's fill and not on the decode of the word behind the FIFO's read mux. It is read
  // on while the hclk domain is down, because an hclk reset leaves the return FIFO as it is.
  assign ret_rd_en  = up && !ret_rd_empty && (head_count != 2'd2);
  assign head_valid = (head_count != 2'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_count <= 2'd0;
    end else if (flush) begin
      head_count <= 2'd0;
    end else begin
      head_count <= head_count + {1'b0, ret_rd_en} - {1'b0, consume};
    end
  end

  always @(posedge clk) begin
    if (head_count == 2'd0 || consume) begin
      head_entry <= (head_count == 2'd2) ? spare_entry : ret_rd_data;
    end
    if (head_count == 2'd1 && !consume) begin
      spare_entry <= ret_rd_data;
    end
  end

  // HEAD DECODE
  assign head_kind = head_entry[33:32];
  assign head_word = head_entry[31:0];
  assign head_port = head_word[29:28];

  assign head_payload   = head_valid && (head_kind == KIND_WORD || head_kind == KIND_LAST);
  assign completes_line = word_index[0] || (head_kind == KIND_LAST);
  assign line_free      = !line_valid || rw_grant;

  assign pop_word   = (wr_state == STAGE) && up && head_payload && (!completes_line || line_free);
  assign pop_header = (wr_state == IDLE) && up && head_valid && (head_kind == KIND_HEAD) &&
                      (frames[head_port] != 2'd2);
  assign pop_other  = (wr_state == IDLE) && up && head_valid && (head_kind != KIND_HEAD);
  assign consume    = pop_word || pop_header || pop_other;

  assign final_done = (wr_state == STAGE) && line_valid && line_final && rw_grant;

  // An IU cut short by an hclk reset is followed in the FIFO by the first header or slot request
  // written after the reset. It is dropped there and gives its frame slot straight back.
  assign abort = (wr_state == STAGE) && head_valid && !head_payload && !(line_valid && line_final);

  // STALE SLOT REQUESTS
  // A slot request written before the hclk side closed belongs to a status that the reset
  // withdrew. On the close every entry ahead is counted, and slot requests among them are dropped.
  assign stale = sts_closed || (stale_left != 5'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_left <= 5'd0;
    end else if (flush) begin
      stale_left <= 5'd0;
    end else if (sts_closed) begin
      stale_left <= {3'd0, head_count} + ret_rd_level - {4'd0, consume};
    end else if (consume && stale_left != 5'd0) begin
      stale_left <= stale_left - 5'd1;
    end
  end

  // Frame slot k of port p holds blocks 34p + 17k to 34p + 17k + 16 of the free list's read-data
  // pool. The slot base 17 {p, k} is {p, k, 0, p, k}, so only the block index needs an adder.
  assign write_block = {2'b00, cur_port, cur_slot, 1'b0, cur_port, cur_slot} +
                       {5'd0, word_index[8:5]};

  assign rw_req   = line_valid;
  assign rw_addr  = line_addr;
  assign rw_wdata = line_data;

  // Staging sequence
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_state    <= IDLE;
      cur_port    <= 2'd0;
      cur_slot    <= 1'b0;
      cur_header  <= 32'd0;
      word_index  <= 10'd0;
      line_valid  <= 1'b0;
      line_final  <= 1'b0;
      line_addr   <= 13'd0;
      line_data   <= 64'd0;
      low_word    <= 32'd0;
    end else begin
      case (wr_state)
        IDLE: begin
          if (pop_header) begin
            wr_state   <= STAGE;
            cur_port   <= head_port;
            cur_slot   <= wr_slot[head_port];
            cur_header <= head_word;
            word_index <= 10'd0;
          end
        end

        STAGE: begin
          if (line_valid && rw_grant) begin
            line_valid <= 1'b0;
          end
          if (pop_word) begin
            word_index <= word_index + 10'd1;
            if (!word_index[0]) begin
              low_word <= head_word;
            end
            if (completes_line) begin
              line_valid <= 1'b1;
              line_final <= (head_kind == KIND_LAST);
              line_addr  <= {write_block, word_index[4:1]};
              line_data  <= word_index[0] ? {head_word, low_word} : {32'd0, head_word};
            end
          end
          if (final_done) begin
            wr_state <= IDLE;
          end else if (abort) begin
            wr_state   <= IDLE;
            line_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (pop_header) begin
      frame_length[{head_port, wr_slot[head_port]}] <= head_word[9:0];
    end
  end

  // Note to the port
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      note_valid <= 4'd0;
      note_data  <= 32'd0;
    end else begin
      note_valid <= 4'd0;
      if (final_done) begin
        note_valid[cur_port] <= 1'b1;
        note_data            <= cur_header;
      end
    end
  end

  // SLOT REQUESTS
  reg  [3:0]  slot_started;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_req     <= 4'd0;
      slot_pair    <= 32'd0;
      slot_started <= 4'd0;
    end else begin
      for (slot_port = 0; slot_port < 4; slot_port = slot_port + 1) begin
        if (pop_other && head_kind == KIND_SLOT && head_port == slot_port[1:0] && !stale) begin
          slot_req[slot_port]          <= 1'b1;
          slot_pair[8*slot_port +: 8]  <= head_word[27:20];
        end else if (sts_sent[slot_port]) begin
          slot_req[slot_port]     <= 1'b0;
          slot_started[slot_port] <= 1'b0;
        end else if (sts_taken[slot_port]) begin
          slot_started[slot_port] <= 1'b1;
        end else if (sts_closed && !slot_started[slot_port]) begin
          slot_req[slot_port] <= 1'b0;
        end
      end
    end
  end

  // READ SIDE
  reg  [3:0]  active;
  reg  [1:0]  req_count [0:3];
  reg  [9:0]  read_word [0:3];
  reg  [9:0]  read_length [0:3];
  reg  [3:0]  credit [0:3];
  reg  [1:0]  rr_pointer;

  reg         issue_valid;
  reg  [1:0]  issue_port;
  reg  [12:0] issue_addr;
  reg  [3:0]  issue_tag;

  reg  [3:0]  hold_valid;
  reg  [127:0] hold_data;
  reg  [3:0]  hold_last;

  reg  [3:0]  eligible;
  reg  [3:0]  two_words;
  reg  [3:0]  frame_end;
  reg  [8:0]  read_block [0:3];
  reg         load;
  reg  [1:0]  sel;
  reg  [1:0]  candidate;
  integer     k;

  wire [1:0]  tag_port;
  wire        issue_slot_free;

  assign rr_req  = issue_valid;
  assign rr_addr = issue_addr;

  assign tag_head = tag_queue[tag_rd];
  assign tag_port = tag_head[3:2];

  assign issue_slot_free = (!issue_valid || rr_grant) && (tag_count < 4'd7);

  // Line selection
  // A port is not chosen in the cycle after its own grant, so that the second word of its
  // previous line has left the hold register before the next line returns.
  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      two_words[k]  = (read_length[k] - read_word[k]) != 10'd1;
      frame_end[k]  = (read_length[k] - read_word[k]) <= 10'd2;
      read_block[k] = {2'b00, k[1:0], rd_slot[k], 1'b0, k[1:0], rd_slot[k]} +
                      {5'd0, read_word[k][8:5]};
      eligible[k]   = active[k] && (credit[k] >= (two_words[k] ? 4'd2 : 4'd1)) &&
                      !(issue_valid && rr_grant && issue_port == k[1:0]);
    end
    load      = 1'b0;
    sel       = 2'd0;
    candidate = 2'd0;
    for (k = 4; k >= 1; k = k - 1) begin
      candidate = rr_pointer + k[1:0];
      if (eligible[candidate]) begin
        load = issue_slot_free;
        sel  = candidate;
      end
    end
  end

  // Issue register, held until the read client grants it
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_port  <= 2'd0;
      issue_addr  <= 13'd0;
      issue_tag   <= 4'd0;
      rr_pointer  <= 2'd0;
    end else begin
      if (load) begin
        issue_valid <= 1'b1;
        issue_port  <= sel;
        issue_addr  <= {read_block[sel], read_word[sel][4:1]};
        issue_tag   <= {sel, two_words[sel], frame_end[sel]};
        rr_pointer  <= sel;
      end else if (rr_grant) begin
        issue_valid <= 1'b0;
      end
    end
  end

  // Per port frame reading and credit
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active  <= 4'd0;
      rd_slot <= 4'd0;
      for (read_port = 0; read_port < 4; read_port = read_port + 1) begin
        req_count[read_port]   <= 2'd0;
        read_word[read_port]   <= 10'd0;
        read_length[read_port] <= 10'd0;
        credit[read_port]      <= 4'd8;
      end
    end else begin
      for (read_port = 0; read_port < 4; read_port = read_port + 1) begin
        if (!active[read_port] && req_count[read_port] != 2'd0) begin
          active[read_port]      <= 1'b1;
          read_word[read_port]   <= 10'd0;
          read_length[read_port] <= frame_length[{read_port[1:0], rd_slot[read_port]}];
          req_count[read_port]   <= req_count[read_port] - 2'd1 + {1'b0, rd_req[read_port]};
        end else begin
          req_count[read_port] <= req_count[read_port] + {1'b0, rd_req[read_port]};
        end

        if (load && sel == read_port[1:0]) begin
          read_word[read_port] <= read_word[read_port] + (two_words[read_port] ? 10'd2 : 10'd1);
          credit[read_port]    <= credit[read_port] - (two_words[read_port] ? 4'd2 : 4'd1) + {3'd0, rd_credit[read_port]};
          if (frame_end[read_port]) begin
            active[read_port]  <= 1'b0;
            rd_slot[read_port] <= !rd_slot[read_port];
          end
        end else begin
          credit[read_port] <= credit[read_port] + {3'd0, rd_credit[read_port]};
        end
      end
    end
  end

  // Tags of granted lines, in read order
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_wr    <= 3'd0;
      tag_rd    <= 3'd0;
      tag_count <= 4'd0;
    end else begin
      if (issue_valid && rr_grant) begin
        tag_wr <= tag_wr + 3'd1;
      end
      if (rr_rvalid) begin
        tag_rd <= tag_rd + 3'd1;
      end
      tag_count <= tag_count + {3'd0, issue_valid && rr_grant} - {3'd0, rr_rvalid};
    end
  end

  always @(posedge clk) begin
    if (issue_valid && rr_grant) begin
      tag_queue[tag_wr] <= issue_tag;
    end
  end

  // Payload words to the ports, the line's second word one cycle after the first
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid   <= 4'd0;
      rd_data    <= 128'd0;
      rd_last    <= 4'd0;
      hold_valid <= 4'd0;
      hold_data  <= 128'd0;
      hold_last  <= 4'd0;
    end else begin
      for (data_port = 0; data_port < 4; data_port = data_port + 1) begin
        if (rr_rvalid && tag_port == data_port[1:0]) begin
          rd_valid[data_port]          <= 1'b1;
          rd_data[32*data_port +: 32]  <= rr_rdata[31:0];
          rd_last[data_port]           <= tag_head[0] && !tag_head[1];
          hold_valid[data_port]        <= tag_head[1];
          hold_data[32*data_port +: 32] <= rr_rdata[63:32];
          hold_last[data_port]         <= tag_head[0];
        end else if (hold_valid[data_port]) begin
          rd_valid[data_port]         <= 1'b1;
          rd_data[32*data_port +: 32] <= hold_data[32*data_port +: 32];
          rd_last[data_port]          <= hold_last[data_port];
          hold_valid[data_port]       <= 1'b0;
        end else begin
          rd_valid[data_port] <= 1'b0;
          rd_last[data_port]  <= 1'b0;
        end
      end
    end
  end

  // Frame slots
  // A slot is written again only after the last line of its frame has been read back.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_slot <= 4'd0;
      for (frame_port = 0; frame_port < 4; frame_port = frame_port + 1) begin
        frames[frame_port] <= 2'd0;
      end
    end else begin
      for (frame_port = 0; frame_port < 4; frame_port = frame_port + 1) begin
        if (pop_header && head_port == frame_port[1:0]) begin
          wr_slot[frame_port] <= !wr_slot[frame_port];
        end else if (abort && cur_port == frame_port[1:0]) begin
          wr_slot[frame_port] <= !wr_slot[frame_port];
        end
        frames[frame_port] <= frames[frame_port] + {1'b0, pop_header && head_port == frame_port[1:0]}
                               - {1'b0, abort && cur_port == frame_port[1:0]}
                               - {1'b0, rr_rvalid && tag_head[0] && tag_port == frame_port[1:0]};
      end
    end
  end

endmodule
