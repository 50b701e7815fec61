Jessore-CSA specification
=========================

Jessore-CSA lets a slow firmware device model serve four 1GFC FICON links. It is one top level,
`csa_top`, holding four identical hardened port partitions, `csa_port` (`u_port0` to `u_port3`),
nine SRAMs, the staging switch, the device queues, replay, the return path and the registers.
Each partition holds two SRAMs. The process is IHP SG13G2 with its standard cells and
`RM_IHPSG13_1P_*` SRAMs, and the flow is our own Yosys and OpenROAD Tcl driven by make.

The ports, formats, registers and ordering rules seen from outside are in the interface
specification. This note gives the structure, the clocks, the budgets and the floorplan, and the
reasons behind them.

Data flow
---------

Receive
~~~~~~~

* The PHY forwards `rx_clk` with a 20-bit symbol pair on each rising edge. The pair is captured
  by 20 flops next to the pins.
* The aligner finds K28.5 over a 40-bit window, two decoders undo 8b/10b with running
  disparity, and the packer builds 32-bit transmission words with a K flag and an error flag.
* Words cross into `core_clk` through an 8-entry Gray-pointer FIFO. Each port moves one word per
  four core cycles at line rate, so the FIFO never fills.
* In `core_clk` the port classifies ordered sets, delimits frames, checks CRC-32, parses the
  FC-2 and FC-SB headers and writes the frame into the 1024x32 receive buffer. A bad frame is
  dropped by rewinding the write pointer. A good frame is released as soon as its EOF is checked.

Link credit
~~~~~~~~~~~

* Every frame that began with SOF earns one R_RDY, whether it is kept or dropped.
* An R_RDY is sent only when a command reservation (17 staging blocks, one maximum IU) backs it.
  The port holds at most three reservations and advertises a BB_Credit of 3.
* When replay falls behind, reservations stop, R_RDYs stop, and the channels are throttled by
  credit. Nothing overflows, so the receive buffer holds one whole frame and the start of the
  next in normal operation.
* A frame counts against the credit until its receive-buffer space is freed, so a local reply
  that waits behind a forwarded IU on `cmd_*` holds its R_RDY back until then.
* While local replies are queued, frames can wait undecided behind a transmitter without credit.
  An R_RDY then also waits until the receive buffer has room for every frame that the channel may
  send after it, each with the maximum payload of 526 words, so that no later frame finds the
  buffer full. The 1,024-word buffer takes one such frame beside those it holds.
* A link reset restores the channel's credit to 3, so the port completes a link reset only when
  it holds three reservations (51 blocks).

Local replies
~~~~~~~~~~~~~

The pair index {logical path, device address} selects one of 256 pair states in the 256x32 state
SRAM. A read, decide, write pipeline answers command response (CMR), channel end (CE) and status
accept (SACC) locally, and forwards the IUs that need the device model. The SRAM has one port,
so a read that falls on a write cycle stalls one cycle, and a pair still in flight is bypassed
from the decide and write stages. A local reply enters the port's return queue behind any return
of that port already queued, so the replies of a pair leave in order.

Switch and replay
~~~~~~~~~~~~~~~~~

* The top takes released IUs on `cmd_*`, packs two words into a 64-bit line and writes them into
  eight 1024x64 staging banks in 32-word blocks (512 blocks) from a free list.
* Each IU gets a descriptor in the 1024x32 descriptor SRAM, linked at the tail of its device
  queue. The queue number is the device id modulo `NUM_QUEUES`, so one device never spans two
  queues and its work leaves in arrival order.
* The replay engine serves the non-empty queues round-robin, reads one line per `core_clk` and
  fills a 16-entry FIFO into `hclk`, which drains one word per `hclk` on `rpl_*`.
* A descriptor and its blocks are freed when the device model has accepted the last word of the
  IU.

Return and transmit
~~~~~~~~~~~~~~~~~~~

* Status and read data return on `sts_*` and are split by class at the east edge.
* Read data crosses into `core_clk` through a 16-entry return FIFO and is staged whole in the
  banks. Each port may have two maximum frames staged (34 blocks held back per port). A read-data
  frame starts only when its whole payload is staged, because a frame can carry no fill words.
* A status is accepted only after its port has granted a transmit slot, and it crosses through
  its own 8-entry status FIFO, which is empty whenever a status is accepted. The slot request
  travels through the return FIFO behind the port's earlier read data, so a status can never
  overtake its own pair's data.
