# Jessore-CSA

Jessore-CSA is the four-port FICON channel speed adapter of a mainframe-channel emulator chip. It
lets a slow firmware device model serve four 1GFC links: each hardened port partition (`csa_port`)
captures, decodes and checks its link's frames and answers command response, channel end and
status accept locally, and the top level (`csa_top`) stages the IUs in eight SRAM banks, queues them
per device and replays them on a 32-bit stream, taking status and read data back on another. The
target is IHP SG13G2 at 106.25 MHz, with our own Yosys and OpenROAD Tcl flow driven by make.

![Routed partition](runs/csa_port.final.png)

The design is **not signed off**. Both levels have reached their GDS and whole sign-off runs.

- The partition gives SIGNOFF PASS in its fourth whole run (partition run 4). Its utilization at
  synthesis (55.1% against 54% +/- 1, from make utilization) stays open in signoff/pending, since
  the command does not judge it (runs/csa_port.route.rst).
- The top's seventh pass routes its signals and clocks on Metal2 to TopMetal1, which carries the
  nets and clock legs between the bank block's two pin channels straight over the SRAMs (the first
  five passes, on Metal2 to Metal5, missed setup by 5 to 11 ns once extracted). Its ECO stage
  repairs on its own new global route before the detailed route and runs one diode round after
  it. Top run 6, the whole sign-off run of this pass, reads -1.26 ns of setup at slow (-2.19 ns
  on the sixth pass), meets hold on every internal path in both modes (at the ports, the TX
  outputs miss it at slow by 0.03 ns, and a receive chain's scan output missed it in shift until
  the shift constraints were mended for top run 7), passes DRC, LVS, IR, power, gate-level simulation,
  coverage and mutants, and leaves 13 antenna nets (202 before). What still fails is listed in
  signoff/pending with its figure: setup, the TX outputs' hold at slow by 0.03 ns, `core_clk`
  port skew and clock slew at 19 pins, a few long nets over the slew and capacitance limits, and
  the figures under Targets (runs/csa_top.route.rst, Seventh pass).
- The random-start failures of the bench lay in the bench itself (its device model took the
  replay output's power-up state as words). A sweep of every test from 40 starts then found three
  more bench faults, now mended, and one RTL fault in the partition's transmit framer (stale
  status words after a cut status), which is listed open (runs/csa_top.route.rst, Random starts).

![Top after its seventh pass](runs/csa_top.final.png)

`make signoff` has not yet been run as one command from a clean checkout. Its steps were run one
by one on the same build: both levels to GDS, the sign-off runs, and the project's own checks at
both levels.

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
change (runs/csa_top.route.rst).

