Partition clock tree, routing and first sign-off
================================================

The partition ran from placement through its clock tree, routing, the antenna ECO, fill and GDS,
and then through one whole `signoff run` in both modes. The runs used the RTL of commit 6d69059
and the flow as committed up to 11d8c26, except where a section says otherwise. All of them ran
with `THREADS=8` (`openroad -threads 8`).

.. image:: csa_port.final.png
   :alt: Routed partition

Clock tree
----------

The tree builder runs with clusters of at most eight sinks, and the dedicated branches follow it
(flow/csa_port.cts.tcl). The first tree placed the TX cluster at 0.75 ns against 1.58 ns for the
rest of `core_clk`, and the forwarded clock missed by 0.92 ns. The cause was not the tree: the
floor plan's `remove_buffers` had taken out the forwarded clock's delay cell, so `d` was zero.
Holding the delay cells through buffer removal fixed it. The tool's own line from that run::

    1     0.045    0.202    9.794 ^ tx_cluster_clk_repeater1/X (sg13g2_buf_16)
    ...   (no delay cell between the divider and tx_clk)

Hold repair with both corners loaded then stopped in OpenSTA (`Assertion '__n < this->size()'
failed` in `RequiredCmp::requiredsSave`) on the forwarded-clock paths. Each stage now reads the
constraints without the forwarded clock, and the TX window is judged by sign-off one corner at a
time.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (slow corner, placement parasitics)
   * - `core_clk` mean register insertion
     - 1.28 ns (0.57 ns fast)
   * - TX cluster branch
     - 1.075 ns, 3 repeaters and one delay cell
   * - `rx_clk` mean register insertion
     - 1.10 ns (0.48 ns fast)
   * - RX capture flops
     - one driver, three leaves, tapped at 0.73 ns so they land at the domain mean
   * - SRAM clocks
     - each beside the leaf of 6 or 8 of its 32 read flops
   * - Setup / hold after repair
     - +0.269 ns / +0.038 ns

