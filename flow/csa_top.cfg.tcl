set level csa_top
set build build/csa_top
set sram_masters {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist}
set block_masters {csa_port}
# The top is made on the routed partition's views from its floor plan on, so that its layout
# holds the partition's hand-off LEF and its tree meets the routed partition's clock latency.
set block_views build/csa_port/views
set func_sdc constraints/csa_top.func.sdc

# SYNTHESIS
set rtl_files [concat [glob rtl/common/*.v] [glob rtl/port/*.v] [glob rtl/top/*.v]]
set blackbox_modules {csa_port}
set clock_period_ps 9412
set clock_gate_min_flops 4
# The hclk registers keep a multiplexed enable. With gates inferred on them, the gate-level bench
# failed its register, ordering, error and reset_rx runs while the same netlist without them
# passed, and no single group of those 37 gates was found at fault. The requirements ask for
# gates on staging and replay only.
set clock_gate_exclude {w:hclk %co1}

# FLOOR PLAN
set utilization 0.50
# About 3.0 mm high by 3.8 mm wide, enough for the partition stack with the bank columns beside it.
set height_to_width 0.79
set die_margin 7.56
set partition_channel 25.0
# Rows between the west die edge and the partitions hold the link ports' buffers and the receive
# delay cells. The row cut leaves 30 um of the strip, two to three cells deep.
set port_strip 40.0
set switch_strip 300.0
# The pair channels carry each pair's registers, the write data for both columns and the read data
# of both pairs on their way to the switch: about 350 nets across a channel. 60 um channels held
# 250 tracks and overflowed (runs/csa_top.route.rst), so they take 150 um.
set bank_pin_channel 150.0
# The gaps between pairs and between the columns are the only other ways across the bank block,
# since the SRAMs block Metal1 to Metal4. Each holds at least one TopMetal1 strap (75.6 um pitch),
# which feeds the rows in it. A 120 um column gap and 100 um pair gaps still overflowed at their
# mouths, by 1,136 and by 4.
set bank_pair_spacing 120.0
set macro_halo 10.0
set bank_column_spacing 160.0
# The descriptor queue sits flush with the core's south edge, just east of the second column, so no
# short rows are left beside it.
set descq_spacing [expr {2 * $macro_halo}]
set descq_margin 0.0
set east_strip_min 400.0

# POWER GRID
set rail_width 0.44
set metal5_width 2.2
# Metal5 straps are centred on rails of their own net. VSS lies on every other row edge from the
# core's bottom, so VDD follows VSS by nine rows rather than half the pitch.
set metal5_pitch 75.6
set metal5_offset 15.12
set metal5_spacing [expr {9 * 3.78 - $metal5_width}]
set topmetal_width 2.2
set topmetal_pitch 75.6
set macro_strap_pitch 20.0

# SCAN
set scan_chain_length 800

# PLACEMENT
set place_density 0.60
set place_options {}
# The SRAMs block Metal1 to Metal4, and Metal5 runs east-west, so on Metal2 to Metal5 a net
# between the two pin channels, or a clock leg between them, had to go round the bank block: on
# the fifth pass the worst nets took 0.9 to 1.3 pF behind single-strength cells. TopMetal1, the
# stack's top layer, runs north-south over the banks between the supply straps.
set signal_layers Metal2-TopMetal1

# CLOCK TREE AND REPAIR
set clock_layers Metal3-TopMetal1
set cts_cluster_diameter 80
set cts_buffer_distance 250
# A scan chain's end further than scan_end_aim (seconds, at slow) from its clock's mean register
# arrival changes places with the register among the chain's scan_end_reach nearest it whose
# arrival is nearest the mean, when that is nearer by scan_end_gain (flow/csa_top.scan_ends.tcl).
# The aim leaves 0.3 ns of sign-off's 0.5 ns for the stages after the tree.
set scan_end_aim 0.2e-9
set scan_end_gain 0.1e-9
set scan_end_reach 100
# The tree builder would otherwise delay the whole register tree to the partitions' pins plus
# their Liberty insertion. The partition pins get branches of their own after the tree.
set cts_options {-no_insertion_delay}
set setup_margin 0.05
set hold_margin 0.08
set block_latency_file build/csa_port/clock_latency.txt
set partition_repeater_spacing 400.0
# The top's registers are held this far ahead of the partitions' mean flop arrival, toward the TX
# cluster, which is clocked early on its own branch. The shift mode times tx_data against the
# top's mean arrival. The second pass missed that hold by 0.648 ns, and on the sixth pass's layout
# without its transmit delay cells it reads about -0.08 ns at fast with a lead of 0.2 ns.
set top_tree_lead 0.35

# ROUTING
set layer_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set congestion_iterations 50
# The top repairs at global route once its nets take direct routes there. Without TopMetal1 the
# fifth pass read -7.649 ns at global route against -0.294 ns after the tree, and hold repair at
# global route had run over 40 minutes on 1,197 endpoints on the fourth pass without a result. With
# TopMetal1 the sixth pass read -3.770 ns and -0.090 ns there, on a few dozen endpoints behind
# weak drivers. The ECO stage repairs again on extracted parasitics.
set global_route_repair 1
set global_route_options {}
set detailed_route_options {}

# ECO
# One diode round follows the ECO's full route. It destroys and routes again only the nets that
# gain a diode. On the second pass, without TopMetal1, the incremental global route sent those
# nets far round (_00918_ from 793 to 3,904 um, slack at slow from +0.045 to -13.8 ns). On the
# sixth pass's ECO database it took the antenna nets from 202 to 4, with core_clk setup at -2.11 ns
# against -2.45 ns before and the worst hold at fast unchanged (-0.13 ns), in 25 minutes.
set antenna_rounds 1
# Margins of the repair on the ECO's new global route. Extraction read setup 1.3 ns worse than the
# global route on the sixth pass, most of it on the unrepaired long nets.
set eco_setup_margin 0.3
set eco_hold_margin 0.1
# The ECO's repair on its new global route (flow/csa_top.eco.tcl, REPAIR ON THE NEW GLOBAL ROUTE) is
# off since its incremental route stalled on the rebuild for the return FIFOs' repair; where it is
# on, that route stops after eco_incremental_iterations iterations against overflow.
set eco_groute_repair 0
set eco_incremental_iterations 5
# The ECO moves a scan chain's end that the extraction of the routed database reads further than
# eco_scan_end_aim (seconds, at slow) from its clock's mean register arrival, as the tree stage
# does on the placement's estimate (flow/csa_top.scan_ends.tcl), with the same gain and reach. It
# leaves 0.35 ns of sign-off's 0.5 ns for the routed passes and the late clock branches.
set eco_scan_end_aim 0.15e-9
# ROUTED REPAIR
# The repair on the routed database (flow/csa_top.eco_routed.tcl), after the ECO's detailed route:
# margins on the flow's extraction, which read the TX window's hold 0.055 ns better than sign-off
# in top run 6, and the diode rounds that follow it. The hold margin was 0.05 ns up to top run 9,
# whose sign-off then read -0.039 ns at fast on 7 register pairs that the flow's extraction had
# at +0.022 ns. On the seventh pass's ECO database the detailed route of a diode round here spent
# 30 to 50 minutes in one worker on its guide tiles iteration (97 violations left in the one case
# that printed them), and was stopped both times, while the repair's own route of 527 nets took 6
# minutes. No round runs after that route; the gate pins that break the rule on the ECO's database
# get their diodes ahead of it instead. The stall was later traced to those workers' length
# (flow/csa_top.eco_routed.tcl, GUIDE PIECES).
set routed_capacitance_limit 0.25
# Double-strength drivers are held to 95% of their 0.6 pF limit: sign-off read place17678
# (sg13g2_buf_2) at 605.8 fF in top run 19, where the flow's extraction had it within the limit.
set routed_double_capacitance_limit 0.57
# SRAM outputs are buffered over 90% of their 64 fF limit, and partition outputs whose net reaches a
# pin over 90% of the 2.507 ns slew limit: sign-off's extraction read such nets up to 3% over where
# the flow's had them within (top run 10). A gate on a failing setup path whose own stage takes
# more than routed_weak_stage ns gets a buffer at its output.
set routed_macro_capacitance_limit 0.0576
set routed_block_slew_limit 2.25
set routed_weak_stage 0.5
set routed_setup_margin 0.15
# The repair on the routed database runs eight times: each later pass mends the nets that the
# route before it lengthened (flow/csa_top.eco_routed.tcl, PASSES); the fifth gives diodes to the
# six antenna nets of the fourth's own changes, with 22 cells sized or added. The sixth mends the
# clock pins' slew and the seventh delays the receive chains' scan outputs (below); the seventh
# and eighth repair the timing that those change, and the ninth gives a diode to the one antenna
# net of the eighth's own changes (_00985_, ratio 456 against 200, in top run 15).
set routed_passes 9
# The fourth pass's limits: the cells' slow slew limit (ns), and the hold slack (ns) and
# launch-to-capture clock spread (ns) at fast under and over which a register pair gets a delay
# cell.
set routed_slew_limit 2.507
set routed_skewed_hold_margin 0.2
set routed_skewed_hold_spread 0.5
set routed_hold_margin 0.1
# A third pass at 0.15 ns, tried after top run 11 read -0.021 ns at fast into
# u_ret_stage.head_entry[4], found 1,901 endpoints under that margin and gave 473 hold buffers and
# 3,732 nets to route again, and was stopped (runs/csa_top.route.rst, Eleventh pass).
set routed_antenna_rounds 0
# Clock fixes ahead of that repair: register leaves over this span (um) are cut at their gaps, and
# early port registers further than the aim from the registers' mean are padded to the pad
# distance before it (seconds).
set routed_leaf_reach 600.0
set routed_port_skew_aim 0.25e-9
set routed_port_skew_pad 0.1e-9
# From the sixth pass on, clock pins over routed_clock_slew_limit ns of slew at slow on the flow's
# extraction (sign-off's limit, 150 ps, is at typical) move behind a buffer at the centroid of
# their group, the pins of one net within routed_clock_pin_reach um of each other; the net that the
# buffer joins keeps its wire where routed_clock_pin_keep_wires is 1. On top run 14's layout the
# sixth pass buffered 27 groups, and on the nominal extraction the worst clock pin then read
# 0.112 ns at typical (0.465 ns before). Of the 7,780 clock pins, 2,682 moved by more than 20 ps
# with the wires kept, and 3,198 with those nets routed afresh, where hold at typical read 0.033
# against 0.045 ns.
set routed_clock_pin_pass 6
set routed_clock_slew_limit 0.15
set routed_clock_pin_reach 150.0
set routed_clock_pin_keep_wires 1
# The seventh pass puts two delay cells ahead of each receive chain's scan output
# (flow/csa_top.eco_routed.tcl, RECEIVE CHAIN OUTPUTS).
set routed_output_delay_pass 7
set routed_delayed_outputs {scan_out[32] scan_out[33] scan_out[34] scan_out[35] scan_out[36] scan_out[37] scan_out[38] scan_out[39]}
# Signal guides longer than this (um) go into each detailed route as pieces of this length, so
# that the router's guide-tiles workers stay short (flow/csa_top.eco_routed.tcl, GUIDE PIECES):
# ten gcells, against the seven of the router's own workers.
set routed_guide_piece 72.0

# LATE CLOCK BRANCHES
# The last repair on the routed database (flow/csa_top.eco_late.tcl). Registers later than the
# mean core_clk arrival by more than late_clock_aim (seconds, at slow) are read; on their clock
# paths, the loads of a group (gaps of late_clock_group_reach um) that the net's wire alone
# delays by more than late_clock_wire_limit move behind a late_clock_repeater at their centroid,
# each load with a late register below it and every register below it later than the mean by
# late_clock_floor at least, so that none of them comes out early.
set late_clock_aim 1.05e-9
# Registers on functional port paths, which sign-off holds within 0.5 ns of the mean in func,
# are aimed at 0.35 ns, with the same 0.15 ns of room as the others have under 1.2 ns in shift.
set late_port_aim 0.35e-9
set late_clock_wire_limit 0.2e-9
set late_clock_group_reach 200.0
set late_clock_floor 0.0
set late_clock_repeater sg13g2_buf_16
# Each repeater then takes pads ahead of it (flow/csa_top.eco_late.tcl, PADS), at most
# late_clock_pads, while the setup slack into its registers is more than late_clock_setup_give
# (seconds) below its value before the repeater, or its latest register earlier than the aim.
# Top run 17's sign-off read 0.25 ns of setup into the bank registers below clknet_6_28_0_core_clk
# (rw_addr[4] into u_stage.u_bank0.access_q), of which the give keeps about 0.07 ns.
set late_clock_setup_give 0.18e-9
set late_clock_pads 8
set late_clock_antenna_rounds 2
# The buffer that a driver with no larger size drives once its net is over the routed capacitance
# limit (flow/csa_top.eco_late.tcl, LOADS OF CELLS WITH NO LARGER SIZE).
set late_load_buffer sg13g2_buf_4
# Setup paths at slow under late_slow_setup (ns) of slack on the flow's extraction, which read
# register setup about 0.35 ns worse than sign-off's, get a buffer after each single-strength driver,
# and each double-strength one with no larger size, over
# late_slow_slew (seconds) of output slew (flow/csa_top.eco_late.tcl, SLOW DRIVERS ON LATE PATHS).
set late_slow_setup 0.1
set late_slow_slew 0.7e-9

# FINISHING
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set chip_strap_pitch 151.2
