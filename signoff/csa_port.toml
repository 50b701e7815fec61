include = "signoff/csa_port.limits.toml"
design = "designs/csa_port.json"

[files]
synth = "build/csa_port/synth.v"
odb = "build/csa_port/final.odb"
gds = "build/csa_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/csa_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csa_port.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The partition is tested where it stands, so the bench also builds the top's staging banks.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]"]
reason = "reserved bits of the port registers, which a write ignores"

[[allow]]
what = "unread_input"
names = ["rsp_note_data[10]", "rsp_note_data[11]", "rsp_note_data[12]", "rsp_note_data[13]", "rsp_note_data[14]", "rsp_note_data[15]", "rsp_note_data[16]", "rsp_note_data[17]", "rsp_note_data[18]", "rsp_note_data[19]", "rsp_note_data[28]", "rsp_note_data[29]", "rsp_note_data[30]", "rsp_note_data[31]", "rsp_rd_last"]
reason = "the read-data note's reserved bits and the last-word flag: the port takes the pair and length from the note and counts the words itself"

[[allow]]
what = "unread_input"
names = ["rsp_slot_pair[0]", "rsp_slot_pair[1]", "rsp_slot_pair[2]", "rsp_slot_pair[3]", "rsp_slot_pair[4]", "rsp_slot_pair[5]", "rsp_slot_pair[6]", "rsp_slot_pair[7]"]
reason = "the slot request's pair, which the port already holds in the status header that it answers"

# PORT BUDGETS
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# The link window at the partition pin is the chip-pin window less the top's 0.1 ns of
# data-to-clock mismatch on each side.
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [1.1, 16.2216]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [0.5, 8.9118]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 20

# The core reset reaches every core register of the partition, so the top's reset controller
# hands it over within 3.0 ns and the partition keeps the rest of the cycle for its tree.
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.2, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Every other port to the top is registered on both sides. The top's share (6.0 ns) covers its
# boundary register, the switch-strip wiring and the tree difference; the partition keeps about
# 3.1 ns between its pin and its own register. The earliest arrival is the top register's
# clock-to-output at the fast corner with no wire.
[[timing.port]]
name = "core_up"
modes = ["func"]
input_ns = [0.2, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "port_id*"
modes = ["func"]
input_ns = [0.2, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.2, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.2, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.2, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rx_core_ack"
modes = ["func"]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.2, 4.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_rx.u_fifo.wr_gray", "u_rx.u_fifo.rd_gray", "u_rx.u_fifo.wr_bin[3]", "u_rx.u_fifo.rd_bin[3]"]
gated_by = ["u_rx.rx_ctrl_up", "u_rx.u_rx_guard.peer_ack", "u_rx.u_rx_guard.peer_up", "core_up_in", "u_rx.u_core_guard.peer_ack", "u_rx.u_core_guard.peer_up"]
reason = "Gray pointers of the receive FIFO between rx_clk and core_clk; each pointer's top bit equals its binary count's, and synthesis merged the two registers. The crossing guards clear the synchronizers while either domain is down"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_rx.u_fifo.storage*"]
to = ["scan_out*"]
reason = "two receive scan chains end on FIFO storage flops; scan_out is unused in functional operation and shifts with every clock on one period"

[[crossing]]
scheme = "qualified"
from = ["u_rx.u_fifo.storage*"]
reason = "receive FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["core_up_in", "u_rx.rx_ctrl_up", "u_rx.rx_reset_done", "u_rx.rx_seen_down", "u_rx.core_seen_down", "u_rx.sync"]
reason = "reset handshake flags and the word-sync flag between the receive and core domains"

[[crossing]]
scheme = "other"
from = ["rx_core_ack"]
reason = "the receive domain's reset acknowledge leaves the partition; the top's core reset controller takes it through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rx_rst_n"]
to = ["u_rx.rx_reset_done", "rx_core_ack"]
reason = "the pin clears the receive domain's reset-done flag and sets its reset acknowledge directly, so that both hold with rx_clk stopped. The flag is set only in the controller's HOLD state and the acknowledge is read only through the top's core reset controller synchronizer, and a pin released with rx_clk running leaves the controller in HOLD for two more cycles"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n"]
reason = "an outside pin, taken in through the receive reset controller's synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rx_rst_n"]
reason = "test_mode bypasses the reset synchronizers, so the pin resets the receive domain directly"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the inferred clock gates' test enables are added after synthesis"