The forwarded-clock delay cell is chosen from the arcs at both corners (values in ns, margins as
the top's sign-off takes them)::

    tx delay sg13g2_dlygate4sd1_1  slow: data 1.497-1.801 clock 1.736-1.982 setup -0.030 hold 0.066 ...
    tx delay sg13g2_dlygate4sd2_1  slow: data 1.497-1.801 clock 1.812-2.075 setup 0.046 hold -0.028 ...
    tx delay: sg13g2_dlygate4sd2_1, least margin -0.028 ns

No kit cell puts `d` inside the window at both ends. The data arcs of the 20 bits spread by about
0.1 ns, which with 5% derate on both arcs leaves the window about 0.075 ns wide in all.

Routing
-------

The first global route overflowed on Metal3 (1671), all of it over the receive buffer. The SRAM
stands flush with the east edge and hid the east pins behind it. The east pins now stay below it,
and global routing ends with no overflow::

    Metal2  54423  29050  53.38%  0 / 0 / 0
    Metal3  96004  53636  55.87%  0 / 0 / 0
    Total  435535 123319  28.31%  0 / 0 / 0

`repair_antennas` stalled in its first pass twice (with jumpers, then with diodes only), with no
progress for more than eight minutes, and was taken out of the global-route step. Detailed routing
ended with no violations after three optimization passes. `check_antennas` then found 12 nets,
all at SRAM data inputs or long gate nets. The ECO stage (flow/eco.tcl) puts a diode on each
failing pin, holds every other cell, and routes only the touched nets again. The first round
placed the diodes at the instance origin and left 3 nets, at SRAM inputs; with the diodes on the
pins the second round left none.

The scan enable reached every scan flop unbuffered in the first routed run (SCE slew 56 ns against
2.51), because `repair_design` skips nets under case analysis. The case is now lifted while the
fan-out trees are built.

First whole sign-off run
------------------------

`signoff run signoff/csa_port.toml -j 6 --record`, on the layout of the RTL of commit 6d69059:
SIGNOFF FAIL, 18 checks passed. DRC, LVS, routing, antenna, grid, placement, clocks, equivalence,
bench and coverage passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
     - Action
   * - gatesim
     - 0 of 22
     - link 2 never came up from random starts
     - Yosys recoded the reset controller's state, which has no reset; fixed in the RTL, layout rebuilt
   * - rtl
     - 5 of 6
     - the same three registers
     - as above
   * - power, ir
     - no workload
     - the workload run failed the same way
     - as above
   * - structure
     - 29 unread inputs
     - reserved and unused fields
     - listed with reasons
   * - crossings
     - 3 of 7
     - entries named renamed or merged registers
     - entries mended; a crossings-only rerun passes
   * - constrained
     - 1
     - scan inputs to the receive chains had no bound
     - 4.7 ns budget in place of a false path
   * - slack
     - func hold -0.026 ns at slow on `tx_data[11]`; shift TX hold -0.525 ns; shift crossing hold -0.029 ns
     - `d` of sd2 too long at slow; shift TX timed against the forwarded clock
     - shift constraints mended; the func TX hold stays open
   * - electrical
     - 18 SRAM input pins over the slew limit at slow (worst 1.02 ns against 0.595)
     - long nets into the receive buffer's data and address pins
     - open
   * - mutants
     - 24 of 30 (26 needed)
     - as listed in signoff/pending
     - open

Figures of that run: setup slack (func) +0.153 ns slow, +0.068 ns typical, +0.024 ns fast; clock
latency 1.53 ns; clock skew 0.37 ns; port skew 0.27 ns; signal wire length 933,672 um.

Second whole sign-off run
-------------------------

The partition was rebuilt from synthesis with the reset controller's state kept out of FSM
recoding (commit 721de0e, an RTL change after the freeze) and the mended constraints and
entries, and `signoff run signoff/csa_port.toml -j 7 --record` ran again: SIGNOFF FAIL, 23 checks
passed, with gatesim, slack, electrical and constrained failing and mutants open. A timing rerun
(`--only timing`) after the shift-mode hold cut was narrowed to register pairs passes
constrained; slack and electrical are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - gatesim
     - 0 of 22
     - 18 of 22
   * - setup, func, slow / typ / fast (ns)
     - +0.153 / +0.068 / +0.024
     - +0.055 / +0.005 / -0.018
   * - hold, worst (ns)
     - -0.525 (shift TX)
     - +0.002
   * - IR drop
     - not run (workload failed)
     - 1.24% (14.9 mV), 15.7 mW
   * - SRAM input pins over the slew limit (slow)
     - 18
     - 20
   * - clock latency / skew (ns)
     - 1.53 / 0.37
     - 1.43 / 0.42

Still open, each in signoff/pending: two gate-level runs (`errors`, `reset_stopped`) that fail from
two of three random starts, the TX output setup at the fast corner, the receive buffer's input
slews, and the mutant score. The project's own checks on this layout: the four-state reset run
and the scan shift of all eight chains pass, the utilization check passes (55.0% synthesized
against 54% planned), and the link table fails on the same TX setup at fast (-0.026 ns on
`tx_data[1]`, runs/csa_port.link_table.csv).

ECO stage and sign-off run 3
----------------------------

Three fixes went in between run 2 and run 3:

* The ECO stage (flow/csa_port.eco.tcl) now works on the routed database with parasitics
  extracted in a session of its own, since extraction rewrites the router's wires and detailed
  routing then refuses them (DRT-1010). It sets the forwarded clock's delay cell to dlygate4sd2,
  gives a TX data flop that runs more than 0.01 ns behind the median the next size, and takes the
  drivers of SRAM pins over their slew limit up one size (a hold delay cell gets a buffer after
  it). `repair_design` was tried first and changed nothing, since it reads no extracted
  parasitics (EST-0027).
* Gate simulation of `errors` from seeds 2 and 3 showed a real fault: `LR_TX` ended on LRR that
  still answered an earlier link reset before the framer's word step had sent one LR. `LR_TX`
  now takes LRR only after LR has been requested for eight cycles (RTL change after the freeze,
  commit message gives the evidence). The `reset_stopped` failure was the bench's: it cleared its
  replay queue while `hclk` was stopped.
* The bench checks word synchronization after exactly five Idles, which catches the comma-count
  mutant.

The partition was rebuilt from synthesis (12,010 cells). The ECO log::

    eco tx: tx_data[9] 0.793 ns at fast against a median of 0.761 ns, tx_data\[9\]$_DFFE_PN0P_ to sg13g2_sdfrbpq_2, now 0.781 ns
    eco slew round 1: 16 pins over
    eco slew round 2: 0 pins over
    antenna eco round 1: 19 pins
    antenna eco round 2: 0 pins

`signoff run signoff/csa_port.toml -j 4 --record` then passed every check but two. Gatesim's
four pending rows had nothing left under them (all 22 runs pass from every start), which the
tool counts as a failure until the rows are removed, and they are now removed. Mutants stay open
at 25 of 30 (26 needed).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - gatesim
     - 18 of 22
     - 22 of 22
   * - TX output setup, fast (ns)
     - -0.018
     - +0.012
   * - TX output hold, slow (ns)
     - +0.108
     - +0.014
   * - setup, func, slow (ns)
     - +0.055
     - +0.118 (TX) and +0.525 elsewhere
   * - hold, worst (ns)
     - +0.002
     - +0.014
   * - SRAM input pins over the slew limit
     - 20
     - 0
   * - IR drop, VSS / VDD
     - 1.24%
     - 1.22% / 1.04%, 15.7 mW
   * - mutants
     - 24 of 30
     - 25 of 30

The project's own checks on run 3's layout: four-state and scan shift (8 chains) pass, the link
table passes at both corners, and utilization fails at 55.1% against the plan's 54% +/- 1,
because the floor plan sizes the core without the synthesis buffers (signoff/pending).

Run 4
-----

The test of a receive reset in test mode with `rx_clk0` stopped while the capture pair holds K28.5
was added to the bench after run 3. The partition's layout is run 3's, unchanged. Partition run 4
(`signoff run signoff/csa_port.toml -j 6 --record`, 36 minutes) gives SIGNOFF PASS with 28 groups
passing. Mutants pass with 26 of 30 caught; the survivors are four never-reset or stuck-at faults
in `u_tx.slot_req`, the SRAM write enables, `u_ctrl.u_pipe.read_pending` and
`u_ctrl.u_link.tx_credit`, and the control draw's four. The recorded figures equal run 3's
(setup +0.012 ns, hold +0.014 ns, 15.67 mW).

Runs 5 and 6
------------

The transmit framer never cleared its status buffer when a status header arrived, so a status
that `hresetn` cut after its first word went out with words of the port's previous status after
the zero pad. The committed `reset_min` run missed it (about 1% of starts from 1 to 600 fail on
the old framer); the new directed test `status_cut` fails on it:

.. code-block:: text

   fail run/test=status_cut: BENCH FAIL (10 errors), after: ERROR 9718143: port 2 frame for pair 8d out of
   order or wrong: IU 40000000 payload 284b92f7 00000000 268b62d5 27cc32dd, expected IU 40000000 payload
   284b92f7 00000000 00000000 00000000

The framer now clears the buffer on each accepted status header, and the partition was rebuilt
from synthesis at 8 threads. Its floor plan grew from 1270.08 x 638.82 um to 1272 x 642.6 um, its
pins moved with it, and the scan stitching gave two chains to `rx_clk` in other places, so the top
has to be rebuilt from its floor plan on it.

The first sign-off run on the rebuilt layout (run 5) was stopped after its timing groups with
three faults, each mended in the ECO stage:

- TX output hold at slow missed by 0.313 ns (20 of 96 endpoints). The scan stitching had given the
  forwarded clock's divider a successor 550 um away (`u_tx.u_framer.read_buffer[129]`), which
  loaded the divider's output with 59 fF (0.59 ns at slow) and left the forwarded clock 0.3 ns
  late. The divider's scan load now goes through a buffer beside it;
- `eco_slew_net9` had no wire. The ECO made its slew buffers ahead of `global_route
  -start_incremental`, and one that kept its site in legalization never reached the incremental
  route. The route now starts before every edit;
- slew at SRAM input `A_DIN[19]` read 0.636 ns against 0.595 ns, and after the first fixes
  `input3544/X` read 313.7 fF against 300 fF, where the flow's extraction reads 186 fF on that
  1.4 mm scan input net. The ECO holds SRAM inputs to 0.535 ns and signal nets to 0.18 pF, skipping
  the clock tree's buffers and any cell without a larger size but the hold delay cells.

Run 6 (`signoff run signoff/csa_port.toml -j 6 --record`, 42 minutes) gives SIGNOFF PASS with 28
groups passing, `status_cut` included in the bench:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4 (run 3's layout)
     - Run 6
   * - TX output setup, fast (ns)
     - +0.012
     - +0.0135
   * - TX output hold, slow (ns)
     - +0.014
     - +0.033
   * - worst hold (ns)
     - +0.014
     - +0.0097
   * - power, typical (mW)
     - 15.67
     - 15.85
   * - IR drop, VSS / VDD
     - 1.22% / 1.04%
     - 0.92% / 1.14%
   * - mutants
     - 26 of 30
     - 26 of 30 (3 proved equivalent)
   * - synthesized cells
     - 13,088
     - 13,330

The survivors are `u_tx.slot_req` never reset and two SRAM write enables stuck. The project's own
checks on run 6's layout pass: four-state, scan shift, the link table at both corners, and
utilization at 54.8% against the plan's 54% +/- 1 (55.1% before the rebuild, 250,082 um2 of cells
with 8,199 um2 of buffers in 802,894 um2 of core).

Runs 8 to 10
------------

The partition was rebuilt from synthesis on the repaired RTL (runs/rtl_repairs.rst): 13,253
synthesized cells, legalized HPWL 727,571 um, setup +0.058 ns and hold -0.434 ns at placement
before the tree stage's repair. The first sign-off run on it (run 8) was stopped after its timing
groups, which failed two items on sign-off's extraction::

  fail slew/func/slow_1p08V_125C: 1 pins over; worst reg_rdata[0]$_DFF_PN0_/D 2.508 ns (at most 2.507)
  fail hold/shift/fast_1p32V_m40C: -0.003862 ns (at least 0), rsp_rd_data[13] to u_tx.rd_data[13]$_DFF_PN0_/D; 6 of 6758 endpoints miss

The tree stage repairs hold on the functional constraints, where the top's inputs have a minimum
delay of 0.2 ns, while the shift constraints give them 0. The ECO now repairs hold with those
inputs at the shift minimum (margin 0.03 ns, 141 hold buffers), and holds the standard cells'
slew to 95% of their 2.507 ns limit on its own extraction. Run 9 passed slack, and was stopped
once electrical showed the same pin: its driver, `_15270_` (o21ai_1), has no larger size, and only
hold delay cells got a buffer after them. The ECO now buffers every such cell once (the largest
buffers aside). Only the ECO stage and those after it were redone each time.

Run 10 (`signoff run signoff/csa_port.toml -j 7 --record`, 28 minutes beside the top's routed
repair) gives SIGNOFF PASS with 28 checks, DRC and LVS included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 10
   * - setup (ns)
     - +0.0135
     - +0.0199
   * - hold (ns)
     - +0.0083
     - +0.0114
   * - power, typical (mW)
     - 15.85
     - 15.80
   * - mutants
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - synthesized cells
     - 13,330
     - 13,253

The project's own checks on run 10's layout: four-state, scan shift (8 chains) and utilization
(54.8%) pass. The strict antenna check finds one gate at 238.0 (209.1 on run 7's layout). The link
table fails at slow: TX hold at the partition pins is -0.003 ns at `tx_data[14]`, with the window
at slow 0.176 ns wide and placed 0.09 ns later than on run 7's layout (hold +0.094 ns there),
while setup at fast keeps +0.012 ns. The cause of that shift was not found: the forwarded clock's
delay cell is the same, and the ECO's TX steps changed nothing in this run.

Runs 11 and 12
--------------

The partition was rebuilt from synthesis for the aligner's repair (a comma off the chosen offset's
character boundaries starts the count again; runs/rtl_repairs.rst): 13,329 synthesized cells.
Run 11 (`signoff run signoff/csa_port.toml -j 7 --record`, whole) gave SIGNOFF FAIL on two
groups::

  fail drop/VSS: 1.8301 % (at most 1.5), 22 mV at output4557 (1265.24, 169.887)
  fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

The drop lay along the east end of the VSS rail at y = 170.1 um, from x = 1,219 um to the edge
(324 nodes over 12 mV). That rail lies under a Metal5 strap, and pdngen joins such a rail to its
strap by one via array in the middle of their overlap, here at x = 637.2 um, while the other
rails get a Metal1 to Metal5 stack at every TopMetal1 crossing. The top had given its own such
rails the missing stacks since top run 4; that code now lives in flow/rail_stacks.tcl and the
partition's route stage sources it too (106 stacks on VDD, 116 on VSS). Only the route stage and
those after it were redone.

The new mutant draw (the RTL had changed) left rx_capture's pair register without its reset alive:
since the repair, a K28.5 left in that register no longer holds the aligner in CHECK. The bench's
test_mode receive reset in `reset_stopped` got a third round with two Idles on the old word
boundary, where such a comma would count as the first of three; it fails on that mutant (`port 0
has word sync after 2 Idles on the old word boundary following a test_mode receive reset (LINK
678)`) and passes on the RTL.

Run 12 (`signoff run signoff/csa_port.toml -j 7 --record`, 23 minutes beside the top's route and
ECO stages) gives SIGNOFF PASS with 28 checks, DRC and LVS included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 12
   * - setup (ns)
     - +0.0199
     - +0.0127
   * - hold (ns)
     - +0.0114
     - +0.0163
   * - power, typical (mW)
     - 15.80
     - 16.11
   * - IR drop, VDD and VSS
     - 1.35%, 0.83%
     - 0.12%, 0.09%
   * - mutants
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.52%, 99.64%
     - 99.52%, 99.65%
   * - synthesized cells
     - 13,253
     - 13,329

The survivors are `u_tx.slot_req` and `u_ctrl.u_pipe.read_pending` never reset, which reload on
every edge from signals that the same reset holds, and three SRAM enables: the read enable held
during writes of `u_rxbuf` and `u_pairstate`, whose model then writes through while every
consumer has taken its read data a cycle before, and `sram_enable` stuck at 1.

Runs 13 and 14
--------------

The partition was rebuilt from synthesis for the five repairs after run 12 (runs/rtl_repairs.rst,
RTL repairs after partition run 12): 13,293 synthesized cells. Global placement diverged on the new
netlist: its wirelength grew eighteenfold within 150 iterations after the TX cluster's region was
placed and it stopped on a step length of NaN (GPL-0305). Of three placements tried from the same
power grid, an initial density penalty of 1e-4 converged at iteration 395 at about the earlier
wirelength, a timing-driven net weight limit of 1.5 converged at eight times the wirelength, and
a bin grid of 128 diverged as well; the partition's settings now carry the first
(`place_options`).

The layout then went through four ECO stages, each from the same routed database:

* A sign-off run of the timing and layout groups (`--only timing,layout,decks,logic`) missed hold
  at fast by 0.022 ns in both modes from tx_data[8]'s flop to the scan input of
  `u_tx.u_tx_cluster.load`. The TX registers' output nets are held, so the ECO's hold repair could
  not pad that branch. The ECO then put every TX register's scan successors behind a buffer beside
  the register (21 buffers).
* That layout missed TX output hold at slow at six bits, by up to 0.011 ns. The buffer was moved to
  the scan input, and only where that input's hold slack is under the shift repair's margin (two
  buffers: the divider's successor, beside the divider as before, and `load`'s).
* The link table still missed the same six bits at slow (`tx_data[14]` at -0.011 ns) with
  `tx_data[8]` at +0.003 ns of setup at fast, so the miss had not come from the buffers. Its paths
  showed the window itself: the early bits launch from `tx_cluster_clk_leaf0` and the forwarded
  clock from `leaf2`, with about 1 ns of non-common path under 5% derate on each side. Choosing
  flop sizes inside the ECO from the window's slacks was tried and dropped: with several corners
  loaded the forwarded clock's latency mixes them, and both sides read about 0.1 ns short at every
  bit. Single-corner timing of the hand-off views (sta, one corner a session) chose three sizes,
  now in the settings (`tx_window_sizes`): the forwarded clock's port buffer to `sg13g2_buf_2`,
  and `tx_data[8]`'s port buffer and flop one size up.

The abstract's blockages also moved with these ECOs (their lower edge from 2.375 to 2.795 um),
which changed the LEF that the top's floor plan was made on; they now cover the whole outline, and
the top was floor-planned again on that LEF.

Run 13 (`signoff run signoff/csa_port.toml -j 6 --record`, whole) gave SIGNOFF FAIL on mutants
alone (25 of 30): the new draw left rx_capture's pair register without its reset alive again. On
the repaired aligner a comma left in that register is followed by the reset capture register's
zeros, a code violation, so the third test_mode receive reset round no longer told it. A fourth
round with Idles exactly one pair off the old word boundary does (`port 0 has no word sync after 3
Idles following a test_mode receive reset (LINK 670)` on the mutant).

Run 14 (`signoff run signoff/csa_port.toml -j 6 --record`, 32 minutes beside the top's routed
passes and sign-off) gives SIGNOFF PASS with 28 checks, DRC and LVS included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 14
   * - setup (ns)
     - +0.0127
     - +0.0130 (`tx_data[17]` output setup at fast)
   * - hold (ns)
     - +0.0163
     - +0.0004 (`scan_in[3]` to `u_tx.rd_data[0]` scan input, shift at fast)
   * - TX output hold at slow, setup at fast (ns)
     - +0.017, +0.008 (link table)
     - +0.044, +0.013 (sign-off); +0.029, +0.005 (link table)
   * - power, typical (mW)
     - 16.11
     - 16.85
   * - IR drop, VDD and VSS
     - 0.12%, 0.09%
     - 0.08%, 0.07%
   * - mutants
     - 26 of 30, 19 of 20
     - 26 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.52%, 99.65%
     - 99.28%, 99.12%
   * - synthesized cells
     - 13,329
     - 13,293

The survivors of the whole draw are the four of run 12 (`u_tx.slot_req` and
`u_ctrl.u_pipe.read_pending` never reset, the read enables of `u_rxbuf` and `u_pairstate` held
during writes). Of the control draw, `sram_enable` stuck at 1 survives as before, and so did the
code flags of a word's first two characters left out of the packer's invalid-word test: the
bench's invalid words carried disparity errors or a K character only. The errors run's new
`loss_on_code_violations` sends four words with an invalid code group in character 0 or 1 on a
synchronized link and fails on that mutant (`port 0 LINK[3] is 1 after 4 words with a code
violation in character 0 or 1 (LINK 7fb)`). The hold of 0.4 ps is a shift path from a scan input
that the ECO's shift repair had met with its 0.03 ns margin on the flow's extraction.

Run 15 (`signoff run signoff/csa_port.toml -j 8 --record`, 29 minutes) is the whole run again on the
same layout, after the bench's `loss_on_code_violations` test and after the ECO, final stage and
views were redone for a comment in the ECO script (final DEF and database byte-identical to run
14's, GDS written anew): SIGNOFF PASS with 28 checks and the figures of run 14, mutants 26 of 30
and 19 of 20.

Runs 16 and 17
--------------

The partition was rebuilt from synthesis for the two link-reset repairs after run 15
(runs/rtl_repairs.rst, RTL repairs after partition run 15). The first route stage stopped with a
global-route overflow of 21,342 (GRT-0116): the placer's legalized wirelength was 2.0 m against
0.52 m later. Its wirelength had grown from 0.56 to 1.37 m within 50 iterations right after the
timing-driven step at overflow 0.19, which kept the resizer's changes (1,219 buffers removed and
1,208 inserted). Three placements from the same power grid, four threads each: with those changes
left virtual (`-keep_resize_below_overflow 0`) the placer converged at 0.52 m with the initial
density penalty of 1e-4 and at 0.53 m without it; with the changes kept and a net weight limit of
1.2 it gave 1.05 m. The settings now carry the first (`place_options`), and the rebuild from
placement routed with no overflow.

Run 16 (`signoff run signoff/csa_port.toml -j 6 --record`, whole) failed slack: `tx_data[6]` output
setup at fast by 0.006 ns. The link table on that layout read every bit at -0.012 to +0.016 ns of
setup at fast and 0.062 to 0.124 ns of hold at slow, so the window sat early at every bit. The run
was stopped after its LVS (every check up to it passed) to redo the ECO, and recorded nothing.
Single-corner timing of the views (sta, one corner a session) with each candidate size, the
forwarded clock's port buffer at `sg13g2_buf_1` or `_2` and each bit's flop at `sg13g2_sdfrbpq_1`
or `_2` and port buffer at `sg13g2_buf_1` or `_2`, chose the clock's `buf_1` (+0.012 ns of setup at
fast and -0.035 ns of hold at slow at every bit) and for each bit the pair with the largest smaller
of setup at fast and of hold at slow less 0.02 ns, what the top's window has read less hold than
the partition's (`tx_window_sizes`). `tx_data[6]` launches from another leaf of the TX cluster's
clock than the divider and read about 0.02 ns later than its neighbours at every size; no size
alone brought it above -0.000 ns. The ECO, final stage and views were redone with that list, and
the link table then passed at both corners (setup at fast +0.008 ns, hold at slow +0.041 ns).

