RTL repairs after the second sign-off
=====================================

Eight cases run at the top's ports with legal input broke the interface specification: a good
frame dropped behind locally answered frames, blocks freed twice and IUs lost across `hresetn`
with `core_clk` stopped or `hclk` late, the core domain held down by a stopped `rx_clk`, read
data accepted whole and then lost across `hresetn`, a frame with the IDs of two received frames,
word sync after five commas, up to 18 wait states just after `hresetn`, and an AHB slave released
by the pin with no check at its flops. Each got a directed test in an existing bench run, which
failed on the RTL before its mend, and the mend. A ninth repair came out of the fourth: once the
reset controllers leave WAIT on their limit, the AHB slave held every `hclk` register access while
`core_clk` was stopped.

The commit of each mend gives the cause and the change; the table gives the test and the bench
line before and after. Every run is `signoff run ... --only design,bench` or the same bench
binary on one run, seed 1.

.. list-table::
   :header-rows: 1

   * - Repair
     - Test (run)
     - Before the mend
     - After
   * - Receive credit counts a frame until its buffer space is freed
     - `replies_behind_long_iu` (`ordering`)
     - `port 0 BAD_FRAMES is 1, expected 0`, `IU never replayed: tag 0800081b`
     - pass at both levels
   * - Replay completion count kept and cleared by the crossing's flush
     - `host_reset_core_stopped_idle`, `host_reset_core_stopped_cut` (`reset_stopped`)
     - `QUEUED_IUS reads 2044 at idle after hresetn 1 with core_clk stopped`, `FREE_BLOCKS reads
       629 ...`, `17 IUs never replayed`
     - pass
   * - Reset controllers leave WAIT on the 24-cycle limit, one up flag per peer, reset-done flag
     - `power_on_clocks_stopped`, `core_reset_rx_stopped` (`reset_stopped`)
     - `link 1 did not come up with hclk and rx_clk0 stopped from power-up`, `core registers
       answer ERROR 12 hclk cycles after core_rst_n with rx_clk3 stopped in reset`
     - pass
   * - Return and status FIFOs kept across `hresetn`, core side reads on
     - `host_reset_after_returns`, `host_reset_behind_frames` (`reset_sweep`)
     - `port 3 sent 0 frames of IU type 0 for pair 1b, expected 1`, status words sent as zeros
     - pass
   * - Framer takes S_ID in the word time of D_ID
     - `ids_under_returns` (`status`)
     - `port 0 frame IDs D_ID 06422c S_ID 7d3e28, expected 516358 7d3e28`
     - pass at both levels
   * - Aligner counts the offset's comma as the first of three
     - `sync_from_idles`, `loss_after_sync` (`errors`), the three-Idle checks of `reset_rx`
       and `reset_stopped`
     - `port 0 LINK[3] is 0 after 3 Idles after a loss of sync (LINK 670)`
     - pass at both levels
   * - AHB slave takes the bridge as open once both sides are
     - `host_release_sweep` (`reset_host`)
     - `read of 204 0 cycles after hresetn took 18 wait states`
     - ERROR up to 12 edges after the release, served in range from then on
   * - AHB slave released through its own reset synchronizer, first transfers kept
     - `host_release_first_write` (`reset_host`)
     - passes on the direct release (a zero-delay simulation releases every flop at one edge);
       fails on the synchronizer without the kept transfer: `write of 01c 0 cycles after
       hresetn (error 0) left 00000000`
     - pass, and the slave's recovery and removal are ordinary `hclk` checks
   * - AHB slave serves `hclk` registers once its domain runs
     - read of `ID` 2 us after `hresetn` with `core_clk` stopped (`reset_stopped`)
     - `AHB access to 000 never completes`
     - pass
   * - Return and status FIFOs open only once the crossing has opened since the core reset
     - `power_on_clocks_stopped` (`reset_stopped`) from random power-up states
       (`+verilator+rand+reset+2`, seeds 1 to 48), after top run 19's gate-level runs failed
       from their random starts 2 and 3
     - states 7, 19 and 46: `port 2 sent an unexpected frame for pair 6e: IU 40000000 payload
       00000000 ...`; gate level: `FREE_BLOCKS reads 509 at idle after hclk started late`
     - pass from all 48 states (`make powerup_sweep`)
   * - Aligner starts its count again at a comma on other character boundaries
     - `sync_after_slip` (`errors`), and the test_mode receive reset with `rx_clk0` stopped
       (`reset_stopped`) from the same random states
     - `port 0 has no word sync after 3 Idles behind one Idle and a slip of 1 bits (LINK 670)`,
       for slips of 1 to 3 bits; states 24, 25, 44 and 45: `port 0 has no word sync after 3
       Idles following a test_mode receive reset (LINK 670)`, and from state 25 link 0 never
       came up again (CHECK held at offset 15 while the commas came at offset 11)
     - pass

The last two rows came after the first layout on these repairs: the gate-level runs of top run
19, and the same bench then run from 48 random power-up states.

Bench time grew from 7.4 s to about 10 s of simulation per level, inside the 40 s bar. The whole
bench at the top after the merges passed 12 of 12 runs (496 s with the Verilator build, on a
loaded machine).

Not settled here:

* The reset-done flag and the receive acknowledge are cleared or set by their pins directly. The
  crossing entries and SDC comments give the reason, which the sign-off crossing check has not
  yet judged on a layout.
* Credit bounds frames, not words. Three maximum frames need 1,578 words and the receive buffer
  holds 1,024, so a frame can still be dropped while the frames ahead wait for a full reply queue.
* Reading `reset_ctrl` shows that a pin that falls again within about three cycles of the domain
  coming up can leave DRAIN on the acknowledge still held from the last reset.
