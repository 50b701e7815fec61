# Jessore-CSA

Jessore-CSA is the four-port FICON channel speed adapter of a mainframe-channel emulator chip. It
lets a slow firmware device model serve four 1GFC links: each hardened port partition (`csa_port`)
captures, decodes and checks its link's frames and answers command response, channel end and
status accept locally, and the top level (`csa_top`) stages the IUs in eight SRAM banks, queues them
per device and replays them on a 32-bit stream, taking status and read data back on another. The
target is IHP SG13G2 at 106.25 MHz, with our own Yosys and OpenROAD Tcl flow driven by make.

![Routed partition, partition run 20](runs/csa_port.final.png)

The RTL was repaired after the last sign-off, each repair with a directed test in the bench that
fails before its mend (runs/rtl_repairs.rst): receive credit and the receive buffer's room,
transmit credit across a link reset, LRR on entering `LRR_TX`, word sync after three commas, after
a stray comma and after a code violation, word sync without a receive clock, the replay completion
count and the reset controllers with a stopped or late peer clock, return data across `hresetn`,
the return FIFOs after a power-up with `hclk` stopped, the IDs of a transmitted frame, and the AHB
slave's reset, its wait states after `hresetn` and its `hclk` registers with `core_clk` stopped.
Both levels were laid out again on the final RTL in one build folder with `make`.

- The partition gives SIGNOFF PASS in partition run 20 (setup +0.0107 ns, hold +0.0195 ns, 16.75
  mW, IR 0.08%). Its receive tree stays in the receive fence and inside the specification's 1.2 to
  1.8 ns with 0.190 ns of skew at slow (`make clock_budget`; 0.466 ns on partition run 17's
  layout). Its `core_clk` registers' mean arrival, 1.578 ns at slow, is over the 1.5 ns budget
  (runs/csa_port.route.rst, Run 18 and Runs 19 and 20).
- A clean checkout of commit 1266bab failed the partition's sign-off on two other machines (setup
  at slow -0.856 ns, `u_ctrl.link_state[0]` to `u_ctrl.tx_credit[1]`) and passed here: the flow
  repeats its layout exactly on one machine (a second build from the same placement gave the same
  final database) but not between machines, and that path had no repair on its routed wires. The
  partition's ECO now repairs setup (0.3 ns of margin at slow on the flow's extraction), slew and
  hold on extractions of its own routed result, round after round until a round finds nothing;
  on this machine that path reads +1.119 ns at sign-off (+0.456 ns before). A build on another
  machine has not been tried here.
- The top was laid out again on partition run 20 (top run 26) and gives SIGNOFF FAIL on one item:
  `core_clk` port skew in func at slow, 0.569 ns against 0.5 ns, `reg_wdata[27]` at 3.553 ns
  against a mean of 2.984 ns (2 of 26 port registers over). Everything else passes: setup +0.015
  ns (`tx_data0[18]` output setup at slow), hold +0.041 ns, 100.2 mW, IR 0.23%, mutants 27 of 30
  and 18 of 20 (runs/csa_top.route.rst, Twentieth pass). The item stands open in signoff/pending.
  The last layout signed off at both levels stays partition run 17 with top run 25, at commit
  24fb885 (SIGNOFF PASS, setup +0.021 ns, hold +0.044 ns, 100.4 mW). The top's sign-off figures
  below are top run 25's unless a row names top run 26; the flat figures are top run 26's.

Open items stand in signoff/pending and in the targets below.

