set level csa_port
set build build/csa_port
set sram_masters {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set block_masters {}
set func_sdc constraints/csa_port.func.sdc

# SYNTHESIS
set rtl_files [concat [glob rtl/common/*.v] [glob rtl/port/*.v]]
set blackbox_modules {}
set clock_period_ps 9412
# Registers that share an enable get a gate from four upwards. The TX data register keeps the free clock
# so that its arc tracks the forwarded clock.
set clock_gate_min_flops 4
set clock_gate_exclude {o:tx_data {%ci1:+[Q]} t:*DFF* %i}

# FLOOR PLAN
set utilization 0.54
set height_to_width 0.5
set die_margin 3.78
set macro_halo 10.0
# The two SRAMs stand exactly their halos apart, so no row is left between them out of the grid's reach.
set macro_spacing [expr {2 * $macro_halo}]
set rx_fence_density 0.40
set tx_fence_density 0.30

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
set topmetal_offset 13.6
set macro_strap_pitch 20.0

# SCAN
set scan_chain_length 800

# PLACEMENT
set place_density 0.60
# On the netlist of the credit and word-sync repairs the default initial density penalty let the
# placer's wirelength grow eighteenfold within 150 iterations and stop on a step length of NaN
# (GPL-0305); 1e-4 converged at iteration 395 at about the wirelength of the run before. On the
# netlist of the link-reset repairs the wirelength grew again, from 0.56 to 1.37 m within 50
# iterations, right after the timing-driven step at overflow 0.19 kept the resizer's changes (1,219
# buffers removed and 1,208 inserted), and global routing overflowed by 21,342. With those changes
# left virtual (the place stage's own repair_design follows), placements from the same power grid
# converged at 0.52 m of legalized wirelength with the penalty of 1e-4 and without it; with the
# changes kept and a net weight limit of 1.2 the wirelength still doubled.
set place_options {-init_density_penalty 0.0001 -keep_resize_below_overflow 0}
set signal_layers Metal2-Metal5

# CLOCK TREE AND REPAIR
set clock_layers Metal3-Metal5
set cts_cluster_diameter 80
# The core_clk pin stands at the partition's south-east corner, about 900 um from the tree's roots.
# At 150 um between buffers the tree builder put a repeater inside each long segment of its upper
# levels, about 0.11 ns each, and the port registers' mean arrival came 1.578 ns after the pin in
# partition run 20 against the specification's 1.5 ns; an sg13g2_buf_16 at the pin added 0.02 ns.
# At 300 um and with the pin driven from the constraints' driving cell, a trial of the tree stage
# on partition run 17's placement read 1.473 ns on its routed extraction (runs/csa_port.route.rst).
set cts_buffer_distance 300
set cts_options {}
set setup_margin 0.05
set hold_margin 0.08
set tx_repeater_spacing 350.0
# The receive tree's earliest register on the placement's estimate at slow, in ns (flow/csa_port.cts.tcl,
# RECEIVE TREE INSERTION): the specification's 1.2 ns less 0.2 ns for the routed wires. With the
# tree builder's buffers every 300 um, the routed extraction read the tree 0.26 ns later than the
# estimate (earliest register 1.593 against 1.334 ns, partition run 21, with a floor of 1.25 ns and
# two delay cells), and its latest register at 1.858 ns, over the 1.8 ns of the specification.
set rx_tree_floor 1.0
set tx_branch_latency 1.1
set tx_delay_candidates {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# Delay cells on each rx_data path (flow/csa_port.cts.tcl, RX DATA DELAY): at most this many
# layers, each of one of these cells on all 20 bits.
set rx_delay_layers 4
set rx_delay_candidates {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# ROUTING
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set congestion_iterations 100
set global_route_repair 1
set global_route_options {}
set detailed_route_options {}

# ECO
# Setup on the extracted layout (flow/csa_port.eco.tcl, SETUP ON THE EXTRACTED LAYOUT): the margin
# in ns that each path to a register or macro pin keeps at slow, and the stage delay in ns above
# which a combinational cell on a shorter path goes one drive strength up.
set eco_setup_margin 0.3
set eco_setup_stage 0.25
# Rounds of the ECO's repairs, each after the first on an extraction of the round before (flow/csa_port.eco.tcl,
# ROUNDS ON THE ROUTED CHANGES).
set eco_rounds 4
# The forwarded clock's window at the partition pin is the link's less 0.1 ns on each side. On the
# extracted arcs of partition sign-off run 2, dlygate4sd1 missed TX setup at fast by 0.018 ns
# with 0.108 ns of hold left at slow. dlygate4sd2 adds 0.037 ns at fast and 0.094 ns at slow,
# which leaves about 0.019 ns of setup at fast and 0.014 ns of hold at slow.
set tx_clock_delay_cell sg13g2_dlygate4sd2_1
set antenna_rounds 3
# A diode beside each SRAM input pin in the first antenna round (flow/eco.tcl, SRAM INPUTS), where
# 1: on partition run 22's routed database it took the strict antenna check from 4 gates over the
# ratio to none (partition run 23).
set sram_input_diodes 1
# The SRAM inputs' slew limit in the ECO's repair, 90% of their 0.595 ns at slow.
set eco_sram_slew 0.535
# The ECO's capacitance limit in pF. Sign-off read the scan input's 1.4 mm net3544 at 313.7 fF
# against Liberty's 300 fF where the flow's extraction reads 186 fF (partition run 5).
set eco_capacitance_limit 0.18
# Sign-off's extraction read reg_rdata[0]/D at 2.508 ns of slew against the cells' 2.507 ns at slow
# where this one had passed it (partition run 8), so pins within 95% of that limit are repaired.
set cell_slew_limit 2.5074
set eco_slew_fraction 0.95
# TX cells sized by hand in the ECO (flow/csa_port.eco.tcl, TX WINDOW SIZES): a port, the cell
# that drives it (buffer) or the register behind it, and the size.
set tx_window_sizes {
  tx_clk buffer sg13g2_buf_1
  tx_data[0] register sg13g2_sdfrbpq_1  tx_data[0] buffer sg13g2_buf_1
  tx_data[1] register sg13g2_sdfrbpq_1  tx_data[1] buffer sg13g2_buf_2
  tx_data[2] register sg13g2_sdfrbpq_2  tx_data[2] buffer sg13g2_buf_2
  tx_data[3] register sg13g2_sdfrbpq_1  tx_data[3] buffer sg13g2_buf_1
  tx_data[4] register sg13g2_sdfrbpq_1  tx_data[4] buffer sg13g2_buf_1
  tx_data[5] register sg13g2_sdfrbpq_2  tx_data[5] buffer sg13g2_buf_1
  tx_data[6] register sg13g2_sdfrbpq_2  tx_data[6] buffer sg13g2_buf_2
  tx_data[7] register sg13g2_sdfrbpq_1  tx_data[7] buffer sg13g2_buf_1
  tx_data[8] register sg13g2_sdfrbpq_2  tx_data[8] buffer sg13g2_buf_2
  tx_data[9] register sg13g2_sdfrbpq_1  tx_data[9] buffer sg13g2_buf_2
  tx_data[10] register sg13g2_sdfrbpq_1  tx_data[10] buffer sg13g2_buf_1
  tx_data[11] register sg13g2_sdfrbpq_2  tx_data[11] buffer sg13g2_buf_1
  tx_data[12] register sg13g2_sdfrbpq_2  tx_data[12] buffer sg13g2_buf_1
  tx_data[13] register sg13g2_sdfrbpq_2  tx_data[13] buffer sg13g2_buf_2
  tx_data[14] register sg13g2_sdfrbpq_2  tx_data[14] buffer sg13g2_buf_1
  tx_data[15] register sg13g2_sdfrbpq_1  tx_data[15] buffer sg13g2_buf_1
  tx_data[16] register sg13g2_sdfrbpq_1  tx_data[16] buffer sg13g2_buf_2
  tx_data[17] register sg13g2_sdfrbpq_1  tx_data[17] buffer sg13g2_buf_2
  tx_data[18] register sg13g2_sdfrbpq_1  tx_data[18] buffer sg13g2_buf_1
  tx_data[19] register sg13g2_sdfrbpq_1  tx_data[19] buffer sg13g2_buf_2
}
# Hold margin in ns of the shift-mode repair of the top's inputs. Sign-off's extraction missed
# hold in shift at fast by up to 0.004 ns at six of them, rsp_rd_data[13] the worst (partition
# run 8).
set eco_shift_hold_margin 0.03

# FINISHING
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
