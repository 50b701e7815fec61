-- SIZES
const
  PAIRS: 2;
  SEQ_MOD: 2;
  PACING_MAX: 1;

-- PROPOSED RULES
const
  PACING_ZERO_HOLDS: true;     -- with a pacing count of 0, left stays 0
  STALL_ON_WRITE: true;        -- the stall of the plan, false shows why it is there

type
  pair_t: scalarset(PAIRS);
  seq_t: 0..SEQ_MOD-1;
  count_t: 0..PACING_MAX;

  kind_t: enum { IU_COMMAND, IU_DATA, IU_ACCEPT, IU_CONTROL, IU_STATUS };

  pair_state_t: record
    next: seq_t;
    pacing: count_t;
    left: count_t;
    open: boolean;
  end;

  decision_t: record
    state: pair_state_t;
    forward: boolean;
    cmr: boolean;
    ce: boolean;
    sacc: boolean;
    seq_error: boolean;
  end;

  iu_t: record
    pair: pair_t;
    kind: kind_t;
    seq: seq_t;
    cmr: boolean;
    pacing: count_t;
    end_of_data: boolean;
  end;

  -- one pipeline register
  stage_t: record
    valid: boolean;
    iu: iu_t;
    expected: decision_t;    -- decided on the atomic reference at arrival
    stalls: 0..3;
  end;

var
  sram: array [pair_t] of pair_state_t;
  reference: array [pair_t] of pair_state_t;

  read_stage: stage_t;
  sram_stage: stage_t;        -- SRAM output valid, registered at the end of the cycle
  decide_stage: stage_t;
  read_data: pair_state_t;    -- SRAM output register of the decide stage
  write_stage: stage_t;
  write_result: pair_state_t;
  retired_stage: stage_t;     -- the write stage one cycle later
  retired_result: pair_state_t;
  sram_out: pair_state_t;

-- DECISION TABLE
function decide(s: pair_state_t; iu: iu_t): decision_t;
var
  d: decision_t;
begin
  d.state := s;
  d.forward := false;
  d.cmr := false;
  d.ce := false;
  d.sacc := false;
  d.seq_error := false;

  switch iu.kind
  case IU_COMMAND:
    if iu.seq = s.next then
      d.state.next := (s.next + 1) % SEQ_MOD;
      d.state.open := true;
      d.state.pacing := iu.pacing;
      d.state.left := iu.pacing;
      d.forward := true;
      d.cmr := iu.cmr;
    else
      d.seq_error := true;
    endif;

  case IU_DATA:
    if iu.seq = s.next & s.open then
      d.state.next := (s.next + 1) % SEQ_MOD;
      if !PACING_ZERO_HOLDS | s.pacing > 0 then
        d.state.left := s.left - 1;
        if d.state.left = 0 then
          d.cmr := s.pacing > 0;
          d.state.left := s.pacing;
        endif;
      endif;
      d.forward := true;
      d.ce := iu.end_of_data;
    else
      d.seq_error := true;
    endif;

  case IU_ACCEPT:
    d.state.open := false;
    d.sacc := true;

  case IU_CONTROL:
    d.forward := true;

  case IU_STATUS:
    d.seq_error := true;
  endswitch;
  return d;
end;

-- HELPERS
procedure empty_stage(var st: stage_t);
begin
  st.valid := false;
  undefine st.iu;
  undefine st.expected;
  undefine st.stalls;
end;

function in_flight(p: pair_t): boolean;
begin
  return (read_stage.valid & read_stage.iu.pair = p)
       | (sram_stage.valid & sram_stage.iu.pair = p)
       | (decide_stage.valid & decide_stage.iu.pair = p);
end;

-- ONE CLOCK EDGE
procedure clock(arrive: boolean; iu: iu_t);
var
  state_in: pair_state_t;
  d: decision_t;
  writing: boolean;
  reading: boolean;
  next_read: stage_t;
  next_sram: stage_t;
  next_decide: stage_t;
  next_read_data: pair_state_t;
  next_sram_out: pair_state_t;
