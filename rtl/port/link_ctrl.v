// Link state machine with receive and transmit credit bookkeeping.
module link_ctrl (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        init_done,

  // RECEIVE SIDE
  input  wire        rx_up,
  input  wire        rx_sync,
  input  wire        ev_sof,
  input  wire        ev_drop,
  input  wire        ev_kept,
  input  wire        ev_rrdy,
  input  wire        ev_lr,
  input  wire        ev_lrr,
  input  wire        ev_idle,
  output wire        rx_accept,

  // FREED FRAMES AND RESERVATIONS
  input  wire        frame_freed,
  input  wire        forward_freed,
  input  wire        resv_grant,
  input  wire [1:0]  frames_fit,
  input  wire        replies_queued,

  // TRANSMIT SIDE
  output reg  [1:0]  tx_mode,
  output wire        link_up,
  output wire        rrdy_due,
  output wire        tx_credit_ok,
  input  wire        rrdy_sent,
  input  wire        frame_sent,
  input  wire        frame_waiting,
  input  wire        slot_held,

  // REGISTERS
  input  wire        link_reset_request,
  input  wire [1:0]  tx_credit_init,
  input  wire [15:0] timeout_limit,
  output reg  [1:0]  link_state,
  output reg  [1:0]  reservations,
  output reg  [1:0]  channel_credit,
  output reg  [1:0]  tx_credit,
  output reg         link_reset_entered
);

  localparam LR_TX   = 2'd0;
  localparam LRR_TX  = 2'd1;
  localparam IDLE_TX = 2'd2;
  localparam ACTIVE  = 2'd3;

  localparam MODE_FRAMES = 2'd0;
  localparam MODE_LR     = 2'd1;
  localparam MODE_LRR    = 2'd2;
  localparam MODE_IDLE   = 2'd3;

  reg  [1:0]  next_state;
  reg  [2:0]  frames_open;             // frames that began and still hold receive-buffer space
  reg  [1:0]  frames_arriving;         // frames that began and are not yet kept or dropped
  reg         rx_up_before;
  reg         init_done_before;
  reg         cause_pending;
  reg         lr_pending;
  reg         lrr_mode;
  reg  [2:0]  lrr_time;
  reg  [2:0]  lr_time;
  reg  [9:0]  wait_cycles;
  reg  [15:0] wait_blocks;

  wire        active;
  wire        sync_lost;
  wire        waiting;
  wire        timeout_hit;
  wire        cause_now;
  wire        cause;
  wire        lr_seen;
  wire        restored;
  wire        lrr_sent;
  wire        lr_sent;
  wire        enter_reset;
  wire [2:0]  frames_may_come;
  wire        rrdy_counted;
  wire        frame_counted;

  assign active    = link_state == ACTIVE;
  assign link_up   = active;
  assign rx_accept = active;

  // LINK RESET CAUSES
  assign sync_lost   = !rx_sync || !rx_up;
  assign waiting     = active && frame_waiting && tx_credit == 2'd0;
  assign timeout_hit = waiting && timeout_limit != 16'd0 && wait_blocks == timeout_limit;
  assign cause_now   = sync_lost || (rx_up && !rx_up_before) || (init_done && !init_done_before) ||
                       link_reset_request || timeout_hit;
  assign cause       = cause_now || cause_pending;
  assign lr_seen     = ev_lr || lr_pending;

  // A frame keeps its buffer space and any reservation until it has left on cmd_*, so R = 3
  // counts only once no frame holds space. The credit of 3 that completing a link reset gives the
  // channel is held to the rule of an R_RDY (RECEIVE CREDIT below): while replies are queued it
  // would need room for three maximum frames, and the receive buffer holds two, so the link reset
  // also waits until no reply is queued. The link is down meanwhile, so the transmitter drops its
  // queued returns and the reply queue drains.
  assign restored = reservations == 2'd3 && frames_open == 3'd0 && !replies_queued;
  assign lrr_sent = lrr_time == 3'd7;
  assign lr_sent  = lr_time == 3'd7;

  // NEXT STATE
  always @(*) begin
    next_state = link_state;
    case (link_state)
      LR_TX: begin
        if (init_done && !cause_now && restored) begin
          if (ev_lrr && lr_sent) begin
            next_state = IDLE_TX;
          end else if (ev_lr) begin
            next_state = LRR_TX;
          end
        end
      end
      LRR_TX: begin
        if (cause) begin
          next_state = LR_TX;
        end else if (ev_idle && lrr_sent) begin
          next_state = ACTIVE;
        end
      end
      IDLE_TX: begin
        if (cause) begin
          next_state = LR_TX;
        end else if (ev_lr) begin
          next_state = LRR_TX;
        end else if (ev_idle) begin
          next_state = ACTIVE;
        end
      end
      default: begin
        if (slot_held) begin
          next_state = ACTIVE;
        end else if (cause) begin
          next_state = LR_TX;
        end else if (lr_seen) begin
          next_state = LRR_TX;
        end
      end
    endcase
  end

  assign enter_reset = next_state != link_state && (next_state == LR_TX || next_state == LRR_TX);

  // STATE AND PENDING CAUSES
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_state         <= LR_TX;
      rx_up_before       <= 1'b0;
      init_done_before   <= 1'b0;
      cause_pending      <= 1'b0;
      lr_pending         <= 1'b0;
      link_reset_entered <= 1'b0;
    end else begin
      link_state       <= next_state;
      rx_up_before     <= rx_up;
      init_done_before <= init_done;
      cause_pending    <= cause && next_state != LR_TX;
      lr_pending       <= (lr_pending || (active && ev_lr)) && next_state == ACTIVE;

      link_reset_entered <= (enter_reset && link_state[1]) || (init_done && !init_done_before);
    end
  end

  // LRR AFTER RESERVATIONS
  // LRR is requested from the first cycle that restored holds, and counts as sent once lrr_mode
  // has held it for eight cycles, which covers the transmitter's word boundary and encode latency.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lrr_mode <= 1'b0;
      lrr_time <= 3'd0;
    end else begin
      lrr_mode <= link_state == LRR_TX && next_state == LRR_TX && (lrr_mode || restored);
      if (!lrr_mode) begin
        lrr_time <= 3'd0;
      end else if (!lrr_sent) begin
        lrr_time <= lrr_time + 3'd1;
      end
    end
  end

  // LR AFTER ENTRY
  // LRR ends LR_TX only once LR has been requested for eight cycles as well. LRR that still
  // answers the previous link reset could otherwise end LR_TX before one LR went out.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lr_time <= 3'd0;
    end else if (link_state != LR_TX) begin
      lr_time <= 3'd0;
    end else if (!lr_sent) begin
      lr_time <= lr_time + 3'd1;
    end
  end

  always @(*) begin
    case (link_state)
      LR_TX:   tx_mode = MODE_LR;
      LRR_TX:  tx_mode = (lrr_mode || restored) ? MODE_LRR : MODE_IDLE;
      IDLE_TX: tx_mode = MODE_IDLE;
      default: tx_mode = MODE_FRAMES;
    endcase
  end

  // RECEIVE CREDIT
  // A frame leaves F, and a forwarded one gives back its reservation, only when cmd_stream
  // frees its buffer space. Frames answered locally wait there behind any frame still on cmd_*.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_credit  <= 2'd0;
      frames_open     <= 3'd0;
      frames_arriving <= 2'd0;
      reservations    <= 2'd0;
    end else begin
      if (enter_reset) begin
        channel_credit <= 2'd0;
      end else if (next_state == ACTIVE && !active) begin
        channel_credit <= 2'd3;
      end else if (active) begin
        if (ev_sof && !rrdy_sent && channel_credit != 2'd0) begin
          channel_credit <= channel_credit - 2'd1;
        end else if (rrdy_sent && !ev_sof && channel_credit != 2'd3) begin
          channel_credit <= channel_credit + 2'd1;
        end
      end

      frames_open     <= frames_open + {2'd0, ev_sof} - {2'd0, ev_drop} - {2'd0, frame_freed};
      frames_arriving <= frames_arriving + {1'b0, ev_sof} - {1'b0, ev_drop} - {1'b0, ev_kept};
      reservations <= reservations + {1'b0, resv_grant} - {1'b0, forward_freed};
    end
  end

  // An owed R_RDY is 3 - C in ACTIVE, and C + F + 1 <= R is the same as C + F < R. Those frames,
  // at most three, are decided without waiting for the transmitter while no reply is queued in
  // pair_pipe, whose queue has room for all of them, so every one of them drains. While replies
  // are queued a frame can wait undecided, and an R_RDY then also needs room in the receive buffer
  // for every frame that the channel may send after it, each of maximum length: C + 1 frames and
  // any frame still arriving, against the maximum frames that the words not held by released
  // frames take (rx_buffer). A kept frame's words are held from the cycle of ev_kept, and a
  // dropped frame's are rewound before ev_drop, so no frame is left out of both counts.
  assign frames_may_come = {1'b0, channel_credit} + 3'd1 + {1'b0, frames_arriving};

  assign rrdy_due = active && channel_credit != 2'd3 &&
                    {2'd0, channel_credit} + {1'b0, frames_open} < {2'd0, reservations} &&
                    (!replies_queued || frames_may_come <= {1'b0, frames_fit});

  // TRANSMIT CREDIT
  // The channel restores its credit when the link reset completes, so an R_RDY that it sent
  // for a frame from before the reset, received outside ACTIVE, is no credit. frame_sent comes a
  // cycle after the frame's start, so a frame started in the cycle that takes a link reset cause
  // reaches link_ctrl after the credit was set to TX_CREDIT. It belongs to the credit from before
  // the reset, so only a frame_sent in ACTIVE is taken off the credit.
  assign rrdy_counted = active && ev_rrdy;
  assign frame_counted = active && frame_sent;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_credit <= 2'd3;
    end else if (enter_reset) begin
      tx_credit <= tx_credit_init;
    end else if (frame_counted && !rrdy_counted && tx_credit != 2'd0) begin
      tx_credit <= tx_credit - 2'd1;
    end else if (rrdy_counted && !frame_counted && tx_credit != 2'd3) begin
      tx_credit <= tx_credit + 2'd1;
    end
  end

  assign tx_credit_ok = tx_credit != 2'd0;

  // CREDIT TIMEOUT
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_cycles <= 10'd0;
      wait_blocks <= 16'd0;
    end else if (!waiting) begin
      wait_cycles <= 10'd0;
      wait_blocks <= 16'd0;
    end else begin
      wait_cycles <= wait_cycles + 10'd1;
      if (wait_cycles == 10'd1023) begin
        wait_blocks <= wait_blocks + 16'd1;
      end
    end
  end

endmodule
