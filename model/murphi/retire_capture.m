-- Retire and capture pipeline model

-- Select fixes and deliberate faults
-- Each constant is 0 in the main run. The Makefile sets one of them to
-- 1 with sed to rerun a counterexample or a deliberately wrong rule.
const
  SPEC_STEP7_AT_TA3 : 0;          -- checkpoint read at the first edge after Ta + 2
  SPEC_RESTORE_CREDIT_RACE : 0;   -- restore while credits are still on their way
  SPEC_DONE_AT_FINE : 0;          -- done set as the last block leaves the fine rasterizer
  FAULT_FOLD_TO_TA : 0;           -- acknowledges sampled after Ta ignored
  FAULT_KEEP_HELD_ACK : 0;        -- held acknowledge not reset at capture
  LARGE : 0;                      -- three and two primitives, no liveness check

-- Sizes
const
  SLOTS : 2;          -- store entries and credits
  BLOCKS : 2;         -- most beats of one primitive
  SEQ : 8;            -- sequence numbers modulo SEQ
  WINDOW : 4;         -- comparison window, SEQ / 2
  OUTSTANDING : 2;    -- most beats awaiting acknowledgement
  CONTEXTS : 2;       -- 0 preempted, 1 preempting
  MOST_PRIMS : (LARGE = 1 ? 3 : 2);
  STEP7 : (SPEC_STEP7_AT_TA3 = 1 ? 3 : 5);

type
  Slot : 0..SLOTS-1;
  SlotCount : 0..SLOTS;
  Block : 0..BLOCKS;
  Seq : 0..SEQ-1;
  Context : 0..CONTEXTS-1;
  Prim : 0..MOST_PRIMS-1;
  PrimCount : 0..MOST_PRIMS;

  Primitive : record
    valid : boolean;
    context : Context;
    prim : Prim;
    blocks : Block;
  end;

  -- Retire table and walk position of one store slot
  Entry : record
    walked : boolean;
    next_block : Block;
    start_block : Block;
    done : boolean;
    has_beat : boolean;
    first_seq : Seq;
    first_block : Block;
    last_seq : Seq;
  end;

  Beat : record
    valid : boolean;
    seq : Seq;
    context : Context;
    prim : Prim;
    block : Block;
  end;

  BlockOut : record
    valid : boolean;
    slot : Slot;
    block : Block;
    marker : boolean;    -- empty primitive, no beat
    last : boolean;
  end;

  Ack : record
    valid : boolean;
    seq : Seq;
  end;

  Phase : enum { RUN, CAPTURE, ACKED, FINAL };

  State : record
    -- Requester
    req : boolean;
    requester_ack_seen : boolean;
    requester_done : boolean;

    -- Sender
    credits : SlotCount;
    sender_req_seen : boolean;
    sender_ack_seen : boolean;
    sender_context : Context;
    sender_next : array [Context] of PrimCount;
    sender_out : Primitive;
    sender_gap : boolean;

    -- Input, setup and store
    input_reg : Primitive;
    setup : array [1..4] of Primitive;
    record_of : array [Slot] of Primitive;
    store_head : Slot;
    store_count : SlotCount;

    -- Quad output
    table : array [Slot] of Entry;
    retire_head : Slot;
    retire_count : SlotCount;
    block_reg : BlockOut;
    number_reg : Beat;
    window_reg : Beat;
    port_reg : Beat;
    next_seq : Seq;

    -- Acknowledge path
    ack_reg : Ack;
    held : Seq;
    compare : array [Slot] of boolean;
    station : SlotCount;
    free_reg : SlotCount;
    prim_credit : SlotCount;
    restore_credit : SlotCount;

    -- Capture and restore
    req_reg : boolean;
    preempt_ack : boolean;
    phase : Phase;
    since_t : 0..3;
    since_ta : 0..7;
    copy_started : boolean;
    copy_left : 0..2*SLOTS;
    clear_done : boolean;
    saved : boolean;
    save_records : array [Slot] of Primitive;
    save_count : SlotCount;
    save_first_live : SlotCount;
    checkpoint_block : Block;

    -- Dispatcher
    dispatcher_held : array [0..OUTSTANDING-1] of Beat;
    dispatcher_count : 0..OUTSTANDING;
    dispatcher_expected : Seq;
    dispatcher_ack_seen : boolean;
    dispatcher_ack : Ack;

    -- Reference record
    blocks_of : array [Context] of array [Prim] of Block;
    delivered : array [Context] of array [Prim] of Block;
    retired : array [Context] of PrimCount;
    started : array [Context] of boolean;
  end;

