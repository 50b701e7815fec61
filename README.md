# Jessore-CSA

Jessore-CSA is the four-port FICON channel speed adapter of a mainframe-channel emulator chip. It
lets a slow firmware device model serve four 1GFC links: each hardened port partition (`csa_port`)
captures, decodes and checks its link's frames and answers command response, channel end and
status accept locally, and the top level (`csa_top`) stages the IUs in eight SRAM banks, queues them
per device and replays them on a 32-bit stream, taking status and read data back on another. The
target is IHP SG13G2 at 106.25 MHz, with our own Yosys and OpenROAD Tcl flow driven by make.

![Routed partition](runs/csa_port.final.png)

The design is **not signed off**. Both levels have been taken through their clock trees and
routing. The partition has reached its GDS and one whole sign-off run in both modes
(runs/csa_port.route.rst). The top has routed with overflow over the bank columns: its first pass
kept the overflow, ended detailed routing with 22,661 violations and wrote its GDS
(runs/csa_top.route.rst). Its whole sign-off run has not been made. The RTL is frozen at commit 6d69059 (see RTL freeze below).

## Targets

Figures name the run that made them (run records in runs/). Open targets are marked open.

| Target | Requirement | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Replay throughput | 1000 words per 1000 `hclk` | 1000.0 | bench `test=workload` | met in RTL simulation |
| Status latency | at most 189.416 ns | 161.1 ns, worst over all runs | bench, every run (`bench_max_status_latency_ns`) | met in RTL simulation |
| Partition size | 15,000 cells (estimate) | 11,972 logic cells, 15,948 placed | partition sign-off run 2 | met |
| Top size | 17,000 cells (estimate) | 23,714 without buffers at 32 queues | runs/synthesis.rst | open |
| Setup, partition, func, slow / typ / fast | no negative slack, 5% OCV | +0.055 / +0.005 / -0.018 ns (the last on `tx_data[1]`) | partition sign-off run 2 | open at fast |
| Hold, partition, func and shift | no negative slack | +0.002 ns worst (fast) | partition sign-off run 2 and its timing rerun | met |
| TX window (forwarded-clock delay) | inside the window at both corners | sd2 chosen; -0.018 ns output setup at fast, and the link table gives -0.026 ns at fast | partition sign-off run 2; runs/csa_port.link_table.csv | open |
| Slew at SRAM inputs, partition | Liberty limit 0.595 ns (slow) | 20 pins over, worst 0.982 ns | partition sign-off run 2 | open |
| Gate-level simulation | every run from random starts | 18 of 22; `errors` and `reset_stopped` fail from two of three random starts | partition sign-off run 2 | open |
| `core_clk` insertion in the partition | at most 1.5 ns | 1.43 ns sign-off clock latency, 0.42 ns skew | partition sign-off run 2 | met |
| `core_clk` flat insertion 5.1 ns, skew 0.8 ns | flat | 5.378 ns insertion, 3.825 ns skew over 17,321 registers (slow) | flat timing on the first-pass views (runs/flat_timing.txt) | open |
| `rx_clk` insertion 2.7 ns, skew 0.4 ns | flat | 1.42 ns insertion, 0.451 ns skew in each port (slow) | flat timing (runs/flat_timing.txt) | open |
| RX data-minus-clock spread | 0.6 ns per port | 0.030 ns (-0.874 to -0.844 ns) in each port (slow) | flat timing (runs/flat_timing.txt) | met |
| Static IR drop | 1.5% per level | partition 1.24% (14.9 mV) at 15.7 mW; top not run | partition sign-off run 2 | met at the partition, open at the top |
| DRC and LVS, partition | clean | DRC and LVS pass, no router violations | partition sign-off run 2 | met |
| DRC and LVS, top | clean | no whole run | | open |
| Routing, top | no overflow, no violations | 12,129 overflow after ten iterations; first pass 22,661 detailed-routing violations | runs/csa_top.route.rst | open |
| Setup and hold, top | no negative slack | -6.667 ns setup, -0.290 ns hold, flow report after the first pass (no repair after the tree) | runs/csa_top.route.rst | open |
| Mutants caught | 85% of 30, 70% of 20 in control logic | top 27 of 30 and 16 of 20; partition 24 of 30 and 16 of 20 | signoff mutants, both levels | met at the top, open at the partition (signoff/pending) |
| Coverage | 90% of lines and branches | passes at the partition | partition sign-off run 2 | met at the partition, top in CI |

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