![Top layout on partition run 20, top run 26's](runs/csa_top.final.png)

The RTL is frozen at commit 6d69059 (see RTL freeze below).

## Targets

Figures name the run that made them (run records in runs/). "Partition run 20" and "top run 25"
are whole `signoff run signoff/csa_port.toml --record` and `signoff run signoff/csa_top.toml
--record` runs on the layouts of the final RTL and the final bench. The project's own checks
(`make clock_budget`, `flat_timing`, `link_table`, `utilization`, `antenna_strict`) read the same layouts. Open
targets are marked open.

| Target | Requirement | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Replay throughput | 1000 words per 1000 `hclk` | 1000.0 | bench `test=workload`, partition run 20 | met in RTL simulation |
| Status latency | at most 189.416 ns | 160.86 ns | bench, partition run 20 (`bench_status_latency_ns`) | met in RTL simulation |
| Partition size | 15,000 cells (estimate) | 13,252 synthesized cells | partition run 20 | met |
| Top size | 17,000 cells (estimate) | 28,395 synthesized cells (23,714 without buffers at 32 queues on commit a70c14f's RTL, runs/synthesis.rst) | top run 25 | open |
| Setup and hold, partition, both modes, three corners | no negative slack, 5% OCV | setup +0.0107 ns (`tx_data[6]` output setup at fast; registers at slow +0.464 ns at least), hold +0.0195 ns (`tx_data[1]` output hold in shift at fast) | partition run 20 | met |
| TX window (forwarded-clock delay) | inside the window at both corners | sign-off's TX output hold at slow +0.062 ns (`tx_data[9]`) and setup at fast +0.011 ns (`tx_data[6]`); the link table passes at both corners, hold at slow +0.048 ns and setup at fast +0.004 ns at worst | partition run 20; make link_table on its layout (runs/csa_port.link_table.csv) | met |
| Slew, capacitance, fanout, partition | Liberty limits | no pin over | partition run 20 | met |
| Gate-level simulation, partition | every run from random starts | 24 of 24 from seeds 1 to 3 and all ones | partition run 20 | met |
| `core_clk` in the partition | at most 1.5 ns | port registers' mean 1.578 ns at slow (sign-off), 1.587 ns on the flow's extraction; port skew 0.267 ns | partition run 20; make clock_budget on its layout (runs/clock_budget.txt) | open (0.078 ns over); a buffer at the clock pin did not lower it, and a trial of the tree stage with the tree builder's buffers every 300 um and no pin buffer routed 1.473 ns, in no signed-off layout yet (runs/csa_port.route.rst, Run 18) |
| Receive tree in the partition | 1.2 to 1.8 ns insertion, 0.4 ns skew | 1.341 to 1.531 ns, skew 0.190 ns at slow; skew 0.083 ns at fast (1.235 to 1.701 ns and 0.466 ns on partition run 17's layout) | make clock_budget on partition run 20's layout (runs/clock_budget.txt) | met |
| `core_clk` flat insertion 5.1 ns, skew 0.8 ns | flat | 4.234 ns insertion, 2.252 ns skew at slow, 1.023 ns at fast on the flow's extraction of top run 26's layout (the gated branches, and the branches below the tree's upper nets that route round the bank block and the partitions) | make flat_timing on top run 26's layout (runs/flat_timing.txt) | open (skew); balanced in the ECO (eighth pass), in the tree stage and on the global route (tenth pass) without a better routed result |
| `rx_clk` flat insertion 2.7 ns, skew 0.5 ns | flat | 1.691 ns insertion, 0.190 ns skew at slow, 544 registers each, on partition run 20's receive tree (0.545 ns on top run 25's layout, with partition run 17's tree) | make flat_timing on top run 26's layout | met |
| RX data-minus-clock spread | 0.6 ns per port | 0.630 to 0.727 ns at slow (port 1 the worst, data-minus-clock 0.195 to 0.923 ns), 0.261 to 0.294 ns at fast; 0.152 ns at worst on top run 25's layout with partition run 17's receive tree; the cause is not yet read | make flat_timing on top run 26's layout | open |
| TX window at the top | every bit inside at both corners | sign-off's TX output hold at slow +0.044 ns (`tx_data1[1]`) and setup at fast +0.046 ns (`tx_data0[18]`); link table passes at both corners, hold at slow +0.113 ns, setup at fast +0.073 ns at worst | top run 25; make link_table on its layout (runs/csa_top.link_table.csv) | met |
| Static IR drop | 1.5% per level | partition 0.08% at 16.75 mW (partition run 20); top 0.31% (VDD), 0.15% (VSS) at 100.4 mW | top run 25 | met |
| DRC and LVS | clean | pass at both levels; at the top with the kit's main rules, as a release applies them over 10,000 cells (the extra rules are not run there; see Known weaknesses) | partition run 20, top run 25 | met |
| Routing, top | no overflow, no violations | overflow 0 and no detailed-routing violation left in the route stage, the ECO, each routed pass and the late stage; sign-off's routing check passes | top run 25 | met |
| Antennas, top | none | no net over the ratio | top run 25 | met |
| Antennas, each layer counting only the drivers joined up to it | none | partition 3 gates (250.1, 240.5 and 212.1) on partition run 20's GDS; top 5 gates (276.5 at worst, near the partitions' east edges) on top run 24's GDS, before the late stage's last 24 buffers (not run on top run 25's) | make antenna_strict | open |
| Setup and hold, top | no negative slack | setup +0.015 ns (`tx_data0[18]` output setup at slow; registers +0.104 ns at `u_stage.u_bank5.u_sram.wdata[62]`), +0.024 ns at typical, +0.035 ns at fast; hold +0.041 ns (`tx_data2[0]` output hold at slow); top run 25: setup +0.021 ns, hold +0.044 ns | top run 26 | met |
| Clock slew, top | 150 ps at typical | 105.7 ps at worst | top run 25 | met |
| `core_clk` port skew, top | 0.5 ns in func, 1.2 ns in shift | func 0.569 ns (`reg_wdata[27]`, late), shift 1.149 ns (`u_stage.u_queues.head[149]`, early); top run 25 on partition run 17: func 0.436 ns, shift 1.118 ns | top run 26 | open (func, 0.069 ns over) |
| Flat setup and hold | no negative slack | setup -0.319 ns (`u_stage.u_bank5.u_sram.wdata[62]`), hold +0.126 ns at slow and +0.057 ns at fast on the flow's extraction of top run 26's layout (sign-off's extraction not read; it read register setup about 0.35 ns better than the flow's on top run 16's layout) | make flat_timing on top run 26's layout (runs/flat_timing.txt) | open |
| Gate-level simulation, top | every run from random starts | all twelve runs on the synthesized and the final netlist from seeds 1 to 3 and all ones | top run 25 | met |
| Crossings, top | every crossing listed | 14 of 14 entries, no crossing without an entry | top run 25 | met |
| Mutants caught | 85% of 30, 70% of 20 in control logic | partition 26 of 30 and 19 of 20; top 27 of 30 and 18 of 20 | partition run 20, top run 25 | met |
| Coverage | 90% of lines and branches | partition 99.28% lines, 99.12% branches; top bench 99.29% lines, 99.21% branches | partition run 20, top run 25 | met |
| Utilization | 54% partition, 50% top, at synthesis | partition 54.6%, top 50.2% | make utilization on partition run 20's and top run 25's layouts | met |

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
- Partition run 17 and top run 25 come from one build folder in which `make` built every stage
  from the committed files, with stages redone as the flow changed (runs/csa_port.route.rst, Runs
  16 and 17; runs/csa_top.route.rst, Eighteenth pass). A whole `make signoff` from a clean
  checkout has not been run on the final RTL, and whether one gives the same layouts has not been
  checked.
- The late clock branches mended the two upper clock nets behind the late registers of top run 17
  and leave the rest of the tree's detours. Scan chain ends behind two clock gates sit 0.5 to
  0.6 ns after the mean, and a chain end that far from the mean changes places with a nearer
  register of its chain in the tree stage, on placement estimates, and again in the ECO, on the
  extraction of the routed database; the routed passes and the late stage still move clocks after
  that, and nothing moves an end then. On top run 19's layout the late registers
  of the shift port skew sat below two clock gates' trees and their reach buffers, and sizing those
  buffers gained 0.06 ns there. The bank branch's pads are single-strength buffers in the clock
  path, about 0.1 ns a step, and their setup give (0.18 ns) was set on top run 18's layout.
- The routed passes do not converge on setup on the flow's extraction: each pass's own route gives
  back what its repair won. On the rebuild the passes' inputs read -0.41 to -1.02 ns from the
  second pass on and the late stage's input -0.586 ns (-0.117 ns in top run 22), and sign-off read
  -0.193 ns at slow (top run 23) behind single-strength gates on long wires. The late stage now
  puts a buffer after each weak driver over 0.7 ns of slew on the setup paths under 0.1 ns there,
  by rule and on the flow's extraction, which reads register setup about 0.35 ns worse than
  sign-off's (24 buffers on the final layout).
- The partition's placer diverged on two new netlists (runs 13 and 16, the second after its
  timing-driven step kept the resizer's changes); only the route stage's overflow stops such a
  placement, since no check on the placer's wirelength stands ahead of it.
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
  stage on extracted arcs, and the forwarded clock's port buffer and every data bit's flop and
  port buffer are sized by a list in the settings, chosen by single-corner timing of the views of
  the layout before those sizes, with 0.02 ns of hold at slow left for the top; a rebuild that
  moves the TX cluster needs both looked at again (make link_table LEVEL=csa_port), as the rebuild after the framer's fix did when it missed hold by
  0.313 ns until the divider's far scan successor was put behind a buffer. Window slacks read
  inside the ECO, with several corners loaded, were about 0.1 ns off, so the ECO cannot choose
  those sizes itself.
- The GDS carries the time it was written, so a final stage redone on an unchanged layout writes a
  new GDS, and the top's sign-off then no longer counts the partition as signed off (top run 21
  failed levels, LVS and DRC inside the partition for that reason, on the layout of partition run
  14, whose final stage had been redone for a comment). Partition run 17 judged the GDS that the
  top holds.
- The partition's ECO holds signal nets to 0.18 pF and SRAM inputs to 0.535 ns because sign-off's
  extraction read a 1.4 mm net at 1.7 times the flow's. The cause of that difference was not
  looked into.
- Partition run 12's views asked the top for up to 0.28 ns more hold at some inputs than partition
  run 10's (reg_valid 0.365 ns at fast), and partition run 14's ask about as much (rsp_rd_data[3]
  0.370 ns). The ECO stage's repair on its new global route, whose incremental route stalled on
  such a repair, is off, and the routed passes pad those paths. Why the partition's input paths
  got shorter than in partition run 10 was not looked into.
- If both ends ever sit in LRR_TX sending LRR, neither leaves it (found by reading, not simulated).
- A reset pin that falls again within about three cycles of its domain coming up can leave DRAIN
  on the acknowledge still held from the reset before, so the domain resets before its peers
  have closed (found by reading `reset_ctrl`, not simulated).
- A hand-made mutant that let the aligner's CHECK look at commas in its first settle cycle passed
  every bench run on the RTL before the aligner's last repair (it matters only when a new offset
  lies exactly 10 bits before the old one, which no run produces); it has not been tried on the
  repaired aligner.
- The bench's frame scoreboard takes only two resent copies of a return into one sent frame, so
  a long return cut by three or more `hresetn` pulses in a row would be reported wrong. The
  directed `hresetn` tests stop the device's returns before they cut them.
- Ten mutants survive the testbench on the final RTL, each for a stated reason (partition run 20
  and top run 25). Four lost resets (`slot_req` in the transmitter, `read_pending` in the pair pipe, `is_lr`
  in the ordered-set detector and `flag_repeat` in the status router) reload on every `core_clk`
  edge from signals that the same core reset holds, which lasts at least five cycles with the
  clock running. Four leave an SRAM reading during writes or always enabled where no consumer
  looks: every consumer takes the read data the cycle after its own read (`u_rxbuf`,
  `u_pairstate`, and `sram_enable` of the receive buffer). In the receive reset controller, `up`
  high during DRAIN and a hold timer that runs on past its 4-cycle minimum change no output,
  since the specification sets only a minimum. All twelve bench runs are in use, so new checks go
  into existing runs, and the link tests drive one port each while top-level mutants land on any
  port.
- The `errors` run puts LR right behind an EOFa on port 2 and checks the port's bad-frame count,
  so that a receiver that takes EOFa for an unknown ordered set (for example with
  `(char2 != D21_7)` in the ordered-set detector's EOF match) fails it. With fill words behind an
  EOFa, as in the bench's other EOFa frames, such a receiver ends the frame as bad one word later
  and no output shows the difference.
- The flow repeats its layout exactly on one machine, not between machines: partition run 18,
  made on an earlier machine from the same placement and flow as a clean build here, read 0.0001
  ns more setup, and a clean checkout of commit 1266bab failed setup by 0.856 ns on two other
  machines where it passed here. The partition's ECO now repairs on extractions of its own routed
  result, but partition run 20's flow has been built only on this machine.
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
| `make signoff` | every level to GDS, the sign-off command at each level, then the project's own checks (four-state and scan shift simulations, the strict antenna check, the partition's clock budgets, flat timing, link table, utilization, the power-up sweep) |
| `make fourstate scan_shift antenna_strict clock_budget flat_timing link_table utilization LEVEL=...` | the project's own checks one at a time |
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
- While local replies are queued, an owed R_RDY also waits until the receive buffer has room for
  every frame that the channel may then send, each of maximum payload, after the `ordering` run's
  `frames_behind_undecided_reply` test saw a good data IU dropped for lack of room behind a
  status accept that full reply queues held undecided.
- R_RDYs count into the transmit credit only in `ACTIVE`, after the `registers` run's
  `rrdy_during_link_reset` test read the transmit credit at 3 after a link reset with
  `TX_CREDIT` 1 and saw three frames sent on a credit of one.
- `LRR_TX` sends LRR from its first cycle with R = 3 and F = 0, after the `errors` run's
  `lrr_on_entry` test saw an Idle between the port's LR and LRR.
- The aligner decodes the word whose comma chose its offset, and a code violation starts its count
  again at that offset, after the `errors` run's `sync_after_violation` test read word sync after
  an Idle with a code violation and two good Idles.
- Word sync reads 0 while the receive domain is down, after the `reset_stopped` run's LINK reads
  found it set with `rx_clk3` stopped in reset and, from 16 of 48 power-up states, with `rx_clk0`
  never running.
- A frame counts against the transmit credit only in `ACTIVE`, after the `registers` run's
  `link_reset_at_frame_start` test read the transmit credit at 2 after link resets with
  `TX_CREDIT` 3 whose cause met the start of a read-data frame.
- A link reset completes only once no local reply is queued, after the `ordering` run's
  `frames_after_link_reset` test saw a good data IU dropped for lack of room when the channel spent
  the restored credit of 3 at once while replies were queued, with `TX_CREDIT` 0 and 1.

## Documents

- doc/specification.rst: the plan, with data flow, memories, clocks, resets, budgets and floorplan.
- doc/interface.rst: ports, formats, registers and ordering rules.
- doc/design_review.rst: the review record.
- model/README.rst: what the Murphi models cover and found.
- runs/: run table and records.
