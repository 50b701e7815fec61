-- SIZES
const
  PAIRS: 2;              -- logical paths 0 and 1 to device 0
  SEQ_MOD: 2;
  BB_CREDIT: 2;          -- 3 in the design
  BLOCKS: 2;             -- staging units of one maximum IU
  READ_SLOTS: 2;         -- read-data staging of one port
  WIRE_DEPTH: 2;
  RX_DEPTH: 2;
  TX_DEPTH: 3;
  DEV_DEPTH: 2;
  STS_DEPTH: 2;
  RET_DEPTH: 2;
  LINK_RESETS: 1;

-- PROPOSED RULES
-- Each is false in the interface specification as written. Setting one to false brings back
-- the counterexample that it closes.
const
  NOTE_BEFORE_REQUEST: true;   -- a note in the cycle of a slot request is queued ahead of it
  SLOT_FOUR_PHASE: true;       -- slot request and flag return to low between statuses
  DROP_ON_LINK_DOWN: true;     -- queued returns and replies are dropped on leaving ACTIVE
  LINK_UP_EMPTY: true;         -- LRR and the completing Idle also wait for F = 0

type
  pair_t: scalarset(PAIRS);
  seq_t: 0..SEQ_MOD-1;
  order_t: 0..1;
  credit_t: 0..BB_CREDIT;
  block_t: 0..BLOCKS-1;
  slot_t: 0..READ_SLOTS-1;

  -- LINK WORDS
  iu_kind_t: enum { IU_COMMAND, IU_DATA, IU_ACCEPT };
  iu_t: record
    kind: iu_kind_t;
    pair: pair_t;
    seq: seq_t;
    cmr: boolean;
    pacing: 0..1;
    read: boolean;       -- command code: read or write
  end;

  frame_kind_t: enum { FR_REPLY, FR_READ, FR_STATUS };
  frame_t: record
    kind: frame_kind_t;
    pair: pair_t;
    seq: seq_t;          -- reply: IU that caused it; read data and status: payload tag
    cmr: boolean;
    ce: boolean;
    sacc: boolean;
  end;

  iu_queue_t: record
    count: 0..WIRE_DEPTH;
    entry: array [0..WIRE_DEPTH-1] of iu_t;
  end;

  frame_queue_t: record
    count: 0..TX_DEPTH;
    entry: array [0..TX_DEPTH-1] of frame_t;
  end;

  -- TOP AND DEVICE
  return_t: record
    status: boolean;     -- in the return FIFO, a status stands for its slot request
    pair: pair_t;
    tag: seq_t;
  end;

  return_queue_t: record
    count: 0..STS_DEPTH;
    entry: array [0..STS_DEPTH-1] of return_t;
  end;

  staged_iu_t: record
    iu: iu_t;
    order: order_t;      -- arrival order at the top
  end;

  owner_t: enum { OWN_FREE, OWN_RESERVED, OWN_QUEUED, OWN_REPLAY };
  block_state_t: record
    owner: owner_t;
    data: staged_iu_t;
  end;

  slot_owner_t: enum { SLOT_FREE, SLOT_NOTED, SLOT_QUEUED };
  slot_state_t: record
    owner: slot_owner_t;
    data: return_t;
  end;

  replay_t: enum { RPL_IDLE, RPL_TAG, RPL_LAST };

  device_state_t: enum { DEV_IDLE, DEV_READ, DEV_WRITE, DEV_STATUS };
  device_pair_t: record
    state: device_state_t;
    tag: seq_t;
  end;

  -- PORT
  link_t: enum { LINK_ACTIVE, LINK_LR_TX, LINK_LRR_TX, LINK_IDLE_TX };
  pair_state_t: record
    next: seq_t;
    pacing: 0..1;
    left: 0..1;
    open: boolean;
  end;

  tx_t: record
    read: boolean;
    reply: frame_t;
    slot: slot_t;
  end;

  -- CHANNEL
  channel_state_t: enum { CH_IDLE, CH_BUSY, CH_ACCEPT, CH_ABORTED };
  channel_link_t: enum { CL_UP, CL_SAW_LR, CL_LRR_SENT };
  channel_pair_t: record
    state: channel_state_t;
    next: seq_t;
    tag: seq_t;
    read: boolean;
    pacing: 0..1;
    data_sent: boolean;
    read_seen: boolean;
    accept_sent: boolean;
    expect_cmd: boolean;
    expect_data: boolean;
    status_seen: boolean;
  end;