* The core or port registers reopen up to 14 `hclk` cycles after the later release, where the
  interface specification gave 12, because the `hclk` side now waits to see the core side open.

RTL repairs after partition run 12
==================================

Five more cases run at the top's ports with legal input broke the interface specification: a good
frame dropped when two long frames waited behind one that replies held undecided, R_RDYs received
during a link reset counted into the transmit credit, one Idle sent on entering `LRR_TX` ahead of
LRR, word sync after an Idle with a code violation and two good Idles, and word sync read with a
receive clock that never ran. Each got a directed test in an existing bench run, which failed on
the RTL before its mend, and the mend. All five are partition changes.

.. list-table::
   :header-rows: 1

   * - Repair
     - Test (run)
     - Before the mend
     - After
   * - While local replies are queued, an R_RDY waits for room in the receive buffer for every
       frame that the channel may then send, each of maximum payload
     - `frames_behind_undecided_reply`, and the blocked-replies section that had required one
       drop (`ordering`)
     - `port 0 BAD_FRAMES is 1, expected 0`, `port 0 FRAMES_RX is 22, expected 23`, `IU never
       replayed: tag 0400120e`
     - pass
   * - R_RDYs count into the transmit credit only in `ACTIVE`
     - `rrdy_during_link_reset` with `TX_CREDIT` 1 and 2 (`registers`)
     - `port 3 transmit credit 3 after a link reset with TX_CREDIT 1 (LINK 67a)`, `port 3 sent 3
       frames with no R_RDY on a transmit credit of 1`
     - pass (`LINK` 27a and 47a)
   * - `LRR_TX` sends LRR from its first cycle with R = 3 and F = 0
     - `lrr_on_entry`, twelve rounds with the channel's LR moved by about a core cycle each
       (`errors`)
     - `port 2 sent bc95b5b5 between its LR and its LRR, round 2`, and rounds 7 and 11
     - pass
   * - The aligner decodes the word whose comma chose the offset, and a code violation starts the
       count again at the same offset
     - `sync_after_violation`, the violation in character 1, 2 or 3 with two and with three good
       Idles (`errors`)
     - `port 0 LINK[3] is 1 after an Idle with a code violation in character 1 and 2 good Idles
       (LINK 678)`, and for characters 2 and 3
     - pass, and `sync_from_idles` still syncs on the third Idle
   * - Word sync reads 0 while the receive domain is down
     - the LINK reads of `power_on_clocks_stopped` and `core_reset_rx_stopped` now check bit 3
       (`reset_stopped`)
     - `port 3 LINK reads 668 (error 0) with rx_clk3 stopped in reset`; from 16 of 48 random
       power-up states also `port 0 LINK reads 668 with rx_clk0 stopped from power-up`
     - pass, and from all 48 states (`tests/powerup_sweep.sh --tests reset_stopped`)

The first form of the credit mend held every R_RDY until the buffer had room for C + 1 maximum
frames. Two maximum payloads (1,052 words) never fit in the 1,024-word buffer, so an idle port left
the channel one frame of credit instead of three, and `registers`, `errors`, `reset_core` and
`reset_rx` failed on R_RDYs still owed at the end and on channels that read as throttled. The
mend that stands applies the rule only while replies are queued in `pair_pipe`: at most three
frames can hold or take buffer space (C + F <= R), and that queue takes a reply for each, so with
it empty every such frame is decided without waiting for the transmitter and drains.

The word-sync mend feeds the barrel shifter from the pair window two cycles late, the time a new
offset takes from the comma search, which adds 40 receive-domain flops and two `rx_clk` cycles of
receive latency.

Not settled here:

* A link reset restores the channel's credit to 3 whatever the reply queue holds. Three maximum
  frames sent at once after it, while replies are queued and the transmitter has no credit, can
  still find the buffer full.

RTL repairs after partition run 15
==================================

Two more cases run at the top's ports with legal input broke the interface specification: a good
frame dropped after a link reset while local replies were still queued (the case left open above),
and a transmit credit one short after a link reset whose cause met the start of a frame. Each got a
directed test in an existing bench run, which failed on the RTL before its mend, and the mend. Both
are changes to `link_ctrl`.

.. list-table::
   :header-rows: 1

   * - Repair
     - Test (run)
     - Before the mend
     - After
   * - A `frame_sent` counts against the transmit credit only in `ACTIVE`
     - `link_reset_at_frame_start`, 120 link resets each with `TX_CREDIT` 3 and 1, written just
       after a one-word read data was taken on `sts_*` (`registers`)
     - `port 2 transmit credit 2 after a link reset with TX_CREDIT 3 (LINK 5fb, round 2)`, and
       rounds 4, 6 and on
     - pass
   * - A link reset completes only once no local reply is queued, the rule of an R_RDY applied to
       the credit of 3 that the link reset gives
     - `frames_after_link_reset` with `TX_CREDIT` 0 and 1 (`ordering`)
     - `port 0 FRAMES_RX is 61, expected 62`, `port 0 BAD_FRAMES is 1, expected 0`, `IU never
       replayed: tag 04001a0e`, and the same with `TX_CREDIT` 1
     - pass; the link reset took 7.82 us from the `CTRL` write to `ACTIVE` behind two queued read
       data of 512 words

The ordering run's watchdog went from 1.5 to 2.5 ms for the new test; Verilator reported the run's
end at 1 ms of simulated time (rounded, 2.0 s of wall time). Every other bench run passed on the mended RTL (`workload`, `registers`,
`status`, `ordering`, `errors`, `reset_core`, `reset_host`, `reset_rx`, `reset_min`, `reset_sweep`,
`reset_stopped`, `status_cut`, Verilator, one seed each).
