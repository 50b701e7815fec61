// Top core registers and the one-at-a-time register fan-out to the four ports.
module core_regs #(
  parameter NUM_QUEUES = 64
) (
  input  wire         clk,
  input  wire         rst_n,

  // FROM THE BRIDGE
  input  wire         req,
  input  wire [9:0]   addr,             // word address
  input  wire         write,
  input  wire [31:0]  wdata,
  output reg          done,
  output reg  [31:0]  rdata,

  // STAGING STATE
  input  wire [9:0]   free_blocks,
  input  wire [10:0]  queued_ius,
  input  wire [7:0]   reservations,

  // PORT REGISTER BUS
  output reg  [3:0]   port_valid,
  output reg          port_write,
  output reg  [5:0]   port_addr,
  output reg  [31:0]  port_wdata,
  input  wire [3:0]   port_ack,
  input  wire [127:0] port_rdata
);

  reg         waiting;
  reg  [1:0]  waiting_port;
  reg  [31:0] scratch;

  wire [1:0]  target_port;
  wire        to_core;
  reg  [31:0] core_value;

  assign to_core     = (addr[9:6] == 4'd1);
  assign target_port = addr[7:6] - 2'd2;

  always @(*) begin
    case (addr[5:0])
      6'd0:    core_value = {22'd0, free_blocks};
      6'd1:    core_value = {21'd0, queued_ius};
      6'd2:    core_value = {24'd0, reservations};
      6'd3:    core_value = NUM_QUEUES;
      6'd4:    core_value = scratch;
      default: core_value = 32'd0;
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done         <= 1'b0;
      rdata        <= 32'd0;
      scratch      <= 32'd0;
      waiting      <= 1'b0;
      waiting_port <= 2'd0;
      port_valid   <= 4'd0;
      port_write   <= 1'b0;
      port_addr    <= 6'd0;
      port_wdata   <= 32'd0;
    end else begin
      done       <= 1'b0;
      port_valid <= 4'd0;
      if (req && to_core) begin
        done  <= 1'b1;
        rdata <= write ? 32'd0 : core_value;
        if (write && addr[5:0] == 6'd4) begin
          scratch <= wdata;
        end
      end else if (req) begin
        waiting                 <= 1'b1;
        waiting_port            <= target_port;
        port_valid[target_port] <= 1'b1;
        port_write              <= write;
        port_addr               <= addr[5:0];
        port_wdata              <= wdata;
      end
      if (waiting && port_ack[waiting_port]) begin
        waiting <= 1'b0;
        done    <= 1'b1;
        rdata   <= port_rdata[32*waiting_port +: 32];
      end
    end
  end

endmodule
