# Jessore-CSA

Jessore-CSA is the four-port FICON channel speed adapter of a mainframe-channel emulator chip. It
lets a slow firmware device model serve four 1GFC links: each hardened port partition (`csa_port`)
captures, decodes and checks its link's frames and answers command response, channel end and
status accept locally, and the top level (`csa_top`) stages the IUs in eight SRAM banks, queues them
per device and replays them on a 32-bit stream, taking status and read data back on another. The
target is IHP SG13G2 at 106.25 MHz, with our own Yosys and OpenROAD Tcl flow driven by make.

![Routed partition, partition run 12](runs/csa_port.final.png)

The RTL was repaired after the last sign-off in eleven places, each with a directed test in the
bench that fails before its mend (runs/rtl_repairs.rst): receive credit, the replay completion
count and the reset controllers with a stopped or late peer clock, return data across `hresetn`,
the return FIFOs after a power-up with `hclk` stopped, the IDs of a transmitted frame, word sync
after three commas and after a stray comma, and the AHB slave's reset, its wait states after
`hresetn` and its `hclk` registers with `core_clk` stopped. The partition was laid out again on it
in one build folder with `make`, stage by stage; the top's rebuild did not finish.

- The partition gives SIGNOFF PASS in partition run 12 (setup +0.0127 ns, hold +0.0163 ns,
  16.11 mW, IR 0.12% on VDD and 0.09% on VSS, mutants 26 of 30 and 19 of 20). Partition run 11,
  the first on the aligner's repair, failed IR (1.83% on VSS at a rail fed by one via array) and
  mutants (25 of 30); the partition's route stage now adds the top's rail stacks, and the bench got
  a test that the surviving mutant fails (runs/csa_port.route.rst, Runs 11 and 12).
