// Four-phase register request and acknowledge between hclk and core_clk, with held address and data.
module ahb_bridge (
  // HCLK SIDE
  input  wire        hclk,
  input  wire        hclk_open,
  input  wire        hclk_flush,
  input  wire        start,
  input  wire [9:0]  addr,
  input  wire        write,
  input  wire [31:0] wdata,
  output wire        open,              // both sides of the crossing are open
  output wire        idle,
  output wire        done,
  output wire [31:0] rdata,             // valid with done

  // CORE SIDE
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        core_open,
  input  wire        core_flush,
  output reg         core_req,          // one request to the core registers
  output wire [9:0]  core_addr,
  output wire        core_write,
  output wire [31:0] core_wdata,
  input  wire        core_done,
  input  wire [31:0] core_rdata
);

  // Request, acknowledge and held words are crossing flops, cleared by the guards' flush.
  reg         req;
  reg  [9:0]  held_addr;
  reg         held_write;
  reg  [31:0] held_wdata;
  reg         ack;
  reg  [31:0] held_rdata;

  reg         busy;
  reg         core_side_open;

  wire        ack_seen;
  wire        req_seen;
  wire        core_side_seen;

  // HCLK SIDE
  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk      (hclk),
    .async_in (ack),
    .sync_out (ack_seen)
  );

  // The core side opens some cycles after the hclk side once hresetn is released, and holds a
  // request until then, so the hclk side counts as open only once it has seen the core side open.
  sync_2ff #(.WIDTH(1)) u_open_sync (
    .clk      (hclk),
    .async_in (core_side_open),
    .sync_out (core_side_seen)
  );

  assign open  = hclk_open && core_side_seen;
  assign idle  = !req && !ack_seen;
  assign done  = req && ack_seen;
  assign rdata = held_rdata;

  always @(posedge hclk) begin
    if (hclk_flush) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (done) begin
      req <= 1'b0;
    end
  end

  always @(posedge hclk) begin
    if (hclk_flush) begin
      held_addr  <= 10'd0;
      held_write <= 1'b0;
      held_wdata <= 32'd0;
    end else if (start) begin
      held_addr  <= addr;
      held_write <= write;
      held_wdata <= wdata;
    end
  end

  // CORE SIDE
  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk      (core_clk),
    .async_in (req),
    .sync_out (req_seen)
  );

  assign core_addr  = held_addr;
  assign core_write = held_write;
  assign core_wdata = held_wdata;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_req       <= 1'b0;
      busy           <= 1'b0;
      core_side_open <= 1'b0;
    end else begin
      core_side_open <= core_open;
      core_req       <= 1'b0;
      if (req_seen && !ack && !busy && core_open) begin
        core_req <= 1'b1;
        busy     <= 1'b1;
      end else if (core_done) begin
        busy <= 1'b0;
      end
    end
  end

  // An answer that arrives after the hclk side withdrew its request is dropped.
  always @(posedge core_clk) begin
    if (core_flush) begin
      ack        <= 1'b0;
      held_rdata <= 32'd0;
    end else if (!req_seen) begin
      ack <= 1'b0;
    end else if (core_done && busy) begin
      ack        <= 1'b1;
      held_rdata <= core_rdata;
    end
  end

endmodule
