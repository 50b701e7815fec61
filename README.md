# Jessore-CSA

Jessore-CSA is the four-port FICON channel speed adapter of a mainframe-channel emulator chip. It
lets a slow firmware device model serve four 1GFC links: each hardened port partition (`csa_port`)
captures, decodes and checks its link's frames and answers command response, channel end and
status accept locally, and the top level (`csa_top`) stages the IUs in eight SRAM banks, queues them
per device and replays them on a 32-bit stream, taking status and read data back on another. The
target is IHP SG13G2 at 106.25 MHz, with our own Yosys and OpenROAD Tcl flow driven by make.

![Placed partition](runs/csa_port.place.png)

The design is **not signed off**. It has reached global placement at both levels. Routing, the
clock trees, GDS and a whole sign-off run are the next work.

## Targets

Figures name the run that made them (run records in runs/). Open targets are marked open.

| Target | Requirement | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Replay throughput | 1000 words per 1000 `hclk` | 1000.0 | bench `test=workload` | met in RTL simulation |
| Status latency | at most 189.416 ns | 161.1 ns, worst over all runs | bench, every run (`bench_max_status_latency_ns`) | met in RTL simulation |
| Partition size | 15,000 cells (estimate) | 11,974 without buffers | runs/synthesis.rst, shrink run | met |
| Top size | 17,000 cells (estimate) | 23,714 without buffers at 32 queues | runs/synthesis.rst | open |
| Placed setup slack, `csa_port` | within 5% of the period (-0.47 ns) | -0.147 ns (`ltx_clk`) | runs/csa_port.place.rst | met |
| Placed setup slack, `csa_top` | within 5% of the period (-0.47 ns) | -0.074 ns | runs/csa_top.place.rst, run C | met |
| Mutants caught | 85% of 30, 70% of 20 in control logic | top 27 of 30 and 16 of 20; partition 24 of 30 and 16 of 20 | signoff mutants, both levels | met at the top, open at the partition (signoff/pending) |
| Setup and hold at slow and fast with OCV | no negative slack | not routed | | open |
| RX window and per-lane spread, TX offsets | link timing table | not routed | | open |
| `core_clk` insertion 5.1 ns, skew 0.8 ns | flat | no clock tree yet | | open |
| `rx_clk` insertion 2.7 ns, skew 0.5 ns | flat | no clock tree yet | | open |
| Static IR drop | 1.5% per level | not run | | open |
| DRC and LVS | clean | no GDS | | open |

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
- The partitions' scan chains are not yet joined to the top's scan ports.
- The forwarded-clock delay cell is not yet sized from the extracted arcs, so `ltx_clk` misses
  setup at placement by 0.147 ns.

## Tools

The project needs the machine's tools: Yosys (with read_slang), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. Only SIGNOFF PASS counts as signed off. The Murphi models need the Debian package
rumur.

## Use

| Command | What it does |
| --- | --- |
| `make check` | the test command of every landing (CI): bench at both levels, the partition through global placement with its checks, early constraint runs |
| `make synth floorplan pdn place LEVEL=csa_port` | flow stages with a checkpoint each; `LEVEL=csa_top` for the top |
| `make abstract LEVEL=csa_port` | the partition's LEF and one Liberty per corner |
| `make model` | the two Murphi models (outside CI) |
| `signoff run signoff/csa_top.toml` | sign-off of a level |

The build folder is `build/`. Open items are listed in signoff/pending.

## Documents

- doc/specification.rst: the plan, with data flow, memories, clocks, resets, budgets and floorplan.
- doc/interface.rst: ports, formats, registers and ordering rules.
- doc/design_review.rst: the review record.
- model/README.rst: what the Murphi models cover and found.
- runs/: run table and records.
