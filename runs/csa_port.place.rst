Partition placement: power grid and placed timing
=================================================

The partition ran from synthesis through global and detailed placement with the grid of the plan:
Metal1 rails, Metal5 horizontal straps, TopMetal1 vertical straps (the supply pins), and Metal5
straps at a 20 um pitch over both SRAMs. The earlier grid had no Metal5 in the standard-cell area.

Power grid
----------

With Metal5 straps added at an arbitrary offset, pdngen gave up::

    [WARNING PDN-0178] Remaining channel (3.8400, 11.1200) - (1266.2400, 26.6800) on Metal1 for nets: VSS
    [WARNING PDN-0178] Remaining channel (3.8400, 45.1400) - (1266.2400, 60.7000) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

Metal1 and Metal5 both run east-west, so a rail meets Metal5 only where a strap lies over it, and
the rail's via stack to TopMetal1 must pass Metal5. Three things were changed:

* Each Metal5 strap is centred on a rail of its own net (VSS 15.12 um above the core's bottom, VDD
  nine rows later, pitch 75.6 um), so no stack meets a strap of the other net.
* Rails connect to TopMetal1 and to Metal5, and Metal5 to TopMetal1. A plain Metal1 to Metal5 connect
  put a via stack along the whole 1262 um of each strap (via1 to via4, 1262.27 x 0.44 um), which
  walls off Metal2 to Metal4, so that connect is held to four cuts a strap (1.52 um stacks).
* The SRAMs stand exactly their halos apart (20 um instead of 40 um). The 20 um of rows left between
  them had no TopMetal1 strap and stayed an unrepaired channel. The top's bank columns got the same
  spacing for the same reason.

The grid now has 938 (VDD) and 954 (VSS) rail stacks to TopMetal1 and 244 Metal5 to TopMetal1 vias
each. Two SRAM-edge vias are missing (PDN-0110 at x = 849.6 um, VSS), which has not been judged.

Placed timing
-------------

The earlier figure (ltx_clk -0.67 ns) compared the data launch with an ideal forwarded clock of no
latency. The judgement is now made at the slow corner on the scan netlist with its clock gates,
the constraints' 5% derates and uncertainties, and clock latencies standing in for the trees:

* core_clk 1.5 ns, and 1.1 ns at the clock pins of the TX cluster (divider and data register).
* rx_clk 1.2 ns early and 1.8 ns late.
* ltx_clk gets 1.1 ns plus the placed divider arc to tx_clk at the slow corner (0.47 to 0.54 ns),
  measured with the generated clock removed and the constraints read again.

The forwarded clock then still misses by 0.19 ns::

    1.100   10.512   clock network delay (ideal)
    0.348   10.859 ^ tx_data[6]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    0.245   11.105 ^ output4508/X (sg13g2_buf_1)
    1.573   20.397   clock network delay (ideal)
   -8.912   10.920   output external delay
   -0.185   slack (VIOLATED)

The netlist has no delay cell between the divider and tx_clk (divider, then the port buffer), so the
clock arc (0.54 ns) is shorter than the data arc (0.59 ns), where the plan needs the clock about
0.25 ns later. The miss is real and is not an artifact of ideal clocks.

The worst core_clk paths (+0.36 ns) start at the core_up input and end on the receive FIFO read
pointer after eight cells. The input buffer drives 0.12 pF across the partition (0.64 ns), because
core_up is used by logic before it is registered. The worst register-to-register paths all meet:

=========================================================  ======  =====  ========
Start and end                                              Cells   Slack  Note
=========================================================  ======  =====  ========
u_rxbuf A_DOUT to buf_rd_data                              1       1.17   SRAM read
u_rx.content_first to u_crc_check.remainder                19      1.91   CRC check
u_tx.u_framer.crc to u_tx.u_framer.crc                     13      2.29   framer CRC
u_ctrl.u_pipe.decide_bypass to u_pipe.reply_count          17      3.14   pair state
u_tx.u_framer.second_half to u_tx.pair                     23      4.10   encoder
=========================================================  ======  =====  ========

The core_clk hold misses at the fast corner (-0.21 ns, write data into the receive buffer) and the
rx_clk ones (-0.44 ns, with the 1.8 ns late latency at the capture flops) are left for the tree and
hold repair. Fast-corner latencies are the slow-corner estimates, so those figures are not judged.

Figures
-------

=======================  ===========  ===========
Item                     Before       After
=======================  ===========  ===========
WNS, slow (ns)           -0.668       -0.185
Worst group              ltx_clk      ltx_clk
core_clk WNS, slow (ns)  +0.283       +0.363
rx_clk WNS, slow (ns)    +1.363       +0.767
TNS, slow (ns)           -12.620      -3.189
Hold, fast (ns)          -0.484       -0.493
Design area (um2)        492,190      491,986
Metal5 standard-cell     none         75.6 um pitch
=======================  ===========  ===========

At synthesis the partition has 13,059 cells (248,649 um2) with the buffers of ABC and 11,972 cells
(240,350 um2) once they are removed, against the 15,000 cells of the size estimate.

Placement check and scan chains
-------------------------------

`make check_place` failed on the placed partition in two ways::

    Warning: There is 1 input port missing set_input_delay.
    Warning: There are 6548 unconstrained endpoints.
    FAIL place3558/VDD has no supply net
    FAIL input4328/VSS has no supply net