| Target | Requirement | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Replay throughput | 1000 words per 1000 `hclk` | 1000.0 | bench `test=workload`, partition run 3 | met in RTL simulation |
| Status latency | at most 189.416 ns | 160.28 ns | bench, partition run 3 (`bench_status_latency_ns`) | met in RTL simulation |
| Partition size | 15,000 cells (estimate) | 12,010 synthesized cells | partition run 3 | met |
| Top size | 17,000 cells (estimate) | 23,714 without buffers at 32 queues | runs/synthesis.rst | open |
| Setup and hold, partition, both modes, three corners | no negative slack, 5% OCV | setup +0.012 ns (TX at fast), hold +0.014 ns (TX at slow) | partition run 3 | met |
| TX window (forwarded-clock delay) | inside the window at both corners | +0.012 ns setup at fast, +0.014 ns hold at slow; link table passes | partition run 3; make link_table | met |
| Slew, capacitance, fanout, partition | Liberty limits | no pin over | partition run 3 | met |
| Gate-level simulation, partition | every run from random starts | 22 of 22 from seeds 1 to 3 and all ones | partition run 3 | met |
| `core_clk` in the partition | at most 1.5 ns | port registers' mean 1.448 ns at slow, port skew 0.26 ns | partition run 3 | met |
| `core_clk` flat insertion 5.1 ns, skew 0.8 ns | flat | 4.205 ns insertion, 2.065 ns skew at slow, 0.861 ns at fast (the gated branches behind the replay engine's gates) | make flat_timing on the seventh pass (runs/flat_timing.txt) | open (skew) |
| `rx_clk` flat insertion 2.7 ns, skew 0.5 ns | flat | 1.477 ns insertion, 0.370 ns skew at slow | make flat_timing on the seventh pass | met; the plan's 0.4 ns inside the partition met too |
| RX data-minus-clock spread | 0.6 ns per port | 0.140 ns at slow (with the receive delay cells) | make flat_timing on the seventh pass | met |
| TX window at the top | every bit inside at both corners | link table passes at both corners (TX setup +0.168 ns, hold +0.023 ns at slow); sign-off's output hold at slow -0.032 ns on 36 TX bits | make link_table on the seventh pass (runs/csa_top.link_table.csv); top run 6 | open (sign-off's output hold at slow) |
| Static IR drop | 1.5% per level | partition 1.22% (VSS), 1.04% (VDD) at 15.7 mW; top 0.26% (VDD), 0.20% (VSS) | partition run 3, top run 6 | met |
| DRC and LVS | clean | pass at the partition; at the top DRC and LVS pass (top run 6, DRC in 8,764 s) | partition run 3, top run 6 | met |
| Routing, top | no overflow, no violations | overflow 0 and 0 detailed-routing violations on the seventh pass, in the route stage and in the ECO | runs/csa_top.route.rst | met |
| Antennas, top | none | 13 nets over the ratio, worst 343 against 200 | top run 6 | open |
| Setup and hold, top | no negative slack | setup -1.258 ns at slow (28 endpoints); hold met in every mode and corner but TX output hold -0.032 ns at slow and one receive chain's scan output in shift (-0.102 ns at fast, see top run 7) | top run 6 | open |
| Gate-level simulation, top | every run from random starts | every run passes on both netlists from starts 1 to 3 and all ones | top run 6 | met; the bench's random-start failures were bench faults, now mended (Random starts in runs/csa_top.route.rst) |
| Crossings, top | every crossing listed | 14 of 14 | top run 5 | met |
| Mutants caught | 85% of 30, 70% of 20 in control logic | partition 26 of 30 and 16 of 20; top 26 of 30 and 17 of 20 | partition run 4; top run 6 | met |
| Coverage | 90% of lines and branches | partition 99.75% lines, 99.82% branches; top bench 99.65% lines, 99.69% branches | partition run 3; top run 5 | met |
| Utilization | 54% partition, 50% top, at synthesis | partition 55.1%, top 50.2% | make utilization | open at the partition (signoff/pending) |

## Known weaknesses

These were found by unit benches, the models or reading, and are not yet covered by a fix or a
test that fails on them.

