// Port registers and event counters on the register request bus.
module port_regs (
  input  wire        clk,
  input  wire        rst_n,

  // REQUEST AND ANSWER
  input  wire        request_valid,
  input  wire        request_write,
  input  wire [5:0]  request_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [31:0] request_wdata,     // reserved bits are ignored
  // verilator lint_on UNUSEDSIGNAL
  output wire        answer_valid,
  output wire [31:0] answer_data,

  // LINK STATUS
  input  wire [1:0]  link_state,
  input  wire        rx_sync,
  input  wire        rx_up,
  input  wire [1:0]  reservations,
  input  wire [1:0]  channel_credit,
  input  wire [1:0]  tx_credit,

  // CONTROL
  output reg         link_reset_request,
  output reg  [1:0]  tx_credit_init,
  output reg  [15:0] timeout_limit,

  // PAIR STATE READ
  output reg  [7:0]  pair_addr,
  output wire        state_read_request,
  input  wire        state_read_done,
  input  wire [31:0] state_read_data,

  // EVENTS
  input  wire        ev_frame_rx,
  input  wire        ev_frame_tx,
  input  wire        ev_crc_error,
  input  wire        ev_code_violation,
  input  wire        ev_overlength,
  input  wire        ev_bad_frame,
  input  wire        ev_sequence_error,
  input  wire        ev_sync_loss,
  input  wire        ev_link_reset,
  input  wire        ev_ret_dropped
);

  localparam ADDR_LINK        = 6'h00;
  localparam ADDR_CTRL        = 6'h01;
  localparam ADDR_FIRST_EVENT = 6'h02;
  localparam ADDR_PAIR_ADDR   = 6'h0C;
  localparam ADDR_PAIR_DATA   = 6'h0D;

  integer i;

  reg  [31:0] counter [0:9];
  reg  [31:0] read_value;
  wire [9:0]  event_in;
  wire [3:0]  event_index;
  wire        write;
  wire        read;

  assign write = request_valid && request_write;
  assign read  = request_valid && !request_write;

  // Counters in address order from FRAMES_RX to RET_DROPPED.
  assign event_in = {ev_ret_dropped, ev_link_reset, ev_sync_loss, ev_sequence_error, ev_bad_frame,
                     ev_overlength, ev_code_violation, ev_crc_error, ev_frame_tx, ev_frame_rx};

  // COUNTERS
  // A write clears the counter, and an event in the same cycle leaves it at 1.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (i = 0; i < 10; i = i + 1) begin
        counter[i] <= 32'd0;
      end
    end else begin
      for (i = 0; i < 10; i = i + 1) begin
        if (write && request_addr == ADDR_FIRST_EVENT + i[5:0]) begin
          counter[i] <= {31'd0, event_in[i]};
        end else begin
          counter[i] <= counter[i] + {31'd0, event_in[i]};
        end
      end
    end
  end

  // CONTROL REGISTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_credit_init <= 2'd3;
      timeout_limit  <= 16'h0400;
      pair_addr      <= 8'd0;
    end else if (write) begin
      if (request_addr == ADDR_CTRL) begin
        tx_credit_init <= request_wdata[9:8];
        timeout_limit  <= request_wdata[31:16];
      end
      if (request_addr == ADDR_PAIR_ADDR) begin
        pair_addr <= request_wdata[7:0];
      end
    end
  end

  // The request follows the write by one cycle, so that a write of LINK_RESET together with a
  // new TX_CREDIT enters the link reset with the new credit.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_reset_request <= 1'b0;
    end else begin
      link_reset_request <= write && request_addr == ADDR_CTRL && request_wdata[0];
    end
  end

  // READ
  assign event_index = request_addr[3:0] - ADDR_FIRST_EVENT[3:0];

  always @(*) begin
    read_value = 32'd0;
    case (request_addr)
      ADDR_LINK: begin
        read_value = {21'd0, tx_credit, channel_credit, reservations, rx_up, rx_sync, 1'b0, link_state};
      end
      ADDR_CTRL: begin
        read_value = {timeout_limit, 6'd0, tx_credit_init, 8'd0};
      end
      ADDR_PAIR_ADDR: begin
        read_value = {24'd0, pair_addr};
      end
      default: begin
        if (request_addr >= ADDR_FIRST_EVENT && request_addr < ADDR_PAIR_ADDR) begin
          read_value = counter[event_index];
        end
      end
    endcase
  end

  // PAIR_DATA is answered when the pipeline has read the SRAM, all others at once.
  assign state_read_request = read && request_addr == ADDR_PAIR_DATA;
  assign answer_valid       = (request_valid && !state_read_request) || state_read_done;
  assign answer_data        = state_read_done ? state_read_data : read_value & {32{read}};

endmodule