* The framer builds SOF, headers, payload, CRC-32 and EOF, sends fill words between frames and
  sends owed R_RDYs at frame boundaries. Two encoders feed the 20-bit TX register.

Registers
~~~~~~~~~

An AHB-Lite slave in `hclk` holds the top's own registers with one wait state. Core and port
registers are reached through a request and acknowledge bridge into `core_clk` and a `reg_*` bus
to each port. `ahb_hreadyout` stays low until the synchronized acknowledge returns.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - `csa_port`
     - `port_rx`
     - capture, alignment, decoders, packer, FIFO, ordered sets, delimiter, CRC check, header
       parser, receive buffer, receive reset control
   * - `csa_port`
     - `port_ctrl`
     - pair-state pipeline and local responder, IU release on `cmd_*`, link state machine and
       credit, port registers
   * - `csa_port`
     - `port_tx`
     - return queue and slot flag, framer with CRC generation, encoders, TX cluster
   * - `csa_top`
     - `stage_core`
     - ingress, switch, staging banks, free list, descriptor queues, replay engine, replay FIFO
   * - `csa_top`
     - return path
     - class split, return and status FIFOs, return staging, status router
   * - `csa_top`
     - registers
     - AHB-Lite slave, bridge, top registers, `reg_*` fan-out
   * - `csa_top`
     - resets
     - one reset controller per domain and the crossing guards

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Level
     - Use
   * - `u_rxbuf`
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 416.6 x 336.5
     - each port
     - receive buffer
   * - `u_pairstate`
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.6 x 118.8
     - each port
     - pair states
   * - `u_bank0` to `u_bank7`
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 784.5 x 336.5
     - top
     - staging
   * - `u_descq`
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 416.6 x 336.5
     - top
     - descriptors and block links

Every SRAM sits behind a wrapper with A_DLY tied high and the BIST pins inactive. The slow-corner
clock to output is 7.27 to 7.41 ns for the 1024-word macros and 5.13 to 5.26 ns for the 256-word
macro. After 0.283 ns of uncertainty, the 5% derate and 0.33 to 0.49 ns of flop setup, about
0.85 ns is left for wire and skew. So every read is registered by flops within 50 um of the
macro's output pins with no logic between, and the macro's clock comes from the leaf of those
flops.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Setup uncertainty (ns)
     - Domain
   * - `core_clk`
     - `core_clk`
     - 9.4118
     - 0.283
     - partitions and top
   * - `rx_clk` (port), `rx_clk0` to `rx_clk3` (top)
     - `rx_clk`, `rx_clkN`
     - 18.8216
     - 0.565
     - capture to the FIFO write side
   * - `ltx_clk` (port), `ltx_clk0` to `ltx_clk3` (top)
     - generated on `tx_clk`, `tx_clkN`
     - 18.8235
     - 0.565
     - forwarded transmit clock only
   * - `hclk`
     - `hclk`
     - 20.0
     - 0.600
     - AHB-Lite, `rpl_*`, `sts_*`

The `rx_clk` period is 53.125 MHz plus 100 ppm. Setup uncertainty is 3% of each period and covers
the `rx_clk` jitter. Hold uncertainty is 0.05 ns everywhere, and OCV derates are 5% early and late
on cells and nets.

The modes are `func` and `shift`. In `shift` every clock input runs at 40 ns (uncertainty 1.2 ns),
`scan_en` and `test_mode` are 1, and every port budget is 10 ns in and out.

Clock trees
~~~~~~~~~~~

The tree builder balances each clock at a fanout of at most eight. A few branches are then built
by script, because the plan needs them where a balanced tree would not put them:

* The TX cluster (the divider and the 20 data flops) hangs on a branch of its own from the
  partition's `core_clk` pin, with repeaters and delay cells up to about 1.1 ns of insertion.
* The 20 RX capture flops hang on one driver and three leaves, tapped from the receive tree where
  the leaves come out at the domain's mean insertion.
* The tree builder's buffers and the clock gates that it moves join the fence that they stand in
  before any legalization, so the receive tree stays inside the receive fence.
* Each of the partition's `core_clk` and `rx_clk` pins drives one sg13g2_buf_16 beside it, which
  drives the tree's roots. Delay cells ahead of the receive pin's buffer bring the receive tree's
  earliest register to 1.25 ns at slow on the placement's estimate, inside its 1.2 to 1.8 ns.
