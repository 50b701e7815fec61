// AHB-Lite slave: top hclk registers with one wait state, core and port registers through the bridge.
module ahb_slave (
  input  wire        clk,
  input  wire        rst_n,             // from the slave's own reset synchronizer
  input  wire        up,                // hclk domain up

  // AHB-LITE
  input  wire        hsel,
  input  wire [11:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output wire        hreadyout,
  output reg         hresp,
  output reg  [31:0] hrdata,

  // TOP HCLK REGISTERS
  output reg         top_write,
  output wire [5:0]  top_addr,
  output reg  [31:0] top_wdata,
  input  wire [31:0] top_rdata,

  // BRIDGE
  output wire        bridge_start,
  output wire [9:0]  bridge_addr,
  output wire        bridge_write,
  output wire [31:0] bridge_wdata,
  input  wire        bridge_open,       // both sides of the crossing are open
  input  wire        bridge_idle,
  input  wire        bridge_done,
  input  wire [31:0] bridge_rdata
);

  localparam IDLE   = 3'd0;
  localparam TOP    = 3'd1;
  localparam BRIDGE = 3'd2;
  localparam WAIT   = 3'd3;
  localparam ERROR  = 3'd4;
  localparam HELD   = 3'd5;

  reg  [2:0] state;
  reg        ready;
  reg  [2:0] caught;                     // a transfer taken in reset, by its age in edges
  reg  [9:0] addr;                       // word address
  reg        write;
  reg        held_unsupported;
  reg        held_to_top;

  wire       request;
  wire       start;
  wire       unsupported;
  wire       to_top;
  wire       early_read;
  wire       held_in_reset;

  assign request     = hsel && htrans[1] && hready;
  assign start       = request && up;
  assign unsupported = (hsize != 3'd2) || (haddr[1:0] != 2'b00) || (haddr[11:8] > 4'd5);
  assign to_top      = (haddr[11:8] == 4'd0);

  assign held_in_reset = |caught;
  assign hreadyout     = ready && !held_in_reset;

  assign top_addr     = addr[5:0];
  // A core or port read starts the crossing in its address phase, one cycle ahead of a write.
  assign early_read   = (state == IDLE) && start && !unsupported && !to_top && !hwrite && bridge_open && bridge_idle;
  assign bridge_start = early_read || ((state == BRIDGE) && bridge_open && bridge_idle);
  assign bridge_addr  = (state == IDLE) ? haddr[11:2] : addr;
  assign bridge_write = (state == IDLE) ? 1'b0 : write;
  assign bridge_wdata = hwdata;

  // FIRST TRANSFERS AFTER RESET
  // The slave leaves reset two or three edges after hresetn rises, and a master may start in the
  // first cycle after it. A transfer taken in that time is kept here, with hreadyout low, until the
  // slave holds it. These flops have no reset: no transfer starts while hresetn is low, so any
  // power-up value has shifted out within three edges of the reset.
  always @(posedge clk) begin
    if (rst_n) begin
      caught <= 3'd0;
    end else begin
      caught <= {caught[1:0], request};
    end
  end

  // ADDRESS PHASE
  // The state is IDLE throughout a reset, so an address phase is also kept while the slave is in it.
  always @(posedge clk) begin
    if (request && state == IDLE) begin
      addr             <= haddr[11:2];
      write            <= hwrite;
      held_unsupported <= unsupported;
      held_to_top      <= to_top;
    end
  end

  // A transfer that arrives while the domain is not yet up is held with wait states and
  // served once it is up, so that no address phase is taken by logic that a reset clears.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      ready     <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= 32'd0;
      top_write <= 1'b0;
      top_wdata <= 32'd0;
    end else begin
      top_write <= 1'b0;
      case (state)
        IDLE: begin
          ready <= 1'b1;
          hresp <= 1'b0;
          if (held_in_reset || (request && !up)) begin
            ready <= 1'b0;
            state <= HELD;
          end else if (start) begin
            ready <= 1'b0;
            if (unsupported || (!to_top && !bridge_open)) begin
              hresp <= 1'b1;
              state <= ERROR;
            end else if (to_top) begin
              state <= TOP;
            end else if (early_read) begin
              state <= WAIT;
            end else begin
              state <= BRIDGE;
            end
          end
        end

        HELD: begin
          if (up) begin
            if (held_unsupported || (!held_to_top && !bridge_open)) begin
              hresp <= 1'b1;
              state <= ERROR;
            end else if (held_to_top) begin
              state <= TOP;
            end else begin
              state <= BRIDGE;
            end
          end
        end

        // The write lands one cycle after the data phase, before any following read.
        TOP: begin
          ready     <= 1'b1;
          hrdata    <= write ? 32'd0 : top_rdata;
          top_write <= write;
          top_wdata <= hwdata;
          state     <= IDLE;
        end

        BRIDGE: begin
          if (!bridge_open) begin
            hresp <= 1'b1;
            state <= ERROR;
          end else if (bridge_idle) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (bridge_done) begin
            ready     <= 1'b1;
            hrdata    <= write ? 32'd0 : bridge_rdata;
            state     <= IDLE;
          end else if (!bridge_open) begin
            hresp <= 1'b1;
            state <= ERROR;
          end
        end

        default: begin
          ready     <= 1'b1;
          state     <= IDLE;
        end
      endcase
    end
  end

endmodule