var
  -- channel
  channel: array [pair_t] of channel_pair_t;
  channel_credit: credit_t;
  channel_link: channel_link_t;

  -- link
  to_port: iu_queue_t;
  to_channel: frame_queue_t;
  rrdy_to_port: credit_t;
  rrdy_to_channel: credit_t;

  -- port
  link: link_t;
  resets_left: 0..LINK_RESETS;
  reset_seen: boolean;
  credit: credit_t;                  -- C
  frames: 0..RX_DEPTH;               -- F
  reservations: 0..BB_CREDIT;        -- R
  owed: 0..BB_CREDIT;
  tx_credit: credit_t;
  rx_buffer: iu_queue_t;
  pair_state: array [pair_t] of pair_state_t;
  tx_queue: record
    count: 0..TX_DEPTH;
    entry: array [0..TX_DEPTH-1] of tx_t;
  end;
  note_valid: boolean;
  note_slot: slot_t;
  request_seen: boolean;
  ahead: 0..TX_DEPTH;
  flag: boolean;                     -- rsp_slot_flag
  slot: boolean;                     -- granted until the status frame is sent

  -- top
  blocks: array [block_t] of block_state_t;
  arrival: order_t;
  device_queue: record
    count: 0..DEV_DEPTH;
    entry: array [0..DEV_DEPTH-1] of block_t;
  end;
  replay: replay_t;
  replay_block: block_t;
  slots: array [slot_t] of slot_state_t;
  return_fifo: return_queue_t;
  status_decoded: boolean;
  request: boolean;
  request_pair: pair_t;
  flag_seen: boolean;
  status_fifo_valid: boolean;
  status_fifo: return_t;

  -- device
  device: array [pair_t] of device_pair_t;
  sts: return_queue_t;
  tag_word: staged_iu_t;
  order_expected: order_t;

-- QUEUES
procedure iu_push(var q: iu_queue_t; x: iu_t);
begin
  assert q.count < WIRE_DEPTH "queue overflow";
  q.entry[q.count] := x;
  q.count := q.count + 1;
end;

procedure iu_pop(var q: iu_queue_t);
begin
  for i: 0..WIRE_DEPTH-2 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure frame_push(var q: frame_queue_t; x: frame_t);
begin
  assert q.count < TX_DEPTH "queue overflow";
  q.entry[q.count] := x;
  q.count := q.count + 1;
end;

procedure frame_pop(var q: frame_queue_t);
begin
  for i: 0..TX_DEPTH-2 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure return_push(var q: return_queue_t; x: return_t);
begin
  assert q.count < STS_DEPTH "queue overflow";
  q.entry[q.count] := x;
  q.count := q.count + 1;
end;

procedure return_pop(var q: return_queue_t);
begin
  for i: 0..STS_DEPTH-2 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure tx_push(x: tx_t);
begin
  assert tx_queue.count < TX_DEPTH "transmit queue overflow";
  tx_queue.entry[tx_queue.count] := x;
  tx_queue.count := tx_queue.count + 1;
end;

procedure tx_pop();
begin
  for i: 0..TX_DEPTH-2 do
    if i + 1 < tx_queue.count then
      tx_queue.entry[i] := tx_queue.entry[i + 1];
    endif;
  endfor;
  tx_queue.count := tx_queue.count - 1;
  undefine tx_queue.entry[tx_queue.count];
end;

procedure device_push(b: block_t);
begin
  assert device_queue.count < DEV_DEPTH "device queue overflow";
  device_queue.entry[device_queue.count] := b;
  device_queue.count := device_queue.count + 1;
end;