* Each SRAM's clock pin gets a buffer of its own beside the leaf of most of its read flops, unless
  those flops sit behind another clock gate.
* At the top, each partition's `core_clk` pin gets a repeated wire of its own from the clock port,
  and the top's own tree is held back by delay cells until the top registers' mean insertion meets
  that of the partitions' flops (the top's insertion plus the partition's own mean).
* At the top, after the repair on the routed database, a tree net whose wire alone delays a group
  of its loads by more than 0.2 ns, on the clock path of registers that sit over 1.05 ns after the
  mean, gets a repeater beside that group, and single-strength pads ahead of the repeater bring
  the setup into its registers back within 0.18 ns of its value before (the late clock branches).

The forwarded-clock delay cell is chosen among the kit's delay cells from the placed TX arcs at
both corners, by the margins of the top's sign-off, where the partition is a Liberty view and 5%
derate falls on each whole arc.

Resets
------

There is one reset pin per domain: `core_rst_n`, `hresetn` and `rx_rst_nN`. The minimum lengths
and what each reset clears are in the interface specification.

Every domain has a reset controller. The pin is taken in through a synchronizer. The domain then
lowers its up flags, which closes its side of every crossing, and waits until each peer domain has
seen it down, closed its own side and acknowledged (or 24 of its own cycles when a peer clock is
stopped). Only then is the domain's logic reset, and it comes back up once every peer has
acknowledged again, or after another 24 cycles. The controller keeps one up flag for each peer,
and the flag to a peer that has not acknowledged stays low until that peer has seen the domain
down, so that only that crossing stays closed. Each side of a crossing is opened only while its
own domain and the peer are both up, and its pointers and synchronizers are cleared by a
synchronous flush, never by the other domain's asynchronous reset. The AHB slave also takes
`hresetn` through a reset synchronizer of its own, so that it is idle as soon as the pin falls and
can take a transfer in the first cycle after the release.

The up flags have no reset, so those of a domain whose clock has never run hold their power-up
values. Each controller therefore also sends its peers a flag that its pin clears directly and
that is set once the domain's logic has been reset with the clock running, and a closed side
opens only while that flag is set. A side that is open ignores its fall and closes with the up
flag, so transfers in flight still cross. The core domain's flag does not enter the partitions: a
receive side that opens on a core domain that has never run only fills its own FIFO, which it
flushes once the core clock runs. A receive domain also acknowledges while it is down, and its
pin sets that acknowledge directly, so that the core domain need not wait for a receive clock
that has stopped, or has never run, with its pin low.

This was chosen over clearing both sides asynchronously from either reset because an asynchronous
clear of flops that running logic samples in the same clock (a pointer, a valid flag, `sts_ready`)
can be captured partly old and partly new, and the crossing constraints do not time it. Holding
the resetting domain's pointers until the peer has closed means a peer never sees a pointer jump
while it is open, even when the peer's clock is stopped during the reset. In `test_mode` each pin
resets its domain directly.

The return and status FIFOs are flushed only while the core domain is down. An `hclk` reset
leaves their pointers and contents, and the core side reads on, so that a return accepted whole
before the reset is still staged and sent. For this the return split takes a word only when the
return FIFO has room for it behind its skid buffer, which is then empty before the reset clears
it. Two cycles after the crossing closes, the split writes a zero word marked last into the status
FIFO. Inside a status it ends the status that the reset cut. Between statuses it tells the core
side that everything written before the close is in the FIFOs, so the slot requests among those
entries are dropped. An IU cut short is dropped when the next header or slot request reaches the
staging. The split's last write lands on the third `hclk` edge after the close, and the `hclk`
logic is reset no earlier than the fourth, because the reset controller waits for the core side's
acknowledge.

Timing budgets
--------------

RX
~~

At the chip pins data is valid from 3.0 ns before to 1.5 ns after the edge, and pad and route
differ by at most 0.3 ns within a port. At the block pin it is valid from 2.7 ns before to 1.2 ns
after `rx_clkN`, which the SDC states as an input delay of `T_rx - 2.7` (max) and 1.2 (min).
With 0.565 ns of uncertainty, 5% OCV on about 2 ns of clock insertion and the flop's setup and
hold, data minus clock at a capture flop must lie between about -1.2 and +1.5 ns, and the 20
capture flops must agree within 0.6 ns. That is spent as:

* 0.1 ns of clock skew among the capture flops (one driver, three leaves of fanout 8 or less),
* 0.4 ns of data mismatch,
* 0.1 ns of mismatch in the top's wiring,