Run 17 (`signoff run signoff/csa_port.toml -j 6 --record`, 33 minutes beside the top's rebuild)
gives SIGNOFF PASS with 28 checks, DRC and LVS included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 17
   * - setup (ns)
     - +0.0130
     - +0.0151 (`tx_data[6]` output setup at fast)
   * - hold (ns)
     - +0.0004
     - +0.0353 (`tx_data[1]` output hold in shift at fast)
   * - TX output hold at slow, setup at fast (ns)
     - +0.044, +0.013
     - +0.056 (`tx_data[9]`), +0.015 (sign-off); +0.041, +0.008 (link table)
   * - power, typical (mW)
     - 16.85
     - 16.80
   * - IR drop
     - 0.08%
     - 0.08%
   * - mutants
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.28%, 99.12%
     - 99.28%, 99.12%
   * - port registers' mean `core_clk` arrival at slow (ns)
     - 1.535
     - 1.559
   * - synthesized cells
     - 13,293
     - 13,252

The survivors are those of run 15: `u_tx.slot_req` and `u_ctrl.u_pipe.read_pending` never reset,
the read enables of `u_rxbuf` and `u_pairstate` held during writes, and, of the control draw,
`u_rx.u_buffer.sram_enable` stuck at 1.

Run 18: the clock budgets
-------------------------

`make clock_budget LEVEL=csa_port` (flow/clock_budget.tcl) reads the partition's hand-off netlist
and the flow's extraction, one corner a session, and fails when the receive tree is over the
specification's 0.4 ns of skew or outside its 1.2 to 1.8 ns of insertion at slow, or when the
`core_clk` registers' mean arrival is over 1.5 ns at slow. Partition run 17's layout, rebuilt in a
new build folder from commit 24fb885, fails it::

    rx_clk    insertion 1.235 to 1.701 ns (window 1.2 to 1.8 at slow)  skew 0.466 ns (limit 0.4)  544 registers
    FAIL: rx_clk skew 0.466 ns over 0.4 ns
    core_clk  mean register arrival 1.563 ns (limit 1.5 at slow)  2806 registers
    FAIL: core_clk mean arrival 1.563 ns over 1.5 ns

Receive tree. Right after the tree builder the receive tree's registers spread over 0.09 ns on
the placement's estimate (0.99 to 1.08 ns), and 0.34 ns after the tree stage. The tree builder
moves each clock gate to the middle of the subtree that it drives and places its buffers the same
way, inside the receive fence, but they joined no group, and the stage's first legalization (after
the SRAM clock leaves) pushed the gates and buffers that stood in the fence out of it: `_19507_`
from (163, 455) to (163, 276) um, `_19510_` to (334, 450) um, 180 um from their registers. Fence
members were added only after that legalization ("fence rx_fence: 0 cells joined"). Now every
ungrouped cell inside a fence joins it right after the tree (220 cells in the receive fence, 5 in
the TX cluster's) and again ahead of the tree script's legalization (6 and 6). A trial of the
stage with that change alone on run 17's placement routed the receive tree at 1.018 to 1.182 ns
(skew 0.163 ns), under the window's 1.2 ns, so the receive pin now drives an sg13g2_buf_16 beside
it, with delay cells ahead of that buffer until the earliest register is at 1.25 ns on the
estimate (`rx_tree_floor`): one sg13g2_dlygate4sd1_1, earliest 1.268 ns, mean 1.273 ns.

Core clock. The `core_clk` pin stands at the partition's south-east corner, (1278, 76) um, and the
tree builder's two roots at about (606, 200) and (643, 284) um, so the constraints' driving cell
drove 0.183 pF of wire: the roots' inputs came at 0.318 ns on the routed extraction of run 17
(0.182 ns on the estimate) with 0.41 ns of slew, and their outputs at 0.575 ns. An sg13g2_buf_16
at the pin now drives the roots. On the routed extraction it takes 0.200 ns itself and its 900 um
wire another 0.082 ns, so the roots' outputs came at 0.609 ns, and the mean moved from 1.563 to
1.584 ns: the pin driver is no mend, and the budget stays open (signoff/pending,
partition_clock_latency). The TX cluster's branch, which starts at the pin on a wire of its own,
now takes two delay cells (1.156 ns on the estimate, against one and 1.084 ns).

Run 18 (`signoff run signoff/csa_port.toml -j 6 --record`, 75 minutes) gives SIGNOFF PASS, and
`make clock_budget` on its layout::

    rx_clk    insertion 1.340 to 1.529 ns (window 1.2 to 1.8 at slow)  skew 0.189 ns (limit 0.4)  544 registers
    core_clk  mean register arrival 1.584 ns (limit 1.5 at slow)  2806 registers
    FAIL: core_clk mean arrival 1.584 ns over 1.5 ns
    rx_clk    insertion 0.574 to 0.656 ns (window 1.2 to 1.8 at slow)  skew 0.083 ns (limit 0.4)  544 registers
    clock budget fast: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 18
   * - setup (ns)
     - +0.0151
     - +0.0108 (`tx_data[6]` output setup at fast)
   * - hold (ns)
     - +0.0353
     - +0.0197 (`tx_data[1]` output hold in shift at fast)
   * - TX output hold at slow, setup at fast (ns)
     - +0.056, +0.015 (sign-off); +0.041, +0.008 (link table)
     - +0.063 (`tx_data[9]`), +0.011 (sign-off); +0.048, +0.004 (link table)
   * - receive tree at slow, flow's extraction (ns)
     - 1.235 to 1.701, skew 0.466
     - 1.340 to 1.529, skew 0.189
   * - port registers' mean `core_clk` arrival at slow (ns)
     - 1.559 (sign-off), 1.563 (flow's extraction)
     - 1.575 (sign-off), 1.584 (flow's extraction)
   * - `core_clk` port skew at slow (ns)
     - 0.242
     - 0.267 (`tx_data[18]` at 1.308 ns)
   * - power, typical (mW)
     - 16.80
     - 16.74
   * - IR drop
     - 0.08%
     - 0.08% (VSS), 0.07% (VDD)
   * - mutants
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.28%, 99.12%
     - 99.28%, 99.12%
   * - strict antennas (gates over 200)
     - 1 (250.1)
     - 4 (250.1, 238.8, 212.1, 202.2)

On sign-off's extraction of run 18 (its parasitics, read by the same script through
PORT_VIEWS) the receive tree reads 1.338 to 1.525 ns with 0.187 ns of skew at slow and 0.087 ns at
fast, and the `core_clk` mean 1.574 ns. The TX window sizes of run 17 were kept; the link table passes at both corners (`make link_table
LEVEL=csa_port`). Global routing ended with no overflow and detailed routing with no violation.

Two further trials of the tree stage for the `core_clk` mean ran after run 18, each from run 17's
placement through the route stage at 6 threads in a scratch checkout, read on the flow's
extraction of the routed database (before the ECO, which moved run 17's mean by under 0.001 ns).
Neither is in the committed flow or in any signed-off layout:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - `core_clk` mean at slow (ns)
     - receive tree at slow (ns)
   * - run 18's (buffers every 150 um, buffer at the pin)
     - 1.584
     - 1.340 to 1.529, skew 0.189
   * - buffers every 300 um (`cts_buffer_distance`), buffer at the pin
     - 1.523
     - 1.449 to 1.721, skew 0.272
   * - buffers every 300 um, no buffer at the `core_clk` pin
     - 1.473
     - 1.449 to 1.720, skew 0.272

At 150 um the tree builder adds a repeater inside the long segments of its upper levels
(`clkbuf_1_0_1_core_clk_regs` beside `clkbuf_1_0_0_core_clk_regs`), about 0.11 ns each on the
paths below them; at 300 um those go, and the estimate's mean fell from 1.310 to 1.209 ns, and to
1.181 ns without the pin buffer. The last row meets the budget by 0.027 ns on the routed
database; it needs a partition layout of its own, signed off, and a top made on it.

Runs 19 and 20: setup, slew and hold on the routed changes
----------------------------------------------------------

A clean checkout of commit 1266bab failed sign-off on two other machines at setup at slow:
-0.856 ns at `u_ctrl.tx_credit[1]` from `u_ctrl.link_state[0]`, six endpoints short by 3.26 ns
together. Built here from a clean checkout, the same commit gave sign-off's setup +0.0107 ns and
hold +0.0192 ns, with +0.456 ns on that path (`signoff run --only parasitics,slack`), and a second
build from the same placement in another folder gave a byte-identical `final.odb`: the flow
repeats exactly on one machine. Between machines the layouts differ: run 18, made on an earlier
machine from the same placement report and flow, read +0.0108 and +0.0197 ns.

That path has 19 stages and the least setup of the partition's register paths. On the extraction
of this machine's routed database (the route stage's output) it reads -1.063 ns at slow, through
`_12185_` (sg13g2_nand3_1) on 145 fF, 1.70 ns, and `_12212_` (sg13g2_nor4_1) on 92 fF, 1.96 ns,
against +1.073 ns on the global route's estimate, where the tree stage's and the global route's
repairs judge it. Until now the ECO had no setup repair. Its slew repair took `_12212_` one size
up only because its 2.396 ns of slew was over the repair's limit, 95% of the cells' 2.5074 ns
(2.382 ns), by 0.014 ns; the finished layout then read +0.292 ns on the flow's extraction. A
layout where that slew comes out just under the limit keeps the weak driver, and nothing in the
flow repairs the path.

Run 19 adds a setup repair to the ECO (flow/csa_port.eco.tcl, SETUP ON THE EXTRACTED LAYOUT):
each path to a register or macro pin under `eco_setup_margin` (0.3 ns) at slow, on the extracted
wires, has its combinational cells whose stage takes more than `eco_setup_stage` (0.25 ns) go one
drive strength up. On this layout 10 ends were under the margin and 9 cells went up, after which
none was under it; sign-off read +1.122 ns on the path (+0.456 ns before), and the least register
setup at slow became +0.464 ns (`reg_rdata[4]`). Run 19 (`signoff run signoff/csa_port.toml -j 6
--record`, whole) failed the electrical check: `u_ctrl.u_pipe.u_pairstate.u_macro/A_MEN` at
0.708 ns of slew against the SRAM's 0.595 ns, in both modes at slow. Its net, between
`_17922_` (sg13g2_nand2_1) and the SRAM, read 0.036 pF and 0.502 ns before the ECO, under the
repair's 0.535 ns, and 0.052 pF after it: the ECO's route moved its wire although neither pin
changed. Every other check passed (setup +0.0107 ns, hold +0.0194 ns, 16.75 mW, IR 0.080%,
mutants 26 of 30 and 19 of 20, coverage 99.28% and 99.12%).

Run 20 repeats the ECO's repairs in rounds (ROUNDS ON THE ROUTED CHANGES): after each round the
routed result is extracted in a session of its own and the rounds go on while any new pin is over
its slew or capacitance limit, any register end is under the setup margin, or any end misses hold,
up to `eco_rounds` (4) rounds of repair. On this layout:

.. list-table::
   :header-rows: 1

   * - Round
     - Found on the extraction
     - Changed
   * - 1 (route stage's wires)
     - 10 register ends under 0.3 ns (-1.063 ns at worst), slew and hold as before
     - 9 cells one size up for setup; 174 cells added or resized in all, 375 nets routed again
   * - 2
     - 6 pins over their limit: `A_MEN`, `A_DIN[20]` and `A_DIN[9]` of the two SRAMs and three of
       round 1's slew buffers
     - 7 cells, 15 nets
   * - 3
     - `A_ADDR[2]` of the pair-state SRAM over 0.535 ns
     - 1 buffer, 2 nets
   * - 4
     - that pin 0.024 ns short of hold at fast behind the new buffer
     - 3 cells, 6 nets
   * - 5
     - nothing
     - none

The flow's final report reads setup +0.374 ns and hold +0.048 ns (+0.292 and +0.029 ns on the
clean build of commit 1266bab's flow).

Run 20 (`signoff run signoff/csa_port.toml -j 6 --record`, 57 minutes beside the top's rebuild)
gives SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 20
   * - setup (ns)
     - +0.0108 (`tx_data[6]` output setup at fast)
     - +0.0107 (`tx_data[6]` output setup at fast)
   * - least register setup at slow (ns)
     - not read
     - +0.464 (`reg_rdata[4]`); `u_ctrl.tx_credit[1]` from `u_ctrl.link_state[0]` +1.119
   * - hold (ns)
     - +0.0197 (`tx_data[1]` output hold in shift at fast)
     - +0.0195 (`tx_data[1]` output hold in shift at fast)
   * - TX output hold at slow, setup at fast (ns)
     - +0.063, +0.011 (sign-off); +0.048, +0.004 (link table)
     - +0.062 (`tx_data[9]`), +0.011 (sign-off); +0.048, +0.004 (link table)
   * - receive tree at slow, flow's extraction (ns)
     - 1.340 to 1.529, skew 0.189
     - 1.341 to 1.531, skew 0.190
   * - port registers' mean `core_clk` arrival at slow (ns)
     - 1.575 (sign-off), 1.584 (flow's extraction)
     - 1.578 (sign-off), 1.587 (flow's extraction)
   * - `core_clk` port skew at slow (ns)
     - 0.267
     - 0.267 (`tx_data[18]` at 1.311 ns)
   * - power, typical (mW)
     - 16.74
     - 16.75
   * - IR drop
     - 0.08% (VSS), 0.07% (VDD)
     - 0.080% (VSS), 0.073% (VDD)
   * - mutants
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.28%, 99.12%
     - 99.28%, 99.12%
   * - strict antennas (gates over 200)
     - 4 (250.1, 238.8, 212.1, 202.2)
     - 3 (250.1, 240.5, 212.1)

On run 20's layout `make link_table`, `utilization` (54.6% at synthesis), `fourstate` and
`scan_shift` pass; `make clock_budget` passes the receive tree and fails the `core_clk` mean as
before (runs/clock_budget.txt); `make antenna_strict` finds the three gates above. On the `tx_credit`
path the flow's extraction of the finished layout reads +0.981 ns and sign-off's +1.119 ns; the
ECO's 0.3 ns margin is read on the flow's. No build of run 20's flow on another machine has
been tried here, so whether the layout there passes is not known; the rounds leave a layout only
once its own extraction shows no new pin over its slew or capacitance limit, no register end
under the setup margin and no hold miss, or print what is left after the last round.

Runs 21 to 23: matched RX data, the core_clk tree and SRAM input diodes
-----------------------------------------------------------------------

These runs were made on a new machine, from an empty build folder, at 8 threads.

**Partition run 20's flow rebuilt.** Commit 81cb5b0's flow, built here from the checkout, gave a
layout close to run 20's but not the same: `make clock_budget` read the `core_clk` mean at 1.585 ns
(1.587 ns in run 20) and the strict antenna check three gates (238.8, 217.8 and 212.1). Two builds
of the partition from the same synthesized netlist on this machine wrote floor plans that differ
in the database (their logs are the same line for line) and placements whose legalized wire length
differs by 38 um in 762,300 um; from one routed database the ECO repeated its rounds line for line.
So the flow repeats from a placement on, not from the floor plan.

On that rebuild the RX data-minus-clock at slow reads -0.509 to -0.591 ns on 18 bits and -1.134
and -1.142 ns on bits 11 and 12, a spread of 0.633 ns, and `make clock_budget` now fails on it
(the check below). The tree stage's hold repair had given 18 bits an `sg13g2_dlygate4sd3_1`
(0.69 ns of hold slack at slow on the placement's estimate) and bits 11 and 12 only their input
buffer (0.14 ns): on that placement their paths already held the repair's 0.08 ns margin. Nothing
in the flow looked at the bits together.

**Check.** `make clock_budget` (flow/clock_budget.tcl, RX CAPTURE) now reads the data minus clock
at each of the 20 capture flops, late arrivals from the `rx_data` pin and from the `rx_clk` pin,
and fails on a spread over 0.5 ns at either corner: the partition's share of the 0.6 ns, 0.1 ns of
clock skew among the capture flops and 0.4 ns of data mismatch (the specification's RX pin
timing). It fails on the rebuild of run 20's flow as above.

**Flow.** The tree stage (flow/csa_port.cts.tcl, RX DATA DELAY) now puts the same delay cells on
every bit beside its capture flop, a layer at a time while a layer raises the least setup or hold
slack of the 20 paths at both corners, before the repairs. The `core_clk` tree takes its buffers
every 300 um instead of 150 um and has no buffer at its pin, the tree trial of run 18 above.

.. list-table::
   :header-rows: 1

   * - Figure (make clock_budget, slow)
     - run 20's flow rebuilt
     - run 21
     - run 22
   * - receive tree insertion, skew (ns)
     - 1.338 to 1.525, 0.187
     - 1.593 to 1.858, 0.265 (over 1.8)
     - 1.254 to 1.521, 0.267
   * - `core_clk` port registers' mean (ns)
     - 1.585 (over 1.5)
     - 1.430
     - 1.448
   * - RX data minus clock (ns)
     - -1.142 to -0.509, spread 0.633
     - 0.141 to 0.323, spread 0.183
     - 0.107 to 0.233, spread 0.127
   * - RX delay cells on each bit
     - (hold repair: sd3 on 18 bits)
     - sd3, sd3, sd2
     - sd3, sd3
   * - strict antennas (gates over 200)
     - 3 (238.8, 217.8, 212.1)
     - 4 (251.0, 214.3, 212.1, 207.1)
     - 4 (251.0, 215.7, 212.1, 210.5)

Run 21 kept the receive tree's floor of 1.25 ns on the placement's estimate; with buffers every
300 um the routed tree came 0.26 ns later than that estimate (earliest register 1.593 against
1.334 ns, two delay cells), over the 1.8 ns window. Run 22 takes the floor to 1.0 ns: one delay
cell, 1.134 ns on the estimate and 1.254 ns routed. At fast the spread reads 0.037 ns and the
receive tree 0.528 to 0.653 ns; both runs pass `make link_table LEVEL=csa_port`, whose RX slacks
in run 22 lie at 1.306 to 1.439 ns of setup and 1.212 to 1.351 ns of hold at slow (1.757 to 1.796
and 1.126 to 1.163 ns at fast), near the middle of the window. The global route of the route stage and the ECO ended without congestion in each.

**Strict antennas.** On all three layouts every gate over the ratio is an SRAM input: mapped to the
nearest pin in run 21's database, `A_BIST_ADDR[5]`, `A_WEN` and `A_CLK` of the pair-state SRAM
and `A_ADDR[4]` and `A_ADDR[6]` of the receive buffer. `A_BIST_ADDR[5]`'s net is 16 um long
(Metal2 and Metal3), yet the gate reads 186 of its 251 on Metal4, which lies inside the SRAM, so
the SRAM's own wiring takes most of the ratio and `check_antennas` passes them. The ECO can now
give every SRAM input pin a diode in its first antenna round (flow/eco.tcl, SRAM INPUTS;
`sram_input_diodes`). Two trials:

- a build of the whole flow with it on, from the synthesized netlist (its placement differed from
  run 22's as said above): 312 SRAM pins took a diode with the 24 of `check_antennas`, the
  diodes moved up to 74 um in legalization, and the strict check passed (`antenna_strict
  csa_port: PASS`); `make clock_budget` and `make link_table` passed;
- partition run 23, the ECO with it on from run 22's routed database: its rounds up to the diodes
  repeated run 22's line for line, 345 pins took a diode in the first round, 2 in the second and
  none in the third, and the strict check passed. Its timing views differ from run 22's by up to
  6 ps (for example an input's setup arc at slow from 0.2169 to 0.2217 ns), so the top is laid
  out again on such a partition.

**Sign-off of run 22 and partition run 24.** Run 22's sign-off (`signoff run
signoff/csa_port.toml -j 6 --record`, stopped after the timing, placement, crossings and grid
groups) failed one check: fanout at every corner in both modes, `clkbuf_0__09623_` driving 16
pins against 8. With buffers every 300 um the tree builder gave the tree below the receive content
registers' clock gate (`_19518_`, 80 registers) no middle levels, so its root buffer drove its 16
leaf buffers directly; at 150 um the repeaters inside the long segments had split them. Every
other group that had ended passed, setup and hold among them. The ECO now copies each of the tree
builder's buffers over 8 loads onto the same input net and shares the loads out in order of x
(flow/csa_port.eco.tcl, CLOCK FANOUT), with no level added. On run 22's routed database that gave
one copy; with the rounds that follow it the timing views moved by up to 44 ps. Top run 27, which
had been laid out on run 22's views as far as its ECO stage, was stopped there.

Partition run 24 is the ECO from run 22's routed database with the copy and the SRAM input diodes
(`sram_input_diodes` 1): the repair rounds found 9 pins in round 2 (the copy's own net, four slew
buffers and four SRAM inputs) and nothing in round 3; 347 pins took a diode in the first antenna
round, 2 in the second and none in the third. `make clock_budget` passes at both corners (receive
tree 1.254 to 1.521 ns with 0.267 ns of skew, `core_clk` mean 1.447 ns, RX data minus clock 0.107
to 0.233 ns at slow, a spread of 0.127 ns) and `make link_table LEVEL=csa_port` passes.