procedure device_pop();
begin
  for i: 0..DEV_DEPTH-2 do
    if i + 1 < device_queue.count then
      device_queue.entry[i] := device_queue.entry[i + 1];
    endif;
  endfor;
  device_queue.count := device_queue.count - 1;
  undefine device_queue.entry[device_queue.count];
end;

-- HELPERS
function next_seq(s: seq_t): seq_t;
begin
  return (s + 1) % SEQ_MOD;
end;

procedure free_slot(s: slot_t);
begin
  assert slots[s].owner != SLOT_FREE "read slot freed twice";
  slots[s].owner := SLOT_FREE;
  undefine slots[s].data;
end;

procedure queue_reply(p: pair_t; s: seq_t; cmr: boolean; ce: boolean; sacc: boolean);
var
  t: tx_t;
begin
  t.read := false;
  t.reply.kind := FR_REPLY;
  t.reply.pair := p;
  t.reply.seq := s;
  t.reply.cmr := cmr;
  t.reply.ce := ce;
  t.reply.sacc := sacc;
  undefine t.slot;
  tx_push(t);
end;

procedure drop_transmit_queue();
begin
  for i: 0..TX_DEPTH-1 do
    if i < tx_queue.count then
      if tx_queue.entry[i].read then
        free_slot(tx_queue.entry[i].slot);
      endif;
    endif;
  endfor;
  for i: 0..TX_DEPTH-1 do
    undefine tx_queue.entry[i];
  endfor;
  tx_queue.count := 0;
  if !isundefined(ahead) then
    ahead := 0;
  endif;
end;

function blocks_owned(o: owner_t): 0..BLOCKS;
var
  n: 0..BLOCKS;
begin
  n := 0;
  for i: block_t do
    if blocks[i].owner = o then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function quiet(): boolean;
begin
  return to_port.count = 0 & to_channel.count = 0
       & rrdy_to_port = 0 & rrdy_to_channel = 0
       & rx_buffer.count = 0 & tx_queue.count = 0 & !note_valid
       & device_queue.count = 0 & replay = RPL_IDLE
       & sts.count = 0 & return_fifo.count = 0 & !status_fifo_valid
       & !request & !flag & !slot & owed = 0 & link = LINK_ACTIVE
       & forall p: pair_t do
           device[p].state = DEV_IDLE
           & (channel[p].state = CH_IDLE | channel[p].state = CH_ABORTED)
         endforall;
end;

-- CHANNEL
ruleset p: pair_t; read: boolean; cmr: boolean; pacing: 0..1 do
  rule "channel sends command"
    channel_link = CL_UP & channel[p].state = CH_IDLE & channel_credit > 0
    & to_port.count < WIRE_DEPTH & (read -> pacing = 0 & !cmr) & (!read -> cmr)
  ==>
  var
    iu: iu_t;
  begin
    iu.kind := IU_COMMAND;
    iu.pair := p;
    iu.seq := channel[p].next;
    iu.cmr := cmr;
    iu.pacing := pacing;
    iu.read := read;
    iu_push(to_port, iu);
    channel_credit := channel_credit - 1;

    channel[p].state := CH_BUSY;
    channel[p].tag := channel[p].next;
    channel[p].next := next_seq(channel[p].next);
    channel[p].read := read;
    channel[p].pacing := pacing;
    channel[p].data_sent := false;
    channel[p].read_seen := false;
    channel[p].accept_sent := false;
    channel[p].expect_cmd := cmr;
    channel[p].expect_data := false;
  endrule;
endruleset;

ruleset p: pair_t do
  rule "channel sends write data"
    channel_link = CL_UP & channel[p].state = CH_BUSY & !channel[p].read
    & !channel[p].data_sent & channel_credit > 0 & to_port.count < WIRE_DEPTH
  ==>
  var
    iu: iu_t;
  begin
    iu.kind := IU_DATA;
    iu.pair := p;
    iu.seq := channel[p].next;
    iu.cmr := false;
    iu.pacing := 0;
    iu.read := false;
    iu_push(to_port, iu);
    channel_credit := channel_credit - 1;

    channel[p].next := next_seq(channel[p].next);
    channel[p].data_sent := true;
    channel[p].expect_data := true;
  endrule;

  rule "channel sends status accept"
    channel_link = CL_UP & channel[p].state = CH_ACCEPT & !channel[p].accept_sent
    & channel_credit > 0 & to_port.count < WIRE_DEPTH
  ==>
  var
    iu: iu_t;
  begin
    iu.kind := IU_ACCEPT;
    iu.pair := p;
    iu.seq := channel[p].next;
    iu.cmr := false;
    iu.pacing := 0;
    iu.read := false;
    iu_push(to_port, iu);
    channel_credit := channel_credit - 1;

    channel[p].accept_sent := true;
  endrule;
