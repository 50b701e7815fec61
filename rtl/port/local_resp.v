// Local responder decision for one IU against the state of its pair.
module local_resp (
  input  wire [2:0]  iu_type,
  input  wire        iu_cmr,
  input  wire        iu_end_of_data,
  input  wire [2:0]  iu_function,
  input  wire [7:0]  iu_sequence,
  input  wire [7:0]  iu_pacing,
  input  wire [24:0] state_in,
  output reg  [31:0] state_out,
  output reg         forward,
  output reg  [2:0]  reply,            // {SACC, CE, CMR}
  output reg         sequence_error
);

  localparam TYPE_DATA     = 3'd0;
  localparam TYPE_COMMAND  = 3'd1;
  localparam TYPE_CONTROL  = 3'd3;
  localparam STATUS_ACCEPT = 3'd1;

  wire [7:0] next_sequence;
  wire [7:0] pacing;
  wire [7:0] left;
  wire       open;
  wire       in_sequence;
  wire [7:0] sequence_after;
  wire       left_at_end;
  wire [7:0] left_after;
  wire       response_due;

  assign next_sequence = state_in[7:0];
  assign pacing        = state_in[15:8];
  assign left          = state_in[23:16];
  assign open          = state_in[24];

  assign in_sequence    = iu_sequence == next_sequence;
  assign sequence_after = iu_sequence + 8'd1;

  // PACING COUNT
  // A left count of 0 is only seen with pacing 0, where it stays 0 and no CMR is due.
  assign left_at_end  = left[7:1] == 7'd0;
  assign left_after   = left_at_end ? pacing : left - 8'd1;
  assign response_due = left_at_end && pacing != 8'd0;

  // DECISION
  always @(*) begin
    state_out      = {7'd0, state_in};
    forward        = 1'b0;
    reply          = 3'b000;
    sequence_error = 1'b0;
    case (iu_type)
      TYPE_COMMAND: begin
        if (in_sequence) begin
          state_out = {7'd0, 1'b1, iu_pacing, iu_pacing, sequence_after};
          forward   = 1'b1;
          reply     = {2'b00, iu_cmr};
        end else begin
          sequence_error = 1'b1;
        end
      end
      TYPE_DATA: begin
        if (in_sequence && open) begin
          state_out = {7'd0, 1'b1, left_after, pacing, sequence_after};
          forward   = 1'b1;
          reply     = {1'b0, iu_end_of_data, response_due};
        end else begin
          sequence_error = 1'b1;
        end
      end
      TYPE_CONTROL: begin
        if (iu_function == STATUS_ACCEPT) begin
          state_out[24] = 1'b0;
          reply         = 3'b100;
        end else begin
          forward = 1'b1;
        end
      end
      default: begin
        sequence_error = 1'b1;
      end
    endcase
  end

endmodule
