// Opens and flushes this domain's side of a crossing from the peer domain's reset state.
module xdom_guard (
  input  wire clk,
  input  wire own_up,          // this domain is running, from its reset controller
  input  wire peer_up_raw,     // peer domain's up flag
  input  wire peer_ack_raw,    // peer has seen this domain down and closed its side
  output wire open,            // transfers through the crossing are allowed
  output wire flush,           // clear this side's crossing flops on the next edge
  output reg  seen_down        // this side has seen the peer down and is closed
);

  wire peer_up;
  wire peer_ack;

  sync_2ff #(.WIDTH(2)) u_sync (
    .clk      (clk),
    .async_in ({peer_up_raw, peer_ack_raw}),
    .sync_out ({peer_up, peer_ack})
  );

  always @(posedge clk) begin
    seen_down <= !peer_up;
  end

  // This side's pointers are held while it drains, and cleared only once the peer has
  // closed, so that the peer never samples a pointer jump while it is open.
  assign flush = !peer_up || (!own_up && peer_ack);
  assign open  = own_up && peer_up && !seen_down;

endmodule