endruleset;

rule "channel receives R_RDY"
  rrdy_to_channel > 0
==>
begin
  assert channel_credit < BB_CREDIT "channel credit above BB_Credit";
  channel_credit := channel_credit + 1;
  rrdy_to_channel := rrdy_to_channel - 1;
endrule;

rule "channel receives a frame"
  to_channel.count > 0
==>
var
  f: frame_t;
begin
  f := to_channel.entry[0];
  frame_pop(to_channel);
  assert rrdy_to_port < BB_CREDIT "port transmit credit overrun";
  rrdy_to_port := rrdy_to_port + 1;

  alias c: channel[f.pair] do

  -- An abandoned exchange still checks the order of what arrives.
  if c.state = CH_ABORTED then
    if f.kind != FR_REPLY & !isundefined(c.tag) then
      if f.seq = c.tag & c.status_seen then
        error "return after the status of its exchange";
      endif;
      if f.kind = FR_STATUS & f.seq = c.tag then
        c.status_seen := true;
      endif;
    endif;
  else
  switch f.kind
  case FR_REPLY:
    if f.sacc then
      if !(c.state = CH_ACCEPT & c.accept_sent & f.seq = c.next & !f.cmr & !f.ce) then
        error "unexpected SACC";
      endif;
      c.state := CH_IDLE;
      undefine c.tag;
      undefine c.read;
      undefine c.pacing;
      undefine c.data_sent;
      undefine c.read_seen;
      undefine c.accept_sent;
      undefine c.expect_cmd;
      undefine c.expect_data;
    elsif f.ce then
      if !(c.state = CH_BUSY & c.expect_data & !c.expect_cmd & f.seq = next_seq(c.tag)) then
        error "unexpected CE";
      endif;
      if f.cmr != (c.pacing = 1) then
        error "CMR on write data does not follow the pacing count";
      endif;
      c.expect_data := false;
    elsif f.cmr then
      if !(c.state = CH_BUSY & c.expect_cmd & f.seq = c.tag) then
        error "unexpected CMR";
      endif;
      c.expect_cmd := false;
    else
      error "empty response IU";
    endif;

  case FR_READ:
    if !(c.state = CH_BUSY & c.read & !c.read_seen) then
      error "unexpected read data";
    endif;
    if f.seq != c.tag then
      error "read data payload corrupted";
    endif;
    c.read_seen := true;

  case FR_STATUS:
    if !(c.state = CH_BUSY) then
      error "unexpected status";
    endif;
    if f.seq != c.tag then
      error "status payload corrupted";
    endif;
    if c.read & !c.read_seen then
      error "status overtook its read data";
    endif;
    if !c.read & !c.data_sent then
      error "status before the write data was sent";
    endif;
    if c.expect_cmd | c.expect_data then
      error "status overtook a local reply of its pair";
    endif;
    c.state := CH_ACCEPT;
  endswitch;
  endif;

  endalias;
endrule;

-- LINK RESET
rule "port link reset cause"
  link = LINK_ACTIVE & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_seen := true;
  link := LINK_LR_TX;
  credit := 0;
  owed := 0;
  tx_credit := BB_CREDIT;

  -- words on the wire are lost
  for i: 0..WIRE_DEPTH-1 do
    undefine to_port.entry[i];
  endfor;
  to_port.count := 0;
  for i: 0..TX_DEPTH-1 do
    undefine to_channel.entry[i];
  endfor;
  to_channel.count := 0;
  rrdy_to_port := 0;
  rrdy_to_channel := 0;

  if DROP_ON_LINK_DOWN then
    drop_transmit_queue();
  endif;

  -- the channel abandons its open exchanges
  channel_link := CL_SAW_LR;
  channel_credit := 0;
  for p: pair_t do
    if channel[p].state = CH_BUSY then
      channel[p].status_seen := false;
    else
      undefine channel[p].tag;
    endif;
    channel[p].state := CH_ABORTED;
  endfor;
