include = ["signoff/csa_top.limits.toml", "signoff/csa_top.power.toml"]
design = "designs/csa_top.json"
# Detailed routing, DRC and LVS of the 3.8 x 3.0 mm top take longer than the default time-outs.
patience = 3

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
from = ["*fifo.wr_gray", "*fifo.rd_gray"]
reason = "Gray pointers of the replay, return and status FIFOs between core_clk and hclk"

[[crossing]]
scheme = "qualified"
from = ["*fifo.storage*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.req", "u_ahb_bridge.ack"]
reason = "four-phase request and acknowledge of the register bridge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.*data*"]
reason = "bridge address and data, held from request until acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.up", "u_hclk_reset.up", "u_core_guard.seen_down", "u_hclk_guard.seen_down"]
reason = "reset handshake flags between the core and hclk domains"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["hresetn"]
to = ["u_ahb_slave.*"]
reason = "AHB-Lite releases HRESETn on an HCLK edge, so the bus slave takes it directly as its reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "hresetn", "rx_rst_n*"]
reason = "outside pins, each taken in through its domain's reset controller synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "hresetn", "rx_rst_n*"]
reason = "test_mode bypasses the reset synchronizers, so each pin resets its domain directly"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the inferred clock gates' test enables are added after synthesis"
