Top scan, clock tree and first routing
======================================

The top ran from its netlist of commit 6d69059 (40 scan ports) through placement, three clock
trees and global routing, with each partition placed by the partition's views. Placement and the
tree used the views written after the partition's own tree. All runs used five to eight threads.
Every timing figure here rests on those views and on placement parasitics, so all are estimates.

Scan
----

Each of the 32 partition chains continues at a scan port of its own (flow/scan_chains.tcl). The
24 `core_clk` chains take 230 to 234 top flops each in front of their 462 or 463 partition flops,
behind a `sg13g2_dllrq_1` lockup latch. `hclk` has seven chains of 185 to 190 flops, one top-only
`core_clk` chain has 672 flops, and the eight `rx_clkN` chains run straight from their port into
the partition::

    scan chains: 7533 flops in 40 chains, 32 partition chains
    chain 0: core_clk   693 flops,  230 at this level,   9043 um, ... to u_port0/scan_out[5]
    chain 32: rx_clk0    251 flops,    0 at this level,      0 um, scan_in[32] to u_port0/scan_out[7]

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Cause
     - Change
   * - A
     - top register mean 4.45 ns, 361 delay buffers, setup -1.90 ns, hold -1.66 ns
     - the tree builder delayed the register tree by 23 buffers to meet the partitions' pins plus
       their Liberty insertion
     - `-no_insertion_delay`, buffer distance 250 um, partition pins on wires of their own
   * - B
     - top mean 2.21 ns, partition pins 1.86 to 2.36 ns
     - the partition view of the placed partition gave its clock pin 3.8 pF, the whole unbuffered
       tree, so each pin buffer took 1.2 ns
     - views written after the partition's tree; a buffer at the port leads each pin's wire
   * - C
     - partition pins 0.83 to 1.33 ns, top mean 2.85 ns, partition flops' mean 2.37 ns, setup
       +0.054 ns, hold +0.079 ns after repair
     - the pins cannot be reached early enough from the port at the south edge, so the top's tree
       is held back by one delay cell
     - a finer delay step would bring the two means within 0.2 ns

Run C also stopped once in the legalizer (DPL-0036 on 27 tree buffers inside the `hclk` fence);
cells that the tree and repairs leave in a fence now join its group before each legalization.

Global routing
--------------

Global routing overflowed over the bank columns, at two iterations and with lower layer
adjustments (Metal2 0.35, Metal3 0.3, above 0.1)::

    Metal2   1097740  149043  13.58%   1 /  4 /  4752
    Metal3   1418185  256089  18.06%   6 /  1 / 18876
    Metal4   1569907  145521   9.27%   1 /  6 / 11209
    Metal5   1732539  119955   6.92%   6 /  1 / 25409
    Total    5818371  670608  11.53%  14 / 12 / 60246

The nets with the most overflow are the staging switch's write data, each bit one net to the
`wdata` register of all eight banks (for example net12331 to `u_stage.u_bankN.u_sram.wdata[44]`
of banks 0 to 7), and the scan chains, which run in horizontal bands across the whole die. The
SRAMs block Metal1 to Metal4 and the macro straps crowd Metal5 over them, so a net cannot cross a
bank column except in the pair channels. Ten iterations with the flow's own adjustments left
12,129. A first pass now finishes with the overflow left in, three detailed-routing passes and no
timing repair at global route, so that the top reaches its GDS; the fix, one write-data register
per bank column placed in the pair channel, or a bank-column scan order, is still to be made.

First pass to GDS
-----------------