endrule;

rule "channel answers LR with LRR"
  channel_link = CL_SAW_LR & link = LINK_LR_TX & !slot
==>
begin
  channel_link := CL_LRR_SENT;
endrule;

rule "port receives LRR"
  link = LINK_LR_TX & channel_link = CL_LRR_SENT & reservations = BB_CREDIT
  & (LINK_UP_EMPTY -> frames = 0)
==>
begin
  link := LINK_IDLE_TX;
endrule;

rule "channel receives Idle"
  link = LINK_IDLE_TX & channel_link = CL_LRR_SENT
==>
begin
  channel_link := CL_UP;
  channel_credit := BB_CREDIT;
endrule;

rule "port receives Idle"
  link = LINK_IDLE_TX & channel_link = CL_UP
==>
begin
  link := LINK_ACTIVE;
  credit := BB_CREDIT;
endrule;

-- PORT RECEIVE
-- The channel's Idle reaches the port ahead of its first frame after a link reset.
rule "port receives a frame"
  to_port.count > 0 & link = LINK_ACTIVE
==>
begin
  assert credit > 0 "channel overran BB_Credit";
  credit := credit - 1;
  owed := owed + 1;
  frames := frames + 1;
  iu_push(rx_buffer, to_port.entry[0]);
  iu_pop(to_port);
endrule;

rule "port receives R_RDY"
  rrdy_to_port > 0
==>
begin
  assert tx_credit < BB_CREDIT "transmit credit above BB_Credit";
  tx_credit := tx_credit + 1;
  rrdy_to_port := rrdy_to_port - 1;
endrule;

rule "port sends R_RDY"
  link = LINK_ACTIVE & owed > 0 & credit + frames + 1 <= reservations & !slot
==>
begin
  credit := credit + 1;
  owed := owed - 1;
  rrdy_to_channel := rrdy_to_channel + 1;
endrule;

-- RESPONDER
rule "port decides a frame"
  rx_buffer.count > 0 & tx_queue.count < TX_DEPTH
==>
var
  iu: iu_t;
  forward: boolean;
  cmr: boolean;
  b: block_t;
  found: boolean;
begin
  iu := rx_buffer.entry[0];
  iu_pop(rx_buffer);
  frames := frames - 1;
  forward := false;

  alias ps: pair_state[iu.pair] do
  switch iu.kind
  case IU_COMMAND:
    if iu.seq = ps.next then
      ps.next := next_seq(ps.next);
      ps.open := true;
      ps.pacing := iu.pacing;
      ps.left := iu.pacing;
      forward := true;
      if iu.cmr then
        queue_reply(iu.pair, iu.seq, true, false, false);
      endif;
    endif;
  case IU_DATA:
    if iu.seq = ps.next & ps.open then
      ps.next := next_seq(ps.next);
      cmr := false;
      if ps.pacing > 0 then
        ps.left := ps.left - 1;
        if ps.left = 0 then
          cmr := true;
          ps.left := ps.pacing;
        endif;
      endif;
      forward := true;
      queue_reply(iu.pair, iu.seq, cmr, true, false);
    endif;
  case IU_ACCEPT:
    ps.open := false;
    queue_reply(iu.pair, iu.seq, false, false, true);
  endswitch;
  endalias;

  if forward then
    assert reservations > 0 "good frame released without a reservation";
    found := false;
    for i: block_t do
      if !found & blocks[i].owner = OWN_RESERVED then
        b := i;
        found := true;
      endif;
    endfor;
    assert found "reservation without a block";
    reservations := reservations - 1;
    blocks[b].owner := OWN_QUEUED;
    blocks[b].data.iu := iu;
    blocks[b].data.order := arrival;
    arrival := 1 - arrival;
    device_push(b);
  endif;
