// Top hclk registers: identity, control, interrupts and return and replay counters.
module top_regs (
  input  wire        clk,
  input  wire        rst_n,

  // ACCESS
  input  wire        write,
  input  wire [5:0]  addr,              // word offset
  input  wire [31:0] wdata,
  output reg  [31:0] rdata,

  // EVENTS
  input  wire        malformed,
  input  wire        sts_iu,
  input  wire        rpl_iu,
  input  wire        core_down,         // hclk side has seen the core domain down

  // CONTROL
  output wire        rpl_enable,
  output reg         irq
);

  localparam ID_VALUE = 32'h43534101;

  reg         replay_enable;
  reg  [1:0]  irq_status;
  reg  [1:0]  irq_enable;
  reg  [31:0] malformed_count;
  reg  [31:0] rpl_count;
  reg  [31:0] sts_count;
  reg  [31:0] scratch;
  reg         down_before;

  wire        core_went_down;
  wire [1:0]  irq_clear;

  assign rpl_enable     = replay_enable;
  assign core_went_down = core_down && !down_before;
  assign irq_clear      = (write && addr == 6'd2) ? wdata[1:0] : 2'b00;

  always @(*) begin
    case (addr)
      6'd0:    rdata = ID_VALUE;
      6'd1:    rdata = {31'd0, replay_enable};
      6'd2:    rdata = {30'd0, irq_status};
      6'd3:    rdata = {30'd0, irq_enable};
      6'd4:    rdata = malformed_count;
      6'd5:    rdata = rpl_count;
      6'd6:    rdata = sts_count;
      6'd7:    rdata = scratch;
      default: rdata = 32'd0;
    endcase
  end

  // CONTROL AND INTERRUPTS
  // The down detector starts as if the core were already down, so a core still in reset when
  // hclk comes up raises no interrupt.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_enable <= 1'b1;
      irq_status    <= 2'b00;
      irq_enable    <= 2'b00;
      scratch       <= 32'd0;
      down_before   <= 1'b1;
      irq           <= 1'b0;
    end else begin
      down_before <= core_down;
      irq_status  <= (irq_status & ~irq_clear) | {core_went_down, malformed};
      irq         <= |(irq_status & irq_enable);
      if (write && addr == 6'd1) begin
        replay_enable <= wdata[0];
      end
      if (write && addr == 6'd3) begin
        irq_enable <= wdata[1:0];
      end
      if (write && addr == 6'd7) begin
        scratch <= wdata;
      end
    end
  end

  // COUNTERS
  // A write clears a counter, and an event in the same cycle leaves it at 1.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      malformed_count <= 32'd0;
      rpl_count       <= 32'd0;
      sts_count       <= 32'd0;
    end else begin
      if (write && addr == 6'd4) begin
        malformed_count <= {31'd0, malformed};
      end else if (malformed) begin
        malformed_count <= malformed_count + 32'd1;
      end
      if (write && addr == 6'd5) begin
        rpl_count <= {31'd0, rpl_iu};
      end else if (rpl_iu) begin
        rpl_count <= rpl_count + 32'd1;
      end
      if (write && addr == 6'd6) begin
        sts_count <= {31'd0, sts_iu};
      end else if (sts_iu) begin
        sts_count <= sts_count + 32'd1;
      end
    end
  end

endmodule