The 1,421 cells without a supply were the buffers that the timing-driven global placement,
`buffer_ports` and `repair_design` add after the power grid has connected the netlist. place.tcl now
runs `global_connect` after each of those steps (the rules that pdn.tcl declared are kept in the
database).

Of the 6,548 endpoints, 6,546 were the SCD and SCE pins of the 3,273 flops that `scan_replace`
swapped in and left open. flow/scan_chains.tcl now stitches them after global placement, before the
port buffers, so that the repairs see the scan nets:

* Flops are grouped by the clock that STA traces to them, so every chain stays in one domain.
* Each domain gets the fewest chains within 800 flops, and the spare scan ports go one at a time
  to the domain with the longest chains. All eight scan_in/scan_out pairs are then used.
* Each domain is cut into horizontal bands of equal flop count, and a chain runs through its band
  in an even number of strips (about 50 um), west from the east edge and back.
* A synchronizer's first stage (sync_2ff `stage1`, the FIFO's `*_gray_s1`) is followed on the
  chain by its own second stage, so no chain ends on one and its output reaches no other flop.
* SCE of every scan flop goes to scan_en, the chain's first SCD to scan_in[k], and the last flop's
  Q replaces the tie cell on scan_out[k].

.. list-table::
   :header-rows: 1

   * - Domain
     - Flops
     - Chains
     - Flops per chain
     - Ports
   * - core_clk
     - 2,774
     - 6
     - 462 to 463
     - 1 to 4, 6, 7
   * - rx_clk
     - 501
     - 2
     - 250 and 251
     - 0, 5

The stitch adds 1.0 to 1.1 cm of scan wire a core chain and about 0.5 cm an rx chain. The port
and repair buffers that are left inside the rx fence and the TX cluster now join their group before
legalization (271 and 29 cells), because the legalizer keeps every other cell out of a fence.

The two remaining lines were rx_rst_n and the first stage of its request synchronizer. The port is
bounded by its set_max_delay alone, which signoff counts as constrained and `check_setup` does not.
check_place.tcl now checks that the bound exists and then gives the port a zero input delay, which
takes it off the lists and leaves the bound in force. The forwarded clock tx_clk stays exempt in the
make rule.

To show that the check still fails, one cell's VDD was disconnected in a scratch copy of the
database (CHECK_DB names it)::

    FAIL _09480_/VDD has no supply net
    check_place: 1 failures

openroad then exits with 1, which fails the make rule.

After the fix, `make check_place` and `make check_floorplan` pass, and the floor plan check now
traces every chain from scan_in[k] through its buffers to scan_out[k], checks its length, domain and
last flop, and counts the scan flops on no chain::

    Warning: There is 1 unconstrained endpoint.
    check_place: 0 failures
    chain 0: 250 flops from rx_clk
    chain 1: 463 flops from core_clk
    floor plan check: clean (build/csa_port/place.odb)

`signoff run signoff/csa_port.toml --early build/csa_port/place.odb` stays SIGNOFF PARTIAL with lock,
constrained, exceptions and sdc passing, now on 19,497 timed endpoints (12,923 before).

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - check_place failures
     - 2,842 supply pins, 6,548 endpoints
     - 0
   * - Scan flops on a chain
     - 0 of 3,273
     - 3,275 of 3,275
   * - WNS, slow (ns)
     - -0.185 (ltx_clk)
     - -0.147 (ltx_clk)
   * - core_clk WNS, slow (ns)
     - +0.363
     - +1.135
   * - rx_clk WNS, slow (ns)
     - +0.767
     - +0.959
   * - TNS, slow (ns)
     - -3.189
     - -2.569
   * - Hold, fast (ns)
     - -0.493
     - -0.433
   * - Design area (um²), utilization
     - 491,986, 62%
     - 492,290, 61.8%

The placed partition has 14,031 standard cells (1,573 buffers, 556 tie cells). The netlist changed
between the runs (3,273 to 3,275 flops), because the RTL was being edited.
The worst core_clk path is now the receive buffer's read into buf_rd_data. The core_up input path
of the earlier run no longer binds. The hold misses now include the scan paths (Q to SCD), for
example tx_data[8] to the TX cluster's load flop at -0.214 ns, which the hold repair after the
tree must cover. They are seen here because scan_en is held at 0 by case analysis only, and the
flop's SCD hold check does not depend on it.

Open
----

* The forwarded clock still misses by 0.15 ns, for want of the delay cell after the divider.
* Scan shift was not simulated, and no shift-mode timing was run on the stitched chains.
* check_power_grid passes in check_place. IR drop and routing over the Metal5 straps were not run.
* Two SRAM-edge vias are missing (PDN-0110 at x = 849.6 um, VSS), not yet judged.

Floor plan check on a bad input
-------------------------------

To show that the floor plan check fails, the receive buffer SRAM of the placed partition was
turned to MX in a scratch copy (build/badfp/place.odb, written by a throwaway openroad script)
and the check was pointed at it with `CHECK_DB`. It exits with 1::

    FAIL: u_rx.u_buffer.u_rxbuf.u_macro lies outside the die
    FAIL: _09498_ lies in the keep-out of u_rx.u_buffer.u_rxbuf.u_macro
    FAIL: u_rx.u_buffer.u_rxbuf.u_macro is MX, expected R0
    FAIL: u_rx.u_buffer.u_rxbuf.u_macro is not on the north edge
    floor plan check: 4 failures in build/badfp/place.odb

On the placed partition itself it reports `floor plan check: clean`.
