module csa_link_model #(
  parameter int PORT = 0
) (
  input  logic        rx_clk,
  output logic [19:0] rx_data,
  input  logic        tx_clk,
  input  logic [19:0] tx_data,
  input  logic        core_clk,
  input  logic        core_rst_n
);
  import csa_ref_pkg::*;
  import csa_tb_pkg::*;

  link_agent   agent;
  realtime     launch_time;
  realtime     core_edge;
  logic [19:0] sampled_data;
  logic        sampled_clk;
  int          settle;
  int          since_fall = 1000;

  initial begin
    agent = new(PORT);
    links[PORT] = agent;
    agent.start_offset($urandom_range(19));
    rx_data = '0;
  end

  // LINE SIDE
  always @(negedge rx_clk)
    rx_data = agent.next_pair();

  // An always @(tx_data) block that reads no signal is dropped by Verilator, so a load of the
  // TX register is dated at the next falling core_clk edge instead.
  always @(posedge core_clk)
    core_edge = $realtime;

  always @(posedge tx_clk)
    agent.receive_pair(tx_data, launch_time);

  // The port loses everything in a core reset, so the channel starts no frame until
  // the port starts its link reset.
  always @(negedge core_rst_n) begin
    agent.core_up = 1'b0;
    agent.lose_sync();
    agent.expect_link_reset();
    since_fall = 0;
  end

  // TX LAUNCH TIMING
  // The core logic may be reset up to CORE_RESET_CYCLES after the pin falls, so the line
  // is judged again only after that, from a fresh word alignment.
  always @(negedge core_clk) begin
    if (!core_rst_n)
      settle = 0;
    else if (settle < 8)
      settle++;
    if (since_fall < 1000)
      since_fall++;
    if (!agent.core_up && settle >= 8 && since_fall >= CORE_RESET_CYCLES + 8) begin
      agent.lose_sync();
      agent.core_up = 1'b1;
    end
    if (settle >= 8 && since_fall >= CORE_RESET_CYCLES + 8 && board != null) begin
      assert (tx_clk !== sampled_clk)
      else board.fail($sformatf("port %0d tx_clk did not toggle", PORT));
      assert (tx_data === sampled_data || (sampled_clk === 1'b1 && tx_clk === 1'b0))
      else board.fail($sformatf("port %0d tx_data changed outside the divider's falling cycle", PORT));
    end
    if (tx_data !== sampled_data)
      launch_time = core_edge;
    sampled_data = tx_data;
    sampled_clk = tx_clk;
  end

endmodule