var
  s : State;

function prims_of(c : Context) : PrimCount;
begin
  if c = 0 then return MOST_PRIMS; else return MOST_PRIMS - 1; endif;
end;

function seq_distance(older : Seq; newer : Seq) : Seq;
begin
  return (newer + SEQ - older) % SEQ;
end;

function seq_at_or_before(a : Seq; b : Seq) : boolean;
begin
  return seq_distance(a, b) < WINDOW;
end;

procedure clear_primitive(var p : Primitive);
begin
  undefine p;
  p.valid := false;
end;

procedure clear_beat(var b : Beat);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_ack(var a : Ack);
begin
  undefine a;
  a.valid := false;
end;

procedure clear_block(var b : BlockOut);
begin
  undefine b;
  b.valid := false;
end;

function setup_empty(x : State) : boolean;
begin
  return !x.input_reg.valid & !x.setup[1].valid & !x.setup[2].valid &
    !x.setup[3].valid & !x.setup[4].valid;
end;

function finished(x : State) : boolean;
begin
  for c : Context do
    if x.started[c] & x.retired[c] != prims_of(c) then return false; endif;
  end;
  return !x.saved & x.phase = RUN & !x.req & !x.preempt_ack & !x.requester_ack_seen;
end;

startstate "reset"
begin
  undefine s;
  s.req := false;
  s.requester_ack_seen := false;
  s.requester_done := false;

  -- The credits after reset are already with the sender
  s.credits := SLOTS;
  s.sender_req_seen := false;
  s.sender_ack_seen := false;
  s.sender_context := 0;
  for c : Context do s.sender_next[c] := 0; end;
  clear_primitive(s.sender_out);
  s.sender_gap := false;

  clear_primitive(s.input_reg);
  for i : 1..4 do clear_primitive(s.setup[i]); end;
  for t : Slot do clear_primitive(s.record_of[t]); end;
  s.store_head := 0;
  s.store_count := 0;

  s.retire_head := 0;
  s.retire_count := 0;
  clear_block(s.block_reg);
  clear_beat(s.number_reg);
  clear_beat(s.window_reg);
  clear_beat(s.port_reg);
  s.next_seq := 0;

  clear_ack(s.ack_reg);
  s.held := SEQ - 1;
  for t : Slot do s.compare[t] := false; end;
  s.station := 0;
  s.free_reg := 0;
  s.prim_credit := 0;
  s.restore_credit := 0;

  s.req_reg := false;
  s.preempt_ack := false;
  s.phase := RUN;
  s.since_t := 0;
  s.since_ta := 0;
  s.copy_started := false;
  s.copy_left := 0;
  s.clear_done := false;
  s.saved := false;
  s.save_count := 0;
  s.save_first_live := 0;

  s.dispatcher_count := 0;
  s.dispatcher_expected := 0;
  s.dispatcher_ack_seen := false;
  clear_ack(s.dispatcher_ack);

  for c : Context do
    for p : Prim do s.delivered[c][p] := 0; end;
    s.retired[c] := 0;
    s.started[c] := false;
  end;
  s.started[0] := true;
end;

-- Input conditions
function can_launch(x : State) : boolean;
begin
  return !x.sender_req_seen & x.credits > 0 & !x.sender_gap &
    x.sender_next[x.sender_context] < prims_of(x.sender_context);
