# Jessore-CSA

Jessore-CSA is the four-port FICON channel speed adapter of a mainframe-channel emulator chip. It
lets a slow firmware device model serve four 1GFC links: each hardened port partition (`csa_port`)
captures, decodes and checks its link's frames and answers command response, channel end and
status accept locally, and the top level (`csa_top`) stages the IUs in eight SRAM banks, queues them
per device and replays them on a 32-bit stream, taking status and read data back on another. The
target is IHP SG13G2 at 106.25 MHz, with our own Yosys and OpenROAD Tcl flow driven by make.

![Routed partition](runs/csa_port.final.png)

Both levels give SIGNOFF PASS on the layouts rebuilt from a clean checkout. `make signoff` at
commit c8ddf24 rebuilt every level: its partition passes (partition run 7), and its top missed one
item, the `core_clk` port skew in shift at slow (1.283 ns against 1.2 ns at 4 of 3,963 port
registers, top run 17). A stage of late clock branches after the routed repair (commit 3456487),
which `make` redid in that build folder with the final stage, mends the two clock nets behind it,
and the top passes every check there (top run 18: port skew 1.188 ns, setup +0.037 ns, hold
+0.034 ns). Targets of the requirements stay open all the same: the project's own flat timing
misses the flat `core_clk` skew (2.500 ns against 0.8 ns on sign-off's extraction), a target that
three different balancing attempts have missed, and flat setup and hold as well (-0.141 ns and
-0.003 ns on sign-off's extraction); the strict antenna check finds gates over the ratio at both
levels that sign-off's check passes; and the top has more cells than the plan's estimate. All of
these stand in signoff/pending or in the targets below.

- The partition gives SIGNOFF PASS in its sixth whole run (partition run 6), on its rebuild after
  the transmit framer's status fix (stale status words after a status that `hresetn` cuts,
  caught by the bench's `status_cut` test). The rebuild's three new faults, a forwarded clock
  loaded by a far scan successor, a slew buffer's net left unrouted and two long nets over their
  limits on sign-off's extraction, were mended in its ECO stage. Its utilization at synthesis is
  now 54.8% against 54% +/- 1 (runs/csa_port.route.rst, Runs 5 and 6).
- The top was rebuilt from its floor plan on that partition with the ninth pass's flow, which adds
  a repair session on the extraction of the ECO's routed database. On the rebuilt partition the
  top's tree leaves the gated branches later, and the tree's upper nets route round the bank block
  and the partitions (tenth pass, dropped). The eleventh pass runs that routed repair in passes,
  each on a fresh extraction: the first takes the delay cells ahead of the top tree's root out and
  pads the partitions' clock pins to the top's mean on the extraction, every pass gives a buffer to
  each gate that no size mends on a failing path, the later ones mend the nets that the route
  before them lengthened, the third also splits long wires on failing paths, the fourth mends
  pins over 90% of the slew limit and pads register pairs whose clocks part early, and the fifth
  gives diodes to the fourth's antenna nets (top run 14: one open item, the clock slew at 19
  registers that the tree left on its trunk nets, 458 ps against 150 ps). The twelfth pass adds
  four: the sixth puts those clock pins behind one buffer for each group of them, while the trunk
  nets keep their wires, the seventh puts delay cells at the receive chains' scan outputs (the flat
  shift hold), and the eighth and ninth repair and give the last diode. Top run 16, a whole run
  with DRC (the kit's main rules, as a release applies them over 10,000 cells) and LVS, passes
  every check: clock slew 108 ps at worst, register setup +0.338 ns at slow, hold +0.066 ns at
  fast (runs/csa_top.route.rst, Twelfth pass).

![Top rebuilt on the fixed partition](runs/csa_top.final.png)

Top run 16's layouts were made stage by stage in build folders of their own. The rebuild from a
clean checkout differs from them from the partition's placement on (legalized HPWL 749,208.3 um
against 749,219.9 um from the same stage inputs; the stage repeats exactly on this machine). Its
third routed-repair pass first stalled in the detailed router's guide-tiles flow, which every
routed pass now avoids by cutting long guides into pieces for its route (runs/csa_top.route.rst,
Thirteenth pass). On the rebuild, two sixth-level `core_clk` nets took routes of 3,052 um and
1,770 um round the bank block to leaves about 450 um away, which put the banks' and the core
registers' clocks up to 1.28 ns after the mean; the late clock branches put a repeater at each
net's far leaves and pad the bank branch back until the setup into it is within 0.18 ns of where
it was (Fourteenth pass). The top's picture is top run 18's, the partition's partition run 7's.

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
branches and the final stage at commit 3456487.

