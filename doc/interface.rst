Interface specification
=======================

Jessore-CSA is seen from four sides: four 1GFC links on the west edge, the device-model fabric
(`rpl_*`, `sts_*` and the AHB-Lite slave) on the east edge, and the clocks, core reset and scan
pins on the south edge. This note gives every port, format, register and ordering rule that a
testbench needs. Where two requests can meet on one address or resource, the outcome is given
here, or the order is stated to be free.

Conventions
-----------

* A transmission word is four characters. Character 0 is word bits [31:24] and is sent first.
* A 10-bit symbol is held as abcdeifghj with bit 0 = a, the bit sent first. Within a 20-bit
  symbol pair, bits [9:0] hold the earlier symbol.
* Every valid/ready stream follows the usual rules: a word moves on a rising clock edge where
  valid and ready are both high, and once valid is raised, valid and data hold until that edge.
* All counters are 32 bits and wrap.

Top-level ports (`csa_top`)
---------------------------

N is 0 to 3. Directions are seen from the block.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - `rx_clkN`
     - in
     - 1
     - own
     - west
     - forwarded receive clock of link N, 53.125 MHz ±100 ppm
   * - `rx_dataN`
     - in
     - 20
     - `rx_clkN`
     - west
     - symbol pair, sampled on the rising edge of `rx_clkN`
   * - `rx_rst_nN`
     - in
     - 1
     - async
     - west
     - reset of the receive domain of link N, active low
   * - `tx_clkN`
     - out
     - 1
     - `core_clk`/2
     - west
     - forwarded transmit clock; the PHY samples `tx_dataN` on its rising edge
   * - `tx_dataN`
     - out
     - 20
     - `tx_clkN`
     - west
     - transmit symbol pair
   * - `hclk`
     - in
     - 1
     - own
     - east
     - fabric clock, 50 MHz
   * - `hresetn`
     - in
     - 1
     - async
     - east
     - reset of the `hclk` domain, active low
   * - `rpl_valid`, `rpl_ready`
     - out, in
     - 1, 1
     - `hclk`
     - east
     - replay stream handshake
   * - `rpl_data`
     - out
     - 32
     - `hclk`
     - east
     - replay word (tag word, then the IU body)
   * - `rpl_last`
     - out
     - 1
     - `hclk`
     - east
     - marks the last word of an IU
   * - `sts_valid`, `sts_ready`
     - in, out
     - 1, 1
     - `hclk`
     - east
     - return stream handshake
   * - `sts_data`
     - in
     - 32
     - `hclk`
     - east
     - return word (return header, then the payload)
   * - `ahb_hsel`, `ahb_htrans`, `ahb_hwrite`, `ahb_hsize`
     - in
     - 1, 2, 1, 3
     - `hclk`
     - east
     - AHB-Lite address phase
   * - `ahb_haddr`
     - in
     - 12
     - `hclk`
     - east
     - byte address
   * - `ahb_hwdata`
     - in
     - 32
     - `hclk`
     - east
     - write data
   * - `ahb_hready`
     - in
     - 1
     - `hclk`
     - east
     - bus ready
   * - `ahb_hreadyout`, `ahb_hresp`
     - out
     - 1, 1
     - `hclk`
     - east
     - slave ready and response (1 = ERROR)
   * - `ahb_hrdata`
     - out
     - 32
     - `hclk`
     - east
     - read data
   * - `ahb_irq`
     - out
     - 1
     - `hclk`
     - east
     - interrupt, active high, level
   * - `core_clk`
     - in
     - 1
     - own
     - south
     - core clock, 106.25 MHz
   * - `core_rst_n`
     - in
     - 1
     - async
     - south
     - reset of the `core_clk` domain, active low
   * - `scan_en`, `test_mode`
     - in
     - 1, 1
     - static
     - south
     - scan shift enable and test mode, 0 in functional operation
   * - `scan_in`, `scan_out`
     - in, out
     - 40, 40
     - per chain
     - south
     - scan chains

Partition ports (`csa_port`)
----------------------------