end;

-- Find the slot that the walker works on
function walk_slot(x : State) : SlotCount;
var t : Slot;
begin
  for i : 0..SLOTS-1 do
    t := (x.retire_head + i) % SLOTS;
    if i < x.retire_count & !x.table[t].walked then return t; endif;
  end;
  return SLOTS;
end;

function outstanding(x : State) : Seq;
begin
  return (x.next_seq + 2 * SEQ - x.held - 1) % SEQ;
end;

function credit_path_empty(x : State) : boolean;
begin
  return x.station = 0 & x.free_reg = 0 & x.prim_credit = 0 & x.restore_credit = 0;
end;

function can_restore(x : State) : boolean;
begin
  return x.saved & x.phase = RUN & x.store_count = 0 & x.retire_count = 0 &
    setup_empty(x) & !x.sender_out.valid &
    x.sender_next[x.sender_context] = prims_of(x.sender_context) &
    (SPEC_RESTORE_CREDIT_RACE = 1 | credit_path_empty(x));
end;

-- Deliver acknowledged beats in the reference record
procedure deliver(var n : State; b : Beat);
begin
  assert n.started[b.context] "delivered a quad of a context not started";
  for p : Prim do
    if p < b.prim then
      assert n.delivered[b.context][p] = n.blocks_of[b.context][p] "quads delivered out of order";
    endif;
  end;
  assert n.delivered[b.context][b.prim] = b.block "quad delivered twice or skipped";
  n.delivered[b.context][b.prim] := n.delivered[b.context][b.prim] + 1;
end;

-- One clock edge
-- Every register takes its next value from the state before the edge.
ruleset launch : 0..BLOCKS+1; emit : boolean; ready : boolean;
        acks : 0..OUTSTANDING; raise : boolean; clear_ends : boolean; restore : boolean do
rule "clock edge"
  (launch = BLOCKS + 1 | can_launch(s)) &
  (!emit | (s.phase = RUN & walk_slot(s) < SLOTS)) &
  (!ready | s.port_reg.valid) &
  (acks <= s.dispatcher_count & (acks = 0 | !s.dispatcher_ack_seen)) &
  (!raise | (!s.req & !s.requester_done & !s.requester_ack_seen)) &
  (!clear_ends | (s.phase = CAPTURE & !s.clear_done)) &
  (!restore | can_restore(s))