With the overflow kept, global routing ended at 45,173, and three detailed-routing passes left
22,661 violations. `check_antennas` found 347 nets (421 pins), and the antenna ECO was not run on
this pass. Fill, the database, the netlist, the SPEFs and the GDS were written (104 MB, 337
cells, with the routed partition's GDS merged in). On the extracted layout, with the constraints
that the repairs read (no forwarded clocks), the top's own report gives setup WNS -6.667 ns and
TNS -4,910 ns at slow and hold -0.290 ns, since no timing was repaired after the tree. The top
was routed against the partition's views after its tree (EARLY_VIEWS=1) and finished against its
routed views.

.. image:: csa_top.final.png
   :alt: Top after its first routing pass

The whole sign-off run of the top was not made in this pass. Its routing is not closed, and the
run (DRC of the 3.8 x 3.0 mm layout, gate simulation of every bench run) did not fit the time
that was left. What was run at the top is listed in the run table.

Checks run on the first pass
----------------------------

A partial sign-off run (`--only timing,structure,crossings`) and the project's flat timing ran on
the first-pass layout. The run's own lines are in runs/csa_top.signoff_partial.txt and the flat
figures in runs/flat_timing.txt. In short:

* Slack fails in 12 of 42 items (the setup and hold that were not repaired), electrical in all 19
  (1,619 pins over the slew limit at slow, 391 over the capacitance limit, three tree buffers at a
  fanout of 16), clocks in 3 of 13 and constrained in 1.
* The crossing entries of the top name registers that synthesis renamed, as they did at the
  partition before they were mended (413 unlisted crossings), and `ahb_htrans[0]` is unread.
* Flat `core_clk` insertion is 5.378 ns with 3.825 ns of skew over 17,321 registers, against
  5.1 ns and 0.8 ns. `rx_clkN` insertion is 1.42 ns with 0.451 ns of skew against 0.4 ns. The 20
  RX capture flops of each port agree within 0.030 ns.

Second pass: the bank block opened
----------------------------------

The first pass's overflow lay only over the bank block. Each 60 um pair channel had to carry the
pair's registers, the write data for both columns and the read data of both pairs on its way to
the switch, about 350 nets against some 250 tracks, and the 20 um column gap gave no other way
across. The floor plan was opened in three steps, each judged at global route:

.. list-table::
   :header-rows: 1

   * - Floor plan
     - Global route
   * - pair channels 60 um, pair gaps 40 um, column gap 20 um, queue mid-height (first pass)
     - 45,173 overflow with congestion allowed
   * - channels 150 um, pair gaps 100 um, column gap 120 um (probe on the earlier placement, 30
       iterations)
     - 1,136, half of it around the descriptor queue at mid-height and the rest at the mouths of
       the column gap
   * - column gap 160 um, queue at the south edge of the east strip
     - 4, at the mouths of the middle pair gap (50 iterations)
   * - pair gaps 120 um, Metal3 adjustment 0.3
     - 0 after 19 iterations

The same run carried these changes:

* The partition's abstract was written again. Its chain list dated from before the partition's
  last placement, so four top chains stitched into receive chains (the crossing entries showed
  it as 16 unlisted scan crossings).
* The partition pins' clock wires were all brought to the latest pin. Before, they reached
  1.33, 1.13, 0.94 and 0.83 ns, now 1.405, 1.478, 1.444 and 1.400 ns. The top's register mean
  is 2.734 ns against 2.710 ns for the partitions' flops.
* The tree builder gave each gated bank clock's root 16 leaves. Those 12 nets are now split in
  two by location.
* The scan ports are timed on their chain's clock, in place of false paths.
* The partition was rebuilt after the `LR_TX` fix (runs/csa_port.route.rst).

Global route and repair::

    Metal2 ... Metal5   Total overflow 0
    [INFO RSZ-0094] Found 332 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 14 buffers.
    [INFO RSZ-0051] Resized 35 instances: 35 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 2 hold buffers.
    worst slack max 0.045
    worst slack min 0.065

Detailed routing converged in five passes (17,193, 4,551, 3,821, 9, 0 violations), with 5.6 m of
wire. `check_antennas` then found 324 nets (401 pins), for the ECO stage's diode rounds.

Antenna rounds and the extracted timing
---------------------------------------

The ECO stage's three diode rounds cleared every antenna net (934, 28 and 8 pins, then none), but
each round destroys and reroutes every net that gained a diode, and the incremental global route
sent them far round. Net `_00918_` went from 793 um to 3,904 um, the longest nets from 5.6 mm to
9.0 mm, and the extracted setup slack at slow fell to -13.8 ns (`_27010_`, a nor3_1, took 13.1 ns
into 0.87 pF). The diode rounds are therefore off at the top (`antenna_rounds 0`), and its 324
antenna nets stay open.

Without them, the flow's own extracted report still gives -7.114 ns setup at slow (TNS -2,184 ns)
against +0.045 ns at global route. The worst paths end at bank address and write-data registers
in the pair channels, driven from cells that the placer put in the gaps between pairs of the
second column. Those gaps are closed at both sides by SRAMs, which block Metal2 to Metal4, so
the nets leave the gap sideways and come back round the bank: `u_stage.bank_addr[74]` runs
1,977 um from `_26909_` (nand4_1, 6.5 ns) in the middle pair gap to `u_stage.u_bank7.addr_q[4]` in
the channel 465 um below it. Among nets with pins more than 50 um apart, the median wire is 1.04
times the half perimeter, and the worst are address, write-data and gated bank clock nets at 4 to
6 times. The next pass keeps logic out of the pair gaps and the column gap by placement
blockages, so that the bank logic sits in the channels that its SRAM pins face, and repairs on
the extracted layout.

Whole sign-off run 1
--------------------

`signoff run signoff/csa_top.toml -j 8 --record` ran on the second pass without diode rounds,
with the partition of its sign-off run 3. Its results, by group:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Cause
   * - lock, design, size, structure, bench, grid, crossings, placement, parasitics, corners,
       power, routing, coverage, macros, exceptions, sdc
     - pass (crossings 14 of 14, coverage 99.65% of lines)
     -
   * - antenna
     - 324 nets
     - diode rounds off (above)
   * - equiv
     - 32 of 3,210 partition inputs differ
     - the layout restitches the partitions' scan inputs. With them held at 0 beside scan_en,
       `--only equiv` passes (build/signoff/top_equiv)
   * - electrical
     - 1,602 slew and 479 capacitance misses at slow
     - nets from the pair gaps round the SRAMs
   * - slack
     - setup -7.018 ns, recovery -1.427 ns, scan-out -2.513 ns at slow; TX output hold in shift
       -0.648 ns
     - the same long nets; the TX cluster's early clock against the shift SDC's mean reference
   * - clocks
     - hclk and core_clk port skew 0.613 and 0.693 ns at slow, clock slew 686 ps at typical
     - gated bank clock leaves routed round the SRAMs
   * - constrained
     - port_hold on the 80 rx_data ports
     - a shift-mode hold cut that named the partitions as core_clk registers, since removed;
       the early run then passes
   * - gatesim
     - registers, ordering, errors and reset_rx fail from every start, on both netlists
     - not yet found. The RTL bench passes, and the rtl check finds 1,160 registers whose next
       state differs from the RTL, among them the return FIFO's synchronizers, and the
       partitions' rsp_note_valid inputs
   * - rtl
     - registers and macros as above
     -
   * - ir
     - 3.14% VDD and 2.54% VSS against 1.5%, in the switch strip
     - not yet examined

Every miss has a row in signoff/pending. The project's own checks on the same layout: scan shift
of all 40 chains passes on the final netlist (437 s), four-state passes, the link table passes
at both corners, utilization passes (50.1% against 50%), and flat timing fails on setup, on
`core_clk` skew (2.617 ns at slow, from the TX flops of `u_port3` to the replay engine's gated
registers) and on shift-mode hold (runs/flat_timing.txt).

The gate-level failures were traced after the run. The same flow without the clock-gate
inference step of synthesis (`clockgate`) gives a top netlist that passes the failing
`registers` run in the sign-off's own simulation setup, and so does one that keeps the inferred
gates on the return path only; the netlist with all 288 inferred gates fails exactly as the run
did. The return path's registers that the rtl check names are downstream of the fault. Which
group of gates is at fault (224 on `core_clk`, 37 on `hclk`, 27 on the replay engine's already
gated clock) is still to be found by excluding groups in turn, and the top must then be
synthesized and laid out again.

DRC of the top had not finished when these records were written, after more than an hour of the
kit's and the extra decks; its result is not known for this run.

Whole sign-off run 2
--------------------

`signoff run signoff/csa_top.toml -j 8 --record` ran again on the same second-pass layout, with
the equivalence hold setting and without the shift-mode hold cut. It ran to the end in 2 h 44 min,
and DRC, which had not finished in run 1, passes (9,812 s).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9812 s
   FAIL  electrical   6 of 19 items passed, 1638 s
           fail port_buffers: 168 ports meet logic with no buffer or pad between: rx_data0[0], ...
   FAIL  slack        33 of 42 items passed, 1655 s
           fail hold/shift/slow_1p08V_125C: -0.6067 ns (at least 0), rx_data3[3] to u_port3/rx_data[3]
   SIGNOFF FAIL csa_top (not signed off): 22 passed; failed: rtl, slack, electrical, levels;
           open: gatesim, antenna, ir, clocks

equiv, constrained, lvs, drc and mutants pass. rtl now passes, and fails only on its two stale
pending rows, which are removed. levels fails because the partition's last whole run failed.
Two misses are new:

- `port_buffers`: every link port meets its partition pin with no buffer between. The partitions
  stand flush with the west edge of the core, so there is no row behind the ports for one.
- Hold in shift mode at the rx_data ports (-0.607 ns at slow). The top has no rx_clk register of
  its own, so the shift budget counts from the rx_clk pin with no latency, against the partition
  view's 0.427 ns hold at that pin.

Both need a strip of rows between the die edge and the partition column, which the floor plan
does not have yet.

Gate-level failures: the hclk clock gates
-----------------------------------------

The failing gate-level runs were bisected in the sign-off's own simulation setup (the same
Verilator build, with the synthesized top flattened with the partition's RTL). The failures
follow the 37 gates that `clockgate` infers on hclk registers:

.. list-table::
   :header-rows: 1

   * - Inferred gates kept
     - registers run, seed 1
   * - all 288
     - fail (51 errors)
   * - all but the replay engine's 27 on its gated clock
     - fail
   * - all but the core_clk gates outside the return path
     - fail
   * - all but the 37 on hclk
     - pass, and ordering, errors and reset_rx pass from seeds 1 and 2
   * - all but the hclk gates of the top registers, of the AHB slave, or of the status FIFO
       (three runs)
     - fail in each

No single group of the hclk gates was found at fault, so the flow now leaves every hclk register on
a multiplexed enable (`clock_gate_exclude` in the top's synthesis settings). The requirements ask
for clock gates on staging and replay only, which stay.

Third pass (not completed)
--------------------------

The third pass took the hclk change and these layout changes:

- the rows under each bank column in the gap between the pairs are cut, so that no bank logic is
  placed where its nets run round the SRAMs, and cells that the tree or a repair drops far from a
  row are moved to the nearest row before legalization (one clock load stopped the legalizer with
  DPL-0036 when the column gap was cut as well);
- rails under a Metal5 strap of their own net get a Metal1 to Metal5 stack at each TopMetal1
  crossing, since pdngen gives them one via array in the middle of the overlap. The hot spot of
  run 1 was such a rail in the pair gap, fed only 1,300 um east of it. The flow's own drop
  analysis of the second pass (all straps fed) went from 6.18% to 0.17% with the stacks;
- the top's registers are balanced 0.2 ns ahead of the partitions' mean flop arrival, for the
  TX outputs' shift-mode hold;
- the ECO stage repairs on extracted parasitics.

Global routing had no overflow, and setup at global route was -0.520 ns (a partition scan input)
with hold -0.180 ns. Detailed routing stopped after 64 passes with 71 shorts, all on Metal5
between one net (`net20549`) and the SRAM grid's straps over bank column 0, which the router
could not leave. Extracted before any repair, setup at slow was -5.656 ns: the core reset's
fan-out to the bank write-data registers runs through a chain of twelve `sg13g2_buf_1` repair
buffers (`place15321` to `place15286`). The ECO stage's repair then added 606 cells and routed
1,556 nets again, and its detailed route stopped with DRT-0206 (connectivity breaks). No third-pass
database was finished, and no sign-off run was made on it. The next pass has to find why the router
took a net across the SRAM grid, build the reset fan-out as a tree of strong buffers ahead of the
repairs, and add the port-buffer strip.

Fourth pass: wire estimates, port strip, SRAM capacity
------------------------------------------------------

The third pass read -0.520 ns at global route and -5.656 ns once extracted. The flow estimated
wires from the LEF, which gives Metal3 0.515 ohm/um and 0.092 fF/um. Fitted over the 13,510 nets
longer than 50 um of top run 2's layout, sign-off's own extraction gives 0.44 ohm/um on every
layer, 20 ohm a via and 0.146 (Metal2, Metal3) to 0.202 fF/um (Metal5), 0.178 fF/um over all.
Placement and global route therefore saw half the load of every long net, and none of the slews
that extraction found. flow/rc_fit.py writes the fitted values, and the top's stages from
placement on estimate with them. `set_layer_rc` stores them in the database's technology, so the
tree builder uses them too, and the ECO stage puts the kit's values back before the hand-off.

The other changes:

- a 40 um strip of rows between the west die edge and the partitions, where each link port gets a
  `sg13g2_buf_4` and each receive data bit two `sg13g2_dlygate4sd3_1` as well (shift-mode hold
  at the partition pins, missed by 0.607 ns in top run 2);
- no global-route capacity on Metal2 to Metal4 over the SRAMs. The third pass's 71 shorts came
  from two nets sent through the gaps between the SRAM's Metal4 obstructions; the second pass's
  routed DEF has no Metal2 or Metal4 wire over an SRAM, so the router never used that capacity;
- a hold exception in shift from the receive clocks to the core registers (the receive
  acknowledges, captured by no flop while `scan_en` is high), as for core and `hclk`.

Figures at slow, fitted estimates:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold (ns)
   * - placement, ideal clocks (repaired on LEF values)
     - -3.489 (core reset recovery through 13 `sg13g2_buf_1`)
     - -0.703
   * - tree, before repair
     - -4.249
     - -1.036
   * - tree, after repair
     - -0.021
     - +0.054
   * - global route, before repair (0 overflow, 6.17 m)
     - -10.306 (1,086 endpoints)
     -
   * - global route, after setup repair
     - -3.367 (624 endpoints)
     - -1.432 (1,197 endpoints)

In shift at the tree stage, the receive data's hold at the partition pins was +0.18 ns at the
worst corner, and the TX outputs' -0.382 ns.

Global route sent some nets far round. An enable from a cell in the column gap to its clock gate
in the pin channel below (`_21172_` to `_40751_`, 775 um of half perimeter) went 3.5 mm round
the east column, because the column gap beside the lower pair had no vertical tracks left. One
leg of the core tree, from `clkbuf_5_2_0_core_clk` in the column gap to two buffers in the pin
channel, took 1.2 ns at fast, which made most of the hold misses. Hold repair at global route
ran 45 minutes, and the incremental global route after it stopped with GRT-0232 (congestion too
high). The pass was not routed.

Fifth pass: column gap without rows, one repair on extracted parasitics
-----------------------------------------------------------------------

The column gap loses its rows over the bank block's height, so that it carries only routing, and
the top repairs once, in the ECO stage, on extracted parasitics. The tree stage then read -0.294
ns of setup and +0.067 ns of hold after repair. Global route had no overflow (6.23 m), with setup
at -7.649 ns and hold at -0.587 ns unrepaired. Detailed routing finished clean in 33 minutes (eight
passes, 5.20 m, 325,064 vias), and check_antennas found 399 nets over the ratio.

Extracted, setup was -11.055 ns and hold -0.810 ns. The worst paths end at bank address and write
registers. The shared bank address (`u_stage.bank_addr`) and write strobes are driven from one pin
channel and load registers in both, 880 um apart through the bank block, and the routes run round
it (0.78 pF behind an `sg13g2_o21ai_1`). The ECO stage's repair:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - repair_design
     - 411 slew and 288 capacitance violations; 210 buffers, 244 cells resized
   * - repair_timing -setup
     - -5.130 to -4.147 ns by 583 resized cells; no buffer could be placed (RSZ-0075 on each try)
   * - repair_timing -hold
     - -0.874 to -0.487 ns by 970 hold buffers (RSZ-0064)

The link port chains were left without supply connections by the tree stage, since global_connect
skips cells marked dont_touch (ODB-0383 in the ECO log); the ECO stage now joins them first (332
cells).

The ECO's incremental global route of the 4,206 nets that lost their wires had not finished
after 65 minutes (FastRoute's maze routing in `updateDirtyRoutes`, seen in a stack trace), and
the run was stopped. No fifth-pass database reached GDS, and no sign-off run was made on it. The
routed database before the ECO is pictured in runs/csa_top.route.png.

What limits the top is the bank block: the shared bank address and write strobes load registers
in both pin channels, and the core clock tree's legs and many data nets must go round the block
or through the column gap. The next pass needs those buses built per pin channel (a driver and
registered copy in each, placed there) rather than repaired after routing, and an ECO that
reroutes fewer nets at a time.

The fifth pass's ECO with a full route
--------------------------------------

The ECO stage now routes every signal net again from a fresh global route after its repair. On the
fifth pass the fresh global route (10 min, no overflow) read -7.513 ns, detailed routing
converged clean, and the flow's extracted report gave -9.564 ns of setup (TNS -1,943 ns) and
-0.544 ns of hold at slow, with 414 antenna nets. A whole sign-off run was started on this layout
(top run 3) and stopped once the sixth pass had its GDS; until then it had passed lock, design,
size, structure, equiv, placement, grid, crossings, bench, corners, coverage, exceptions, sdc,
routing and macros. All 44 gate-level runs of the synthesized netlist passed, so leaving out the
`hclk` clock gates (second pass) cured the earlier gate-level failures. On the final netlist every
test failed from random start 2 ("gap inside replayed IU 456f03e7") and passed from the others;
see Random starts below.

Sixth pass: TopMetal1 over the bank block
-----------------------------------------

The fifth pass's worst nets were traced on its extracted layout (the worst 829 setup endpoints):
`u_stage.u_switch.rr_bank_pipe[1]` to `rr_rdata[4]` took 22.5 ns, through a `sg13g2_nand2_1` in
the lower pin channel driving 0.914 pF to an `sg13g2_o21ai_1` in the upper pin channel straight
above it, and the bank address nets from the ingress buffers ran the same way (1.3 pF behind a
`sg13g2_buf_1`). The SRAMs block Metal1 to Metal4 and Metal5 runs east-west, so a net between
the two pin channels, 880 um apart, could only go round the block. The clock tree's legs did the
same: top registers were clocked from 2.3 to 5.0 ns.

The requirements give the stack as Metal1 to TopMetal1, and the top's TopMetal1 carries only the
supply straps (2.2 um every 37.8 um), so the sixth pass routes top signals and clocks on Metal2
to TopMetal1; the partition keeps Metal2 to Metal5. It also takes these changes:

- the fitted wire values go into the database at the floor plan, so that the placement stage's
  buffering reads them (it read the LEF's before, half the capacitance of a long net);
- each transmit bit and its forwarded clock pass two `sg13g2_dlygate4sd3_1` ahead of the port
  buffer, for the TX outputs' hold in shift;
- timing is repaired at global route again, since with direct routes the global route's figures
  hold;
- the ECO stage reads the antenna violations of the routed database and puts a diode beside each
  named gate pin before its full route.

.. list-table::
   :header-rows: 1

   * - Step (slow corner)
     - Fifth pass
     - Sixth pass
   * - placement
     - -7.387 ns
     - -1.425 ns, hold -0.705 ns
   * - tree, after repair
     - -0.294 ns, hold +0.067 ns
     - +0.058 ns, hold +0.077 ns
   * - global route, before repair
     - -7.649 ns (TNS -753.5 ns), hold -0.587 ns
     - -3.770 ns (TNS -66.1 ns), hold -0.090 ns; TopMetal1 2.5% used
   * - global route, after repair
     - (not repaired)
     - +0.098 ns, hold +0.080 ns (7 buffers, 48 resized, 88 hold buffers)
   * - detailed route
     - 0 violations, 5.20 m, 33 min
     - 0 violations, 4.84 m (61 mm of it on TopMetal1), 319,024 vias, 20 min
   * - extracted, before the ECO
     - -11.055 ns, hold -0.810 ns
     - -1.205 ns (TNS -66.4 ns), hold -0.064 ns; 383 antenna nets
   * - ECO repair
     - 210 buffers, 583 resized, 970 hold buffers
     - 144 buffers, 212 resized, 119 hold buffers, 949 diodes
   * - after the ECO's full route, extracted (flow's report)
     - -9.564 ns, hold -0.544 ns
     - -2.446 ns (TNS -43.1 ns), hold -0.127 ns; 204 antenna nets

The sixth pass's worst path after the ECO runs from the ingress buffer `u_stage.g_ingress[3]`
through the switch's arbitration to `u_stage.u_bank4.u_sram.write`, and its last two gates are
`sg13g2_nand2_2` cells that take 1.9 and 2.9 ns on long nets. The ECO's setup repair on
extracted parasitics can only resize: each try to buffer fails with RSZ-0075 (makeBufferedNet
failed), and the full route after it changes the wires that the repair saw. Global route reads
about 1.3 ns better than extraction on these paths (+0.098 against -1.205 ns in the route stage,
-1.071 against -2.446 ns in the ECO). The next step is a repair after the ECO's fresh global route,
with a setup margin for that difference, before its detailed route.

The project's own checks on the sixth pass (build/flat, make flat_timing, link_table and
utilization):

- flat timing: setup -2.446 ns and hold -0.125 ns at slow in func; `core_clk` insertion 4.176 ns
  (limit 5.1) with 2.148 ns of skew at slow and 0.871 ns at fast (limit 0.8); shift hold
  -0.301 ns (slow) and -0.225 ns (fast); `rx_clkN` insertion 1.47 ns with 0.370 ns of skew; RX
  data-minus-clock spread 0.102 to 0.137 ns;
- link table: passes at fast and fails at slow, with 50 TX bits under their hold margin, worst
  `tx_data1[18]` at -0.125 ns. The transmit delay cells shifted the data against its forwarded
  clock at slow; the link table of top run 2, without them, passed;
- utilization: 50.2% at synthesis (plan 50% +/- 1), 53.0% placed at the end; channels 25 um; the
  partitions stand 39.84 um behind the west core edge, in the port strip. The check expected
  them flush with the edge until now, and was brought to the specification's port strip (it fails
  on the second pass's layout, which has none).

Random starts
-------------

Top run 3's final netlist failed every gate-level test from random start 2 with "gap inside
replayed IU 456f03e7", and passed from the others. The same binaries that sign-off built for that
run were then run by hand on the `registers` test from random starts 2 to 41
(`+verilator+rand+reset+2 +verilator+seed+N`):

.. list-table::
   :header-rows: 1

   * - Model
     - Starts that fail
   * - RTL (the bench build of sign-off's `bench` group)
     - 15, 20, 29, 33
   * - synthesized netlist (the same for the fifth and sixth passes)
     - 22, 25, 37
   * - fifth pass's final netlist
     - 2, 10, 28, 38

Each fails on the replay stream ("gap inside replayed IU", once "replay tag ... marked last"
first). Since the RTL fails too, the cause lies in the RTL or the bench, not in the layout. Three
changes, each tried in a scratch copy on the failing RTL starts, did not remove it: a reset on the
replay engine's completion-count synchronizer (`done_sync1`, `done_sync2`), zeroed SRAM
contents, and initial values on the bench's own counters and flags. The cause is not yet found.
Sign-off's gate-level runs use starts 1 to 3 and all ones, so a netlist passes or fails them by
which of its registers a start happens to set.

The cause lay in the bench. At power-up the hclk reset controller's request synchronizer and its
`up` flop, and the replay FIFO's pointers, have no reset by design, so for the first two or three
`hclk` edges `rpl_valid`, `rpl_last` and `rpl_data` carry their power-up state while `hresetn` is
still low. The interface specification lets `rpl_valid` follow the `hclk` domain only from the
fourth edge, but the device model took those words into its scoreboard: a stray tag marked last,
or a stray open IU that made every later idle cycle a gap. Seed 15 on the RTL:

.. list-table::
   :header-rows: 1

   * - hclk edge
     - hresetn
     - rpl_valid
     - rpl_last
     - rpl_data
     - model's open IU
   * - 2
     - 0
     - 1
     - 1
     - 8a2575ca
     - no
   * - 3
     - 0
     - 1
     - 1
     - 830a514f
     - yes
   * - 4
     - 0
     - 0
     - 1
     - 830a514f
     - no

Setting the request synchronizer and `up` at time zero, or `rpl_valid` and the FIFO pointers,
made every start pass, while `rpl_valid` alone or `up` alone did not. The device model now takes
replay words only after the first release of `hresetn`; the registers test then passes from all 40
starts (2 to 41), and a word forced onto `rpl_*` after the release still fails the run.

A sweep of every test from starts 2 to 41 then found three failures that do not depend on the
start, each a bench fault, and one fault in the RTL:

- ordering, seeds 11 and 30: the port puts the logical path's IDs into a frame's header as it
  starts, but the scoreboard counted its 3 us margin from the EOF, so a long read-data frame that
  started before the path was learned was flagged. The margin now counts from the SOF.
- reset_min, seed 16: a status that `hresetn` cuts after its header is completed with zero words
  and sent (interface specification, return stream), while the model expected the first copy's
  whole payload. It now expects zeros after the words it had sent.
- reset_host, seeds 104, 133, 141, 200, 257 and 268 of 1 to 300: the board's `core_up`, 300 ns
  after the core reset pin's release, deleted every expected return, including one that the device
  had sent again inside those 300 ns. It now deletes only returns accepted before the release.
- reset_min, seed 119, with the stricter status check: the transmit framer never clears its status
  buffer when a status header arrives, so a status cut after one word goes out as
  `040d257a 00000000 0ac23d51 0b4f183f`, the last two words from the port's previous status. This
  is an RTL fault in the partition (`tx_framer`); clearing the buffer on each status header
  passes seeds 16, 59 and 119 and every test from seeds 1 to 3 in a scratch build. The partition's
  RTL is frozen and signed off, and the change needs a partition rebuild; it is listed as open.

Top runs 4 and 5
----------------

Top run 4 is `signoff run signoff/csa_top.toml -j 8 --record` on the sixth pass (commit
a3257ff's flow). Its power and IR checks stopped on "the parasitics do not fit the layout
(instance rx_data0\[0\]_link0:A not found)", and parasitics found 640 nets without them: the tree
stage named the link cells and nets after their ports with the bus index in brackets, which the
SPEF escapes. The shift constraints cut the hold of the 80 rx_data inputs (constrained,
port_hold), since `all_registers -clock core_clk` returns the partitions too, and timed the hclk
chains' scan outputs from core_clk's mean arrival (-0.319 ns of output hold on scan_out[31]).

The ECO stage now renames the link cells and nets before its extraction, and the shift
constraints leave the partitions out of the receive-clock exception and time each scan output
from its chain's clock. The ECO and final stages were run again on the sixth pass's routed
database (the routes differ from run 4's only by the router's choices; setup and internal hold
agree with run 4's within 1 ps, while the link ports differ, since run 4 had no parasitics on
them), and top run 5 ran every group but DRC on it
(`--only` with every other group, -j 7), for time:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  power        8 of 8 items passed        95.98 mW on test=workload at typical
   FAIL  ir           2 of 4 items passed        VDD 0.182 %, VSS 0.505 % (limit 1.5); the rest are stale rows
   PASS  constrained  19 of 19 items passed
   FAIL  slack        31 of 46 items passed      setup -2.1906 ns, u_stage.read_bank[1] to u_stage.u_bank4.u_sram.write
   FAIL  gatesim      22 of 30 items passed      every run passes; the 8 failures are stale rows
   PASS  lvs          12 of 12 items passed
   SIGNOFF FAIL csa_top (not signed off): 23 passed; failed: gatesim, ir, slack, clocks, electrical; open: antenna

Every run of the bench passes on both netlists from starts 1 to 3 and all ones, so the `hclk`
clock gates were the whole cause of the earlier gate-level failures. Static drop fell from 3.14%
to 0.18% (VDD) and from 2.54% to 0.50% (VSS) with the rail stacks of the third pass. The port
buffers, the receive data's hold in shift, recovery and the earlier port skews pass. What
remains open is in signoff/pending: setup (-2.191 ns on 46 endpoints), the TX bits' window at
slow (output hold -0.175 ns and setup -0.087 ns, which the transmit delay cells of this pass
moved; make link_table agrees), one scan connection's hold (-0.127 ns at fast), `core_clk` port
skew (0.760 ns) and clock slew at 12 pins, 148 slew and 89 capacitance misses at slow, and 202
antenna nets.

Run 4 ended after 2 h 47 min with its DRC:

.. code-block:: text

   FAIL  drc          3 of 11 items passed, 10039 s
           fail rule/M2.b: 3 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (3239.14, 1081.08) in csa_top, ...
           fail rule/M3.d: 6 of 'Min. Metal3 area (µm²) = 0.144' at (0.31, 3051.30) in csa_top, ...
           (M3.b, M4.b and V1.b to V4.b at the same three places as M2.b)
   SIGNOFF FAIL csa_top (not signed off): 20 passed; failed: gatesim, power, ir, drc, parasitics, slack, clocks, electrical, constrained; open: antenna

The three spacing places lie on one TopMetal1 strap (x 3240.16 um) where it crosses VSS rails in
the two pin channels: the rail stack that the route stage adds under each TopMetal1 crossing
stands 0.115 um from the via array that pdngen placed where the same rail meets its Metal5 strap,
and the flow skips a stack only where one has the same centre. The six area shapes are link pins
on the west edge (for example rx_data0[7] and tx_data0[6]), which the floor plan draws 0.4 by
0.2 um, 0.08 um2 against the minimum of 0.144. Both need a rebuild from the floor plan or the route
stage, and are listed in signoff/pending. The second pass, without rail stacks and with its link
pins on the partition pins, passed DRC in top run 2.

Seventh pass
------------

The seventh pass is rebuilt from the floor plan with the fixes that top runs 4 and 5 called for:

- each link pin is at least 0.8 um long (the Metal3 minimum area, which six pins of 0.4 um missed);
- a rail stack is left out where any Metal1 to Metal5 via of its rail comes within 0.5 um of it
  (1,007 VSS stacks where there were 1,011);
- the TX data and forwarded clocks pass a `sg13g2_buf_2` and a `sg13g2_buf_4` only. Every cell that
  the data and the clock pass apart costs the window 10% of its delay at slow under 5% OCV, and the
  sixth pass's 1.1 ns of delay cells cost 0.11 ns;
- the TX outputs' shift hold comes from the tree lead instead: the partition pins are padded to a
  lead of 0.39 ns at slow over the top's registers, with `sg13g2_buf_1` cells. The first tree of
  this pass used delay cells, which keep 0.27 of their slow delay at fast while the tree's buffers
  keep about half, and left the shift hold at fast at -0.11 ns; with buffers it read -0.04 ns at the
  tree;
- register leaves whose sinks span more than 600 um are cut by location (9 nets);
- the wire values are fitted again from top run 5, with TopMetal1 (0.159 fF/um against the LEF's
  0.11); Metal2 rose from 0.146 to 0.181 fF/um;
- the ECO stage repairs on its new global route too, with repair_design (20% margins), setup (0.3
  ns margin) and hold (0.1 ns), before its detailed route. On the sixth pass that route was never
  repaired and kept 236 slew misses of up to 5.4 ns, through which the worst paths ran;
- one diode round after the ECO's detailed route. On the sixth pass's ECO database it took the
  antenna nets from 202 to 4 in 25 minutes, with no loss of setup or hold.

.. list-table::
   :header-rows: 1

   * - Step (slow corner)
     - Sixth pass
     - Seventh pass
   * - placement
     - -1.425 ns, hold -0.705 ns
     - -2.500 ns, hold -0.706 ns
   * - tree, after repair
     - +0.058 ns, hold +0.077 ns
     - +0.077 ns, hold +0.080 ns (1,878 hold buffers)
   * - global route, after repair
     - +0.098 ns, hold +0.080 ns
     - -3.305 ns (TNS -8.9 ns), hold +0.065 ns
   * - detailed route, extracted
     - -1.205 ns, hold -0.064 ns, 383 antenna nets
     - -5.495 ns (TNS -136.1 ns), hold -0.124 ns, 362 antenna nets
   * - ECO's new global route, before and after its repair
     - -1.071 ns (not repaired)
     - -0.575 ns, then +0.296 ns with 291 + 13 buffers and 188 hold buffers; -0.940 ns after the
       incremental route
   * - ECO's detailed route and diode round
     - 0 violations, 204 antenna nets
     - 0 violations; 204 antenna nets, then 13 after 502 diodes
   * - final, extracted (flow's report)
     - -2.446 ns (TNS -43.1 ns), hold -0.127 ns
     - -1.562 ns (TNS -20.0 ns), hold +0.050 ns

The route stage's worst paths run from the upper pin channel to the lower one: `_40616_`, an
`sg13g2_a22oi_1` at (2110, 1992) um, drives 0.77 pF to an `sg13g2_o21ai_1` at (2099, 1138) um,
854 um away, and took 6.7 ns. The ECO's repairs buffer them. Its worst path after the ECO,
`u_stage.read_bank[2]` to `u_stage.u_bank0.u_sram.wdata[28]`, starts at a register clocked at
3.79 ns and ends at one clocked at 2.80 ns: the replay engine's registers sit behind two clock
gates and the tree builder does not balance gated branches, so the path gives 1 ns to skew. The
flat `core_clk` skew (2.065 ns at slow) is the same fault, and the next pass must balance the gated
branches against the free ones.

The project's own checks on this pass (runs/flat_timing.txt, runs/csa_top.link_table.csv):

- flat timing: setup -1.562 ns and hold +0.023 ns at slow in func; `core_clk` insertion 4.205 ns
  with 2.065 ns of skew at slow and 0.861 ns at fast (limit 0.8); shift hold +0.170 ns at slow and
  -0.024 ns at fast (one endpoint); `rx_clkN` insertion 1.477 ns with 0.370 ns of skew; RX spread
  0.102 to 0.140 ns;
- link table: passes at both corners (TX setup +0.168 ns and hold +0.023 ns at slow), where the
  sixth pass failed 50 TX bits at slow;
- utilization: 50.2% at synthesis, 53.1% placed; channels 25 um.


Top runs 6 and 7
----------------

Top run 6 is `signoff run signoff/csa_top.toml -j 8 --record` on the seventh pass (flow of commit
85258bf). It ran against the pending list of the sixth pass, so its stale rows show as failures
of their own; the figures are these:

.. code-block:: text

   PASS  equiv, crossings, grid, placement, parasitics, bench, exceptions, constrained, sdc,
         power, coverage, macros, routing, gatesim (22 of 22), lvs, rtl, ir, mutants
   OPEN  antenna      13 nets break an antenna rule: ... _15405_ on Metal4 at _21475_/B (ratio 343.10)
   FAIL  electrical   slew/func/slow: 15 pins over; worst _35256_/B 3.815 ns
                      capacitance/func/slow: 32 pins over; worst fanout22746/X 584.9 fF
   FAIL  slack        setup/func/slow: -1.2584 ns, u_stage.read_bank[2] to u_stage.u_bank0.u_sram.wdata[28]
                      output_hold/func/slow: -0.03169 ns, u_port2/tx_data[11] to tx_data2[11]
                      output_hold/shift/fast: -0.10166 ns, u_port3/scan_out[7] to scan_out[38]
   FAIL  clocks       port_skew/func/slow/core_clk: 0.78425 ns; slew/typ: 724.14 ps at u_stage.done_blocks[8]
   PASS  drc          every rule (8,764 s); the rows of top run 4 are stale
   SIGNOFF FAIL csa_top (not signed off): 25 passed; failed: drc, slack, clocks, electrical; open: antenna

Against top run 5, setup went from -2.191 to -1.258 ns (46 to 28 endpoints), every internal hold
miss is gone, the TX outputs' hold at slow went from -0.175 to -0.032 ns and their setup misses
are gone, the slew misses at slow fell from 148 to 15 pins and the capacitance misses from 89 to
32, and the antenna nets from 202 to 13. Static drop is 0.26% (VDD) and 0.20% (VSS) at 95.41 mW.
DRC passes every rule: the link pins of 0.8 um and the rail stacks kept clear of pdngen's vias
mended the eight rules of top run 4, and its drc group fails only on those stale rows.

The new shift miss is a receive chain: its scan output is launched at `u_port3/rx_clk` and was
timed against core_clk's mean arrival, which this pass's tree moved 0.2 ns later at fast. The
shift constraints now count a receive chain's scan output from its receive clock, as the hclk
chains count from hclk, and top run 7 (`--only slack`, commit 68bad7b) passes every shift item;
only setup and the TX output hold at slow remain in the slack group.

The clock slew miss is a leaf that the tree stage's cut did not mend: the cut groups a wide leaf's
registers by count in x order, and left `u_stage.done_blocks[8]` at 2587 um on one buffer with two
registers at 1781 um. The port skew is the gated branches again, as in the setup path above.

Two bench changes came after top run 6 and were run at RTL only, in a fresh clone
(`signoff run signoff/csa_top.toml --only lock,design,bench,coverage,mutants`): the board's
`core_up` keeps the returns accepted after a core reset's release (reset_host then passes from
seeds 1 to 300, against 294), and the status test holds two frames of port 3 staged while more
returns arrive. The first change let the mutant `ret_stage.v:119` ('!consume' stuck at 0, the
head register's spare word never loaded) survive, since reset_host had caught it only through the
old deletion, and the mutation run fell to 25 of 30; with the second it is caught by the status
test and the run passes, 26 of 30 and 17 of 20. The gate-level runs were not repeated with the
new bench.



Eighth pass (under way)
-----------------------

The eighth pass starts again from the seventh pass's routed database (its route stage is
unchanged) and changes the ECO stage only. Its steps stand behind `eco_clock_balance` in the ECO
section of flow/csa_top.cfg.tcl, which stays 0 until they give a routed database; with it 0 the
ECO is the seventh pass's: rebuilt so from the seventh pass's routed database (commit 47acf81),
the ECO stage's log matched the seventh pass's line for line, run times aside, and so did its
antenna report. The steps:

- the clock balance (flow/csa_top.balance.tcl), ahead of the repair on the extraction. On the
  flow's extraction of the routed database the top's 6,230 registers spread from 1.881 to
  3.821 ns at slow (p5 2.054, p95 3.379, mean 2.819 ns): the 1,382 free registers sat at a mean
  of 2.269 ns, each clock gate's group a gate and a subtree later, and the replay engine's
  second-level groups up to 3.744 ns. The balance moved 115 late gates to earlier nets of the
  free tree by buffered wires, cut 5 register leaves at their widest gaps, gave the early
  registers of 437 leaves shared with gates a buffer of their own, and padded the early branches
  with 4,017 `sg13g2_buf_1` cells (one pad adds 0.061 ns there, its net having no wire yet). The
  registers then read 2.533 to 3.383 ns (p5 2.755, p95 3.203, mean 2.944 ns) on the same
  extraction;
- the TX data's last link buffer steps down from `sg13g2_buf_4` to `sg13g2_buf_1`. On top run 6's
  layout with sign-off's parasitics, one corner a session (the tool's own constraints and
  derates, the link cells swapped in place), hold at slow went from -0.032 to +0.009 ns and setup
  to +0.070, +0.056 and +0.054 ns at slow, typical and fast (from +0.104, +0.078 and +0.065 ns).
  Both link buffers at `sg13g2_buf_1` read -0.001 ns of hold at slow; a `sg13g2_buf_4` ahead of
  the weak driver +0.013 ns of hold but +0.034 ns of setup;
- the repair on the new global route in two rounds, each followed by a full global route (under
  five minutes here);
- a legalization that frees the held cells when a new cell finds no site.

What the tries found, in order:

- Measured on placement estimates, the balance left the resizer refusing the ECO's next repair
  (EST-0104, inconsistent parasitics state), twice: once `estimate_parasitics` has run in the
  session, the netlist edits after it leave the estimator's invalid-net set filled. The balance
  now measures on the extraction alone, where the new nets count their pins only.
- A second pass of moves and pads left the spread as it was (2.562 to 3.391 ns against 2.533 to
  3.383 ns) for 300 more padded branches, and was dropped.
- With the balance after the repair on the extraction, the repair on the new global route changed
  about 3,000 cells; four of its buffers found no site among the pads (DPL-0036), and on the next
  try the incremental global route of the changed nets was still in FastRoute's maze routing
  after 50 minutes.
- With the balance ahead of the repair on the extraction, that repair took setup from -2.272 to
  -1.988 ns (6 endpoints, `rr_rdata[39]`, the route stage's path across the bank block) and hold
  from 1,187 endpoints to +0.080 ns with 1,151 hold buffers. The new global route then read
  -2.918 ns of setup and -1.019 ns of hold. The first round's hold repair, which routes each
  hold buffer's nets as it goes, ran for about 40 minutes and inserted 13 hold buffers; the round
  changed 2,451 cells, 10 of which found no site with the other cells held (DPL-0036). Legalized
  with every cell free (largest move 66.2 um), the full global route after it ended with 8
  overflows on Metal3 to Metal5 and stopped the stage (GRT-0116), with 6.92 m of wire against
  6.02 m on the ECO's first global route. On the
  try before, the worst setup endpoint on the new route was `u_stage.u_bank6.u_sram.wdata[1]`
  (-3.527 ns before the repair, -0.247 ns after it); its path was not read. A likely cause, not
  yet checked, is that the balance padded the free registers that launch such paths later by up
  to 0.55 ns, where the old tree's skew had given them time.

Next: build the balance into the tree stage, where the route and every repair see it from the
start and the pads can be fewer; repair hold at the global route without an incremental route
behind each buffer; let the rounds' global routes end with a few overflows for the detailed
router to settle (`-allow_congestion`); and look at the bank write paths once their launch
registers are no longer early.