endrule;

-- TOP RESERVATION AND REPLAY
rule "top reserves blocks for the port"
  reservations < BB_CREDIT & exists i: block_t do blocks[i].owner = OWN_FREE endexists
==>
var
  found: boolean;
begin
  found := false;
  for i: block_t do
    if !found & blocks[i].owner = OWN_FREE then
      blocks[i].owner := OWN_RESERVED;
      found := true;
    endif;
  endfor;
  reservations := reservations + 1;
endrule;

rule "replay starts an IU"
  replay = RPL_IDLE & device_queue.count > 0
==>
begin
  replay_block := device_queue.entry[0];
  device_pop();
  assert blocks[replay_block].owner = OWN_QUEUED "replay of a block not queued";
  blocks[replay_block].owner := OWN_REPLAY;
  replay := RPL_TAG;
endrule;

rule "device accepts the tag word"
  replay = RPL_TAG
==>
begin
  tag_word := blocks[replay_block].data;
  replay := RPL_LAST;
endrule;

rule "device accepts the last word"
  replay = RPL_LAST
==>
var
  iu: iu_t;
begin
  assert blocks[replay_block].owner = OWN_REPLAY "IU block lost its owner during replay";
  if blocks[replay_block].data.iu != tag_word.iu
     | blocks[replay_block].data.order != tag_word.order then
    error "IU body differs from its tag word";
  endif;
  iu := tag_word.iu;
  if tag_word.order != order_expected then
    error "replay out of arrival order";
  endif;
  order_expected := 1 - order_expected;

  -- free on the last word
  blocks[replay_block].owner := OWN_FREE;
  undefine blocks[replay_block].data;
  undefine replay_block;
  undefine tag_word;
  replay := RPL_IDLE;

  alias d: device[iu.pair] do
  switch iu.kind
  case IU_COMMAND:
    if d.state != DEV_IDLE then
      error "device: unexpected command";
    endif;
    d.tag := iu.seq;
    d.state := (iu.read ? DEV_READ : DEV_WRITE);
  case IU_DATA:
    if d.state != DEV_WRITE | iu.seq != next_seq(d.tag) then
      error "device: unexpected write data";
    endif;
    d.state := DEV_STATUS;
  else
    error "device: IU that is never forwarded";
  endswitch;
  endalias;
endrule;

-- DEVICE RETURNS
ruleset p: pair_t do
  rule "device returns read data"
    device[p].state = DEV_READ & sts.count < STS_DEPTH
  ==>
  var
    r: return_t;
  begin
    r.status := false;
    r.pair := p;
    r.tag := device[p].tag;
    return_push(sts, r);
    device[p].state := DEV_STATUS;
  endrule;

  rule "device returns status"
    device[p].state = DEV_STATUS & sts.count < STS_DEPTH
  ==>
  var
    r: return_t;
  begin
    r.status := true;
    r.pair := p;
    r.tag := device[p].tag;
    return_push(sts, r);
    device[p].state := DEV_IDLE;
    undefine device[p].tag;
  endrule;

  -- The channel abandons its exchanges at a link reset, so write data may never come. The
  -- device ends such an exchange once nothing of the pair is left in the port or the top.
  rule "device times out a write after a link reset"
    reset_seen & device[p].state = DEV_WRITE & replay = RPL_IDLE
    & forall k: 0..RX_DEPTH-1 do
        k < rx_buffer.count -> rx_buffer.entry[k].pair != p
      endforall
    & forall k: 0..DEV_DEPTH-1 do
        k < device_queue.count -> blocks[device_queue.entry[k]].data.iu.pair != p
      endforall
  ==>
  begin
    device[p].state := DEV_STATUS;
  endrule;
endruleset;

-- TOP RETURN PATH
rule "top accepts read data"
  sts.count > 0 & !sts.entry[0].status & return_fifo.count < RET_DEPTH
==>
begin
  return_push(return_fifo, sts.entry[0]);
  return_pop(sts);
endrule;

