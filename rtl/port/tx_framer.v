// Transmit framer: fill words, frames, CRC and the 8b/10b encode stage.
module tx_framer (
  input  wire        core_clk,
  input  wire        core_rst_n,

  // PORT CONTROL
  input  wire [1:0]  tx_mode,
  input  wire        link_up,
  input  wire        rrdy_due,
  input  wire        tx_credit_ok,
  input  wire [95:0] lp_s_id,
  input  wire [95:0] lp_d_id,
  output reg         rrdy_sent,
  output reg         frame_sent,
  output reg         frame_waiting,
  output reg         ev_frame_tx,

  // RETURN QUEUE
  input  wire        head_valid,
  input  wire        head_read,
  input  wire [7:0]  head_pair,
  input  wire [10:0] head_info,
  output reg         head_pop,
  output reg         head_drop,
  input  wire        hold_start,
  input  wire        slot_waiting,
  input  wire        slot_held,
  input  wire        status_drop,
  output wire        slot_ready,
  output wire        status_header,
  output reg         status_dropped,
  output reg         status_start,
  output wire        status_pending,
  output wire        status_in_frame,

  // READ DATA
  output reg         rd_req,
  input  wire        rd_valid,
  input  wire [31:0] rd_data,
  output wire        rd_credit,

  // STATUS WORDS
  input  wire        sts_valid,
  input  wire [31:0] sts_data,
  input  wire        sts_last,

  // ENCODED PAIR
  output reg  [19:0] pair_out
);

  localparam [31:0] WORD_IDLE  = 32'hBC95B5B5;
  localparam [31:0] WORD_RRDY  = 32'hBC954A4A;
  localparam [31:0] WORD_SOFI3 = 32'hBCB55656;
  localparam [31:0] WORD_EOFT  = 32'hBC957575;   // character 1 is chosen by disparity
  localparam [31:0] WORD_LR    = 32'hBC49BF49;
  localparam [31:0] WORD_LRR   = 32'hBC35BF49;

  localparam [2:0] STATE_FILL    = 3'd0;
  localparam [2:0] STATE_HEADER  = 3'd1;
  localparam [2:0] STATE_PAYLOAD = 3'd2;
  localparam [2:0] STATE_CRC     = 3'd3;
  localparam [2:0] STATE_EOF     = 3'd4;

  localparam [1:0] KIND_REPLY  = 2'd0;
  localparam [1:0] KIND_READ   = 2'd1;
  localparam [1:0] KIND_STATUS = 2'd2;

  integer i;

  // WORD PHASE
  reg  [1:0] phase;
  wire       word_step = (phase == 2'd3);

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // STATUS CAPTURE
  reg        sts_receiving;
  reg        sts_discarding;
  reg        sts_waiting;
  reg [7:0]  sts_pair;
  reg [2:0]  sts_length;
  reg [31:0] sts_buffer [0:3];
  reg [1:0]  sts_write;

  assign status_header = sts_valid & ~sts_receiving;

  // READ BUFFER
  reg [31:0] read_buffer [0:7];
  reg [2:0]  read_write;
  reg [2:0]  read_pointer;
  reg [3:0]  read_count;
  reg [9:0]  read_left;          // words still owed by the top for the current request
  reg        read_discard;
  reg        read_take;

  wire read_idle  = (read_left == 10'd0);
  wire read_empty = (read_count == 4'd0);
  wire read_pop   = ~read_idle & ~read_empty & (read_discard | read_take);

  assign rd_credit = read_pop;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (i = 0; i < 8; i = i + 1) begin
        read_buffer[i] <= 32'd0;
      end
      read_write   <= 3'd0;
      read_pointer <= 3'd0;
      read_count   <= 4'd0;
    end else begin
      if (rd_valid) begin
        read_buffer[read_write] <= rd_data;
        read_write <= read_write + 3'd1;
      end
      if (read_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      read_count <= read_count + {3'b000, rd_valid} - {3'b000, read_pop};
    end
  end

  // FRAME STATE
  reg [2:0]  state;
  reg [1:0]  kind;
  reg [7:0]  frame_pair;
  reg [10:0] frame_info;
  reg [2:0]  header_index;
  reg [9:0]  payload_left;
  reg [1:0]  status_index;
  reg [7:0]  seq_id;
  reg [2:0]  fill_count;         // fill words since the last frame, up to 6
  reg [1:0]  idle_count;         // Idles since the last R_RDY, up to 2
  reg [31:0] crc;

  wire in_frame = (state != STATE_FILL);
  wire fill_ok  = (fill_count == 3'd6) & (idle_count == 2'd2);
  wire active   = link_up & (tx_mode == 2'd0);

  assign status_pending  = sts_waiting;
  assign status_in_frame = in_frame & (kind == KIND_STATUS);
  assign slot_ready      = active & ~in_frame & ~sts_waiting & fill_ok & ~word_step;

  // HEADER WORDS
  wire [1:0]  frame_lp = frame_pair[7:6];
  wire [23:0] d_id     = lp_s_id[frame_lp*24 +: 24];
  wire [23:0] s_id     = lp_d_id[frame_lp*24 +: 24];

  reg [23:0] frame_s_id;         // taken with D_ID, so that both come from one received frame
  reg [31:0] iu_header;
  reg [31:0] header_word;

  always @(*) begin
    case (kind)
      KIND_REPLY:  iu_header = {3'd4, frame_info[8], frame_info[9], frame_info[10], 2'b00, frame_info[7:0], 16'h0000};
      KIND_STATUS: iu_header = 32'h40000000;
      default:     iu_header = 32'h00000000;
    endcase
    case (header_index)
      3'd0:    header_word = {8'h00, d_id};
      3'd1:    header_word = {8'h00, frame_s_id};
      3'd2:    header_word = 32'h1B990000;
      3'd3:    header_word = {seq_id, 24'h000000};
      3'd4:    header_word = {8'h00, frame_pair, 16'hFFFF};
      3'd5:    header_word = 32'h00000000;
      3'd6:    header_word = {14'h0000, frame_lp, 10'h000, frame_pair[5:0]};
      default: header_word = iu_header;
    endcase
  end

  wire [31:0] payload_word = (kind == KIND_READ) ? read_buffer[read_pointer] : sts_buffer[status_index];

  // WORD DECISION
  wire start_status = ~in_frame & active & sts_waiting & fill_ok & tx_credit_ok;
  wire send_rrdy    = ~in_frame & active & ~sts_waiting & rrdy_due & ~slot_held;
  wire head_ready   = head_valid & ~hold_start & ~sts_waiting & (~head_read | read_idle);
  wire start_head   = ~in_frame & active & head_ready & fill_ok & tx_credit_ok & ~send_rrdy;
  wire drop_head    = ~link_up & head_valid & (~head_read | read_idle);
  wire last_payload = (payload_left == 10'd1);

  reg [31:0] next_word;
  reg        next_k;
  reg        next_eof;
  reg        next_content;
  reg        next_fill;
  reg        next_idle;

  always @(*) begin
    next_word    = WORD_IDLE;
    next_k       = 1'b1;
    next_eof     = 1'b0;
    next_content = 1'b0;
    next_fill    = 1'b0;
    next_idle    = 1'b0;
    case (state)
      STATE_HEADER: begin
        next_word    = header_word;
        next_k       = 1'b0;
        next_content = 1'b1;
      end
      STATE_PAYLOAD: begin
        next_word    = payload_word;
        next_k       = 1'b0;
        next_content = 1'b1;
      end
      STATE_CRC: begin
        next_word = ~crc;
        next_k    = 1'b0;
      end
      STATE_EOF: begin
        next_word = WORD_EOFT;
        next_eof  = 1'b1;
      end
      default: begin
        if (tx_mode == 2'd1) begin
          next_word = WORD_LR;
        end else if (tx_mode == 2'd2) begin
          next_word = WORD_LRR;
        end else if (start_status || start_head) begin
          next_word = WORD_SOFI3;
        end else if (send_rrdy) begin
          next_word = WORD_RRDY;
          next_fill = 1'b1;
        end else begin
          next_fill = 1'b1;
          next_idle = 1'b1;
        end
      end
    endcase
  end

  // WORD REGISTER
  reg [31:0] word;
  reg        word_k;
  reg        word_eof;
  reg        word_content;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word         <= WORD_IDLE;
      word_k       <= 1'b1;
      word_eof     <= 1'b0;
      word_content <= 1'b0;
      fill_count   <= 3'd0;
      idle_count   <= 2'd0;
    end else if (word_step) begin
      word         <= next_word;
      word_k       <= next_k;
      word_eof     <= next_eof;
      word_content <= next_content;
      if (!next_fill) begin
        fill_count <= 3'd0;
      end else if (fill_count != 3'd6) begin
        fill_count <= fill_count + 3'd1;
      end
      if (next_fill && !next_idle) begin
        idle_count <= 2'd0;
      end else if (next_idle && idle_count != 2'd2) begin
        idle_count <= idle_count + 2'd1;
      end
    end
  end

  // SEQUENCING
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state          <= STATE_FILL;
      kind           <= KIND_REPLY;
      frame_pair     <= 8'd0;
      frame_info     <= 11'd0;
      header_index   <= 3'd0;
      payload_left   <= 10'd0;
      status_index   <= 2'd0;
      seq_id         <= 8'd0;
      frame_s_id     <= 24'd0;
      read_left      <= 10'd0;
      read_discard   <= 1'b0;
      read_take      <= 1'b0;
      sts_receiving  <= 1'b0;
      sts_discarding <= 1'b0;
      sts_waiting    <= 1'b0;
      sts_pair       <= 8'd0;
      sts_length     <= 3'd0;
      sts_write      <= 2'd0;
      for (i = 0; i < 4; i = i + 1) begin
        sts_buffer[i] <= 32'd0;
      end
      head_pop       <= 1'b0;
      head_drop      <= 1'b0;
      rd_req         <= 1'b0;
      rrdy_sent      <= 1'b0;
      frame_sent     <= 1'b0;
      ev_frame_tx    <= 1'b0;
      status_start   <= 1'b0;
      status_dropped <= 1'b0;
      frame_waiting  <= 1'b0;
    end else begin
      head_pop       <= 1'b0;
      head_drop      <= 1'b0;
      rd_req         <= 1'b0;
      rrdy_sent      <= 1'b0;
      frame_sent     <= 1'b0;
      ev_frame_tx    <= 1'b0;
      status_start   <= 1'b0;
      status_dropped <= 1'b0;
      read_take      <= 1'b0;

      frame_waiting <= active & ~in_frame & ~tx_credit_ok & (sts_waiting | head_ready | slot_waiting);

      // Status words
      if (status_header) begin
        sts_pair   <= {sts_data[27:26], sts_data[25:20]};
        sts_length <= sts_data[2:0];
        sts_write  <= 2'd0;
        if (status_drop) begin
          status_dropped <= 1'b1;
          sts_discarding <= 1'b1;
        end else begin
          sts_waiting    <= 1'b1;
          sts_discarding <= 1'b0;
          // A status that hresetn cuts short is sent with zero words after those it had, never
          // with words of the port's previous status.
          for (i = 0; i < 4; i = i + 1) begin
            sts_buffer[i] <= 32'd0;
          end
        end
        sts_receiving <= ~sts_last;
      end else if (sts_valid) begin
        if (!sts_discarding) begin
          sts_buffer[sts_write] <= sts_data;
          sts_write <= sts_write + 2'd1;
        end
        if (sts_last) begin
          sts_receiving <= 1'b0;
        end
      end

      // A status still waiting when the link drops is lost with the link.
      if (!link_up && sts_waiting) begin
        sts_waiting    <= 1'b0;
        status_dropped <= 1'b1;
      end

      // Read payload consumer
      if (read_pop) begin
        read_left <= read_left - 10'd1;
      end

      if (word_step) begin
        if (drop_head) begin
          head_pop  <= 1'b1;
          head_drop <= 1'b1;
          if (head_read) begin
            rd_req       <= 1'b1;
            read_left    <= head_info[9:0];
            read_discard <= 1'b1;
          end
        end

        // A frame in progress is finished before a link reset takes the line.
        case (state)
          STATE_HEADER: begin
            header_index <= header_index + 3'd1;
            if (header_index == 3'd0) begin
              frame_s_id <= s_id;
            end
            if (header_index == 3'd3) begin
              seq_id <= seq_id + 8'd1;
            end
            if (header_index == 3'd7) begin
              state <= (kind == KIND_REPLY) ? STATE_CRC : STATE_PAYLOAD;
            end
          end
          STATE_PAYLOAD: begin
            payload_left <= payload_left - 10'd1;
            status_index <= status_index + 2'd1;
            read_take    <= (kind == KIND_READ);
            if (last_payload) begin
              state <= STATE_CRC;
            end
          end
          STATE_CRC: begin
            state <= STATE_EOF;
          end
          STATE_EOF: begin
            state        <= STATE_FILL;
            ev_frame_tx  <= 1'b1;
            read_discard <= 1'b1;
          end
          default: begin
            header_index <= 3'd0;
            status_index <= 2'd0;
            if (start_status) begin
              state        <= STATE_HEADER;
              kind         <= KIND_STATUS;
              frame_pair   <= sts_pair;
              payload_left <= {7'd0, sts_length};
              sts_waiting  <= 1'b0;
              status_start <= 1'b1;
              frame_sent   <= 1'b1;
            end else if (send_rrdy) begin
              rrdy_sent <= 1'b1;
            end else if (start_head) begin
              state        <= STATE_HEADER;
              kind         <= head_read ? KIND_READ : KIND_REPLY;
              frame_pair   <= head_pair;
              frame_info   <= head_info;
              payload_left <= head_info[9:0];
              head_pop     <= 1'b1;
              frame_sent   <= 1'b1;
              if (head_read) begin
                rd_req       <= 1'b1;
                read_left    <= head_info[9:0];
                read_discard <= 1'b0;
              end
            end
          end
        endcase
      end
    end
  end

  // CRC
  wire [31:0] crc_next;

  crc32_next u_crc (
    .crc_in  (crc),
    .word    (word),
    .crc_out (crc_next)
  );

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      crc <= 32'hFFFFFFFF;
    end else if (phase == 2'd0) begin
      if (word_k) begin
        crc <= 32'hFFFFFFFF;
      end else if (word_content) begin
        crc <= crc_next;
      end
    end
  end

  // ENCODE STAGE
  reg         disparity;          // 1 = positive
  wire        second_half  = phase[1];
  wire [7:0]  eof_char     = disparity ? 8'hB5 : 8'h95;
  wire [7:0]  first_char   = second_half ? word[15:8] : word[31:24];
  wire        first_k      = ~second_half & word_k;
  wire [7:0]  second_char  = second_half ? word[7:0] : (word_eof ? eof_char : word[23:16]);
  wire [9:0]  first_symbol;
  wire [9:0]  second_symbol;
  wire        first_disparity;
  wire        second_disparity;

  enc_8b10b u_enc_first (
    .data   (first_char),
    .k      (first_k),
    .rd_in  (disparity),
    .symbol (first_symbol),
    .rd_out (first_disparity)
  );

  enc_8b10b u_enc_second (
    .data   (second_char),
    .k      (1'b0),
    .rd_in  (first_disparity),
    .symbol (second_symbol),
    .rd_out (second_disparity)
  );

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      disparity <= 1'b0;
      pair_out  <= 20'd0;
    end else if (!phase[0]) begin
      disparity <= second_disparity;
      pair_out  <= {second_symbol, first_symbol};
    end
  end

endmodule