==>
var n : State;
var t : Slot;
var tail : Slot;
var count : SlotCount;
var stop : boolean;
var number_moves : boolean;
var window_moves : boolean;
var port_moves : boolean;
var b : Block;
var k : 0..4;
var position : 0..SEQ+BLOCKS;
begin
  n := s;

  -- Count edges since T and Ta
  if s.phase = CAPTURE & s.since_t < 3 then n.since_t := s.since_t + 1; endif;
  if (s.phase = ACKED | s.phase = FINAL) & s.since_ta < 7 then n.since_ta := s.since_ta + 1; endif;
  k := (s.phase = RUN ? 0 : n.since_t);

  -- Requester
  n.requester_ack_seen := s.preempt_ack;
  if raise then n.req := true; endif;
  if s.req & s.requester_ack_seen then
    n.req := false;
    n.requester_done := true;
  endif;

  -- Sender samples preempt_req, preempt_ack and prim_credit
  n.sender_req_seen := s.req;
  n.sender_ack_seen := s.preempt_ack;
  n.credits := s.credits + s.prim_credit - (launch <= BLOCKS ? 1 : 0);
  clear_primitive(n.sender_out);
  n.sender_gap := false;
  if launch <= BLOCKS then
    n.sender_out.valid := true;
    n.sender_out.context := s.sender_context;
    n.sender_out.prim := s.sender_next[s.sender_context];
    n.sender_out.blocks := launch;
    n.blocks_of[s.sender_context][s.sender_next[s.sender_context]] := launch;
    n.sender_next[s.sender_context] := s.sender_next[s.sender_context] + 1;
    n.sender_gap := true;
  endif;
  if s.preempt_ack & !s.sender_ack_seen then
    n.credits := 0;
    n.sender_context := 1;
    n.started[1] := true;
  endif;

  -- Input port register, accepting beats sampled up to T + 2
  if s.sender_out.valid then
    assert s.phase = RUN | s.phase = FINAL | (s.phase = CAPTURE & k <= 2)
      "engine: primitive sampled after T + 2";
  endif;
  n.input_reg := s.sender_out;

  -- Setup stages and store write at edge 5
  n.setup[1] := s.input_reg;
  for i : 2..4 do n.setup[i] := s.setup[i - 1]; end;
  if s.setup[4].valid then
    assert s.store_count < SLOTS "engine: primitive without a free entry";
    tail := (s.store_head + s.store_count) % SLOTS;
    assert !s.record_of[tail].valid "engine: entry already owned";
    assert tail = (s.retire_head + s.retire_count) % SLOTS "store and retire rings differ";
    n.record_of[tail] := s.setup[4];
    n.store_count := s.store_count + 1;
    undefine n.table[tail];
    n.table[tail].walked := false;
    n.table[tail].next_block := 0;
    n.table[tail].start_block := 0;
    n.table[tail].done := false;
    n.table[tail].has_beat := false;
    n.retire_count := s.retire_count + 1;
  endif;

  -- Acknowledge port register, edge 0
  n.ack_reg := s.dispatcher_ack;
  if s.dispatcher_ack.valid then
    assert s.phase != FINAL "engine: acknowledge after the header was written";
    if FAULT_FOLD_TO_TA = 1 & s.phase = ACKED then clear_ack(n.ack_reg); endif;
  endif;

  -- Held acknowledge and compare, edge 1
  if s.ack_reg.valid then
    assert seq_distance(s.held, s.ack_reg.seq) <= seq_distance(s.held, (s.next_seq + SEQ - 1) % SEQ)
      "engine: acknowledge out of range";
    n.held := s.ack_reg.seq;
  endif;
  for u : Slot do
    n.compare[u] := false;
  end;
  for i : 0..SLOTS-1 do
    t := (s.retire_head + i) % SLOTS;
    if i < s.retire_count then
      n.compare[t] := s.table[t].done &
        (!s.table[t].has_beat | seq_at_or_before(s.table[t].last_seq, n.held));
    endif;
  end;

  -- Retiring prefix and middle station, edge 2
  count := 0;
  stop := false;
  for i : 0..SLOTS-1 do
    t := (s.retire_head + i) % SLOTS;
    if !stop & i < s.retire_count & s.compare[t] then
      assert n.delivered[s.record_of[t].context][s.record_of[t].prim] =
        n.blocks_of[s.record_of[t].context][s.record_of[t].prim]
        "retired before every quad was delivered";
      assert n.retired[s.record_of[t].context] = s.record_of[t].prim "retired out of order or twice";
      n.retired[s.record_of[t].context] := n.retired[s.record_of[t].context] + 1;
      undefine n.table[t];
      count := count + 1;
    else
      stop := true;
    endif;
  end;
  n.station := count;
  n.retire_head := (s.retire_head + count) % SLOTS;
  n.retire_count := n.retire_count - count;

  -- Free count, edge 3
  n.free_reg := s.station;
  for i : 0..SLOTS-1 do
    if i < s.station then clear_primitive(n.record_of[(s.store_head + i) % SLOTS]); endif;
  end;
  n.store_head := (s.store_head + s.station) % SLOTS;
  n.store_count := n.store_count - s.station;

  -- Credit port register, edge 4, zero from T + 1
  n.prim_credit := s.free_reg + s.restore_credit;
  n.restore_credit := 0;
  if s.phase = CAPTURE | s.phase = ACKED then n.prim_credit := 0; endif;

  -- Walker and fine rasterizer, stopped from T + 1
  number_moves := false;
  port_moves := !s.port_reg.valid | ready;
  window_moves := !s.window_reg.valid | port_moves;
  if s.block_reg.valid & s.phase = RUN & outstanding(s) < OUTSTANDING &
     (!s.number_reg.valid | window_moves) then
    number_moves := true;
  endif;
  if s.phase != RUN then
    clear_block(n.block_reg);
  elsif number_moves | !s.block_reg.valid then
    clear_block(n.block_reg);
    if emit then
      t := walk_slot(s);
      n.block_reg.valid := true;
      n.block_reg.slot := t;
      b := s.table[t].next_block;
      n.block_reg.block := b;
      n.block_reg.marker := (b = s.record_of[t].blocks);
      n.block_reg.last := (b + 1 >= s.record_of[t].blocks);
      if b < s.record_of[t].blocks then n.table[t].next_block := b + 1; endif;
      if b + 1 >= s.record_of[t].blocks then
        n.table[t].walked := true;
        if SPEC_DONE_AT_FINE = 1 then n.table[t].done := true; endif;
      endif;
    endif;
  endif;

  -- Port, replay window station and numbering, edges 15, 14 and 13
  if port_moves then n.port_reg := s.window_reg; endif;
  if window_moves then
    n.window_reg := s.number_reg;
    clear_beat(n.number_reg);
  endif;
  if number_moves then
    t := s.block_reg.slot;
    if !s.block_reg.marker then
      n.number_reg.valid := true;
      n.number_reg.seq := s.next_seq;
      n.number_reg.context := s.record_of[t].context;
      n.number_reg.prim := s.record_of[t].prim;
      n.number_reg.block := s.block_reg.block;
      if !n.table[t].has_beat then
        n.table[t].has_beat := true;
        n.table[t].first_seq := s.next_seq;
        n.table[t].first_block := s.block_reg.block;
      endif;
      n.table[t].last_seq := s.next_seq;
      n.next_seq := (s.next_seq + 1) % SEQ;
    endif;
    if s.block_reg.last then n.table[t].done := true; endif;
  endif;

  -- Dispatcher takes a beat
  n.dispatcher_ack_seen := s.preempt_ack;
  if s.port_reg.valid & ready then
    assert !s.dispatcher_ack_seen & !s.preempt_ack "dispatcher: beat at or after preempt_ack";
    assert s.port_reg.seq = s.dispatcher_expected "dispatcher: gap in sequence numbers";
    n.dispatcher_expected := (s.dispatcher_expected + 1) % SEQ;
  endif;

  -- Dispatcher acknowledges the oldest beats it holds
  clear_ack(n.dispatcher_ack);
  for i : 0..OUTSTANDING-1 do clear_beat(n.dispatcher_held[i]); end;
  n.dispatcher_count := 0;
  for i : 0..OUTSTANDING-1 do
    if i < s.dispatcher_count then
      if i < acks then
        deliver(n, s.dispatcher_held[i]);
        n.dispatcher_ack.valid := true;
        n.dispatcher_ack.seq := s.dispatcher_held[i].seq;
      elsif !(s.preempt_ack & !s.dispatcher_ack_seen) then
        n.dispatcher_held[n.dispatcher_count] := s.dispatcher_held[i];
        n.dispatcher_count := n.dispatcher_count + 1;
      endif;
    endif;
  end;
  if s.port_reg.valid & ready then
    n.dispatcher_held[n.dispatcher_count] := s.port_reg;
    n.dispatcher_count := n.dispatcher_count + 1;
  endif;

  -- Capture: T, drain, copy and clear
  n.req_reg := s.req;
  if s.phase = RUN & s.req & !s.req_reg then
    n.phase := CAPTURE;
    n.since_t := 0;
    n.copy_started := false;
    n.clear_done := false;
  endif;
  if clear_ends then n.clear_done := true; endif;
  if s.phase = CAPTURE then
    -- Start copying once beats sampled up to T + 2 have left setup
    if !s.copy_started & s.since_t >= 2 & setup_empty(s) then
      n.copy_started := true;
      n.copy_left := 2 * s.retire_count;
      n.save_count := s.retire_count;
      undefine n.save_records;
      for i : 0..SLOTS-1 do
        if i < s.retire_count then
          n.save_records[i] := s.record_of[(s.retire_head + i) % SLOTS];
        endif;
      end;
    elsif s.copy_started & s.copy_left > 0 then
      n.copy_left := s.copy_left - 1;
    endif;

    -- Raise preempt_ack at Ta
    if s.copy_started & s.copy_left = 0 & s.clear_done &
       !s.number_reg.valid & !s.window_reg.valid & !s.port_reg.valid then
      n.preempt_ack := true;
      n.phase := ACKED;
      n.since_ta := 0;
    endif;
  endif;

  -- Capture step 7: checkpoint, header, free every entry, 64 credits
  if s.phase = ACKED & s.since_ta + 1 = STEP7 then
    n.save_first_live := s.save_count - s.retire_count;
    if s.retire_count > 0 then
      t := s.retire_head;
      if s.table[t].has_beat & seq_at_or_before(s.table[t].first_seq, s.held) then
        position := s.table[t].first_block + seq_distance(s.table[t].first_seq, s.held) + 1;
        assert position <= s.record_of[t].blocks "checkpoint beyond the oldest primitive";
        n.checkpoint_block := position;
      else
        n.checkpoint_block := s.table[t].start_block;
      endif;
    else
      undefine n.checkpoint_block;
    endif;
    if FAULT_KEEP_HELD_ACK = 0 then
      n.held := (s.next_seq + SEQ - 1) % SEQ;
    endif;
    for u : Slot do
      undefine n.table[u];
      clear_primitive(n.record_of[u]);
      n.compare[u] := false;
    end;
    n.retire_head := 0;
    n.retire_count := 0;
    n.store_head := 0;
    n.store_count := 0;
    n.station := 0;
    n.free_reg := 0;
    n.restore_credit := SLOTS;
    n.saved := true;
    n.phase := FINAL;
  endif;

  -- Lower preempt_ack once preempt_req is sampled low
  if s.phase = FINAL & !s.req_reg then
    n.preempt_ack := false;
    n.phase := RUN;
  endif;

  -- Restore, ordered through the register port
  if restore then
    n.credits := 0;
    n.sender_context := 0;
    count := s.save_count - s.save_first_live;
    for i : 0..SLOTS-1 do
      if i < count then
        n.record_of[i] := s.save_records[s.save_first_live + i];
        undefine n.table[i];
        n.table[i].walked := false;
        n.table[i].next_block := (i = 0 ? s.checkpoint_block : 0);
        n.table[i].start_block := n.table[i].next_block;
        n.table[i].done := false;
        n.table[i].has_beat := false;
      endif;
    end;
    n.store_head := 0;
    n.store_count := count;
    n.retire_head := 0;
    n.retire_count := count;
    n.held := (s.next_seq + SEQ - 1) % SEQ;
    n.restore_credit := SLOTS - count;
    n.saved := false;
    undefine n.save_records;
    n.save_count := 0;
    n.save_first_live := 0;
    undefine n.checkpoint_block;
  endif;

  s := n;
end;
end;

-- Properties
invariant "credits within the free entries"
  s.phase = RUN ->
    s.credits + (s.sender_out.valid ? 1 : 0) + (s.input_reg.valid ? 1 : 0) +
    (s.setup[1].valid ? 1 : 0) + (s.setup[2].valid ? 1 : 0) +
    (s.setup[3].valid ? 1 : 0) + (s.setup[4].valid ? 1 : 0) +
    s.store_count + s.free_reg + s.prim_credit + s.restore_credit <= SLOTS;

invariant "retire table matches the store"
  s.retire_count <= s.store_count;

liveness "both contexts finish"
  LARGE = 1 | finished(s);
