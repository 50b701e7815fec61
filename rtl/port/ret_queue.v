// Return queue of local replies and read-data notes, with the status slot handshake.
module ret_queue (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        link_up,
  input  wire        tx_credit_ok,

  // LOCAL REPLIES
  input  wire        lr_valid,
  input  wire [7:0]  lr_pair,
  input  wire [2:0]  lr_code,
  input  wire [7:0]  lr_seq,
  output reg         lr_ready,

  // READ-DATA NOTES
  input  wire        note_valid,
  input  wire [7:0]  note_pair,
  input  wire [9:0]  note_length,

  // QUEUE HEAD
  output wire        head_valid,
  output wire        head_read,
  output wire [7:0]  head_pair,
  output wire [10:0] head_info,     // reply {code, seq}, read data {0, length}
  input  wire        head_pop,
  input  wire        head_drop,

  // STATUS SLOT
  input  wire        slot_req,
  output wire        slot_flag,
  output wire        slot_held,
  output wire        slot_waiting,
  output wire        status_drop,
  input  wire        slot_ready,
  input  wire        status_header,
  input  wire        status_dropped,
  input  wire        status_start,
  input  wire        status_pending,
  input  wire        status_in_frame,

  output reg         ev_ret_dropped
);

  localparam DEPTH = 8;

  reg  [19:0] entry [0:DEPTH-1];    // {read, pair, info}
  reg  [2:0]  write_pointer;
  reg  [2:0]  read_pointer;
  reg  [3:0]  count;

  reg         slot_req_seen;
  reg         slot_pending;
  reg  [3:0]  slot_ahead;
  reg         grant_send;
  reg         grant_drop;
  reg         drop_extra;

  integer i;

  // QUEUE
  wire [19:0] note_entry = {1'b1, note_pair, 1'b0, note_length};
  wire [19:0] lr_entry   = {1'b0, lr_pair, lr_code, lr_seq};
  wire [2:0]  lr_slot    = write_pointer + {2'b00, note_valid};
  wire [3:0]  count_next = count + {3'b000, note_valid} + {3'b000, lr_valid} - {3'b000, head_pop};

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (i = 0; i < DEPTH; i = i + 1) begin
        entry[i] <= 20'd0;
      end
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
      lr_ready      <= 1'b0;
    end else begin
      if (note_valid) begin
        entry[write_pointer] <= note_entry;
      end
      if (lr_valid) begin
        entry[lr_slot] <= lr_entry;
      end
      write_pointer <= write_pointer + {2'b00, note_valid} + {2'b00, lr_valid};
      if (head_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count_next;

      // Four places stay free, two for notes the top may still send and two for replies already in flight.
      lr_ready <= (count_next <= 4'd4);
    end
  end

  assign head_valid = (count != 4'd0);
  assign head_read  = entry[read_pointer][19];
  assign head_pair  = entry[read_pointer][18:11];
  assign head_info  = entry[read_pointer][10:0];

  // SLOT HANDSHAKE
  wire slot_rise     = slot_req & ~slot_req_seen;
  wire slot_withdraw = ~slot_req & slot_req_seen & ~status_header & ~status_pending & ~status_in_frame;
  wire ahead_zero    = (slot_ahead == 4'd0);

  // A note that lands with the request was staged before it, a reply that lands with it was not.
  wire [3:0] ahead_start = count + {3'b000, note_valid} - {3'b000, head_pop};

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_req_seen <= 1'b0;
      slot_pending  <= 1'b0;
      slot_ahead    <= 4'd0;
      grant_send    <= 1'b0;
      grant_drop    <= 1'b0;
    end else begin
      slot_req_seen <= slot_req;

      if (slot_rise) begin
        slot_ahead <= ahead_start;
      end else if (head_pop && !ahead_zero) begin
        slot_ahead <= slot_ahead - 4'd1;
      end

      if (slot_withdraw) begin
        slot_pending <= 1'b0;
        grant_send   <= 1'b0;
        grant_drop   <= 1'b0;
      end else if (!link_up) begin
        if (slot_rise || slot_pending || grant_send) begin
          grant_drop <= 1'b1;
        end
        if (status_header) begin
          grant_drop <= 1'b0;
        end
        slot_pending <= 1'b0;
        grant_send   <= 1'b0;
      end else begin
        if (slot_rise) begin
          slot_pending <= 1'b1;
        end else if (slot_pending && ahead_zero && slot_ready && tx_credit_ok) begin
          slot_pending <= 1'b0;
          grant_send   <= 1'b1;
        end
        if (status_start) begin
          grant_send <= 1'b0;
        end
        if (status_header) begin
          grant_drop <= 1'b0;
        end
      end
    end
  end

  assign slot_flag    = grant_send | grant_drop;
  assign slot_held    = grant_send | status_in_frame;
  assign slot_waiting = slot_pending & ahead_zero;
  assign status_drop  = grant_drop | ~link_up;

  // DROP EVENTS
  wire read_dropped = head_pop & head_drop & head_read;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ev_ret_dropped <= 1'b0;
      drop_extra     <= 1'b0;
    end else begin
      ev_ret_dropped <= read_dropped | status_dropped | drop_extra;
      drop_extra     <= (read_dropped & status_dropped) | (drop_extra & (read_dropped | status_dropped));
    end
  end

endmodule
