First synthesis and the queue count
===================================

Both levels were synthesized with the flow's synthesis step (Yosys with read_slang, clock gates by
`clockgate -pos`, ABC for delay) on the RTL of commit b7616a9, the first commit in which the whole
design elaborates. Cell counts are given with and without the single-input buffers that ABC and
`insbuf` leave in the netlist, because the estimates count logic cells.

.. list-table::
   :header-rows: 1

   * - Level
     - `NUM_QUEUES`
     - Cells
     - Without buffers
     - Flops
     - Clock gates
     - Cell area (um²)
     - Estimate
   * - `csa_port`
     - n/a
     - 13,059
     - 11,972
     - 3,273
     - 70
     - 248,649
     - 15,000
   * - `csa_top`
     - 64
     - 41,104
     - 33,783
     - 9,392
     - 451
     - 740,260
     - 17,000
   * - `csa_top`
     - 32
     - 32,207
     - 29,786
     - 8,772
     - 419
     - 641,609
     - 17,000

The partition lands at 80% of its estimate. The top is about twice its estimate at either queue
count. The largest contributors, from unit synthesis, are the descriptor queue manager (about 130
cells per queue), the block table of the return staging (a 128 x 9 table in flops with its read
multiplexers, about 4,000 cells), the ingress buffers and the bank-side registers.

Decision: `NUM_QUEUES` is set to 32, the value in the accepted range of 32 to 128 that brings the
top nearest its 17,000-cell estimate. Both counts stay within the locked size bar (1.5 times
34,000). The top's estimate is still missed and stays on the list of open targets. The return
staging's block table can be replaced by a fixed block mapping, since each port's read-data blocks
come from a fixed pool, which would save about 4,000 cells.

The queue count was set from the `csa_top` netlist built with `read_slang -G NUM_QUEUES=32`
(scratch script under build/, same steps as the flow's).

Fixed read-data blocks
----------------------

The return staging then lost its block table: each port's two read-data frames use fixed blocks,
so nothing but a slot pointer and counts is stored. Counted with the same synthesis steps on the
RTL of commit a70c14f:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Without buffers
     - Flops
     - Clock gates
     - Estimate
   * - `csa_top` (32 queues)
     - 25,574
     - 23,714
     - 7,439
     - 285
     - 17,000
   * - `csa_port`
     - 12,997
     - 11,974
     - 3,275
     - 70
     - 15,000

The top is still 40% over its estimate and stays on the list of open targets. Most of the rest is
flops that the plan asks for: the bank-side registers (8 x 141), the per-queue state, the ingress
buffers (4 x 264) and the replay, return and status FIFOs.
