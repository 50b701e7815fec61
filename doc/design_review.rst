Design review record
====================

The plan was reviewed before design work by working concrete cases through it. Each row gives
the failing case, its severity, the fix that the design carries (or the reason for none) and the
test or run that covers it. The second table holds the cases from a later reading of the plan.
Bench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With one shared return FIFO, a status behind a 64-word read IU of another port took about
       726 ns, behind a local reply about 800 ns and behind a maximum frame about 20 us, against a
       bound of 189 ns.
     - serious
     - Returns are split by class at the east edge. A status is accepted only after its port has
       granted a slot and crosses through its own FIFO. Core path of 16 cycles.
     - Every bench run prints its worst status latency; directed cases for a status behind read
       data, behind a local reply and at zero credit (run `test=status`).
   * - DR-2
     - Read data streamed from `sts_*` runs dry inside a frame when two ports' reads interleave,
       when the firmware pauses or when `hresetn` falls mid-frame, and a frame can carry no fill
       words.
     - serious
     - Read data is staged whole in the banks (two maximum frames per port) and a frame starts
       only when its payload is staged.
     - Run `test=status` with `sts_valid` gaps and `hresetn` during a read; assertion that
       nothing but frame content lies between SOF and EOF.
   * - DR-3
     - A status-first priority lets a device's ending status leave before its sense data.
     - serious
     - Returns keep arrival order per port. The slot flag waits for earlier returns, and local
       replies wait behind queued returns.
     - Murphi message model; run `test=ordering`.
   * - DR-4
     - One AHB wait state cannot cover the bridge, so a core register read would return stale
       data.
     - serious
     - `ahb_hreadyout` stays low until the synchronized acknowledge. The interface specification
       gives each group's wait states and the maximum.
     - Run `test=registers`, which checks wait states and data, including the first access after
       each reset.
   * - DR-5
     - A 535-word frame fills over half of the receive buffer, and R_RDY tied to freed space
       leaks credit for every dropped frame.
     - serious
     - One R_RDY for every frame that began with SOF, backed by a 17-block reservation.
       BB_Credit 3. Over-length frames aborted. An rx reset runs a link reset.
     - Run `test=workload` (word rate of each port); run `test=errors` (dropped frames, credit at
       zero, link reset after an rx reset).
   * - DR-6
     - A peer learned of a reset late and accepted words that the flush then lost. A one-sided
       reset made a Gray pointer jump. With the other clock stopped, the flag never arrived.
     - serious
     - Reset entry handshake: a domain closes its crossings and waits for its peers to close
       theirs before its logic is reset. Pointers are cleared by a synchronous flush only once
       the peer is closed, so no pointer jump is ever sampled by an open side.
     - Runs `test=reset_min` (each reset alone and together at minimum length), `test=reset_sweep`
       (in each cycle of a crossing transfer) and `test=reset_stopped` (peer clock stopped);
       assertion that no port accepts a transfer while the logic behind it is in reset.
   * - DR-7
     - The pair-state SRAM has one port, so a read on a write cycle is lost, and a hit one cycle
       apart reads a stale state.
     - serious
     - A read that falls on a write cycle stalls one cycle. Bypass from the decide and write
       stages.
     - Murphi pipeline model; run `test=ordering` with back-to-back IUs on one pair and frames
       released together behind blocked replies.
   * - DR-8
     - At the top, the 5% derate falls on each whole TX arc of the abstract, leaving a 39 ps band
       for the forwarded-clock delay with 2.6 ns arcs.
     - serious
     - TX data arcs held to 1.8 ns at the slow corner with the TX cluster on a direct clock branch.
       The forwarded-clock delay is derived from the arcs at both corners.
     - Sign-off timing of `tx_data*` at both levels, flat timing and the link timing table.
   * - DR-9
     - The RX per-lane spread was budgeted at up to 1.0 ns against 0.6 ns, and the capture
       window left out OCV.
     - serious
     - Data minus clock budgeted directly: 0.1 ns of clock skew, 0.4 ns of data, 0.1 ns at the
       top, centred near +0.15 ns.
     - Per-lane spread from extracted parasitics at both corners; the link timing table.
   * - DR-10
     - The two partition SRAMs, 873 um wide with their halos, do not fit the east half of the
       partition.
     - serious
     - Both R0 along the north edge from the east edge west to about x = 390 um, the receive
       fence in the north-west corner.
     - CI floorplan check of macro positions and orientation; the placed layout picture.
   * - DR-11
     - The locked cell ceilings allow three times the estimates.
     - minor
     - None. The ceilings are twice each level's estimate, since synthesis settings alone move the
       count by half. The estimates stay the size targets.
     - Cell counts at the first synthesis, in the run records.
   * - DR-12
     - The SRAM read margin is about 1.0 ns (0.86 ns with slow input slews), not 1.2 ns.
     - minor
     - 0.85 ns budgeted. Read flops within 50 um of the output pins, on the macro's own clock
       leaf.
     - Sign-off slack of the SRAM read paths at the slow corner; the run record.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - A port with a dead link or no transmit credit never raises its slot flag, so its status at
       the head of `sts_*` stops the returns of all four ports.
     - serious
     - A port whose link is not active grants every slot at once and drops its returns, counting
       them. A transmit-credit timeout is a link failure, so the wait is bounded.
     - Run `test=errors` (credit withheld until the timeout, returns for the failed port while
       the other ports keep running).
   * - DR-14
     - A link reset restores the channel's credit to 3 with no staging reserved behind it, so
       three maximum frames arrive at a buffer that cannot drain.
     - serious
     - On every link reset the owed R_RDYs are cancelled, and LRR or the completing Idle is
       withheld until the port holds three reservations (51 blocks).
     - Run `test=errors` (rx reset, and LR right behind a frame, while staging is full and replay
       is stalled).
   * - DR-15
     - An asynchronous clear of one domain's crossing flops while the other domain runs can be
       captured partly old and partly new, and timing does not cover it.
     - serious
     - Reset entry handshake (see DR-6): the resetting domain waits for its peers to close, and
       crossing flops are cleared synchronously by their own domain.
     - Run `test=reset_sweep` (`hresetn` and `core_rst_n` in each cycle of a replay FIFO and a
       return FIFO transfer); run `test=reset_min`.
   * - DR-16
     - A status can overtake its own pair's read data still in the return FIFO when a bank
       conflict delays the data.
     - serious
     - The slot request travels through the return FIFO behind the data and reaches the port
       only after every earlier read-data frame of that port has been noted.
     - Run `test=ordering` (read data then status of one pair while all four ports stream into
       the banks); Murphi message model.
   * - DR-17
     - An R_RDY or a link reset can take the transmit slot already promised to a status, adding
       8 cycles or a whole link reset to its latency.
     - serious
     - From raising the flag until the status frame ends, the port sends no R_RDY, LR or LRR. The
       flag rises only when two Idles have followed the last R_RDY.
     - Run `test=status` (R_RDY due and rx reset during a granted slot).