rule "top decodes a held status"
  sts.count > 0 & sts.entry[0].status & !status_decoded & return_fifo.count < RET_DEPTH
==>
var
  r: return_t;
begin
  r := sts.entry[0];
  undefine r.tag;
  return_push(return_fifo, r);
  status_decoded := true;
endrule;

rule "top stages read data whole and notes it"
  return_fifo.count > 0 & !return_fifo.entry[0].status & !note_valid
  & exists s: slot_t do slots[s].owner = SLOT_FREE endexists
==>
var
  found: boolean;
begin
  found := false;
  for s: slot_t do
    if !found & slots[s].owner = SLOT_FREE then
      slots[s].owner := SLOT_NOTED;
      slots[s].data := return_fifo.entry[0];
      note_valid := true;
      note_slot := s;
      found := true;
    endif;
  endfor;
  return_pop(return_fifo);
endrule;

rule "top raises the slot request"
  return_fifo.count > 0 & return_fifo.entry[0].status & !request
  & (SLOT_FOUR_PHASE -> !flag_seen)
==>
begin
  request := true;
  request_pair := return_fifo.entry[0].pair;
  return_pop(return_fifo);
endrule;

rule "top accepts the status"
  sts.count > 0 & sts.entry[0].status & status_decoded & request & flag_seen
==>
begin
  assert request_pair = sts.entry[0].pair "slot granted for another pair";
  assert !status_fifo_valid "status FIFO not empty when a status is accepted";
  status_fifo_valid := true;
  status_fifo := sts.entry[0];
  return_pop(sts);
  status_decoded := false;
  request := false;
  undefine request_pair;
endrule;

-- SLOT HANDSHAKE CROSSINGS
rule "port sees the slot request change"
  request != request_seen & (NOTE_BEFORE_REQUEST & request -> !note_valid)
==>
begin
  request_seen := request;
  if request then
    ahead := tx_queue.count;
  else
    undefine ahead;
    if SLOT_FOUR_PHASE & flag & !slot then
      flag := false;
    endif;
  endif;
endrule;

rule "top sees the slot flag change"
  flag != flag_seen
==>
begin
  flag_seen := flag;
endrule;

-- PORT TRANSMIT
rule "port takes a note"
  note_valid & tx_queue.count < TX_DEPTH
==>
var
  t: tx_t;
begin
  if link = LINK_ACTIVE then
    slots[note_slot].owner := SLOT_QUEUED;
    t.read := true;
    undefine t.reply;
    t.slot := note_slot;
    tx_push(t);
  else
    free_slot(note_slot);
  endif;
  note_valid := false;
  undefine note_slot;
endrule;

rule "port raises the slot flag"
  request_seen & !flag & (link != LINK_ACTIVE | (ahead = 0 & tx_credit > 0))
==>
begin
  flag := true;
  slot := true;
  ahead := 0;
endrule;

rule "port sends a queued frame"
  link = LINK_ACTIVE & tx_queue.count > 0 & !slot & tx_credit > 0
  & to_channel.count < TX_DEPTH
==>
var
  t: tx_t;
  f: frame_t;
begin
  t := tx_queue.entry[0];
  tx_pop();
  if t.read then
    assert slots[t.slot].owner = SLOT_QUEUED "read data sent from a slot it does not own";
    f.kind := FR_READ;
    f.pair := slots[t.slot].data.pair;
    f.seq := slots[t.slot].data.tag;
    f.cmr := false;
    f.ce := false;
    f.sacc := false;
    free_slot(t.slot);
  else
    f := t.reply;
  endif;
  frame_push(to_channel, f);
  tx_credit := tx_credit - 1;
  if !isundefined(ahead) then
    if ahead > 0 then
      ahead := ahead - 1;
    endif;
  endif;
endrule;

rule "port drops a queued frame while the link is down"
  DROP_ON_LINK_DOWN & link != LINK_ACTIVE & tx_queue.count > 0
==>
var
  t: tx_t;
begin
  t := tx_queue.entry[0];
  tx_pop();
  if t.read then
    free_slot(t.slot);
  endif;
  if !isundefined(ahead) then
    if ahead > 0 then
      ahead := ahead - 1;
    endif;
  endif;