- The partition's transmit framer never clears its status buffer when a status header arrives, so
  a status that `hresetn` cuts after its first word is sent with the previous status's words after
  the zero pad (the bench's reset_min test fails from seed 119; signoff/pending).
- The top's clock tree leaves the gated branches (staging and replay) up to 1 ns later than the free
  registers, which costs the worst setup path 1 ns and sets the flat skew and the port skew. A
  balance of the routed database in the ECO stage (flow/csa_top.balance.tcl, behind
  `eco_clock_balance`) brings the registers from 1.881 to 3.821 ns down to 2.533 to 3.383 ns on
  the extraction, with 115 moved gates, 437 leaf buffers and 4,017 single-strength pads, but has
  not yet given a routed database (runs/csa_top.route.rst, Eighth pass); the flow runs without it.
  It belongs in the tree stage, where the route and the repairs would see it from the start.
- The tree stage cuts a wide register leaf into groups of equal count, not at the gaps between
  its sinks, so one leaf still spans 800 um (clock slew in top run 6). The ECO balance above cuts
  at the gaps.
- The final stage copies each mode's constraints into the hand-off views, but only the functional
  constraints are among its stage inputs, so a change to the shift constraints alone does not redo
  that copy. The seventh pass's views hold the shift constraints from before the receive-chain
  change that top run 7 timed.
- The ECO stage's incremental global route after its repair on the new global route undoes part
  of it: setup read +0.296 ns after the repair, -0.940 ns after that route, and -1.258 ns in
  sign-off (top run 6). With `eco_clock_balance` the stage repairs in two rounds, each followed by
  a full global route; that path has not yet reached a routed database.
- The partition's release queue holds four frames and has no overflow guard; it relies on credit
  allowing at most three undecided frames.
- The framer needs the first read-data word within about 30 core cycles of its request and then
  one word per four cycles on average. The top meets this in every bench run, but no check holds
  it under the worst bank load.
- The port counts LRR as sent once it has asked for it for eight cycles, rather than from the
  transmitter.
- The replay engine synchronizes its completion count with two registers of its own rather than
  `sync_2ff`, and its `hclk`-side counter is cleared by the `hclk` reset rather than by the
  crossing's flush.
- A status that an `hresetn` cuts after its header was accepted is sent padded with zero words.
- The reset controllers' state flops have no reset. They rely on every power-up value leading to
  HOLD, which holds for the RTL's encoding only, so the state is kept out of FSM recoding.
- The TX outputs' hold at slow misses by 0.032 ns (top run 6). A weaker last data buffer read
  +0.009 ns on that layout with sign-off's parasitics, one of the eighth pass's ECO steps behind
  `eco_clock_balance` (runs/csa_top.route.rst, Eighth pass), so the margin left is a few
  picoseconds either way.
- The TX window at the partition pin leaves a few tens of picoseconds once 5% derate falls on both
  arcs. The forwarded clock's delay cell and the sizes of late data flops are set by the ECO
  stage on extracted arcs, and a rebuild that moves the TX cluster can need the ECO's choice
  looked at again.
- The receiver reaches word synchronization after five Idles from a cold start (one comma is
  spent finding the offset and one while it settles), where the interface document gives three
  K28.5 characters. The bench checks the five.
- After `hresetn` is released, the `hclk`-side crossing guard opens a few cycles before the core
  side. A core or port access held through that window is served rather than answered with
  ERROR, and takes up to 15 wait states (12 is the specified maximum); one a few cycles later
  takes 10 to 11 (4 to 8 specified). Seen in a directed bench probe, not yet in a committed test.
- `LINK_RESETS` counts entries into LR_TX or LRR_TX from IDLE_TX or ACTIVE only, not the moves
  between LR_TX and LRR_TX, which the register description's wording would count.
- If both ends ever sit in LRR_TX sending LRR, neither leaves it (found by reading, not simulated).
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
| `make synth floorplan pdn place cts route eco final LEVEL=csa_port` | flow stages with a database each, redone when the content of their inputs changes; `LEVEL=csa_top` for the top |
| `make views LEVEL=csa_port` | the partition's hand-off views in build/csa_port/views |
| `make signoff` | every level to GDS, the sign-off command at each level, then the project's own checks (four-state and scan shift simulations, flat timing, link table, utilization) |
| `make fourstate scan_shift flat_timing link_table utilization LEVEL=...` | the project's own checks one at a time |
| `make model` | the two Murphi models (outside CI) |
| `signoff run signoff/csa_top.toml` | sign-off of a level |

The build folder is `build/`. Open items are listed in signoff/pending.

## RTL freeze

The RTL is frozen at commit 6d69059. After it, an RTL change needs a reason from a report, a review
or a failing test, written in its commit. Two such changes have been made:

- The reset controller's state is kept out of FSM recoding, after gate simulation from random
  starts failed.
- `LR_TX` takes LRR only after LR has been requested for eight cycles, after gate simulation of
  the `errors` run failed from two random starts: LRR still answering an earlier link reset
  could end `LR_TX` before one LR was sent.

## Documents

- doc/specification.rst: the plan, with data flow, memories, clocks, resets, budgets and floorplan.
- doc/interface.rst: ports, formats, registers and ordering rules.
- doc/design_review.rst: the review record.
- model/README.rst: what the Murphi models cover and found.
- runs/: run table and records.
