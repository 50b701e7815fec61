Top placement on the full RTL
=============================

The top ran from synthesis through global and detailed placement on the RTL with `NUM_QUEUES` = 32,
with the four partitions placed by the abstract of the placed partition (`make abstract
LEVEL=csa_port` first). The RTL was being edited during these runs, so the netlist changed between
them and will change again. Every figure here rests on the partition's abstract and on ideal clocks
with planned latencies, so all of them are estimates.

Synthesis gave 25,574 cells (23,589 without ABC's buffers, 513,542 um²), with 7,439 flops and 285
clock gates. The yosys log warns about several drivers on loop variables (`i` in free_list and the
queues, `p` in ret_stage), which are left to the RTL owners. Placed, the top has 32,703 standard
cells (4,149 buffers, 4,967 tie cells, most of them the RESET_B ties of flops without a reset) and a
placed utilization of 51.5%.

Power grid over the partitions
------------------------------

The partitions' supply pins are their own TopMetal1 straps. A macro grid of TopMetal1 straps over
them, at the partitions' pitch and offset, is removed by pdngen, because a strap that only lies on a
pin of its own layer counts as floating::

    [WARNING PDN-0232] The grid "partition - u_port0" (Instance) does not contain any shapes or vias.
    [ERROR PDN-0233] Failed to generate full power grid.

With `pdngen -skip_trim` the straps are built in the right places and then dropped one by one::

    [WARNING PDN-0200] Removing floating shape: VSS (1006.8200, 488.2200) - (1009.0200, 1127.0400) on TopMetal1

pdn.tcl now draws the top's straps over each partition after pdngen, by odb. Each covers one of the
partition's supply straps over the partition's full height and the 25 um channels beside it, where
it meets the core grid's straps on the same pitch and offset (17.44 um). The SRAM grids put Metal5
straps at a 20 um pitch across the Metal4 supply pins of the eight banks and the descriptor queue.
`check_power_grid` passes on VDD and VSS of the placed top (run by check_place.tcl), and the floor
plan check now fails a partition supply strap that has no top strap over it.

Placement failures
------------------

The first placement stopped in legalization::

    [INFO DPL-0034] Detailed placement failed on the following 173 instances:
    [ERROR DPL-0036] Detailed placement failed.

The failing cells were 86 input and 70 output buffers of `buffer_ports` and 17 repair cells. The
link ports stand in front of the partitions, which fill the rows behind them, and the east ports
and the cells that the repairs added on hclk nets lie inside the hclk fence without belonging to its
group, which the legalizer keeps every other cell out of. place.tcl now holds the nets from a top
port straight to a partition pin as dont_touch through the port buffering and repair, and adds every
cell that stands inside a fence (port buffers counted at their pin, drawn into the core) to the
fence's group before legalization (871 cells at the top, 300 in the partition).

The second run stopped in the scan stitch, whose first version took a chain that ended on a
synchronizer's second stage for one that ended on its first stage. The stitch now tests the last
flop's name only, and moves a first stage without a second stage to the start of the chain.

Scan chains
-----------

The same stitch as in the partition uses all 16 top scan ports: 13 chains of 470 to 471 core_clk
flops (6,113 flops) and 3 chains of 441 to 442 hclk flops (1,326 flops). The first stages of
replay_engine's `done_sync1` register are paired with `done_sync2` like those of sync_2ff. The
partitions' scan ports are still tied off in the RTL, so the partitions' chains do not reach the
top's ports yet. The core chains are long in wire (0.9 to 1.9 cm), since the core_clk flops spread
over the whole die. The floor plan check traces all 16 and passes.

Placed timing
-------------

Timing is judged at the slow corner with ideal clocks and the planned latencies. core_clk reaches
the partition pins at about 2.8 ns, and the views are timed with ideal clocks inside, so the
partition pins take the 1.5 ns inside as well and the top's own sinks are balanced to the same
4.3 ns. rx_clkN gets 1.2 to 2.1 ns (the partition's 1.2 to 1.8 ns and up to 0.3 ns of the top's
wiring). hclk stays ideal, because its registers are at the east edge and its port budgets count
from its own mean arrival. Each ltx_clkN gets 4.3 ns plus the view's arc from core_clk to tx_clk,
4.907 to 4.971 ns. The late unconstrained arrival through the view reads -0.41 ns, where
`report_dcalc` gives the same arc as 0.64 ns, so the late arc is taken as the early one scaled by
the derates. The run before that fix printed `ltx_clk0 latency 4.925 to 3.942 ns`.

.. list-table::
   :header-rows: 1

   * - Group
     - Worst setup, slow (ns)
     - Worst hold (ns)
   * - core_clk
     - -1.176
     - -0.72 (bank A_DIN)
   * - hclk
     - +6.070
     - +0.108
   * - rx_clk0 to rx_clk3
     - +0.778
     - +0.934
   * - ltx_clk0 to ltx_clk3
     - +1.043
     - not judged
   * - hresetn to ahb_hreadyout
     - -0.572
     -
   * - Total
     - WNS -1.176, TNS -13.111
     -

The target of 5% of the period (-0.47 ns) is missed. The worst path runs 9.9 ns from the return
FIFO's read pointer back to itself::

    4.300 ^ u_ret_fifo.rd_bin[0]$_SDFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
    ...     fanout16812/X, place16371/X to place16354/X (eight buffers)
   14.208 v u_ret_fifo.rd_gray[1]$_SDFFE_PP0P_/D (sg13g2_sdfrbpq_1)
   -1.176   slack (VIOLATED)

Long paths and the RTL changes that they suggest (the RTL was not changed):

.. list-table::
   :header-rows: 1

   * - Start and end
     - Stages
     - Slack (ns)
     - Cause and proposed change
   * - u_ret_fifo.rd_bin to u_ret_fifo.rd_gray and rd_bin
     - 26
     - -1.176
     - The FIFO's read mux (16 words of 34 bits, storage in the hclk fence) feeds ret_stage's decode
       of head_kind and frames, which makes ret_rd_en, which steps rd_bin. Hold the head word in a
       register in ret_stage (one-entry skid stage), so that ret_rd_en depends only on that
       register's valid flag and ret_stage's state.
   * - u_ret_fifo.rd_bin to u_ret_stage.frames, wr_slot, cur_slot
     - 24
     - -0.189 to +0.03
     - The same head decode. Fixed by the same register.
   * - u_stage.u_replay.free_ptr to u_stage.u_free_list.pool
     - 41 to 50
     - -0.782
     - free_ptr selects list_blocks (8:1) into free_count, and free_list sums it with four
       per-port reservation returns in a chain of 10-bit adders into pool. Register free_count
       and append in replay_engine, and add the four returns as a tree into a registered
       pool_gain that is applied a cycle later.
   * - hresetn to ahb_hreadyout
     - 5
     - -0.572
     - `ahb_hreadyout = slave_hreadyout & ~(hresetn & ~hclk_rst_n_int)` takes the reset pin to
       the output in one cycle, where the set_max_delay of 9.0 ns meets the 9.0 ns output budget.
       Drive HREADYOUT from a register only, or give the reset pin's path to HREADYOUT a written
       exception.

The core_clk hold misses at the fast corner are the banks' write data (A_DIN, -0.72 ns) with all
sinks at one ideal latency, and are left for the tree and hold repair. The forwarded clocks' hold
check at the fast corner reads -4.64 ns with the slow-corner latencies in a session with both
corners loaded, which mixes the corners for a generated clock, so it was not judged.

RTL changes for the long paths
------------------------------

Three paths were taken out of the RTL and the top was placed again twice, first with the first
two changes (run A) and then with all three (run B). The bench passed after each change (`signoff
run signoff/csa_top.toml --only lock,design,bench`, 19 of 19). The status path was not touched,
and the bench's worst status latency stayed at 161.1 ns.

* ret_stage reads the return FIFO into a two-word head register. The FIFO's read enable now
  depends only on the register's fill (`open`, `ret_rd_empty` and `head_count`), and the decode
  works from the registered word. The register is cleared with the FIFO's read side by
  `core_flush`. A read-data word or slot request reaches the decode one core cycle later, which
  is before acceptance and so outside the status latency budget.
* free_list sums the freed chain and the four reservation returns into a registered
  `pool_gain`, with the freed count entering last, and adds it to the pool a cycle later. A late
  gain only holds the pool below the unreserved command blocks, and the 17-block subtract stays
  in the cycle of the grant, so no reservation is granted without its blocks.
* replay_engine sends its reads to the switch from a request register (`request_valid`, bank,
  address), loaded in the cycle after each grant, which also keeps the free cycle between reads
  that the `gap` flop gave before. The block queue's mux and the replay FIFO's level are no longer
  in front of the switch.

.. list-table::
   :header-rows: 1

   * - Path (core_clk, slow)
     - Before (ns)
     - Run A (ns)
     - Run B (ns)
   * - u_ret_fifo.rd_bin to u_ret_fifo.rd_gray
     - -1.176
     - met
     - +4.26 (head register to head_count)
   * - u_replay.free_ptr to u_free_list.pool
     - -0.782
     - met
     - met
   * - u_replay.bq_rd to u_bank0.addr_q
     - below the ten listed
     - -0.528
     - +5.59
   * - g_ingress buf_rd to the bank inputs
     - below the ten listed
     - -0.194
     - -1.539
   * - core_up to u_bank4.access_q
     - below the ten listed
     - not worst
     - -1.584
   * - Total
     - WNS -1.176, TNS -13.111
     - WNS -0.528, TNS -5.205
     - WNS -1.584, TNS -249.138

Run A met every core_clk endpoint but the bank inputs, whose worst path came from the replay
engine's block queue. In run B the same bank inputs fail from every requester of the staging
switch, because the switch arbitrates the return read, replay, return write and four port writes
in one cycle and then steers the winner to eight banks spread over the die::

    4.300 ^ core_up$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
    ...     nand3b (core_open), nor4, nor4, ... rw_grant, port pick, bank select
   14.344 v u_stage.u_bank4.access_q$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   -1.584   slack (VIOLATED)

The ingress path to the same inputs went from -0.194 to -1.539 ns with no change in its own RTL,
so the switch's slack moves by more than a nanosecond between placements. The other groups of
run B were hclk +6.835, rx_clk +0.778 and ltx_clk +1.043 ns, and the worst hold was -0.721 ns at
the banks' write data as before.

The target of -0.47 ns is missed. The switch needs its own stage, for example a registered grant
with the bank inputs driven from it, which moves every staging access one cycle later and so
changes the read latency that stage_core gives the replay engine and ret_stage.

Run C: the open flag one cycle late
-----------------------------------

Reading run B's paths again showed that every failing path to the bank inputs started at the
core domain's up flag (`core_up`), one flop at the reset controller whose guard output `open`
gated the replay engine's requests to the switch and to the descriptor SRAM. So the replay
engine now takes that flag from its own one-cycle history register (`open_history[0]`), which
sits beside the switch. A read granted in the cycle after the crossing closes is dropped at the
replay FIFO, and the rewind that follows a closure sends its IU again. The bench passes every
run with the change.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - B
     - -1.584
     - -249.138
     - `core_up` to `u_bank4.access_q`
   * - C
     - -0.074
     - -0.107
     - `g_ingress[2].buf_rd` to `u_bank1.addr_q[6]`

Run C meets the target of -0.47 ns. Only three endpoints fail, all bank address inputs from one
ingress buffer::

    Startpoint: u_stage.g_ingress[2].u_ingress.buf_rd[1]$_DFF_PN0_
    Endpoint: u_stage.u_bank1.addr_q[6]$_DFF_PN0_
    -0.074   slack (VIOLATED)

The worst hold at the fast corner is -0.722 ns, on the banks' write data into the SRAMs, and is
left for hold repair after the clock tree. Utilization after placement is 52%.

Open
----

* Three bank address inputs miss setup by up to 0.074 ns (run C), inside the placement target.
* replay_engine synchronizes its done pointer with its own two registers (`done_sync1`,
  `done_sync2`) instead of sync_2ff.
* The partitions' scan chains are not joined to the top's scan ports, and the top has 16 scan
  ports for its own 16 chains and the partitions' 32.
* check_place lists the top's reset ports (core_rst_n, hresetn, rx_rst_nN) as unconstrained,
  since its exemption covers rx_rst_n of the partition only. The top is not in CI's check_place.
* The forwarded clocks are not judged with one corner loaded, and no signoff --early run was made
  on the placed top.