endrule;

rule "port sends the status"
  status_fifo_valid & (link != LINK_ACTIVE | to_channel.count < TX_DEPTH)
==>
var
  f: frame_t;
begin
  if !slot then
    error "status reached the port without a slot";
  endif;
  if link = LINK_ACTIVE then
    assert tx_credit > 0 "status frame without transmit credit";
    f.kind := FR_STATUS;
    f.pair := status_fifo.pair;
    f.seq := status_fifo.tag;
    f.cmr := false;
    f.ce := false;
    f.sacc := false;
    frame_push(to_channel, f);
    tx_credit := tx_credit - 1;
  endif;
  slot := false;
  if !SLOT_FOUR_PHASE | !request_seen then
    flag := false;
  endif;
  status_fifo_valid := false;
  undefine status_fifo;
endrule;

rule "end of run after a link reset"
  reset_seen & quiet()
==>
begin
endrule;

-- START
startstate
begin
  for p: pair_t do
    channel[p].state := CH_IDLE;
    channel[p].next := 0;
    pair_state[p].next := 0;
    pair_state[p].pacing := 0;
    pair_state[p].left := 0;
    pair_state[p].open := false;
    device[p].state := DEV_IDLE;
  endfor;
  channel_credit := BB_CREDIT;
  channel_link := CL_UP;

  to_port.count := 0;
  to_channel.count := 0;
  rrdy_to_port := 0;
  rrdy_to_channel := 0;

  link := LINK_ACTIVE;
  resets_left := LINK_RESETS;
  reset_seen := false;
  credit := BB_CREDIT;
  frames := 0;
  reservations := BB_CREDIT;
  owed := 0;
  tx_credit := BB_CREDIT;
  rx_buffer.count := 0;
  tx_queue.count := 0;
  note_valid := false;
  request_seen := false;
  slot := false;
  undefine ahead;
  flag := false;

  for i: block_t do
    blocks[i].owner := OWN_RESERVED;
  endfor;
  arrival := 0;
  device_queue.count := 0;
  replay := RPL_IDLE;
  for s: slot_t do
    slots[s].owner := SLOT_FREE;
  endfor;
  return_fifo.count := 0;
  status_decoded := false;
  request := false;
  flag_seen := false;
  status_fifo_valid := false;

  sts.count := 0;
  order_expected := 0;
endstartstate;

-- CREDIT
invariant "C + F <= R"
  credit + frames <= reservations;

invariant "channel credit matches the port's view"
  channel_link != CL_UP | link != LINK_ACTIVE
  | channel_credit + to_port.count + rrdy_to_channel = credit;

-- OWNERSHIP
invariant "reserved blocks match R"
  reservations = blocks_owned(OWN_RESERVED);

invariant "every queued block has one descriptor"
  forall i: block_t do
    blocks[i].owner = OWN_QUEUED
    -> (exists k: 0..DEV_DEPTH-1 do
          k < device_queue.count & device_queue.entry[k] = i endexists)
  endforall
  & forall k: 0..DEV_DEPTH-1 do
      k < device_queue.count -> blocks[device_queue.entry[k]].owner = OWN_QUEUED
    endforall
  & forall j: 0..DEV_DEPTH-1 do forall k: 0..DEV_DEPTH-1 do
      (j < k & k < device_queue.count) -> device_queue.entry[j] != device_queue.entry[k]
    endforall endforall;

invariant "one block in replay"
  (replay = RPL_IDLE) = (blocks_owned(OWN_REPLAY) = 0)
  & blocks_owned(OWN_REPLAY) <= 1;

invariant "every read slot has one owner"
  forall s: slot_t do
    (slots[s].owner = SLOT_NOTED) = (note_valid & note_slot = s)
    & (slots[s].owner = SLOT_QUEUED)
      = (exists k: 0..TX_DEPTH-1 do
           k < tx_queue.count & tx_queue.entry[k].read & tx_queue.entry[k].slot = s endexists)
  endforall;

-- PROGRESS
liveness "eventually quiet"
  quiet();
