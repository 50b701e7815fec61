// Return stream splitter: read data to the return FIFO, a status to the status FIFO after its slot grant.
module ret_split (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        open,            // the return crossing is open
  input  wire        flush,           // the FIFO write sides are held empty

  // RETURN STREAM
  input  wire        sts_valid,
  output reg         sts_ready,
  input  wire [31:0] sts_data,

  // RETURN FIFO WRITE SIDE
  output wire        ret_wr_en,
  output wire [33:0] ret_wr_data,     // {kind, data}
  input  wire        ret_wr_full,
  input  wire [4:0]  ret_wr_level,

  // STATUS FIFO WRITE SIDE
  output wire        sts_wr_en,
  output wire [32:0] sts_wr_data,     // {last, data}
  input  wire        sts_wr_full,
  input  wire [3:0]  sts_wr_level,

  // SLOT FLAGS FROM THE PORTS
  input  wire [3:0]  slot_flag,

  // COUNTER EVENTS
  output reg         malformed,
  output reg         iu_accepted
);

  localparam KIND_HEAD = 2'd0;
  localparam KIND_WORD = 2'd1;
  localparam KIND_LAST = 2'd2;
  localparam KIND_SLOT = 2'd3;

  localparam HEAD   = 2'd0;
  localparam SLOT   = 2'd1;
  localparam ACCEPT = 2'd2;

  localparam TO_RET  = 2'd0;
  localparam TO_STS  = 2'd1;
  localparam TO_NONE = 2'd2;

  reg         look_valid;
  reg  [31:0] look_data;

  reg  [1:0]  state;
  reg  [1:0]  dest;
  reg  [10:0] words_left;
  reg         first;
  reg  [1:0]  slot_port;

  reg  [1:0]  state_next;
  reg  [1:0]  dest_next;
  reg  [10:0] left_next;
  reg         first_next;
  reg  [1:0]  slot_port_next;
  reg         push;
  reg  [34:0] push_entry;
  reg         bad_iu;

  reg  [1:0]  buf_valid;
  reg  [34:0] buf0;                   // {to status FIFO, kind, data}
  reg  [34:0] buf1;

  reg         open_d1;
  reg         open_d2;

  wire [3:0]  flag_seen;
  wire        take;
  wire        pop;
  wire [1:0]  count_next;
  wire [5:0]  ret_held;
  wire        ret_fits;
  wire        ret_space;
  wire        close_mark;

  wire        look_status;
  wire [1:0]  look_port;
  wire [9:0]  look_length;
  wire        look_bad;

  // SLOT FLAG SYNCHRONIZER
  sync_2ff #(.WIDTH(4)) u_flag_sync (
    .clk      (clk),
    .async_in (slot_flag),
    .sync_out (flag_seen)
  );

  // HEAD WORD SAMPLE
  // The head word is sampled while sts_ready is low, so it is still held on sts_* and will
  // be the next word accepted.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
      look_data  <= 32'd0;
    end else begin
      look_valid <= sts_valid && !sts_ready;
      look_data  <= sts_data;
    end
  end

  assign look_status = look_data[31];
  assign look_port   = look_data[29:28];
  assign look_length = look_data[9:0];
  assign look_bad    = (look_length == 10'd0) ||
                       (look_status ? (look_length > 10'd4) : (look_length > 10'd512));

  assign take = sts_valid && sts_ready;

  // RETURN FIFO ROOM
  // An entry enters the skid buffer only if the return FIFO has room for it behind every entry
  // already there. The buffer then always drains within two cycles, before an hclk reset that
  // closed the crossing can clear it.
  assign ret_held  = {1'b0, ret_wr_level} + {4'd0, buf_valid[0]} + {4'd0, buf_valid[1]};
  assign ret_fits  = (ret_held < 6'd16);
  assign ret_space = (ret_held + {5'd0, push} < 6'd16);

  // CLOSE MARK
  // In the second cycle after the crossing closes, when no word can be taken, one zero word
  // marked last goes to the status FIFO. It ends a status that the close cut short, and between
  // statuses it tells the core side that every entry written before the close is in the FIFOs.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_d1 <= 1'b0;
      open_d2 <= 1'b0;
    end else begin
      open_d1 <= open;
      open_d2 <= open_d1;
    end
  end

  assign close_mark = open_d2 && !open_d1 && !open;

  // IU SEQUENCE
  always @(*) begin
    state_next     = state;
    dest_next      = dest;
    left_next      = words_left;
    first_next     = first;
    slot_port_next = slot_port;
    push           = 1'b0;
    push_entry     = {1'b0, KIND_SLOT, look_data};
    bad_iu         = 1'b0;

    case (state)
      HEAD: begin
        if (open && look_valid) begin
          left_next  = {1'b0, look_length} + 11'd1;
          first_next = 1'b1;
          if (look_bad) begin
            bad_iu     = 1'b1;
            state_next = ACCEPT;
            dest_next  = TO_NONE;
          end else if (!look_status) begin
            state_next = ACCEPT;
            dest_next  = TO_RET;
          end else if (!flag_seen[look_port] && !buf_valid[1] && ret_fits) begin
            push           = 1'b1;
            state_next     = SLOT;
            slot_port_next = look_port;
          end
        end
      end

      SLOT: begin
        if (!open) begin
          state_next = HEAD;
        end else if (flag_seen[slot_port] && sts_wr_level == 4'd0) begin
          state_next = ACCEPT;
          dest_next  = TO_STS;
        end
      end

      default: begin
        if (take) begin
          push       = (dest != TO_NONE);
          left_next  = words_left - 11'd1;
          first_next = 1'b0;
          if (dest == TO_STS) begin
            push_entry = {1'b1, (words_left == 11'd1) ? KIND_LAST : KIND_WORD, sts_data};
          end else if (first) begin
            push_entry = {1'b0, KIND_HEAD, sts_data};
          end else begin
            push_entry = {1'b0, (words_left == 11'd1) ? KIND_LAST : KIND_WORD, sts_data};
          end
          if (words_left == 11'd1) begin
            state_next = HEAD;
          end
        end
        // The rest of an IU cut by the core going down is taken and dropped once it is back.
        if (!open) begin
          dest_next = TO_NONE;
        end
      end
    endcase

    if (close_mark) begin
      push       = 1'b1;
      push_entry = {1'b1, KIND_LAST, 32'd0};
    end
  end

  // SKID BUFFER TO THE FIFOS
  assign ret_wr_en   = buf_valid[0] && !buf0[34];
  assign sts_wr_en   = buf_valid[0] && buf0[34];
  assign ret_wr_data = buf0[33:0];
  assign sts_wr_data = {buf0[33:32] == KIND_LAST, buf0[31:0]};

  assign pop        = buf_valid[0] && (buf0[34] ? !sts_wr_full : !ret_wr_full);
  assign count_next = {1'b0, buf_valid[0]} + {1'b0, buf_valid[1]} + {1'b0, push} - {1'b0, pop};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_valid <= 2'b00;
      buf0      <= 35'd0;
      buf1      <= 35'd0;
    end else if (flush) begin
      buf_valid <= 2'b00;
    end else begin
      case ({push, pop})
        2'b10: begin
          if (!buf_valid[0]) begin
            buf0         <= push_entry;
            buf_valid[0] <= 1'b1;
          end else begin
            buf1         <= push_entry;
            buf_valid[1] <= 1'b1;
          end
        end
        2'b01: begin
          buf0         <= buf1;
          buf_valid[0] <= buf_valid[1];
          buf_valid[1] <= 1'b0;
        end
        2'b11: begin
          if (buf_valid[1]) begin
            buf0 <= buf1;
            buf1 <= push_entry;
          end else begin
            buf0 <= push_entry;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // STATE AND READY
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= HEAD;
      dest        <= TO_NONE;
      words_left  <= 11'd0;
      first       <= 1'b0;
      slot_port   <= 2'd0;
      sts_ready   <= 1'b0;
      malformed   <= 1'b0;
      iu_accepted <= 1'b0;
    end else begin
      state       <= state_next;
      dest        <= dest_next;
      words_left  <= left_next;
      first       <= first_next;
      slot_port   <= slot_port_next;
      sts_ready   <= open && (state_next == ACCEPT) &&
                     ((dest_next == TO_NONE) ||
                      (!flush && count_next < 2'd2 && (dest_next == TO_STS || ret_space)));
      malformed   <= bad_iu;
      iu_accepted <= take && first;
    end
  end

endmodule
