# Jessore-CSA

Jessore-CSA is the four-port FICON channel speed adapter of a mainframe-channel emulator chip. It
lets a slow firmware device model serve four 1GFC links: each hardened port partition (`csa_port`)
captures, decodes and checks its link's frames and answers command response, channel end and
status accept locally, and the top level (`csa_top`) stages the IUs in eight SRAM banks, queues them
per device and replays them on a 32-bit stream, taking status and read data back on another. The
target is IHP SG13G2 at 106.25 MHz, with our own Yosys and OpenROAD Tcl flow driven by make.

![Routed partition](runs/csa_port.final.png)

The design is **not signed off**. Both levels have reached their GDS and a whole sign-off run in
both modes.

- The partition gives SIGNOFF PASS in its fourth whole run (partition run 4), with the test of a
  receive reset in test mode with `rx_clk` stopped that brought the mutant score to 26 of 30.
  Its utilization at synthesis (55.1% against 54% +/- 1, from make utilization) stays open in
  signoff/pending, since the command does not judge it (runs/csa_port.route.rst).
- The top's second pass routes with no overflow and no router violations. Its whole run 2 ran to
  the end: 22 groups pass, DRC and LVS among them, and slack, electrical, levels, gatesim,
  antenna, ir and clocks stay open, each with a row in signoff/pending (runs/csa_top.route.rst).
  Bank logic placed in the gap between SRAM pairs makes the long nets behind the timing and
  electrical misses. The link ports have no port buffers, and no room for them in the floor plan.
- The top's gate-level failures come from the 37 clock gates that synthesis inferred on `hclk`
  registers. The flow now leaves them out, and the netlist without them passes the failing runs.
- A third top pass with that change, rows cut out of the pair gap, rail via stacks for the IR drop
  and repair on extracted parasitics did not finish: detailed routing left 71 shorts over an SRAM,
  and extracted setup was -5.656 ns on the core reset's fan-out.
- The flow's wire estimates came from the LEF, at about half the capacitance that sign-off
  extracts (0.092 against 0.178 fF/um), so placement and global route never saw the long nets'
  slews. The top now estimates with values fitted to sign-off's extraction (flow/rc_fit.py), gives
  global route no capacity over the SRAMs, and has a 40 um port strip on the west edge with a
  buffer at every link port and two delay cells on each receive data bit. The fourth pass showed
  at global route what extraction had shown before (-10.3 ns before repair), and its hold repair
  there ended in a placement that global route could not finish.
- The fifth pass (rows also cut out of the column gap, one repair on extracted parasitics) routes
  clean with no overflow, and reads -11.055 ns of setup once extracted. The bank address and write
  strobes, shared by banks in both pin channels, run round the bank block. Its ECO stage repaired
  to -4.147 ns but its incremental global route had not finished after an hour, so no top database
  of the fourth or fifth pass reached GDS. The top's figures below are from the second pass. The
  floor plan's bank block is the limit: every net between the two pin channels, and the core
  clock tree's legs, must go round it.

![Top after detailed routing, fifth pass, before its ECO](runs/csa_top.route.png)

The committed top flow is the fifth pass's, which does not yet reach GDS; the second pass's
layout, which sign-off runs 1 and 2 judged, came from the flow before the third pass.

`make signoff` has not yet been run as one command from a clean checkout. Its steps were run one
by one on the same build: both levels to GDS, both whole sign-off runs, and the project's own
checks at both levels.

The RTL is frozen at commit 6d69059 (see RTL freeze below).

## Targets

Figures name the run that made them (run records in runs/). Open targets are marked open.
"Partition run 3" is `signoff run signoff/csa_port.toml --record` on the partition rebuilt after
the `LR_TX` fix, and "partition run 4" the same command on the same layout with the later test;
the two runs recorded the same figures. "Top run 1" and "top run 2" are whole `signoff run signoff/csa_top.toml` runs on
the top's second routing pass without diode rounds; run 2 is the first to finish DRC.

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
| `core_clk` flat insertion 5.1 ns, skew 0.8 ns | flat | 4.836 ns insertion, 2.617 ns skew at slow (TX flops of `u_port3` to the replay engine's gated registers) | make flat_timing (runs/flat_timing.txt) | open (skew) |
| `rx_clk` flat insertion 2.7 ns, skew 0.5 ns | flat | 1.32 ns insertion, 0.370 ns skew at slow | make flat_timing | met; the plan's 0.4 ns inside the partition met too |
| RX data-minus-clock spread | 0.6 ns per port | 0.037 ns at slow | make flat_timing | met |
| Static IR drop | 1.5% per level | partition 1.22% (VSS), 1.04% (VDD) at 15.7 mW; top 3.14% (VDD), 2.54% (VSS) | partition run 3, top runs 1 and 2 | met at the partition, open at the top (the rail stacks of the third pass are not yet in a finished layout) |
| DRC and LVS | clean | pass at both levels | partition run 3, top run 2 | met |
| Routing, top | no overflow, no violations | overflow 0, 0 detailed-routing violations on the second pass, and on the fifth before its ECO | runs/csa_top.route.rst | met on the routed passes; the fifth pass's ECO did not finish |
| Antennas, top | none | 324 nets over the ratio | top run 1 | open |
| Setup and hold, top | no negative slack | -7.018 ns setup at slow, -1.427 ns recovery, -0.648 ns TX output hold and -0.607 ns rx_data hold in shift | top run 2 | open |
| Gate-level simulation, top | every run from random starts | 14 of 22: registers, ordering, errors and reset_rx fail on both netlists | top runs 1 and 2 | open (cause found, fix in the flow, not yet laid out) |
| Crossings, top | every crossing listed | 14 of 14 | top run 1 | met |
| Mutants caught | 85% of 30, 70% of 20 in control logic | partition 26 of 30 and 16 of 20; top 27 of 30 and 16 of 20 | partition run 4; top run 2 | met |
| Coverage | 90% of lines and branches | partition 99.75% lines, 99.82% branches | partition run 3 | met |
| Utilization | 54% partition, 50% top, at synthesis | partition 55.1%, top 50.1% | make utilization | open at the partition (signoff/pending) |

## Known weaknesses

These were found by unit benches, the models or reading, and are not yet covered by a fix or a
test that fails on them.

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
