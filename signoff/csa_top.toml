include = ["signoff/csa_top.limits.toml", "signoff/csa_top.power.toml"]
design = "designs/csa_top.json"
# Detailed routing, DRC and LVS of the 3.8 x 3.0 mm top take longer than the default time-outs.
patience = 3

# The kit's main DRC rules only, as a release applies them over 10,000 cells. The checked layout
# now holds the partitions' and the SRAMs' own layouts (281 cells in top run 10's, against 54 in
# top run 2's), and the extra rules' decks run flat on all of it: in a run of its own on top run
# 10's layout the latch-up deck (extra1) took 4,076 s, and alone on a quiet machine it had not
# finished after 52 minutes, against 1,278 s in top run 2; the longest extra deck took 7,838 s
# there.
[decks]
extra_rules = false

[files]
synth = "build/csa_top/synth.v"
odb = "build/csa_top/final.odb"
gds = "build/csa_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/csa_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csa_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "csa_port"
lef = "build/csa_port/views/csa_port.lef"
gds = "build/csa_port/views/csa_port.gds"
lib = { slow = "build/csa_port/views/csa_port_slow.lib", typical = "build/csa_port/views/csa_port_typ.lib", fast = "build/csa_port/views/csa_port_fast.lib" }

# SCAN LOCKUPS
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain leaves top flops for a partition; open while the clock is low, each holds the last top bit through the high phase"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave decodes HTRANS[1] alone: NONSEQ and SEQ each start a transfer, and IDLE and BUSY start none"

# PORT BUDGETS
# The scan pins do nothing in functional operation. They get half a core period each way, so that
# the chains' ends still sit near their pins.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.7059]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.7059]
driver = "sg13g2_buf_4"
load_ff = 20

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["*fifo.wr_gray", "*fifo.rd_gray", "u_ret_fifo.wr_bin[4]", "u_ret_fifo.rd_bin[4]", "u_sts_fifo.wr_bin[3]", "u_sts_fifo.rd_bin[3]", "u_stage.u_replay.u_fifo.wr_bin[4]", "u_stage.u_replay.u_fifo.rd_bin[4]"]
gated_by = ["hclk_up", "u_hclk_guard.peer_ack", "u_hclk_guard.peer_up", "hclk_seen_down", "ret_kept_hclk", "core_up", "u_core_guard.peer_ack", "u_core_guard.peer_up", "ret_kept"]
reason = "Gray pointers of the replay, return and status FIFOs between core_clk and hclk; each pointer's top bit equals its binary count's, and synthesis merged the two registers. The crossing guards clear the replay FIFO's synchronizers while either domain is down, and the return and status FIFOs' only while the core domain is down or the crossing has not opened since the core reset: on the hclk side from hclk_seen_down and the synchronized ret_kept flag, on the core side from core_up, ret_kept and the core guard's synchronized flags"

[[crossing]]
scheme = "qualified"
from = ["*fifo.storage*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_stage.u_replay.done_gray", "u_stage.u_replay.done_bin[3]"]
reason = "Gray count of the replayed IUs that the fabric accepted, from hclk to the replay engine in core_clk; the count's top bit equals its binary's, and synthesis merged the two registers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.req", "u_ahb_bridge.ack", "u_ahb_bridge.core_side_open"]
reason = "four-phase request and acknowledge of the register bridge, and the core side's open flag, which the bridge registers in core_clk for the hclk side"

[[crossing]]
scheme = "qualified"
from = ["core_addr", "core_write", "core_wdata", "bridge_rdata"]
reason = "the bridge's held address, write flag and write data, loaded with the request and kept until the acknowledge is withdrawn, and its held read data, loaded with the acknowledge. Synthesis named these registers after the nets they drive"

[[crossing]]
scheme = "synchroniser"
from = ["core_up", "hclk_up", "core_seen_down", "hclk_seen_down", "core_reset_done", "hclk_reset_done", "ret_kept"]
reason = "reset handshake flags between the core and hclk domains, and the core domain's flag that the return crossing has opened since the core reset, which synthesis named after the nets that the reset controllers and guards drive"

[[crossing]]
scheme = "synchroniser"
from = ["u_port*.rx_core_ack"]
reason = "each partition's receive-domain acknowledge, a register in rx_clk, into the core reset controller's acknowledge synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["slot_flag_back"]
reason = "the ports' slot flags, levels that each port holds until its status frame starts, repeated in core_clk by the status router into the return splitter's synchronizer in hclk"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "hresetn"]
to = ["core_reset_done", "hclk_reset_done"]
reason = "each pin clears its domain's reset-done flag directly, so that a pin held low with the clock stopped reads as not reset. The flag is set only in the controller's HOLD state and read only through the peer guard's synchronizer, and a pin released with the clock running leaves the controller in HOLD for two more cycles"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "hresetn"]
reason = "outside pins, each taken in through its domain's reset controller synchronizer, and hresetn also through the AHB slave's reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rx_rst_n*"]
to = ["u_port*.rx_rst_n"]
reason = "each receive reset pin goes straight to its partition, whose receive reset controller synchronizes it; the partition's own crossings check verifies that chain"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "hresetn", "rx_rst_n*"]
reason = "test_mode bypasses the reset synchronizers, so each pin resets its domain directly"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_port*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the inferred clock gates' test enables are added after synthesis. The layout stitches each partition's chains to the top's by the partition's chain list, so the partitions' scan inputs are rewired; with scan_en at 0 a partition reads them only at its flops' scan data pins, which its own equivalence run covers"
