Integration notes
=================

These notes are for the chip integrator who places `csa_top` among the chip's other blocks. The
ports and their behaviour are in the interface specification, and the budgets in the
specification.

Placement on the chip
---------------------

* The link pins are on the west edge, in four groups, one in front of each partition. The link
  pads should line the chip's west edge with pad and route delays matched to 0.3 ns within a port,
  because the RX budget assumes that mismatch.
* The fabric pins (`hclk`, `hresetn`, `rpl_*`, `sts_*`, `ahb_*`) are on the east edge.
* `core_clk`, `core_rst_n` and the scan pins are on the south edge.

Clocks and resets
-----------------

* `core_clk` comes from a chip pin at 106.25 MHz, and its insertion inside the block is at most
  5.1 ns. The chip's clock tree should treat the `core_clk` pin as a single sink.
* `rx_clkN` comes from each PHY, and the PHY's RX data must be valid 3.0 ns before to 1.5 ns after
  its rising edge at the chip pin.
* `tx_clkN` is a forwarded clock. The PHY samples `tx_dataN` on its rising edge with 3.0 ns of
  setup and 1.5 ns of hold.
* Each reset pin must be held low for at least four cycles of its own clock, with that clock
  running. The resets need no order between them.
* `scan_en` and `test_mode` must be tied low in functional operation.

Power
-----

The block's supply pins are its TopMetal1 straps, 2.2 um wide on a 75.6 um pitch. The chip's
TopMetal2 straps are expected to cross them on a 151.2 um pitch, starting 75.6 um above the die's
bottom edge, and the block is fed where they cross. The block's IR drop check takes exactly those
crossings as its feed points. Nothing of the block lies above TopMetal1. The block's static IR
drop budget is 1.5% of the supply, so the chip's own grid may drop another 1.5% to its pins.

Hand-off views
--------------

The hand-off views of each level are written by `make views` (the partition) and `make final`
into build/LEVEL/views: the GDS, the LEF, one Liberty file per corner (slow, typ and fast, each
written in a session with only that corner loaded, from the constraints without
`set_driving_cell`), the netlist, the SPEF at each corner and the SDC of each mode, with the scan
chain list beside them. The Liberty files carry the scan arcs, so that one view serves both modes.
The top is placed and its tree is built against the partition's views after the partition's own
tree, and it is routed and signed off against the routed partition's views.