centred near +0.15 ns at the slow corner. The receive domain is fenced at the RX pins on one
balanced tree of 1.2 to 1.8 ns insertion with at most 0.4 ns of skew. Flat `rx_clk` insertion is
at most 2.7 ns from the top pin with at most 0.5 ns of skew, of which the top adds at most 0.3 ns.

TX
~~

The divider flop that makes `ltx_clk` and the 20 TX data flops are `core_clk` flops in one
cluster beside the TX pins. The data register loads only in the cycle where the divider falls, so
data changes one `core_clk` period before each forwarded rise (a designed offset of 9.41 ns, which
leaves the PHY about 8.8 ns of setup and of hold against its 3.0 and 1.5 ns). The SDC has an
output delay of `T_core - 0.6` (max) and 0.6 (min) against `ltx_clkN` at `tx_clkN`, with no
multicycle path. Setup checks the real launch, and the hold check at zero relation checks the
-0.6 ns side. A testbench assertion shows that the data register changes only in the divider's
falling cycle, which the hold check takes for granted.

At the top the partition is a Liberty abstract, so common-path credit stops at its `core_clk` pin
and the 5% derate falls on each whole arc. With data arc A and forwarded-clock arc A + d at the
slow corner, setup needs 1.05 A - 0.95 (A + d) <= 0.035 ns and hold needs 1.05 (A + d) - 0.95 A
<= 0.55 ns. At A = 1.7 ns this leaves d between 0.14 and 0.36 ns, and at A = 2.6 ns only 39 ps.
So A is held to 1.8 ns at the slow corner (the cluster's clock insertion about 1.1 ns, on a direct
branch from the pin), and d, about 0.25 ns from a delay cell after the divider, is derived from
the arcs at both corners.

Status latency
~~~~~~~~~~~~~~

The bound is one `hclk` period plus 18 `core_clk` periods, 189.416 ns at the bench's periods, for
every status in every run. Acceptance writes the word straight into the status FIFO, which is the
`hclk` term. The core path spends 16 cycles:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - synchronizer and phase
     - 3
   * - FIFO read and decode
     - 2
   * - two repeater stages across the bank region
     - 2
   * - top boundary register
     - 1
   * - partition input register
     - 1
   * - reply select
     - 1
   * - wait for a transmission-word boundary
     - 3
   * - word and encode registers
     - 2
   * - TX register on the divider phase
     - 1

That leaves two cycles spare. The slot handshake runs before acceptance, so it costs nothing here.
While the slot is granted the port sends no R_RDY, LR or LRR, because two fill words after an
R_RDY would add 8 cycles, and a link reset would hold the status for the whole exchange.

Other budgets
~~~~~~~~~~~~~

* `rpl_*` and `sts_*` have 8 ns in and out, and `ahb_*` 9 ns, all against the mean `hclk`
  arrival. Every such port is registered at the east edge, and no input reaches an output in one
  cycle.
* Partition-to-top ports are registered on both sides. Their budgets are the project's own and
  are given in the partition's sign-off configuration.
* Flat `core_clk` insertion is at most 5.1 ns from the top pin with at most 0.8 ns of skew: at
  most 1.5 ns inside a partition (the TX cluster on a direct branch at about 1.1 ns), about
  2.8 ns from the top pin to the partition pins, and the top's own sinks balanced to the
  partitions' sinks.
* Static IR drop is at most 1.5% in each level, so that the two levels together stay within 3%.

Floorplan
---------

Utilization is the standard-cell area of the synthesized netlist plus macro and partition area,
over the core area, before scan, clock tree and repair.

Partition
~~~~~~~~~

About 240,000 um² of cells and 189,700 um² of SRAM at 54% give about 796,000 um², so the
partition is 1:2 (height to width), about 631 um high and 1262 um wide.

* Link pins are on the west edge, RX in the north half and TX in the south half.
* `core_clk`, `cmd_*`, `rsp_*`, `reg_*`, `port_id` and the scan pins are on the east edge, below
  the receive buffer, which stands flush with that edge and blocks Metal1 to Metal4 behind it.
* Both SRAMs sit R0 along the north edge from the east edge west to about x = 390 um, `u_rxbuf` at
  the east end by the `cmd_*` pins, with their pins facing south into the rows. Side by side they
  are 873 um wide with their halos, which does not fit the east half of the partition.
