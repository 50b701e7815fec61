// Reset controller of one clock domain, with the entry and exit handshake of its crossings.
module reset_ctrl #(
  parameter PEERS = 1
) (
  input  wire             clk,
  input  wire             rst_pin_n,
  input  wire             test_mode,
  input  wire [PEERS-1:0] peer_ack,   // each peer has seen this domain down and closed
  output wire             rst_n,      // domain reset, asserted and released on clk
  output reg  [PEERS-1:0] up,         // domain running and the peer acknowledged, crossing may open
  output reg              running,    // domain running, whatever its peers
  output reg              reset_done  // logic reset with the clock running since the pin last fell
);

  localparam RUN   = 2'd0;
  localparam DRAIN = 2'd1;
  localparam HOLD  = 2'd2;
  localparam WAIT  = 2'd3;

  localparam PEER_LIMIT = 5'd24;
  localparam HOLD_MIN   = 5'd4;

  wire               request;
  wire [PEERS-1:0]   ack_sync;
  wire               all_acked;
  wire               pin_clear_n;

  // Kept in its own encoding: these flops have no reset, and a recoded state could power up in a
  // code with no way out.
  (* fsm_encoding = "none" *)
  reg  [1:0]         state;
  reg  [4:0]         timer;
  reg                rst_q_n;
  reg  [2*PEERS-1:0] ack_late;
  reg  [PEERS-1:0]   acked;        // peer has seen this domain down since it last went down

  // REQUEST AND ACKNOWLEDGE SYNCHRONIZERS
  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .async_in (~rst_pin_n),
    .sync_out (request)
  );

  sync_2ff #(.WIDTH(PEERS)) u_ack_sync (
    .clk      (clk),
    .async_in (peer_ack),
    .sync_out (ack_sync)
  );

  assign all_acked = &ack_sync;

  // SEQUENCE
  // These flops have no reset of their own. From any power-up state a held pin request
  // reaches HOLD within PEER_LIMIT + 3 cycles, which the minimum reset length allows.
  always @(posedge clk) begin
    case (state)
      RUN: begin
        timer <= 5'd0;
        if (request) begin
          state <= DRAIN;
        end
      end
      DRAIN: begin
        timer <= timer + 5'd1;
        if (all_acked || timer >= PEER_LIMIT) begin
          state <= HOLD;
          timer <= 5'd0;
        end
      end
      HOLD: begin
        if (timer < HOLD_MIN) begin
          timer <= timer + 5'd1;
        end else if (!request) begin
          state <= WAIT;
          timer <= 5'd0;
        end
      end
      default: begin
        timer <= timer + 5'd1;
        if (request) begin
          state <= HOLD;
          timer <= 5'd0;
        end else if (all_acked || timer >= PEER_LIMIT) begin
          state <= RUN;
        end
      end
    endcase
  end

  always @(posedge clk) begin
    rst_q_n <= (state != HOLD);
  end

  // PER-PEER UP FLAGS
  // A domain that came up on the limit keeps the crossing to a silent peer closed, and its flag
  // to that peer low, until the peer has seen it down. The acknowledge counts three cycles after
  // its synchronizer: the guard's own synchronizer of it can resolve a cycle later, and the
  // flush that it starts must run for two cycles, as the replay completion count needs, before
  // the crossing opens.
  always @(posedge clk) begin
    ack_late <= {ack_late[PEERS-1:0], ack_sync};
    if (state == RUN) begin
      acked <= acked | ack_late[2*PEERS-1:PEERS];
    end else begin
      acked <= ack_late[2*PEERS-1:PEERS];
    end
  end

  always @(posedge clk) begin
    running <= (state == RUN) && !request;
    up      <= {PEERS{(state == RUN) && !request}} & acked;
  end

  // RESET DONE
  // The pin clears this flag directly, so that a domain whose pin is or was low before its clock
  // ran reads as not reset, and the peers open their sides only once HOLD has reset its logic.
  // In test_mode the pin resets the domain itself and leaves the flag to the sequence.
  assign pin_clear_n = rst_pin_n || test_mode;

  always @(posedge clk or negedge pin_clear_n) begin
    if (!pin_clear_n) begin
      reset_done <= 1'b0;
    end else if (state == HOLD) begin
      reset_done <= 1'b1;
    end
  end

  // Scan bypasses the sequence so that the pin resets the domain directly.
  assign rst_n = test_mode ? rst_pin_n : rst_q_n;

endmodule