begin
  -- decide, with the bypasses
  writing := decide_stage.valid;
  if writing then
    if write_stage.valid & write_stage.iu.pair = decide_stage.iu.pair then
      state_in := write_result;
      cover "decide-stage bypass taken" true;
    elsif retired_stage.valid & retired_stage.iu.pair = decide_stage.iu.pair then
      -- The stall means the read already saw this write, so this bypass never changes the value.
      state_in := retired_result;
      assert retired_result = read_data "write-stage bypass differs from the SRAM";
    else
      state_in := read_data;
    endif;
    d := decide(state_in, decide_stage.iu);
    if d != decide_stage.expected then
      error "IU not decided on the state left by the previous IU of its pair";
    endif;
  endif;

  -- a read that falls on a write cycle stalls
  reading := read_stage.valid & !(STALL_ON_WRITE & writing);

  -- SRAM port
  undefine next_sram_out;
  if reading & !writing then
    next_sram_out := sram[read_stage.iu.pair];
  endif;
  if writing then
    sram[decide_stage.iu.pair] := d.state;
  endif;

  -- advance
  next_read_data := sram_out;
  next_decide := sram_stage;
  if reading then
    next_sram := read_stage;
    empty_stage(next_read);
  else
    empty_stage(next_sram);
    next_read := read_stage;
    if read_stage.valid then
      next_read.stalls := read_stage.stalls + 1;
      cover "an IU stalls twice" next_read.stalls = 2;
      assert next_read.stalls < 3 "read stage held three cycles";
    endif;
  endif;

  retired_stage := write_stage;
  retired_result := write_result;
  if writing then
    write_stage := decide_stage;
    write_result := d.state;
  else
    empty_stage(write_stage);
    undefine write_result;
  endif;
  if !retired_stage.valid then
    undefine retired_result;
  endif;

  -- arrival, decided at once on the reference
  if arrive then
    assert !next_read.valid "arrival while the read stage is held";
    next_read.valid := true;
    next_read.iu := iu;
    next_read.expected := decide(reference[iu.pair], iu);
    next_read.stalls := 0;
    reference[iu.pair] := next_read.expected.state;
  endif;

  read_stage := next_read;
  sram_stage := next_sram;
  decide_stage := next_decide;
  sram_out := next_sram_out;
  if decide_stage.valid then
    read_data := next_read_data;
  else
    undefine read_data;
  endif;
end;

function read_held(): boolean;
begin
  return STALL_ON_WRITE & read_stage.valid & decide_stage.valid;
end;

-- INPUT
rule "idle cycle"
  true
==>
var
  iu: iu_t;
begin
  undefine iu;
  clock(false, iu);
endrule;

ruleset p: pair_t; kind: kind_t; wrong: boolean; cmr: boolean; pacing: count_t;
        end_of_data: boolean do
  rule "IU arrives"
    !read_held()
    & (wrong -> (kind = IU_COMMAND | kind = IU_DATA))
    & (kind = IU_COMMAND -> cmr) & (kind != IU_COMMAND -> (!cmr & pacing = 0))
    & (kind = IU_DATA -> end_of_data) & (kind != IU_DATA -> !end_of_data)
  ==>
  var
    iu: iu_t;
  begin
    iu.pair := p;
    iu.kind := kind;
    iu.cmr := cmr;
    iu.pacing := pacing;
    iu.end_of_data := end_of_data;
    if wrong then
      iu.seq := (reference[p].next + 1) % SEQ_MOD;
    else
      iu.seq := reference[p].next;
    endif;
    clock(true, iu);
  endrule;
endruleset;

-- START
startstate
begin
  for p: pair_t do
    sram[p].next := 0;
    sram[p].pacing := 0;
    sram[p].left := 0;
    sram[p].open := false;
    reference[p] := sram[p];
  endfor;
  empty_stage(read_stage);
  empty_stage(sram_stage);
  empty_stage(decide_stage);
  empty_stage(write_stage);
  empty_stage(retired_stage);
  undefine read_data;
  undefine write_result;
  undefine retired_result;
  undefine sram_out;
endstartstate;

-- CHECKS
invariant "no lost write"
  forall p: pair_t do
    !in_flight(p) -> sram[p] = reference[p]
  endforall;