* The receive domain is fenced in the north-west corner at the RX pins, and the TX cluster in the
  south-west corner at the TX pins. The `core_clk` pipeline runs west to east between them.

Top
~~~

About 272,000 um² of cells, 2.25 mm² of SRAM and four partitions at 0.796 mm² each give about
11.4 mm² at 50%, about 3.8 mm wide and 3.0 mm high.

* The partitions stack along the west edge, `u_port0` to the north, with 25 um channels. A 40 um
  strip of rows between the die edge and the partitions holds a buffer for each link port, two
  delay cells on each receive data bit, and two on each transmit bit and forwarded clock alike. The top's link pins sit exactly in front of each partition's link
  pins.
* A 300 um switch strip runs north to south along the partitions' east edges.
* The eight banks form two columns of four east of the strip, with rows paired face to face (R0
  above MX) so that each pair shares one 150 um pin channel that reaches the switch strip. The
  pairs stand 120 um apart and the columns 160 um, since the SRAMs block Metal1 to Metal4 and
  these gaps are the only routes across the bank block.
* `u_descq` sits at the south end of the east strip, pins facing north. The replay engine and the
  `hclk` logic lie along the east edge with `rpl_*`, `sts_*`, `ahb_*`, `hclk` and `hresetn`.
* `core_clk`, `core_rst_n` and the scan pins are on the south edge.
* The status path crosses the bank region on Metal5 with its two repeater registers in the pin
  channels.

Power and routing
~~~~~~~~~~~~~~~~~

Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps, with nothing above
TopMetal1. The Metal5 straps cross the SRAM power pins on Metal4. A partition's supply pins are its
TopMetal1 straps, and the top's TopMetal1 straps lie on the same pitch and offset so that they
overlay them. The top is fed where the chip's straps cross its TopMetal1 pins.

A partition routes signals on Metal2 to Metal5 and leaves TopMetal1 to its straps. The top routes
signals and clocks on Metal2 to TopMetal1: TopMetal1 runs north-south between the supply straps,
over the SRAMs, and carries the nets and clock legs between the two pin channels, which on Metal2
to Metal5 had to go round the bank block.

Scan
----

Full scan with `sg13g2_sdfrbp_*` flops, in chains of at most 800 flops, each in one clock domain.
A `sg13g2_dllrq_1` lockup latch sits where a chain crosses between levels, and no chain ends on a
synchronizer's first stage. Clock gates are `sg13g2_slgcp_1` behind the `clock_gate` wrapper on
the staging bank registers and the replay engine, with the test enable on `scan_en`. `test_mode`
bypasses the reset controllers. The scan ports are declared in the RTL at both levels.

The partition has eight scan ports. Its flops are stitched by location into the fewest chains of
each domain within the limit, and the remaining ports go to the domain whose longest chain they
shorten most (six `core_clk` chains and two `rx_clk` chains). The flow writes the chain list next
to the partition's other views. At the top each of the 32 partition chains continues at a top
scan port of its own, so the top has 40. Top flops of the same clock fill the chains in front of
the partitions' `core_clk` chains up to an even length, with a lockup latch on the last top flop's
clock before the partition pin, and the top's own `hclk` and `core_clk` chains take the remaining
ports. The `rx_clk` chains run from their top port straight into the partition, since no top flop
shares their clock.

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Largest units
   * - `csa_port`
     - 15,000
     - pair-state pipeline and responder, framer and CRC, header parser, alignment and decode
   * - `csa_top`
     - 17,000
     - device queues (about 100 cells each), switch, return staging, registers

`NUM_QUEUES` sets the top's size most. 32 to 128 are accepted, with throughput unaffected, and the
design uses 32, the value that brings the top nearest its estimate (see the synthesis record).

Verification
------------

The reference model (transaction level) predicts the replayed IUs and the transmitted frames.
The self-checking testbench drives the top, with each partition tested where it stands. Its runs
and what each covers are listed with the testbench. Two Murphi models check the message protocol
and the pair-state pipeline (see the model notes).

The bench's throughput figure counts the words accepted on `rpl_*` over 5,000 `hclk` cycles that
start 60 us after the first release of `hresetn`, scaled to words per 1,000 cycles.

RTL freeze
----------

The RTL is frozen at commit 6d69059, the commit that widened the top's scan ports to 40. From
there on the layout, the constraints and the testbench may change, but an RTL change needs a
reason from a report, a review or a failing test, and its commit message gives that reason.
