// Opens and flushes this domain's side of a crossing from the peer domain's reset state.
module xdom_guard (
  input  wire clk,
  input  wire own_up,          // this domain is running, from its reset controller
  input  wire peer_up_raw,     // peer domain's up flag
  input  wire peer_ack_raw,    // peer has seen this domain down and closed its side
  input  wire peer_done_raw,   // peer domain's logic reset with its clock running
  output wire open,            // transfers through the crossing are allowed
  output wire flush,           // clear this side's crossing flops on the next edge
  output reg  seen_down        // this side has seen the peer down and is closed
);

  wire peer_up;
  wire peer_ack;
  wire peer_done;
  reg  trusted;                // peer up flag not a power-up value

  sync_2ff #(.WIDTH(3)) u_sync (
    .clk      (clk),
    .async_in ({peer_up_raw, peer_ack_raw, peer_done_raw}),
    .sync_out ({peer_up, peer_ack, peer_done})
  );

  always @(posedge clk) begin
    seen_down <= !peer_up;
  end

  // A closed side opens only on a peer whose logic has been reset since its pin last fell, as
  // the up flag of a clock that never ran holds its power-up value. An open side keeps it when
  // the peer's pin falls and closes with the up flag, so that transfers in flight still cross.
  always @(posedge clk) begin
    trusted <= peer_done || (trusted && open);
  end

  // This side's pointers are held while it drains, and cleared only once the peer has
  // closed, so that the peer never samples a pointer jump while it is open.
  assign flush = !peer_up || (!own_up && peer_ack);
  assign open  = own_up && peer_up && !seen_down && trusted;

endmodule