- The top is not signed off on the final RTL. Its last sign-off is top run 19 (SIGNOFF FAIL, 25
  checks pass, DRC and LVS among them), on the RTL before the return FIFOs' and the aligner's
  repairs and on partition run 10. The rebuild on the final RTL and on partition run 12 carries the
  flow changes that top run 19's failures called for: the partition's hand-off LEF from the floor
  plan on, scan chain ends near the mean clock arrival from the tree stage, a capacitance margin
  for double-strength drivers, and late clock branches for port registers (runs/csa_top.route.rst,
  Sixteenth pass). Its ECO stage failed three times in the global route after its repair on the
  new global route (two incremental routes stalled, and a full route ended congested), whose 1,708 changes include 248 hold buffers that the new partition's views
  call for; that repair is now off. The rebuild was then stopped in its fourth routed pass, with
  setup not converging (-4.8 ns at that pass's input) behind two upper clock nets that the ECO's
  full route had detoured (0.85 and 1.22 ns), so the top has no layout on the final RTL.
  On the rebuild's synthesized netlist sign-off's gate simulation passes all twelve runs from
  three random starts and all ones (`reset_stopped` had failed from one on top run 19's), and on
  the final RTL the top's bench, coverage (99.41% lines, 99.50% branches) and mutants (27 of 30,
  18 of 20) pass.

Open items stand in signoff/pending and in the targets below. Figures from partition runs before
run 11 and top runs up to 19 are of layouts on the RTL before the last two repairs, and are marked
so where they still stand.

![Top run 19's layout, on the RTL before the last two repairs](runs/csa_top.final.png)

The RTL is frozen at commit 6d69059 (see RTL freeze below).

## Targets

Figures name the run that made them (run records in runs/). Open targets are marked open.
"Partition run 3" is `signoff run signoff/csa_port.toml --record` on the partition rebuilt after
the `LR_TX` fix, and "partition run 4" the same command on the same layout with the later test;
the two runs recorded the same figures. "Top run 1" and "top run 2" are whole `signoff run signoff/csa_top.toml` runs on
the top's second routing pass without diode rounds; run 2 is the first to finish DRC. "Top run 4"
is the whole run on the sixth pass, and "top run 5" every group but DRC on the sixth pass with
its link cells renamed and the shift constraints corrected. "Top run 6" is the whole run on the
seventh pass, and "top run 7" its slack group again after the shift constraints' receive-chain
change. "Top run 8" is the whole run on the ninth pass, on the partition from before the framer's
status fix, "partition run 6" the whole run on the partition rebuilt with that fix, and "top run
9" every group but DRC, bench, coverage and mutants on the top rebuilt on it; those three ran on
the same commit in a run of their own. "Top run 10" is the same groups on that top with the tenth
pass's routed repair, with LVS in a run of its own and a DRC run stopped unfinished, on the
same layout. "Top run 11" to "top run 14" are whole runs with `--record` on that top with the
eleventh pass's routed repair in two, three, four and five passes, and "top run 15" and "top run
16" whole runs with `--record` with the twelfth pass's in eight and nine (runs/csa_top.route.rst,
runs/csa_port.route.rst). "Partition run 7" and "top run 17" are the whole runs with `--record`
that `make signoff` made on a clean checkout at commit c8ddf24, on the rebuilt layouts, and "top
run 18" the whole run with `--record` in the same build folder after `make` redid the late clock
branches and the final stage at commit 3456487. "Partition run 8" to "partition run 10" are runs on the
partition rebuilt on the repaired RTL, of which runs 8 and 9 were stopped once their timing
groups had failed and run 10 is whole with `--record`; "top run 19" is the whole run with
`--record` on the top rebuilt on it. "Partition run 11" and "partition run 12" are whole runs
with `--record` on the partition rebuilt for the aligner's repair, run 12 after the rail stacks.
Every figure from a run before partition run 11 or from top run 19 and earlier is of a layout on
the RTL before the last two repairs.

| Target | Requirement | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Replay throughput | 1000 words per 1000 `hclk` | 1000.0 | bench `test=workload`, partition run 12 | met in RTL simulation |
| Status latency | at most 189.416 ns | 160.28 ns | bench, partition run 12 (`bench_status_latency_ns`) | met in RTL simulation |
| Partition size | 15,000 cells (estimate) | 13,329 synthesized cells | partition run 12 | met |
| Top size | 17,000 cells (estimate) | 28,408 synthesized cells on the final RTL (28,396 on top run 19's; 23,714 without buffers at 32 queues on commit a70c14f's RTL, runs/synthesis.rst) | make synth | open |
| Setup and hold, partition, both modes, three corners | no negative slack, 5% OCV | setup +0.0127 ns, hold +0.0163 ns | partition run 12 | met |
| TX window (forwarded-clock delay) | inside the window at both corners | sign-off's TX output setup and hold met at every corner; the link table passes at both corners, hold at slow +0.017 ns (`tx_data[2]`) and setup at fast +0.008 ns (`tx_data[9]`) at worst (-0.003 ns hold on partition run 10's layout) | partition run 12; make link_table on its layout (runs/csa_port.link_table.csv) | met |
| Slew, capacitance, fanout, partition | Liberty limits | no pin over | partition run 12 | met |
| Gate-level simulation, partition | every run from random starts | 24 of 24 from seeds 1 to 3 and all ones | partition run 12 | met |
| `core_clk` in the partition | at most 1.5 ns | port registers' mean 1.492 ns at slow, port skew 0.227 ns | partition run 12 | met |
| `core_clk` flat insertion 5.1 ns, skew 0.8 ns | flat | 4.491 ns insertion, 2.509 ns skew at slow, 1.068 ns at fast on the flow's extraction of top run 19's layout; 4.383 ns, 2.500 ns and 1.254 ns on sign-off's extraction of top run 18's (the gated branches, and the branches below the tree's upper nets that route round the bank block and the partitions) | make flat_timing on top run 19's layout (runs/flat_timing.txt) | open (skew); balanced in the ECO (eighth pass), in the tree stage and on the global route (tenth pass) without a better routed result; two upper nets mended by the late clock branches (fourteenth pass) |
| `rx_clk` flat insertion 2.7 ns, skew 0.5 ns | flat | 1.989 ns insertion, 0.583 ns skew at slow, 504 registers each (1.528 ns and 0.426 ns with 499 on top run 18's layout) | make flat_timing on top run 19's layout | open (skew) |
| RX data-minus-clock spread | 0.6 ns per port | 0.232 ns at slow at worst (port 1) | make flat_timing on top run 19's layout | met |
| TX window at the top | every bit inside at both corners | link table passes at both corners; sign-off's output hold misses at `tx_data1[0]` by 0.0007 ns at slow | make link_table on top run 19's layout (runs/csa_top.link_table.csv); top run 19 | open (sign-off's output hold) |
| Static IR drop | 1.5% per level | partition 0.12% (VDD), 0.09% (VSS) at 16.11 mW; top 0.15% (VDD), 0.31% (VSS) on top run 19's layout | partition run 12, top run 19 | met |
| DRC and LVS | clean | pass at both levels; at the top with the kit's main rules, as a release applies them over 10,000 cells (the extra rules are not run there; see Known weaknesses), on top run 19's layout | partition run 12, top run 19 | met at the partition; the top on the final RTL not yet run |
| Routing, top | no overflow, no violations | overflow 0 and no detailed-routing violation left in the route stage, the ECO and each routed pass; sign-off's routing check passes | top run 19 | met |
| Antennas, top | none | no net over the ratio | top run 19 | met |
| Antennas, each layer counting only the drivers joined up to it | none | partition 1 gate (206.9 and 204.5) on partition run 12's GDS; top 11 gates on top run 19's GDS (276.7 at worst), 15 on top runs 17 and 18 (799.6 at worst, at a partition input) | make antenna_strict | open |
| Setup and hold, top | no negative slack | setup +0.040 ns at worst; hold -0.0007 ns at `tx_data1[0]` (output hold at slow, 1 of 190 endpoints); on top run 18's layout, the RTL before the repairs, +0.037 and +0.034 ns | top run 19 | open (output hold) |
| Clock slew, top | 150 ps at typical | 107.2 ps at worst | top run 19 | met |
| `core_clk` port skew, top | 0.5 ns in func, 1.2 ns in shift | func 0.591 ns at 5 of 26 port registers, shift 1.326 ns at 4 of 3,969 (1.188 ns in shift in top run 18) | top run 19 | open |
| Flat setup and hold | no negative slack | setup +0.072 ns, hold +0.064 ns at slow and +0.022 ns at fast on the flow's extraction of top run 19's layout (sign-off's extraction not read); -0.141 and -0.003 ns on sign-off's extraction of top run 18's | make flat_timing on top run 19's layout (runs/flat_timing.txt) | met on the flow's extraction; sign-off's not read |
| Gate-level simulation, top | every run from random starts | on the final RTL's synthesized netlist all twelve runs pass from seeds 1 to 3 and all ones; the final netlist on the final RTL not yet run (top run 19's fails `reset_stopped` from seed 3) | `signoff run signoff/csa_top.toml --only gatesim` on the rebuild's netlist; top run 19 | open (final netlist) |
| Crossings, top | every crossing listed | 14 of 14 entries, 2,449 crossings | top run 19 | met |
| Mutants caught | 85% of 30, 70% of 20 in control logic | partition 26 of 30 and 19 of 20; top 27 of 30 and 18 of 20 on the final RTL | partition run 12; `signoff run signoff/csa_top.toml --only lock,design,bench,coverage,mutants` | met |
| Coverage | 90% of lines and branches | partition 99.52% lines, 99.65% branches; top bench 99.41% lines, 99.50% branches | partition run 12; the same top run on the final RTL | met |
| Utilization | 54% partition, 50% top, at synthesis | partition 54.9%, top 50.2% | make utilization on partition run 12's and top run 19's layouts | met |

## Known weaknesses

These were found by unit benches, the models or reading, and are not yet covered by a fix or a
test that fails on them.

- The top's clock tree leaves the gated branches (staging and replay) up to 1 ns later than the free
  registers, and the branches below its upper nets later still: those nets route round the bank
  block and the partitions (one 836 um span took 1,587 um of wire), and two identical global routes
  moved single registers by up to 1.15 ns. This sets the flat skew, the worst setup path's launch
  and the TX outputs' hold in shift. The clock balance in the ECO (eighth pass), in the tree stage
  on placement estimates and on the global route (tenth pass) gave no better routed database; the
  routed repair pads only the early port registers and sets the partitions' clock pins against
  the top's mean. The next attempt is a trunk of its own in the channels and over the blocked
  areas on TopMetal1 and Metal5, routed ahead of the signal nets and held. Setup and hold are met
  only after nine passes of repair on the routed database, which pad 83 register pairs whose
  capture clock comes over 0.5 ns after the launch (top run 16).
- The tree stage cuts a wide register leaf into groups of equal count, not at the gaps between
  its sinks, and leaves some registers and clock gates on its trunk nets, up to 1,446 um from their
  buffer. The routed repair mends both afterwards: it cuts leaves wider than 600 um at their gaps,
  and its sixth pass puts each clock pin over 0.15 ns of slew at slow behind a buffer while the
  trunk net keeps its wire (108 ps at worst at typical in top run 16, 458 ps in top run 14). The
  registers behind those 27 buffers come a buffer later, which the same pass's hold steps met.
- Partition run 12 and the top's rebuild come from one build folder in which `make` built every stage from
  the committed files. The partition's route stage and those after it were redone for the rail
  stacks; the top's first rebuild was stopped in its ECO stage for the partition's change, and
  its ECO stage was stopped twice more and redone after the changes recorded in
  runs/csa_top.route.rst (Sixteenth pass). A whole `make signoff` from a clean checkout has not
  been run on the repaired RTL, and whether one gives the same layouts has not been checked.
- The late clock branches mended the two upper clock nets behind the late registers of top run 17
  and leave the rest of the tree's detours. Scan chain ends behind two clock gates sit 0.5 to
  0.6 ns after the mean, and the tree stage now swaps a chain end that far from the mean with a
  nearer register of its chain, on placement estimates. On top run 19's layout the late registers
  of the shift port skew sat below two clock gates' trees and their reach buffers, and sizing those
  buffers gained 0.06 ns there. The bank branch's pads are single-strength buffers in the clock
  path, about 0.1 ns a step, and their setup give (0.18 ns) was set on top run 18's layout.
- The route and ECO stages' own detailed routes don't cut their guides, unlike the routed repair,
  and can stall in the guide-tiles flow as the rebuild's third routed pass did.
- The final stage copies each mode's constraints into the hand-off views, but only the functional
  constraints are among its stage inputs, so a change to the shift constraints alone does not redo
  that copy.
- The routed repair judges its changes on the extraction of the routed database, where a new
  net has no wire until it is routed, so its repair sizes and does not buffer; a gate that no size
  mends gets a buffer beside its output by rule, and SRAM outputs over 57.6 fF a buffer at the pin.
  Each pass's route takes some nets that it did not change onto longer routes, which the next
  pass mends as far as it can and its own route can repeat: the first pass took `_14589_` from
  0.243 to 0.661 pF, which the fourth pass put behind a buffer. Each pass is judged on the flow's
  extraction, which read register setup 0.362 ns worse than sign-off's on top run 16's layout.
- The routed repair runs no diode round after a pass's own route. Each pass puts diodes on its
  input database's antenna pins ahead of its route instead, so the antenna nets of the last pass's
  own changes would stay: 6 after the fourth pass (top run 13), 22 after the sixth and one after
  the eighth (top run 15), none in top runs 16 and 17. The diode rounds had stalled in the
  detailed router's guide-tiles flow, which long guides now avoid (routed_guide_piece), but no
  round has been run since.
- Sign-off's antenna check passes gates that a driver joins only through a higher metal. The strict
  check finds 11 such gates over the ratio on top run 16's GDS: six partition input buffers whose
  nets hold and repair buffers redrive after the route stage's diodes, two SRAM input gates whose
  macro metal alone gives 173 and 248, and three top cells at 200.1 to 200.7. A diode put back
  beside each partition pin at the top (142 on the rebuild, in a trial pass) took the rebuild from
  15 such gates to 13, the worst three unchanged at up to 799.6, so the diode belongs inside the
  partition at its input buffer.
- The flat timing reads the flow's own extraction (the hand-off views' SPEF) unless TOP_VIEWS and
  PORT_VIEWS point it elsewhere. That extraction read register setup about 0.35 ns worse than
  sign-off's at slow: on top run 16's layout flat setup reads -0.024 ns on it and +0.104 ns on
  sign-off's, on a path whose launch clock comes 1.56 ns after its capture clock (the tree's skew
  above). Flat hold at fast on sign-off's extraction is +0.009 ns.
- The top's DRC runs the kit's main rules only, as a release applies them over 10,000 cells
  (`decks.extra_rules = false`): the extra decks, which run flat on a layout that now holds the
  partitions' and SRAMs' own layouts, took hours (the latch-up deck over 52 minutes alone on a
  quiet machine against 1,278 s in top run 2). Top run 8, on the earlier partition, is the last
  top run with the extra rules, which passed; in top run 10's stopped run extra1 and extra2 had
  passed.
- Credit bounds the frames that hold receive-buffer space to three, but not their words: three
  maximum frames hold 1,578 words and the buffer 1,024. A frame can still be dropped for lack of
  room while the frames ahead of it wait undecided, as they do when the reply queue is full behind
  a channel that returns no R_RDY (the `ordering` run checks one such drop).
- The framer needs the first read-data word within about 30 core cycles of its request and then
  one word per four cycles on average. The top meets this in every bench run, but no check holds
  it under the worst bank load.
- The port counts LRR as sent once it has asked for it for eight cycles, rather than from the
  transmitter.
- The replay engine synchronizes its completion count with two registers of its own rather than
  `sync_2ff`.
- A status that an `hresetn` cuts after its header was accepted is sent padded with zero words.
- The reset controllers' state flops have no reset. They rely on every power-up value leading to
  HOLD, which holds for the RTL's encoding only, so the state is kept out of FSM recoding.
- The TX outputs' hold at slow is met by a weaker last data buffer, set in the routed repair, with
  a few picoseconds either way between the window's two ends. In shift they are timed against the
  top's mean arrival, which the routed repair sets against the partitions' clock pins on the
  extraction (met in top runs 11 to 16; -0.173 ns at fast in top run 10).
- The TX window at the partition pin leaves a few tens of picoseconds once 5% derate falls on both
  arcs. The forwarded clock's delay cell and the sizes of late data flops are set by the ECO
  stage on extracted arcs, and a rebuild that moves the TX cluster can need the ECO's choice
  looked at again: the rebuild after the framer's fix missed hold by 0.313 ns until the divider's
  far scan successor was put behind a buffer. On partition run 10's layout the link table missed
  hold at slow by 0.003 ns at `tx_data[14]`, for a reason not found; on partition run 12's it
  passes with +0.017 ns of hold at slow and +0.008 ns of setup at fast.
- The partition's ECO holds signal nets to 0.18 pF and SRAM inputs to 0.535 ns because sign-off's
  extraction read a 1.4 mm net at 1.7 times the flow's. The cause of that difference was not
  looked into.
- Partition run 12's views ask the top for up to 0.28 ns more hold at some inputs than partition
  run 10's (reg_valid 0.365 ns at fast), which the top pads: its ECO's repair on the global route
  added 248 hold buffers. The ECO's incremental global route of such a repair had stalled in its
  iterations against overflow, and now stops after five of them and leaves any overflow to the
  detailed route. Why the partition's input paths got shorter was not looked into.
- If both ends ever sit in LRR_TX sending LRR, neither leaves it (found by reading, not simulated).
- A reset pin that falls again within about three cycles of its domain coming up can leave DRAIN
  on the acknowledge still held from the reset before, so the domain resets before its peers
  have closed (found by reading `reset_ctrl`, not simulated).
- Before word sync the aligner checks only the comma character of the word that gives its
  offset, so a code violation in that word's other characters goes unseen. A hand-made mutant
  that lets CHECK look at commas in its first settle cycle passes every bench run: it matters
  only when a new offset lies exactly 10 bits before the old one, which no run produces.
- The bench's frame scoreboard takes only two resent copies of a return into one sent frame, so
  a long return cut by three or more `hresetn` pulses in a row would be reported wrong. The
  directed `hresetn` tests stop the device's returns before they cut them.
- Ten mutants survive the testbench on the final RTL, each for a stated reason (partition run 12,
  and `signoff run signoff/csa_top.toml --only lock,design,bench,coverage,mutants` on the same
  RTL). Four lost resets (`slot_req` in the transmitter, `read_pending` in the pair pipe, `is_lr`
  in the ordered-set detector and `flag_repeat` in the status router) reload on every `core_clk`
  edge from signals that the same core reset holds, which lasts at least five cycles with the
  clock running. Four leave an SRAM reading during writes or always enabled where no consumer
  looks: every consumer takes the read data the cycle after its own read (`u_rxbuf`,
  `u_pairstate`, and `sram_enable` of the receive buffer). In the receive reset controller, `up`
  high during DRAIN and a hold timer that runs on past its 4-cycle minimum change no output,
  since the specification sets only a minimum. All twelve bench runs are in use, so new checks go
  into existing runs, and the link tests drive one port each while top-level mutants land on any
  port.
- The bench clears its return queues 300 ns after a core reset is released, while the core domain
  is back within about 150 ns, so a return accepted in between would be reported as unexpected.

## Tools

The project needs the machine's tools: Yosys (with read_slang), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. Only SIGNOFF PASS counts as signed off. The Murphi models need the Debian package
rumur.

## Use

| Command | What it does |
| --- | --- |
| `make check` | the test command of every landing (CI): bench, coverage and mutants at both levels, the partition through global placement with its checks, early constraint runs |
| `make synth floorplan pdn place cts route eco final LEVEL=csa_port` | flow stages with a database each, redone when the content of their inputs changes; `LEVEL=csa_top` for the top, whose `eco` also runs the nine routed-repair passes and the late clock branches, each a stage of its own |
| `make views LEVEL=csa_port` | the partition's hand-off views in build/csa_port/views |
| `make signoff` | every level to GDS, the sign-off command at each level, then the project's own checks (four-state and scan shift simulations, the strict antenna check, flat timing, link table, utilization, the power-up sweep) |
| `make fourstate scan_shift antenna_strict flat_timing link_table utilization LEVEL=...` | the project's own checks one at a time |
| `make powerup_sweep` | the top's RTL bench runs `reset_stopped`, `reset_host` and `reset_core` from 48 random power-up states each (Verilator, about 5 minutes) |
| `make model` | the two Murphi models (outside CI) |
| `signoff run signoff/csa_top.toml` | sign-off of a level |

The build folder is `build/`. Open items are listed in signoff/pending.

## RTL freeze

The RTL is frozen at commit 6d69059. After it, an RTL change needs a reason from a report, a review
or a failing test, written in its commit. These changes have been made:

- The reset controller's state is kept out of FSM recoding, after gate simulation from random
  starts failed.
- `LR_TX` takes LRR only after LR has been requested for eight cycles, after gate simulation of
  the `errors` run failed from two random starts: LRR still answering an earlier link reset
  could end `LR_TX` before one LR was sent.
- The transmit framer clears its status buffer on each accepted status header, after `reset_min`
  runs failed on stale status words from about 1% of starts; the bench's `status_cut` test fails
  on the framer before the change.
- The port's receive credit counts a frame until its buffer space is freed, not only until it is
  decided, after the `ordering` run's test of IUs answered locally behind a maximum IU failed: the
  channel's next frame met a full release queue and was dropped.
- The AHB slave takes the register bridge as open only once the `hclk` side has seen the core side
  open as well, after core and port reads just after `hresetn` took up to 18 wait states in the
  `reset_host` run.
- The AHB slave takes `hresetn` through a reset synchronizer of its own and keeps a transfer that
  arrives before the synchronizer releases it, so that the release is timed at its flops; the
  synchronizer alone fails the `reset_host` run's writes in the first cycle after `hresetn`.
- The reset controllers leave WAIT on the 24-cycle limit as well, keep one up flag for each
  peer, and tell their peers when the domain's logic has been reset with its clock running, after
  the `reset_stopped` run's tests with `rx_clk` or `hclk` stopped failed: the core domain never
  came back up without them, and a domain whose clock had never run showed its power-up up flag.
- The replay engine's completion count is cleared by the crossing's flush instead of the `hclk`
  reset, after the `reset_stopped` run's `hresetn` tests with `core_clk` stopped failed on blocks
  freed twice and cut IUs never sent again.
- An `hclk` reset leaves the return and status FIFOs as they are and the core side reads on,
  after the `reset_sweep` run lost read data accepted whole before `hresetn` (waiting for a frame
  slot, being staged or still in the FIFO) and sent accepted status words as zeros.
- The AHB slave serves the `hclk` registers once its domain runs, whatever `core_clk` does, after
  the `reset_stopped` run's read of `ID` after `hresetn` with `core_clk` stopped never completed.
- The transmit framer takes a frame's S_ID in the word time of its D_ID, after the `status` run's
  `ids_under_returns` test saw a frame with the IDs of two received frames.
- The aligner counts the comma that gives its offset as the first of three and enters sync a
  cycle after the third, after the `errors` run's `sync_from_idles` test found no word sync after
  three Idles.
- The return and status FIFOs open only once the crossing has opened since the core reset, and
  both sides are held empty until then, after top run 19's gate-level `reset_stopped` runs
  failed from two random starts and the RTL bench failed from power-up states 7, 19 and 46 of
  48: with `hclk` stopped from power-up, neither side need have been flushed.
- The aligner starts its count again at a comma off the chosen offset's character boundaries,
  after the `errors` run's new `sync_after_slip` test found no word sync after three Idles behind
  a stray comma, and the test_mode receive reset of `reset_stopped` left link 0 down for good from
  one power-up state.

## Documents

- doc/specification.rst: the plan, with data flow, memories, clocks, resets, budgets and floorplan.
- doc/interface.rst: ports, formats, registers and ordering rules.
- doc/design_review.rst: the review record.
- model/README.rst: what the Murphi models cover and found.
- runs/: run table and records.