Every partition port except the link pins is registered inside the partition, and the top
registers the other side. All east ports are in `core_clk` unless stated.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - `rx_clk`, `rx_data`, `rx_rst_n`
     - in
     - 1, 20, 1
     - link receive side, as at the top
   * - `tx_clk`, `tx_data`
     - out
     - 1, 20
     - link transmit side, as at the top
   * - `core_clk`
     - in
     - 1
     - core clock
   * - `core_rst_n`
     - in
     - 1
     - core domain reset, already synchronous to `core_clk` (from the top's reset controller)
   * - `core_up`
     - in
     - 1
     - the core domain is up (reset handshake, see below)
   * - `rx_core_ack`
     - out
     - 1
     - `rx_clk` domain flag: the receive side has seen the core domain down and closed
   * - `port_id`
     - in
     - 2
     - port number, tied at the top
   * - `cmd_valid`, `cmd_data`, `cmd_last`
     - out
     - 1, 32, 1
     - released IU: tag word, then body; one word per cycle at most
   * - `cmd_credit`
     - in
     - 1
     - pulse: the top has freed one word of its `cmd_*` buffer (8 words, all owned by the
       port after reset)
   * - `cmd_resv_grant`
     - in
     - 1
     - pulse: the top has reserved 17 blocks for this port
   * - `rsp_note_valid`, `rsp_note_data`
     - in
     - 1, 32
     - a read-data frame is staged whole; data is its return header
   * - `rsp_rd_req`
     - out
     - 1
     - pulse: send the payload of the oldest staged read-data frame
   * - `rsp_rd_valid`, `rsp_rd_data`, `rsp_rd_last`
     - in
     - 1, 32, 1
     - read-data payload words
   * - `rsp_rd_credit`
     - out
     - 1
     - pulse: the port has freed one word of its read buffer (8 words)
   * - `rsp_slot_req`, `rsp_slot_pair`
     - in
     - 1, 8
     - the top holds a status for this pair and asks for a transmit slot
   * - `rsp_slot_flag`
     - out
     - 1
     - the slot is granted (see the status slot handshake)
   * - `rsp_sts_valid`, `rsp_sts_data`, `rsp_sts_last`
     - in
     - 1, 32, 1
     - status words: return header, then the payload
   * - `reg_valid`, `reg_write`, `reg_addr`, `reg_wdata`
     - in
     - 1, 1, 6, 32
     - register request, a one-cycle pulse; `reg_addr` is the word address
   * - `reg_ack`, `reg_rdata`
     - out
     - 1, 32
     - register answer, a one-cycle pulse, exactly one for each request
   * - `scan_en`, `test_mode`, `scan_in`, `scan_out`
     - in, in, in, out
     - 1, 1, 8, 8
     - scan

Link level
----------

Ordered sets
~~~~~~~~~~~~

The ordered sets are those of FC-FS (Fibre Channel Framing and Signaling, clause on ordered
sets). The port recognises and sends the following. A received word whose first character is
K28.5 and which matches none of them is an unrecognised ordered set and is ignored.

.. list-table::
   :header-rows: 1

   * - Name
     - Characters
     - Sent
     - Received
   * - Idle
     - K28.5 D21.4 D21.5 D21.5
     - yes
     - yes
   * - R_RDY
     - K28.5 D21.4 D10.2 D10.2
     - yes
     - yes
   * - SOFi3
     - K28.5 D21.5 D22.2 D22.2
     - yes
     - yes
   * - SOFn3
     - K28.5 D21.5 D22.1 D22.1
     - no
     - yes
   * - EOFt
     - K28.5 D21.4 or D21.5, D21.3 D21.3
     - yes
     - yes
   * - EOFn
     - K28.5 D21.4 or D21.5, D21.6 D21.6
     - no
     - yes
   * - LR
     - K28.5 D9.2 D31.5 D9.2
     - yes
     - yes
   * - LRR
     - K28.5 D21.1 D31.5 D9.2
     - yes
     - yes

The second character of an EOF is chosen, as in FC-FS, so that the running disparity is negative
after the EOF. The receiver accepts either.

Symbol alignment and synchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receiver searches for K28.5 at any of the 20 bit offsets of two consecutive symbol pairs. It
acquires word synchronization after three K28.5 characters at the same offset, each on a word
boundary, with no code violation between them. A K28.5 at another offset before the third starts
the count again, as the first of three at that offset, and a code violation starts it again at the
same offset, with the next K28.5 as the first. It loses synchronization after four
consecutive invalid transmission words (a code violation or disparity error in any character, a K
character in character 1, 2 or 3, or a K character other than K28.5 in character 0), and then
searches again. Decoding starts with negative running disparity.

Frame format
~~~~~~~~~~~~

A frame is SOF, the six-word FC-2 header (FC-FS, frame header), the payload, a CRC word and
EOF. The payload starts with the two FC-SB words. The maximum frame is 535 words from SOF to EOF,
so the payload is at most 526 words and the content between SOF and EOF at most 533 words.

.. list-table:: FC-2 header words
   :header-rows: 1

   * - Word
     - Bits [31:24]
     - Bits [23:0]
   * - 0
     - R_CTL
     - D_ID
   * - 1
     - CS_CTL
     - S_ID
   * - 2
     - TYPE
     - F_CTL
   * - 3
     - SEQ_ID
     - DF_CTL [23:16], SEQ_CNT [15:0]
   * - 4
     - OX_ID [31:16]
     - RX_ID [15:0]
   * - 5
     - parameter
     - parameter

.. list-table:: FC-SB words (payload words 0 and 1)
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - SB header
     - [23:16]
     - channel image; bits [17:16] are the logical path
   * - SB header
     - [15:8]
     - control unit address, carried but not used
   * - SB header
     - [7:0]
     - device address; bits [5:0] are used
   * - IU header
     - [31:29]
     - IU type: 0 data, 1 command, 2 status, 3 control, 4 response
   * - IU header
     - [28]
     - command: command response requested (CMR)
   * - IU header
     - [27]
     - data: end of data
   * - IU header
     - [26:24]
     - control: function (1 = status accept)
   * - IU header
     - [23:16]
     - IU sequence number
   * - IU header
     - [15:8]
     - command: IU pacing count
   * - IU header
     - [7:0]
     - command code or flags, carried but not used

The FC-SB fields follow FC-SB-3 (Fibre Channel Single-Byte Command Code Sets Mapping Protocol 3,
IU header), reduced to what the adapter uses. Unused bits are sent as 0 and ignored on receipt.

The pair index is {logical path[1:0], device address[5:0]}, 256 pairs per port. The device id
is {port[1:0], device address[5:0]}.

CRC
~~~

The CRC word is the CRC-32 of IEEE 802.3 (reflected, initial value all ones, final inversion, as
zlib computes it) over the header and payload bytes in transmission order, and it is sent as a
word with its value unchanged in bits [31:0].

Receive rules
~~~~~~~~~~~~~

A frame is good when it has SOFi3 or SOFn3, EOFt or EOFn, a good CRC, no invalid word, at most
533 content words, at least 9 content words (header, both FC-SB words and the CRC) and TYPE 0x1B.
Anything else is dropped and counted once, in the first row of the table below that applies. A
frame that passes these checks goes to the local responder. Received frames are ignored while the
link is not active. Only EOF, a new SOF, an invalid word or over-length ends an open frame. An EOF
ordered set other than EOFt and EOFn (for example EOFa, K28.5 D21.4 D21.7 D21.7) ends the frame,
which is then dropped.

.. list-table::
   :header-rows: 1

   * - Case
     - Action
     - Counter
   * - invalid word inside a frame
     - drop
     - `CODE_VIOLATIONS`
   * - over 533 content words
     - drop at word 534, ignore words up to EOF
     - `OVERLENGTH`
   * - SOF while a frame is open
     - drop the open frame, start the new one
     - `BAD_FRAMES`
   * - other EOF, short frame
     - drop
     - `BAD_FRAMES`
   * - CRC mismatch (a frame that passed the rows above)
     - drop
     - `CRC_ERRORS`
   * - wrong TYPE, or no room in the receive buffer
     - drop
     - `BAD_FRAMES`

Credit
~~~~~~

The port advertises a BB_Credit of 3. It sends one R_RDY for every received frame that began
with SOF, whether the frame was kept or dropped. Every R_RDY is backed by a command reservation:
the top reserves 17 staging blocks (one maximum IU) for the port, and a good frame released to
the top uses one reservation. The port holds at most 3 reservations. With C the channel's credit
as the port tracks it (3 after a link reset, one less for each SOF received, one more for each
R_RDY sent), F the received frames that still hold space in the receive buffer, and R the
reservations held, the port keeps C + F <= R. An owed R_RDY is sent once C + F + 1 <= R. A kept
frame frees its space, and a forwarded one its reservation, in arrival order once it has left on
`cmd_*` or been answered locally.

Those C + F + 1 frames, at most three, are decided without waiting for the transmitter while the
port's queue of local replies is empty, since it has room for a reply to each. While replies are
queued, a frame can wait undecided behind a transmitter without credit, and credit is then given
only when the receive buffer also has room for every frame that the channel may then send, each
at the maximum payload of 526 words, against the buffer's 1,024 words less those of released
frames that it still holds. The rule holds for both ways in which the channel gets credit:

- An owed R_RDY: room for C + 1 frames and each frame still arriving. With these sizes that R_RDY
  goes out only when C = 0, no frame is arriving and released frames hold at most 498 words.
- The credit of 3 that completing a link reset gives: room for three frames, which the buffer
  never has, so the link reset completes only once no reply is queued (see Link reset).

The channel's credit for the port's own frames (transmit credit) is 3 after a link reset (the
`TX_CREDIT` field), one less for each frame sent in `ACTIVE` and one more for each R_RDY received
in `ACTIVE`. An R_RDY received in the other states answers a frame from before the link reset, and
is not counted; a frame that starts in the cycle in which the port takes a link reset cause is
sent on the credit from before the link reset, and is not counted either.

Fill words
~~~~~~~~~~

Between two frames the port sends at least six fill words (Idle or R_RDY), and at least two Idles
follow the last R_RDY before a SOF. R_RDYs are sent only between frames.

Link reset
~~~~~~~~~~

In the table, one LR, LRR or Idle word counts as received.

.. list-table::
   :header-rows: 1

   * - State
     - Sends
     - Leaves when
   * - `LR_TX`
     - LR
     - LRR received once LR has been sent for eight cycles, R = 3, F = 0 and no reply queued: to
       `IDLE_TX`. LR received, R = 3, F = 0 and no reply queued: to `LRR_TX`. A link reset cause
       keeps the port in `LR_TX` while it lasts.
   * - `LRR_TX`
     - Idle until R = 3, F = 0 and no reply is queued, then LRR
     - Idle received after LRR was sent: to `ACTIVE`. A link reset cause: to `LR_TX`.
   * - `IDLE_TX`
     - Idle
     - Idle received: to `ACTIVE`. LR received: to `LRR_TX`. A link reset cause: to `LR_TX`.
   * - `ACTIVE`
     - frames and fill words
     - LR received: to `LRR_TX`. A link reset cause: to `LR_TX`.

The link reset causes are: the end of a core reset, the receive domain coming back up after its
reset, a loss of synchronization, a transmit-credit timeout and a write of `LINK_RESET` in
`CTRL`. On entering `LR_TX` or `LRR_TX` the port cancels owed R_RDYs, sets C to 0 and the
transmit credit to `TX_CREDIT`, and drops any open received frame without counting it. C becomes
3 when `ACTIVE` is entered. Withholding LRR, and the Idle that completes the reset, until R = 3
and F = 0 keeps the channel's restored credit backed by staging, also when a received frame is
still being decided, and until no reply is queued keeps it backed by room in the receive buffer
(see Credit). While the link is down the transmitter drops its queued returns, a read data by
pulling its payload, so the reply queue drains: behind two read data of 512 words a link reset took
7.82 us from the `CTRL` write to `ACTIVE` in the bench's ordering run (`frames_after_link_reset`). The eight cycles in `LR_TX` make sure that LR goes out even when LRR that
answers an earlier link reset is still arriving.

A transmit-credit timeout is a transmit credit of zero, with a frame waiting, for `TIMEOUT` x
1024 core cycles. The link is up only in `ACTIVE`.

Local replies and pair state
----------------------------

Each good frame is decided by the pair-state pipeline from its IU header and the state of its
pair. A pair state word is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - After core reset
   * - [7:0]
     - next expected IU sequence number
     - 0
   * - [15:8]
     - pacing count set by the last command
     - 0
   * - [23:16]
     - IUs left before the next command response
     - 0
   * - [24]
     - open (a command was accepted and no status accept since)
     - 0
   * - [31:25]
     - 0
     - 0

After a core reset the port clears all 256 pair states before it completes its first link reset.

.. list-table:: Decision table (S is the IU sequence number, P the pair state)
   :header-rows: 1

   * - IU
     - Condition
     - Pair state after
     - Forward
     - Reply
   * - command
     - S = next
     - next = S+1, open, pacing = left = IU pacing count
     - yes
     - CMR if the CMR bit is set
   * - data
     - S = next, open
     - next = S+1; left = left-1, or pacing when left reaches 0
     - yes
     - CMR when left reaches 0 (with pacing > 0); CE if end of data
   * - control, status accept
     - any S
     - open cleared
     - no
     - SACC
   * - control, other function
     - any S
     - unchanged
     - yes
     - none
   * - command or data
     - S differs from next
     - unchanged
     - no
     - none; `SEQ_ERRORS` counts
   * - data
     - pair not open
     - unchanged
     - no
     - none; `SEQ_ERRORS` counts
   * - status or response
     - any
     - unchanged
     - no
     - none; `SEQ_ERRORS` counts

With a pacing count of 0, IUs left stays 0 and no command response is due from pacing. IU types 5
to 7 are treated as status. A reply carries one or more of CMR, CE and SACC as one response IU
(type 4). Two IUs of one pair
may follow each other in consecutive cycles: the second is decided on the state that the first
left.

Transmitted frames
------------------

Every frame that the port sends is SOFi3, header, payload, CRC, EOFt. The header is built as
follows, where LP is the logical path of the pair. The port keeps the S_ID and D_ID of the last
good frame received on each logical path (0 after a core reset). A frame takes both from the same
received frame, as they stand when its header starts.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - R_CTL, CS_CTL, DF_CTL, SEQ_CNT, parameter
     - 0
   * - D_ID
     - S_ID last received on LP
   * - S_ID
     - D_ID last received on LP
   * - TYPE
     - 0x1B
   * - F_CTL
     - 0x990000
   * - SEQ_ID
     - a count of frames sent by the port since the core reset, modulo 256, starting at 0
   * - OX_ID, RX_ID
     - {8'h00, pair index}, 0xFFFF

The SB header is {8'h00, 6'b0, LP, 8'h00, 2'b00, device address}. The IU header is the type in
[31:29] with all other bits 0, except in a response IU: [28] CMR, [27] CE, [26] SACC and [23:16]
the sequence number of the IU that caused it. The payload after the two FC-SB words is empty for
a response IU, and is the return payload for read data and status.

The port sends, in order of arrival, its local replies and the read-data frames that the top has
noted. While the link is not `ACTIVE` the port drops its queued local replies, and it pulls and
drops the payload of each noted read-data frame, so that the top frees its blocks. A status is sent through the slot handshake below, ahead of later arrivals.

Replay stream (`rpl_*`)
-----------------------

Each forwarded IU is replayed as a tag word followed by its body: the frame's payload words from
the SB header up to, not including, the CRC. `rpl_last` marks the last body word.

.. list-table:: Tag word
   :header-rows: 1

   * - Bits
     - Field
   * - [31:30]
     - port
   * - [29:28]
     - logical path
   * - [27:22]
     - device address
   * - [21:19]
     - IU type
   * - [18]
     - 0
   * - [17:10]
     - IU sequence number
   * - [9:0]
     - body length in words (2 to 526)

The same tag word starts each IU on `cmd_*`.

Each IU is placed at the tail of its device queue, number device id mod `NUM_QUEUES`, in the
order in which the top receives the IUs. IUs of two ports that arrive in the same cycle are
queued port 0 first. The replay engine serves the non-empty queues round-robin, one whole IU at a
time, so the IUs of one device leave in arrival order. The engine picks up to eight IUs ahead of
`rpl_*`, and the round-robin applies at the pick. An IU's descriptor and blocks are freed when
the last word is accepted on `rpl_*`. Replay words of an IU are sent without gaps while
`rpl_ready` is high and whole IUs are staged.

Return stream (`sts_*`)
-----------------------

A return IU is a header word followed by its payload.

.. list-table:: Return header
   :header-rows: 1

   * - Bits
     - Field
   * - [31]
     - class: 1 status, 0 read data
   * - [30]
     - 0
   * - [29:28]
     - port
   * - [27:26]
     - logical path
   * - [25:20]
     - device address
   * - [19:10]
     - 0
   * - [9:0]
     - payload length in words: status 1 to 4, read data 1 to 512

A header with a length outside its class's range is accepted and dropped with its payload, and
counted in `MALFORMED`. `STS_IUS` counts every return IU accepted, malformed ones too. A return
IU that a core reset cuts is completed on `sts_*` and dropped, and the next word is a header. After
`hresetn` the device model starts with a header. A status that an `hresetn` cuts after its header
was accepted is completed with zero words and sent. A frame that is open when the link leaves
`ACTIVE` is finished with its CRC and EOFt before LR, LRR or Idle is sent. Read data is accepted as fast as the return FIFO allows, staged whole and
then noted to its port. A port has at most two read-data frames staged or being staged. A later
one waits at the head of the return FIFO, with the returns behind it, until the payload of one of
them has been sent to the port. A status is held at the head of `sts_*` (`sts_ready` low) until its
port has granted a slot, and is then accepted at one word per cycle.

A port whose link is not `ACTIVE` grants every slot at once and drops the statuses and read data
that reach it, counting them in `RET_DROPPED`. So a dead link holds up the stream for no longer
than one slot handshake.

Status slot handshake
~~~~~~~~~~~~~~~~~~~~~

1. The top decodes the status header held on `sts_*` and puts a slot request behind any earlier
   read data in the return FIFO.
2. When the request leaves the return FIFO, every earlier read-data frame of that port has been
   noted to the port. The top raises `rsp_slot_req` with the pair, never in the same cycle as a
   note to that port and never before the last note ahead of it. A note and a request that reach
   the port together are queued note first.
3. The port raises `rsp_slot_flag` when every return that it queued before the request has been
   sent, it is between frames with six fill words sent and at least two Idles after its last
   R_RDY, and it holds a transmit credit (or its link is down). From then until the status frame
   ends it starts no other frame and sends no R_RDY, LR or LRR.
4. The top accepts the status into its status FIFO, which is then empty, and sends it to the port.
   It lowers `rsp_slot_req` one cycle after the status header reaches the port.
5. The port lowers the flag when the status frame starts. The top raises its next request for that
   port only after it has seen the flag low, and the port takes a request only on its rising edge.
   If the request falls before a status header arrives (an `hclk` reset withdrew it), the port
   lowers the flag and the slot is released.

Status latency is the time from the `hclk` edge that accepts the status header to the `core_clk`
edge that loads the TX register with the first symbol pair of its SOF (the pair whose bits [9:0]
hold the K28.5). Transmission words are aligned to symbol pairs, characters 0 and 1 in the first
pair. It is at most one
`hclk` period plus 18 `core_clk` periods (189.416 ns).

Registers
---------

The AHB-Lite slave takes 32-bit accesses (`ahb_hsize` = 2) to word-aligned addresses. Any other
access, an address outside the map, or a core or port register while the core domain is not up,
gets a two-cycle ERROR response. Reserved bits read 0. An unused offset inside a group reads 0 and
ignores writes, and a write to a read-only register has no effect; both answer OKAY.

.. list-table:: Address map
   :header-rows: 1

   * - Addresses
     - Group
     - Wait states
   * - 0x000 to 0x0FF
     - top `hclk` registers
     - 1
   * - 0x100 to 0x1FF
     - top core registers
     - 4 to 8
   * - 0x200 to 0x5FF
     - port N registers at 0x200 + 0x100 N
     - 6 to 12

Core and port accesses cross into `core_clk` through a request and acknowledge handshake, and
`ahb_hreadyout` stays low until the acknowledge returns. The maximum is 12 wait states.

.. list-table:: Top `hclk` registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x000
     - `ID`
     - RO
     - 0x43534101
   * - 0x004
     - `CTRL`
     - RW
     - [0] replay enable (1 after reset). When it is cleared, an IU already started on `rpl_*` is
       finished and no new one starts.
   * - 0x008
     - `IRQ_STATUS`
     - W1C
     - [0] malformed return, [1] core domain went down (set when the core domain goes down while
       `hclk` is up; 0 after `hresetn`)
   * - 0x00C
     - `IRQ_ENABLE`
     - RW
     - same bits. `ahb_irq` is high while any bit is set in both `IRQ_STATUS` and `IRQ_ENABLE`,
       one `hclk` cycle behind them.
   * - 0x010
     - `MALFORMED`
     - RO, write clears
     - malformed return IUs
   * - 0x014
     - `RPL_IUS`
     - RO, write clears
     - IUs replayed whole
   * - 0x018
     - `STS_IUS`
     - RO, write clears
     - return IUs accepted
   * - 0x01C
     - `SCRATCH`
     - RW
     - no function

.. list-table:: Top core registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x100
     - `FREE_BLOCKS`
     - RO
     - free staging blocks, 512 after reset. Reserved blocks count as free (512 at idle with
       every reservation held).
   * - 0x104
     - `QUEUED_IUS`
     - RO
     - IUs in the device queues
   * - 0x108
     - `RESERVATIONS`
     - RO
     - command reservations held, 2 bits per port, port 0 in [1:0]
   * - 0x10C
     - `NUM_QUEUES`
     - RO
     - the value of `NUM_QUEUES`, 32
   * - 0x110
     - `CORE_SCRATCH`
     - RW
     - no function

.. list-table:: Port registers (offset within the port's 0x100)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x00
     - `LINK`
     - RO
     - [2:0] state (0 `LR_TX`, 1 `LRR_TX`, 2 `IDLE_TX`, 3 `ACTIVE`), [3] word sync (0 while the
       receive domain is down), [4] receive domain up, [6:5] R, [8:7] C, [10:9] transmit credit
   * - 0x04
     - `CTRL`
     - RW
     - [0] `LINK_RESET` (write 1 to start a link reset, reads 0), [9:8] `TX_CREDIT` (3 after
       reset; 0 means no frame is sent), [31:16] `TIMEOUT` (0x0400 after reset; 0 disables)
   * - 0x08
     - `FRAMES_RX`
     - RO, write clears
     - good frames received
   * - 0x0C
     - `FRAMES_TX`
     - RO, write clears
     - frames sent
   * - 0x10
     - `CRC_ERRORS`
     - RO, write clears
     -
   * - 0x14
     - `CODE_VIOLATIONS`
     - RO, write clears
     - frames dropped for an invalid word (invalid words between frames are not counted)
   * - 0x18
     - `OVERLENGTH`
     - RO, write clears
     -
   * - 0x1C
     - `BAD_FRAMES`
     - RO, write clears
     -
   * - 0x20
     - `SEQ_ERRORS`
     - RO, write clears
     -
   * - 0x24
     - `SYNC_LOSSES`
     - RO, write clears
     - losses of word synchronization by four invalid words (a receive reset is not counted)
   * - 0x28
     - `LINK_RESETS`
     - RO, write clears
     - link resets begun: entries into `LR_TX` or `LRR_TX` from `ACTIVE` or `IDLE_TX`, the one
       after a core reset included
   * - 0x2C
     - `RET_DROPPED`
     - RO, write clears
     - return IUs dropped while the link was down
   * - 0x30
     - `PAIR_ADDR`
     - RW
     - [7:0] pair index for `PAIR_DATA`
   * - 0x34
     - `PAIR_DATA`
     - RO
     - the pair state of `PAIR_ADDR`, read when the pipeline leaves the SRAM free

Collisions on one register or resource
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AHB write to a counter in the cycle that it counts an event
     - the counter becomes 1
   * - W1C write to an `IRQ_STATUS` bit in the cycle that hardware sets it
     - the bit stays set
   * - `LINK_RESET` written while a status slot is granted
     - the link reset starts when the status frame ends
   * - `PAIR_DATA` read while frames are decided
     - the read waits for a cycle with no pipeline access; the value is that of the SRAM then
   * - IUs of two ports for devices of one queue
     - queued in order of arrival at the top; in one cycle, lower port first
   * - status for a device whose IUs are still queued or being replayed
     - independent; queues are flushed only by a core reset
   * - status and read data of one pair
     - sent in the order of `sts_*`
   * - local reply and a device return of one pair already noted to the port
     - the reply waits behind the return
   * - local reply and a read-data return of one pair not yet noted to the port
     - either order
   * - two IUs of one pair in consecutive cycles
     - decided in order, each on the state left by the one before

Resets
------

Each domain has its own reset pin: `core_rst_n`, `hresetn` and `rx_rst_nN`. A reset is
requested asynchronously and taken in through a two-flop synchronizer, so its pin must be held
low for at least 4 cycles of its own clock, with that clock running. The domain then closes the
ports through which other domains hand it work, waits until every peer domain has seen it down
and closed its own side (or 24 of its own cycles, where a peer clock is stopped), and resets its
logic. It stays in reset at least 4 cycles and until its pin is released. It comes back up once
every peer has acknowledged again, or after another 24 of its own cycles where a peer clock is
stopped. The crossing to a peer that has not acknowledged stays closed, with this domain's
pointers kept, until that peer has seen the domain down, while the other crossings reopen. Each
peer reopens its side of a crossing after it has seen the domain up. A receive domain
acknowledges while it is itself down, so a core reset does not wait for a receive domain held in
reset with its clock stopped. No peer opens a crossing to a domain whose logic has not been reset
with its clock running since its pin last fell, so a domain whose clock has never run reads down.
In `test_mode` every reset pin acts directly and asynchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low
     - Cleared
     - Seen by the others
   * - `core_rst_n`
     - 4 `core_clk` (37.7 ns)
     - staging, descriptors and queues, free list, reservations, port core logic, pair states
       (cleared by a walk after release), link state; every port runs a link reset afterwards
     - `sts_ready` and `rpl_valid` low, core and port registers answer ERROR, each receive side
       stops writing its FIFO
   * - `hresetn`
     - 4 `hclk` (80 ns)
     - AHB slave and `hclk` registers, replay FIFO read side, return split (the return and
       status FIFOs keep their contents)
     - the replay engine sends again from its first word every IU whose last word was not
       accepted; every return whose last word was accepted is sent; partly received read data
       is dropped; a pending slot request is withdrawn
   * - `rx_rst_nN`
     - 4 `rx_clkN` (75.3 ns)
     - capture, alignment, decoders and the FIFO write side of port N
     - the open received frame is dropped; port N runs a link reset once the receive domain is
       back up

Transfers accepted before a domain starts its reset are carried out. When a peer's clock is
stopped during a reset, the resetting domain keeps its crossing pointers until the peer has seen
it down, so after the peer's clock restarts the peer can still take, for up to two of its own
cycles, words that were written before the reset began. It then closes, and both sides reopen
empty. The return and status FIFOs are the exception: only a core reset clears them, and across
an `hclk` reset they keep their pointers and contents while the core side reads on. After a core
reset they open only once the crossing between the core and `hclk` domains has opened: until then
both sides are held empty and `sts_ready` stays low, so that a power-up state left on the `hclk`
side by a clock that did not run is never read.

Seen at the pins, a domain is in reset from the fourth edge of its own clock after its pin falls
until it is up again. `sts_ready`, `rpl_valid` and the AHB slave follow the `hclk` domain from the
fourth `hclk` edge after `hresetn` falls, and the core domain from the fifth `hclk` edge after
`core_rst_n` falls. The core logic is reset at most 34 core cycles after its pin falls, so it can
still be in reset after a short pin has been released. During a core reset `tx_clkN` and
`tx_dataN` may stop or carry invalid symbols, and each link starts again with LR. A receive reset
makes the port enter `LR_TX` as soon as the receive domain goes down, and the link reset completes
once it is up again. While one receive domain is down, also with its `rx_clkN` stopped, its port
reads the receive domain down in `LINK` and stays out of `ACTIVE`, and the core domain, the other
ports and the replay and return paths run normally.

The first access after a reset ends behaves as in normal operation once the domains involved
are up. The AHB slave takes `hresetn` through a two-flop synchronizer of its own. It is idle with
`ahb_hreadyout` high from the pin's fall, and a transfer in the first cycle after the release is
taken and answered with wait states while the slave leaves reset. An `hclk` register access in the
first cycles after `hresetn` is released is held with wait states until the `hclk` domain is up,
and is then served, with `core_clk` stopped as well. A core or port register access gets ERROR until both the `hclk` and core
domains are up and the crossing between them has reopened on both sides (at most 14 `hclk` cycles
after the later release), and is served normally after that. A core reset that waits out both
limits, for a receive clock that stopped while its domain was up, takes up to 48 core cycles
longer.