| Target | Requirement | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Replay throughput | 1000 words per 1000 `hclk` | 1000.0 | bench `test=workload`, partition run 3 | met in RTL simulation |
| Status latency | at most 189.416 ns | 160.28 ns | bench, partition run 3 (`bench_status_latency_ns`) | met in RTL simulation |
| Partition size | 15,000 cells (estimate) | 13,330 synthesized cells | partition run 6 | met |
| Top size | 17,000 cells (estimate) | 23,714 without buffers at 32 queues | runs/synthesis.rst | open |
| Setup and hold, partition, both modes, three corners | no negative slack, 5% OCV | setup +0.0135 ns (TX at fast), hold +0.0097 ns | partition run 6 | met |
| TX window (forwarded-clock delay) | inside the window at both corners | +0.0135 ns setup at fast, +0.033 ns hold at slow; link table passes | partition run 6; make link_table on its layout | met |
| Slew, capacitance, fanout, partition | Liberty limits | no pin over | partition run 6 | met |
| Gate-level simulation, partition | every run from random starts | 24 of 24 from seeds 1 to 3 and all ones, `status_cut` included | partition run 6 | met |
| `core_clk` in the partition | at most 1.5 ns | port registers' mean 1.491 ns at slow, port skew 0.261 ns | partition run 6 | met |
| `core_clk` flat insertion 5.1 ns, skew 0.8 ns | flat | 4.383 ns insertion, 2.500 ns skew at slow, 1.254 ns at fast on sign-off's extraction of top run 18's layout (4.465, 2.553 and 1.085 ns on the flow's); 4.506, 2.624 and 1.468 ns on top run 17's (the gated branches, and the branches below the tree's upper nets that route round the bank block and the partitions) | make flat_timing on top run 18's layout, on both extractions (runs/flat_timing.txt) | open (skew); balanced in the ECO (eighth pass), in the tree stage and on the global route (tenth pass) without a better routed result; two upper nets mended by the late clock branches (fourteenth pass) |
| `rx_clk` flat insertion 2.7 ns, skew 0.5 ns | flat | 1.533 ns insertion, 0.427 ns skew at slow | make flat_timing on top run 16's layout | met; the plan's 0.4 ns inside the partition met too |
| RX data-minus-clock spread | 0.6 ns per port | 0.122 ns at slow (with the receive delay cells) | make flat_timing on top run 16's layout | met |
| TX window at the top | every bit inside at both corners | link table passes at both corners; sign-off's output setup and hold met in func and shift at every corner | make link_table on top run 16's layout (runs/csa_top.link_table.csv); top run 16 | met |
| Static IR drop | 1.5% per level | partition 0.92% (VSS), 1.14% (VDD) at 15.85 mW; top 0.40% (VSS), 0.16% (VDD) | partition run 6, top run 18 | met |
| DRC and LVS | clean | pass at both levels; at the top with the kit's main rules, as a release applies them over 10,000 cells (the extra rules are not run there; see Known weaknesses) | partition run 7, top run 18 | met (main rules at the top) |
| Routing, top | no overflow, no violations | overflow 0 and 0 detailed-routing violations in the route stage, the ECO and each pass of the routed repair of the rebuilt top | runs/csa_top.route.rst; top run 16 (routing) | met |
| Antennas, top | none | no net over the ratio (1 in top run 15, 6 in top run 13, 23 in top run 10) | top runs 16 to 18 | met |
| Antennas, each layer counting only the drivers joined up to it | none | 15 gates on the rebuilt top, top runs 17 and 18 alike (799.6 at worst, at a partition input), 11 on top run 16's GDS (399.6), 1 gate in the rebuilt partition (209.1, at an SRAM pin) | make antenna_strict | open |
| Setup and hold, top | no negative slack | met at every corner in both modes: register setup +0.064 ns at slow, +0.037 ns at worst, hold +0.034 ns; no slew or capacitance miss; +0.338 ns and +0.066 ns in top run 16 | top run 18; top run 16 | met |
| Clock slew, top | 150 ps at typical | 102.41 ps at worst, 0 of 7,553 clock pins over (458 ps at 19 pins in top run 14) | top run 18 | met |
| `core_clk` port skew, top, in shift | 1.2 ns | 1.188 ns at slow, on the early side (`u_sts_router.repeat2_data[25]`), 0 of 3,963 port registers over; 1.283 ns on the late side in top run 17 | top run 18; top run 17 | met, with 12 ps left |
| Flat setup and hold | no negative slack | on top run 18's layout setup -0.238 ns at slow on the flow's extraction and -0.141 ns on sign-off's, hold +0.061 ns at fast on the flow's and -0.003 ns on sign-off's; on top run 17's -0.142 and -0.045 ns on sign-off's, on top run 16's +0.104 and +0.009 ns | make flat_timing on top run 18's layout, on both extractions (runs/flat_timing.txt) | open (setup and hold) |
| Gate-level simulation, top | every run from random starts | every run passes on both netlists from starts 1 to 3 and all ones, `status_cut` included | top run 16 | met |
| Crossings, top | every crossing listed | 14 of 14 | top run 16 | met |
| Mutants caught | 85% of 30, 70% of 20 in control logic | partition 26 of 30 and 19 of 20; top 27 of 30 and 17 of 20 (16 and 26 before the testbench's four new checks) | `signoff run --only bench,mutants` at both levels on commit 2ef1fba's testbench; partition run 6 and top run 16 before | met |
| Coverage | 90% of lines and branches | partition 99.75% lines, 99.82% branches; top bench 99.65% lines, 99.69% branches | partition run 6; top run 16 | met |
| Utilization | 54% partition, 50% top, at synthesis | partition 54.8%, top 50.2% | make utilization (partition on run 6's layout, top rebuilt on it) | met |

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
- The signed-off top (top run 18) comes from the build folder of one `make signoff` on a clean
  checkout (commit c8ddf24), in which `make` then redid the new late clock branches and the final
  stage from their changed inputs; a whole `make signoff` from a clean checkout of the later commit
  has not been run (about six hours). On this machine the partition's placement stage, from the
  same inputs, legalizes slightly differently from partition run 6's and repeats that exactly, so
  the rebuild's layouts are new ones, and the nine routed-repair passes that were tuned on top run
  16's layout did nothing about its late port registers (top run 17).
- The late clock branches mend the two upper clock nets behind the late registers of top run 17
  and leave the rest of the tree's detours: `clknet_3_3_1_core_clk` (0.332 ns of wire) has early
  registers below it and was left. The bank branch's pads are single-strength buffers in the clock
  path, about 0.1 ns a step, and the setup give that chose five of them (0.18 ns) was set on this
  layout after a give of 0.12 ns had stopped at six, too few for the port skew. The port skew in
  shift now has 12 ps left, on its early side (`u_sts_router.repeat2_data[25]`, 1.188 ns before
  the mean), which no stage pads in shift.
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
  far scan successor was put behind a buffer.
- The partition's ECO holds signal nets to 0.18 pF and SRAM inputs to 0.535 ns because sign-off's
  extraction read a 1.4 mm net at 1.7 times the flow's. The cause of that difference was not
  looked into.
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
- Eleven mutants survived the testbench of commit 2ef1fba, each for a stated reason. Four lost
  resets (`slot_req` in the transmitter, `read_pending` in the pair pipe, `is_lr` in the
  ordered-set detector and `flag_repeat` in the status router) reload on every `core_clk` edge
  from signals that the same core reset holds, which lasts at least five cycles with the clock
  running. Four leave an SRAM writing or reading where no consumer looks: every consumer takes the
  read data exactly two cycles after its own read (`u_rxbuf` and `u_pairstate`). In the receive
  reset controller, `up` high for one receive cycle during DRAIN and a timer that starts at 31 and
  skips the 4-cycle hold change no output, since the specification sets only a minimum. The
  eleventh, on that commit's aligner, skipped its settle and still needed three commas at one
  offset. The mutants have not been run on the present aligner, which counts the comma that gives
  its offset. All twelve bench runs are in use, so new checks go into existing runs, and the link
  tests drive one port each while top-level mutants land on any port.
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
| `make signoff` | every level to GDS, the sign-off command at each level, then the project's own checks (four-state and scan shift simulations, the strict antenna check, flat timing, link table, utilization) |
| `make fourstate scan_shift antenna_strict flat_timing link_table utilization LEVEL=...` | the project's own checks one at a time |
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

## Documents

- doc/specification.rst: the plan, with data flow, memories, clocks, resets, budgets and floorplan.
- doc/interface.rst: ports, formats, registers and ordering rules.
- doc/design_review.rst: the review record.
- model/README.rst: what the Murphi models cover and found.
- runs/: run table and records.
