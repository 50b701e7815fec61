// AHB-Lite slave: top hclk registers with one wait state, core and port registers through the bridge.
module ahb_slave (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        up,                // hclk domain up

  // AHB-LITE
  input  wire        hsel,
  input  wire [11:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output reg         hreadyout,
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
  reg  [9:0] addr;                       // word address
  reg        write;
  reg        held_unsupported;
  reg        held_to_top;

  wire       request;
  wire       start;
  wire       unsupported;
  wire       to_top;
  wire       early_read;

  assign request     = hsel && htrans[1] && hready;
  assign start       = request && up;
  assign unsupported = (hsize != 3'd2) || (haddr[1:0] != 2'b00) || (haddr[11:8] > 4'd5);
  assign to_top      = (haddr[11:8] == 4'd0);

  assign top_addr     = addr[5:0];
  // A core or port read starts the crossing in its address phase, one cycle ahead of a write.
  assign early_read   = (state == IDLE) && start && !unsupported && !to_top && !hwrite && bridge_open && bridge_idle;
  assign bridge_start = early_read || ((state == BRIDGE) && bridge_open && bridge_idle);
  assign bridge_addr  = (state == IDLE) ? haddr[11:2] : addr;
  assign bridge_write = (state == IDLE) ? 1'b0 : write;
  assign bridge_wdata = hwdata;

  // A transfer that arrives while the domain is not yet up is held with wait states and
  // served once it is up, so that no address phase is taken by logic that a reset clears.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      addr      <= 10'd0;
      write     <= 1'b0;
      held_unsupported <= 1'b0;
      held_to_top      <= 1'b0;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= 32'd0;
      top_write <= 1'b0;
      top_wdata <= 32'd0;
    end else begin
      top_write <= 1'b0;
      case (state)
        IDLE: begin
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
          if (request && !up) begin
            addr             <= haddr[11:2];
            write            <= hwrite;
            held_unsupported <= unsupported;
            held_to_top      <= to_top;
            hreadyout        <= 1'b0;
            state            <= HELD;
          end else if (start) begin
            addr      <= haddr[11:2];
            write     <= hwrite;
            hreadyout <= 1'b0;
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
          hreadyout <= 1'b1;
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
            hreadyout <= 1'b1;
            hrdata    <= write ? 32'd0 : bridge_rdata;
            state     <= IDLE;
          end else if (!bridge_open) begin
            hresp <= 1'b1;
            state <= ERROR;
          end
        end

        default: begin
          hreadyout <= 1'b1;
          state     <= IDLE;
        end
      endcase
    end
  end

endmodule
