// Replay engine: walks the staged IUs into the replay FIFO and drives the rpl_* stream.
module replay_engine #(
  parameter READ_LATENCY = 4
) (
  // CORE SIDE
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        core_open,
  input  wire        core_flush,
  input  wire        scan_en,

  input  wire        deq_valid,
  input  wire [8:0]  deq_first,
  output wire        room,

  output wire        walk_req,
  output wire [8:0]  walk_block,
  input  wire        walk_grant,
  input  wire        walk_rvalid,
  input  wire [10:0] walk_rdata,

  output wire        read_req,
  output wire [2:0]  read_bank,
  output wire [9:0]  read_addr,
  input  wire        read_grant,
  input  wire [63:0] read_rdata,

  output wire        free_valid,
  output wire [8:0]  free_first,
  output wire [8:0]  free_last,
  output wire [4:0]  free_count,
  input  wire        free_ready,

  // HCLK SIDE
  input  wire        hclk,
  input  wire        hclk_rst_n,
  input  wire        hclk_open,
  input  wire        hclk_flush,
  input  wire        rpl_enable,
  output reg         rpl_valid,
  input  wire        rpl_ready,
  output reg  [31:0] rpl_data,
  output reg         rpl_last,
  output reg         rpl_iu_done
);

  localparam LAST = READ_LATENCY - 1;

  // in-flight IUs, oldest at free_ptr
  reg [8:0]  list_first  [0:7];
  reg [8:0]  list_last   [0:7];
  reg [4:0]  list_blocks [0:7];
  reg [3:0]  fill_ptr;
  reg [3:0]  fetch_ptr;
  reg [3:0]  free_ptr;

  reg        walk_active;
  reg        walk_pending;
  reg [8:0]  walk_current;
  reg [4:0]  walk_index;

  reg [14:0] block_queue [0:1];   // {block, lines - 1, last of IU, odd end}
  reg [1:0]  bq_wr;
  reg [1:0]  bq_rd;
  reg [3:0]  stream_line;

  reg        request_valid;           // next line read, held until granted
  reg [2:0]  request_bank;
  reg [9:0]  request_addr;
  reg        request_two;
  reg        request_end;             // last line of its block
  reg        request_last;            // last line of its IU

  reg [READ_LATENCY-1:0] meta_valid;
  reg [READ_LATENCY-1:0] meta_two;
  reg [READ_LATENCY-1:0] meta_last;
  reg [31:0] out_word0;
  reg [31:0] out_word1;
  reg [1:0]  out_left;
  reg        out_last;
  reg [4:0]  pending;
  reg [3:0]  consumed;

  reg [6:0]  open_history;
  reg [3:0]  done_sync1;
  reg [3:0]  done_sync2;

  reg [3:0]  done_bin;
  reg [3:0]  done_gray;
  reg        flush_seen;
  reg        at_boundary;

  wire        engine_clk;
  wire        engine_enable;
  wire [3:0]  list_level;
  wire [1:0]  bq_level;
  wire [14:0] bq_head;
  wire        stream_ready;
  wire        last_line;
  wire        two_words;
  wire        request_load;
  wire        issue;
  wire        push;
  wire        closed;
  wire [3:0]  done_seen;
  wire        free_take;
  wire [9:0]  count_less;
  wire [14:0] walk_record;
  wire        walk_last;
  wire        fifo_full;
  wire [4:0]  fifo_level;
  wire [32:0] fifo_rdata;
  wire        fifo_empty;
  wire [4:0]  fifo_rd_level;
  wire        take;
  wire        accept_last;

  // CROSSING CLOSE
  // Completions are still taken for seven cycles after the crossing closes, because the
  // last one can arrive a cycle behind the peer's down flag. After that the engine
  // rewinds, so every IU not completed is sent again from its first word, and it takes
  // the count as it stands, so a count cleared by the peer frees nothing. IUs are still
  // listed while closed, because the scheduler does not stop for an hclk reset.
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      open_history <= 7'd0;
    end else begin
      open_history <= {open_history[5:0], core_open};
    end
  end

  assign closed = !core_open && (open_history == 7'd0);

  always @(posedge core_clk) begin
    done_sync1 <= done_gray;
    done_sync2 <= done_sync1;
  end

  assign done_seen[3] = done_sync2[3];
  assign done_seen[2] = done_seen[3] ^ done_sync2[2];
  assign done_seen[1] = done_seen[2] ^ done_sync2[1];
  assign done_seen[0] = done_seen[1] ^ done_sync2[0];

  // ENGINE CLOCK GATE
  assign list_level    = fill_ptr - free_ptr;
  assign engine_enable = (list_level != 4'd0) || deq_valid || closed;

  clock_gate u_engine_gate (
    .clk         (core_clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // IN-FLIGHT LIST
  assign room       = (list_level != 4'd8);
  assign free_valid = (done_seen != consumed) && !closed;
  assign free_take  = free_valid && free_ready;
  assign free_first = list_first[free_ptr[2:0]];
  assign free_last  = list_last[free_ptr[2:0]];
  assign free_count = list_blocks[free_ptr[2:0]];

  always @(posedge engine_clk) begin
    if (deq_valid) begin
      list_first[fill_ptr[2:0]] <= deq_first;
    end
    if (walk_rvalid && walk_last) begin
      list_last[fetch_ptr[2:0]]   <= walk_current;
      list_blocks[fetch_ptr[2:0]] <= walk_index + 5'd1;
    end
  end

  // BLOCK WALK
  // Requests to the switch and the descriptor SRAM use the open flag one cycle late, which keeps
  // the far-reaching guard output off the arbitration. A read granted in the cycle after the
  // crossing closes is dropped at the FIFO, and the rewind sends its IU again.
  assign walk_req    = walk_pending && open_history[0] && (bq_level != 2'd2);
  assign walk_block  = walk_current;
  assign walk_last   = walk_rdata[10];
  assign count_less  = walk_rdata[9:0] - 10'd1;
  assign walk_record = walk_last ? {walk_current, count_less[4:1], 1'b1, !count_less[0]}
                                 : {walk_current, 4'd15, 1'b0, 1'b0};

  // LINE STREAM
  assign bq_level     = bq_wr - bq_rd;
  assign bq_head      = block_queue[bq_rd[0]];
  assign stream_ready = (bq_level != 2'd0);
  assign last_line    = (stream_line == bq_head[5:2]);
  assign two_words    = !(last_line && bq_head[0]);
  // Reads go to the switch from a request register, so that the block queue's mux and the
  // replay FIFO's level stay off the switch's arbitration.
  assign request_load = !request_valid && stream_ready && core_open &&
                        ({1'b0, fifo_level} + {1'b0, pending} <= 6'd14);
  assign read_req     = request_valid && open_history[0];
  assign read_bank    = request_bank;
  assign read_addr    = request_addr;
  assign issue        = read_req && read_grant;
  assign push         = (out_left != 2'd0);

  always @(posedge engine_clk) begin
    if (walk_rvalid) begin
      block_queue[bq_wr[0]] <= walk_record;
    end
  end

  always @(posedge engine_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill_ptr     <= 4'd0;
      fetch_ptr    <= 4'd0;
      free_ptr     <= 4'd0;
      consumed     <= 4'd0;
      walk_active  <= 1'b0;
      walk_pending <= 1'b0;
      walk_current <= 9'd0;
      walk_index   <= 5'd0;
      bq_wr        <= 2'd0;
      bq_rd        <= 2'd0;
      stream_line  <= 4'd0;
      request_valid <= 1'b0;
      request_bank <= 3'd0;
      request_addr <= 10'd0;
      request_two  <= 1'b0;
      request_end  <= 1'b0;
      request_last <= 1'b0;
      meta_valid   <= {READ_LATENCY{1'b0}};
      meta_two     <= {READ_LATENCY{1'b0}};
      meta_last    <= {READ_LATENCY{1'b0}};
      out_word0    <= 32'd0;
      out_word1    <= 32'd0;
      out_left     <= 2'd0;
      out_last     <= 1'b0;
      pending      <= 5'd0;
    end else if (closed) begin
      if (deq_valid) begin
        fill_ptr <= fill_ptr + 4'd1;
      end
      fetch_ptr    <= free_ptr;
      consumed     <= done_seen;
      walk_active  <= 1'b0;
      walk_pending <= 1'b0;
      bq_wr        <= 2'd0;
      bq_rd        <= 2'd0;
      stream_line  <= 4'd0;
      request_valid <= 1'b0;
      meta_valid   <= {READ_LATENCY{1'b0}};
      out_left     <= 2'd0;
      pending      <= 5'd0;
    end else begin
      if (deq_valid) begin
        fill_ptr <= fill_ptr + 4'd1;
      end
      if (free_take) begin
        free_ptr <= free_ptr + 4'd1;
        consumed <= consumed + 4'd1;
      end

      // walk the links of one IU
      if (!walk_active && (fetch_ptr != fill_ptr) && core_open) begin
        walk_active  <= 1'b1;
        walk_pending <= 1'b1;
        walk_current <= list_first[fetch_ptr[2:0]];
        walk_index   <= 5'd0;
      end
      if (walk_req && walk_grant) begin
        walk_pending <= 1'b0;
      end
      if (walk_rvalid) begin
        bq_wr <= bq_wr + 2'd1;
        if (walk_last) begin
          walk_active <= 1'b0;
          fetch_ptr   <= fetch_ptr + 4'd1;
        end else begin
          walk_pending <= 1'b1;
          walk_current <= walk_rdata[8:0];
          walk_index   <= walk_index + 5'd1;
        end
      end

      // A line is set up only in the cycle after the last grant, so reads go out at most every
      // other cycle and each line has two cycles to leave the output buffer.
      if (request_load) begin
        request_valid <= 1'b1;
        request_bank  <= bq_head[8:6];
        request_addr  <= {bq_head[14:9], stream_line};
        request_two   <= two_words;
        request_end   <= last_line;
        request_last  <= last_line && bq_head[1];
      end else if (issue) begin
        request_valid <= 1'b0;
      end
      if (issue) begin
        if (request_end) begin
          stream_line <= 4'd0;
          bq_rd       <= bq_rd + 2'd1;
        end else begin
          stream_line <= stream_line + 4'd1;
        end
      end
      meta_valid <= {meta_valid[LAST-1:0], issue};
      meta_two   <= {meta_two[LAST-1:0], request_two};
      meta_last  <= {meta_last[LAST-1:0], request_last};

      // output buffer
      if (meta_valid[LAST]) begin
        out_word0 <= read_rdata[31:0];
        out_word1 <= read_rdata[63:32];
        out_left  <= meta_two[LAST] ? 2'd2 : 2'd1;
        out_last  <= meta_last[LAST];
      end else if (push) begin
        out_word0 <= out_word1;
        out_left  <= out_left - 2'd1;
      end
      pending <= pending + (issue ? (request_two ? 5'd2 : 5'd1) : 5'd0) - {4'd0, push};
    end
  end

  // REPLAY FIFO
  async_fifo #(
    .WIDTH (33),
    .ADDR  (4)
  ) u_fifo (
    .wr_clk   (core_clk),
    .wr_flush (core_flush),
    .wr_en    (push && core_open),
    .wr_data  ({out_last && (out_left == 2'd1), out_word0}),
    .wr_full  (fifo_full),
    .wr_level (fifo_level),
    .rd_clk   (hclk),
    .rd_flush (hclk_flush),
    .rd_en    (take),
    .rd_data  (fifo_rdata),
    .rd_empty (fifo_empty),
    .rd_level (fifo_rd_level)
  );

  // RPL OUTPUT
  // A new IU starts only with replay enabled.
  assign take        = !fifo_empty && (!rpl_valid || rpl_ready) && hclk_open &&
                       (!at_boundary || rpl_enable);
  assign accept_last = rpl_valid && rpl_ready && rpl_last;

  always @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      rpl_valid   <= 1'b0;
      rpl_data    <= 32'd0;
      rpl_last    <= 1'b0;
      rpl_iu_done <= 1'b0;
      at_boundary <= 1'b1;
    end else begin
      rpl_iu_done <= accept_last;
      if (!hclk_open) begin
        rpl_valid   <= 1'b0;
        at_boundary <= 1'b1;
      end else if (take) begin
        rpl_valid   <= 1'b1;
        rpl_data    <= fifo_rdata[31:0];
        rpl_last    <= fifo_rdata[32];
        at_boundary <= fifo_rdata[32];
      end else if (rpl_ready) begin
        rpl_valid <= 1'b0;
      end
    end
  end

  // COMPLETION COUNT
  // Every accepted last word counts, including one taken in the cycle the crossing closes.
  // The count is a crossing pointer, with no reset, cleared once the flush has lasted two
  // cycles. The core side acknowledges when it sees this domain down but takes completions
  // for seven cycles more, and the second flush cycle keeps the cleared count from reaching
  // it before it has closed.
  always @(posedge hclk) begin
    flush_seen <= hclk_flush;
    if (hclk_flush && flush_seen) begin
      done_bin  <= 4'd0;
      done_gray <= 4'd0;
    end else if (accept_last) begin
      done_bin  <= done_bin + 4'd1;
      done_gray <= (done_bin + 4'd1) ^ ((done_bin + 4'd1) >> 1);
    end
  end

endmodule
