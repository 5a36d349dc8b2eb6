-- Preemption message model

-- Select fixes and deliberate faults
-- Each constant is 0 in the main run. The Makefile sets one of them to
-- 1 with sed to rerun a counterexample or a deliberately wrong rule.
const
  SPEC_RESTORE_CREDIT_RACE : 0;   -- restore while a credit return is in flight
  SPEC_NESTED_REQUEST : 0;        -- second preempt_req while a context is saved
  SPEC_CHECKPOINT_AT_ZERO : 0;    -- an unsent restored primitive restarts at block 0
  SPEC_HEADER_BEFORE_RETIRE : 0;  -- checkpoint found before the last retire settles
  FAULT_EARLY_FINALIZE : 0;       -- header finalized before late acknowledges arrive
  FAULT_KEEP_HELD_ACK : 0;        -- held acknowledge not reset at capture
  WITH_RESET : 0;                 -- one shared reset in mid-traffic

-- Sizes
const
  SLOTS : 2;          -- store entries and credits
  BLOCKS : 2;         -- most beats of one primitive
  SEQ : 8;            -- sequence numbers modulo SEQ
  WINDOW : 4;         -- comparison window, SEQ / 2
  OUTSTANDING : 2;    -- most beats awaiting acknowledgement
  CONTEXTS : 3;       -- 0 preempted, 1 and 2 preempting
  MOST_PRIMS : 3;
  PREEMPTS : 2;
  QUEUE : 4;

type
  Slot : 0..SLOTS-1;
  SlotCount : 0..SLOTS;
  Block : 0..BLOCKS;
  Seq : 0..SEQ-1;
  Context : 0..CONTEXTS-1;
  Prim : 0..MOST_PRIMS-1;
  PrimCount : 0..MOST_PRIMS;
  QueueIndex : 0..QUEUE-1;
  QueueCount : 0..QUEUE;

  Kind : enum { BEAT, ACK, CREDIT, ACK_HIGH, ACK_LOW };

  Message : record
    kind : Kind;
    context : Context;
    prim : Prim;
    block : Block;
    seq : Seq;
    count : 0..2*SLOTS;
  end;

  Queue : record
    count : QueueCount;
    entry : array [QueueIndex] of Message;
  end;

  Primitive : record
    context : Context;
    prim : Prim;
    blocks : Block;
  end;

  Entry : record
    live : boolean;
    primitive : Primitive;
    next_block : Block;
    start_block : Block;
    done : boolean;
    has_beat : boolean;
    first_seq : Seq;
    first_block : Block;
    last_seq : Seq;
  end;

  Level : record
    count : QueueCount;
    entry : array [QueueIndex] of boolean;
  end;

  Phase : enum { RUN, DRAIN, ACKED, FINAL };

var
  -- Wires, one ordered queue for each receiver
  to_engine_prim : Queue;
  to_engine_ack : Queue;
  to_engine_req : Level;
  to_sender_req : Level;
  to_sender : Queue;
  to_dispatcher : Queue;
  to_requester : Queue;

  -- Engine
  phase : Phase;
  store : array [Slot] of Entry;
  head : Slot;
  live_count : SlotCount;
  next_seq : Seq;
  held_ack : Seq;
  pending : boolean;
  saved : boolean;
  save_records : array [Slot] of Primitive;
  save_count : SlotCount;
  save_first_live : SlotCount;
  checkpoint_block : Block;

  -- Sender
  sender_context : Context;
  sender_next : array [Context] of PrimCount;
  credits : SlotCount;
  sender_req_seen : boolean;
  sender_ack_seen : boolean;
  sender_captures : 0..PREEMPTS;

  -- Dispatcher
  dispatcher_held : Queue;
  dispatcher_expected : Seq;
  dispatcher_ack_seen : boolean;

  -- Requester
  requester_req : boolean;
  requester_ack_seen : boolean;
  preempts : 0..PREEMPTS;
  resets : 0..1;

  -- Reference record of what was sent and delivered
  blocks_of : array [Context] of array [Prim] of Block;
  delivered : array [Context] of array [Prim] of Block;
  retired : array [Context] of PrimCount;
  started : array [Context] of boolean;

-- Sizes of each context
function prims_of(c : Context) : PrimCount;
begin
  if c = 0 then return 3; elsif c = 1 then return 2; else return 1; endif;
end;

-- Compare sequence numbers in the window
function seq_distance(older : Seq; newer : Seq) : Seq;
begin
  return (newer + SEQ - older) % SEQ;
end;

function seq_at_or_before(a : Seq; b : Seq) : boolean;
begin
  return seq_distance(a, b) < WINDOW;
end;

function outstanding() : Seq;
begin
  return (next_seq + 2 * SEQ - held_ack - 1) % SEQ;
end;

-- Queue helpers
procedure push(var q : Queue; m : Message);
begin
  assert q.count < QUEUE "queue overflow";
  q.entry[q.count] := m;
  q.count := q.count + 1;
end;

procedure pop(var q : Queue);
begin
  for i : QueueIndex do
    if i + 1 < q.count then q.entry[i] := q.entry[i + 1]; endif;
  end;
  undefine q.entry[q.count - 1];
  q.count := q.count - 1;
end;

procedure push_level(var q : Level; v : boolean);
begin
  assert q.count < QUEUE "level queue overflow";
  q.entry[q.count] := v;
  q.count := q.count + 1;
end;

procedure pop_level(var q : Level);
begin
  for i : QueueIndex do
    if i + 1 < q.count then q.entry[i] := q.entry[i + 1]; endif;
  end;
  undefine q.entry[q.count - 1];
  q.count := q.count - 1;
end;

procedure send_kind(var q : Queue; k : Kind);
var m : Message;
begin
  undefine m;
  m.kind := k;
  push(q, m);
end;

-- Return credits, merged with a credit message still queued
procedure send_credit(n : SlotCount);
var m : Message;
begin
  if to_sender.count > 0 & to_sender.entry[to_sender.count - 1].kind = CREDIT then
    to_sender.entry[to_sender.count - 1].count := to_sender.entry[to_sender.count - 1].count + n;
  else
    undefine m;
    m.kind := CREDIT;
    m.count := n;
    push(to_sender, m);
  endif;
end;

procedure free_entry(s : Slot);
begin
  undefine store[s];
  store[s].live := false;
end;

-- Reset every unit, the reset being shared
procedure reset_all(r : 0..1);
begin
  undefine to_engine_prim; to_engine_prim.count := 0;
  undefine to_engine_ack; to_engine_ack.count := 0;
  undefine to_engine_req; to_engine_req.count := 0;
  undefine to_sender_req; to_sender_req.count := 0;
  undefine to_sender; to_sender.count := 0;
  undefine to_dispatcher; to_dispatcher.count := 0;
  undefine to_requester; to_requester.count := 0;

  phase := RUN;
  for s : Slot do free_entry(s); end;
  head := 0;
  live_count := 0;
  next_seq := 0;
  held_ack := SEQ - 1;
  pending := false;
  saved := false;
  undefine save_records;
  save_count := 0;
  save_first_live := 0;
  undefine checkpoint_block;

  sender_context := 0;
  for c : Context do sender_next[c] := 0; end;
  credits := 0;
  sender_req_seen := false;
  sender_ack_seen := false;
  sender_captures := 0;

  undefine dispatcher_held; dispatcher_held.count := 0;
  dispatcher_expected := 0;
  dispatcher_ack_seen := false;

  requester_req := false;
  requester_ack_seen := false;
  resets := r;
  preempts := (r = 1 ? PREEMPTS : 0);

  for c : Context do
    for p : Prim do
      undefine blocks_of[c][p];
      delivered[c][p] := 0;
    end;
    retired[c] := 0;
    started[c] := false;
  end;
  started[0] := true;

  -- Return 64 credits after the Z clear
  send_credit(SLOTS);
end;

startstate "reset"
begin
  reset_all(0);
end;

-- Sender: launch one beat for each credit
ruleset blocks : Block do
  rule "sender launches a primitive"
    !sender_req_seen & credits > 0 &
    sender_next[sender_context] < prims_of(sender_context) &
    to_engine_prim.count < QUEUE
  ==>
  var m : Message;
  begin
    undefine m;
    m.kind := BEAT;
    m.context := sender_context;
    m.prim := sender_next[sender_context];
    m.block := blocks;
    push(to_engine_prim, m);
    blocks_of[sender_context][sender_next[sender_context]] := blocks;
    sender_next[sender_context] := sender_next[sender_context] + 1;
    credits := credits - 1;
  end;
end;

rule "sender samples preempt_req"
  to_sender_req.count > 0
==>
begin
  sender_req_seen := to_sender_req.entry[0];
  pop_level(to_sender_req);
end;

rule "sender samples engine outputs"
  to_sender.count > 0
==>
begin
  switch to_sender.entry[0].kind
  case CREDIT:
    assert credits + to_sender.entry[0].count <= SLOTS "credits beyond the free store entries";
    credits := credits + to_sender.entry[0].count;
  case ACK_HIGH:
    -- Drop credits and switch to the preempting context
    credits := 0;
    sender_ack_seen := true;
    sender_captures := sender_captures + 1;
    sender_context := sender_captures;
    started[sender_context] := true;
  case ACK_LOW:
    sender_ack_seen := false;
  else
    error "sender: unexpected message";
  endswitch;
  pop(to_sender);
end;

-- Engine: accept a primitive
rule "engine accepts a primitive"
  to_engine_prim.count > 0
==>
var tail : Slot;
begin
  assert phase != ACKED "engine: primitive after the input stopped";
  assert live_count < SLOTS "engine: primitive without a free entry";
  tail := (head + live_count) % SLOTS;
  assert !store[tail].live "engine: entry already owned";
  undefine store[tail];
  store[tail].live := true;
  store[tail].primitive.context := to_engine_prim.entry[0].context;
  store[tail].primitive.prim := to_engine_prim.entry[0].prim;
  store[tail].primitive.blocks := to_engine_prim.entry[0].block;
  store[tail].next_block := 0;
  store[tail].start_block := 0;
  store[tail].done := false;
  store[tail].has_beat := false;
  live_count := live_count + 1;
  pop(to_engine_prim);
end;

-- Engine: rasterize the oldest primitive that is not done
function raster_slot() : SlotCount;
var s : Slot;
begin
  for i : 0..SLOTS-1 do
    s := (head + i) % SLOTS;
    if i < live_count & !store[s].done then return s; endif;
  end;
  return SLOTS;
end;

rule "engine numbers a beat"
  phase = RUN & raster_slot() < SLOTS & outstanding() < OUTSTANDING &
  to_dispatcher.count < QUEUE
==>
var s : Slot;
var m : Message;
begin
  s := raster_slot();
  if store[s].next_block < store[s].primitive.blocks then
    undefine m;
    m.kind := BEAT;
    m.context := store[s].primitive.context;
    m.prim := store[s].primitive.prim;
    m.block := store[s].next_block;
    m.seq := next_seq;
    push(to_dispatcher, m);
    if !store[s].has_beat then
      store[s].has_beat := true;
      store[s].first_seq := next_seq;
      store[s].first_block := store[s].next_block;
    endif;
    store[s].last_seq := next_seq;
    store[s].next_block := store[s].next_block + 1;
    next_seq := (next_seq + 1) % SEQ;
  endif;
  if store[s].next_block = store[s].primitive.blocks then
    store[s].done := true;
  endif;
end;

-- Engine: take a cumulative acknowledge
rule "engine samples an acknowledge"
  to_engine_ack.count > 0
==>
var a : Seq;
begin
  a := to_engine_ack.entry[0].seq;
  assert phase != FINAL "engine: acknowledge after the header was written";
  assert seq_distance(held_ack, a) <= seq_distance(held_ack, (next_seq + SEQ - 1) % SEQ)
    "engine: acknowledge out of range";
  held_ack := a;
  pop(to_engine_ack);
end;

-- Engine: retire the oldest primitive
function can_retire() : boolean;
begin
  return live_count > 0 & phase != FINAL & store[head].done &
    (!store[head].has_beat | seq_at_or_before(store[head].last_seq, held_ack));
end;

rule "engine retires a primitive"
  can_retire()
==>
var c : Context;
var p : Prim;
begin
  c := store[head].primitive.context;
  p := store[head].primitive.prim;
  assert delivered[c][p] = blocks_of[c][p] "retired before every quad was delivered";
  assert retired[c] = p "retired out of order or twice";
  retired[c] := retired[c] + 1;
  free_entry(head);
  head := (head + 1) % SLOTS;
  live_count := live_count - 1;

  -- Return the credit unless a capture runs
  if phase = RUN then send_credit(1); endif;
end;

-- Engine: sample preempt_req
-- Act on preempt_req low only once the header is written
rule "engine samples preempt_req"
  to_engine_req.count > 0 & (to_engine_req.entry[0] | phase != ACKED)
==>
begin
  if to_engine_req.entry[0] then
    assert phase = RUN & !pending "engine: preempt_req rose twice";
    if saved then
      pending := true;
    else
      phase := DRAIN;
    endif;
  else
    assert phase = FINAL "engine: preempt_req fell before preempt_ack";
    phase := RUN;
    send_kind(to_sender, ACK_LOW);
    send_kind(to_dispatcher, ACK_LOW);
    send_kind(to_requester, ACK_LOW);
  endif;
  pop_level(to_engine_req);
end;

rule "engine serves a pending preempt_req"
  phase = RUN & pending & !saved
==>
begin
  pending := false;
  phase := DRAIN;
end;

-- Engine: raise preempt_ack once the input and the port are drained
-- The sender having sampled preempt_req stands for the T + 2 rule.
function port_has_beat() : boolean;
begin
  for i : QueueIndex do
    if i < to_dispatcher.count & to_dispatcher.entry[i].kind = BEAT then return true; endif;
  end;
  return false;
end;

rule "engine raises preempt_ack"
  phase = DRAIN & sender_req_seen & to_sender_req.count = 0 &
  to_engine_prim.count = 0 & !port_has_beat()
==>
begin
  -- Copy every live record in ring order
  undefine save_records;
  for i : 0..SLOTS-1 do
    if i < live_count then
      save_records[i] := store[(head + i) % SLOTS].primitive;
    endif;
  end;
  save_count := live_count;
  phase := ACKED;
  send_kind(to_sender, ACK_HIGH);
  send_kind(to_dispatcher, ACK_HIGH);
  send_kind(to_requester, ACK_HIGH);
end;

-- Engine: write the header after the last acknowledge that counts
-- The dispatcher having sampled preempt_ack with the acknowledge wire empty
-- stands for the Ta + 2 rule.
rule "engine writes the header"
  phase = ACKED &
  (FAULT_EARLY_FINALIZE = 1 | (dispatcher_ack_seen & to_engine_ack.count = 0)) &
  (SPEC_HEADER_BEFORE_RETIRE = 1 | !can_retire())
==>
var b : Block;
var position : 0..SEQ+BLOCKS;
begin
  -- Find the checkpoint
  save_first_live := save_count - live_count;
  if live_count > 0 then
    if store[head].has_beat & seq_at_or_before(store[head].first_seq, held_ack) then
      position := store[head].first_block + seq_distance(store[head].first_seq, held_ack) + 1;
      assert position <= store[head].primitive.blocks "checkpoint beyond the oldest primitive";
      b := position;
    elsif SPEC_CHECKPOINT_AT_ZERO = 1 then
      b := 0;
    else
      b := store[head].start_block;
    endif;
    checkpoint_block := b;
  else
    undefine checkpoint_block;
  endif;

  -- Empty the replay window and free the store
  if FAULT_KEEP_HELD_ACK = 0 then
    held_ack := (next_seq + SEQ - 1) % SEQ;
  endif;
  for s : Slot do free_entry(s); end;
  head := 0;
  live_count := 0;
  saved := true;
  phase := FINAL;
  send_credit(SLOTS);
end;

-- Driver and engine: restore once the preempting context has finished
rule "restore"
  saved & phase = RUN & live_count = 0 & to_engine_prim.count = 0 &
  sender_next[sender_context] = prims_of(sender_context) &
  (SPEC_RESTORE_CREDIT_RACE = 1 | to_sender.count = 0)
==>
var n : SlotCount;
begin
  -- The sender holds no credit at a restore
  credits := 0;
  sender_context := 0;

  n := save_count - save_first_live;
  for i : 0..SLOTS-1 do
    if i < n then
      undefine store[i];
      store[i].live := true;
      store[i].primitive := save_records[save_first_live + i];
      store[i].next_block := (i = 0 ? checkpoint_block : 0);
      store[i].start_block := store[i].next_block;
      store[i].done := false;
      store[i].has_beat := false;
    endif;
  end;
  head := 0;
  live_count := n;
  held_ack := (next_seq + SEQ - 1) % SEQ;
  saved := false;
  undefine save_records;
  save_count := 0;
  save_first_live := 0;
  undefine checkpoint_block;
  send_credit(SLOTS - n);
end;

-- Dispatcher: accept a beat or a change of preempt_ack
rule "dispatcher samples engine outputs"
  to_dispatcher.count > 0
==>
begin
  switch to_dispatcher.entry[0].kind
  case BEAT:
    assert !dispatcher_ack_seen "dispatcher: beat after preempt_ack";
    assert to_dispatcher.entry[0].seq = dispatcher_expected "dispatcher: gap in sequence numbers";
    dispatcher_expected := (dispatcher_expected + 1) % SEQ;
    push(dispatcher_held, to_dispatcher.entry[0]);
  case ACK_HIGH:
    -- Drop every beat not acknowledged
    undefine dispatcher_held;
    dispatcher_held.count := 0;
    dispatcher_ack_seen := true;
  case ACK_LOW:
    dispatcher_ack_seen := false;
  else
    error "dispatcher: unexpected message";
  endswitch;
  pop(to_dispatcher);
end;

-- Dispatcher: deliver beats and acknowledge them
procedure deliver(m : Message);
begin
  assert started[m.context] "delivered a quad of a context not started";
  for p : Prim do
    if p < m.prim then
      assert delivered[m.context][p] = blocks_of[m.context][p] "quads delivered out of order";
    endif;
  end;
  assert delivered[m.context][m.prim] = m.block "quad delivered twice or skipped";
  delivered[m.context][m.prim] := delivered[m.context][m.prim] + 1;
end;

ruleset k : 1..OUTSTANDING do
  rule "dispatcher acknowledges"
    !dispatcher_ack_seen & dispatcher_held.count >= k & to_engine_ack.count < QUEUE
  ==>
  var m : Message;
  begin
    for i : 1..OUTSTANDING do
      if i <= k then
        deliver(dispatcher_held.entry[0]);
        m := dispatcher_held.entry[0];
        pop(dispatcher_held);
      endif;
    end;
    m.kind := ACK;
    undefine m.context; undefine m.prim; undefine m.block; undefine m.count;
    push(to_engine_ack, m);
  end;
end;

-- Requester: four-phase handshake
rule "requester raises preempt_req"
  !requester_req & !requester_ack_seen & preempts < PREEMPTS &
  to_engine_req.count < QUEUE & to_sender_req.count < QUEUE &
  (SPEC_NESTED_REQUEST = 1 | !saved)
==>
begin
  requester_req := true;
  push_level(to_engine_req, true);
  push_level(to_sender_req, true);
end;

rule "requester samples preempt_ack"
  to_requester.count > 0
==>
begin
  switch to_requester.entry[0].kind
  case ACK_HIGH:
    assert requester_req "requester: preempt_ack without a request";
    requester_ack_seen := true;
  case ACK_LOW:
    assert !requester_req "requester: preempt_ack fell early";
    requester_ack_seen := false;
    preempts := preempts + 1;
  else
    error "requester: unexpected message";
  endswitch;
  pop(to_requester);
end;

-- The sender samples preempt_ack no later than the requester lowers the request.
rule "requester lowers preempt_req"
  requester_req & requester_ack_seen & sender_ack_seen &
  to_engine_req.count < QUEUE & to_sender_req.count < QUEUE
==>
begin
  requester_req := false;
  push_level(to_engine_req, false);
  push_level(to_sender_req, false);
end;

-- Reset everything once, in mid-traffic
rule "reset"
  WITH_RESET = 1 & resets = 0
==>
begin
  reset_all(1);
end;

-- Finish
function finished() : boolean;
begin
  for c : Context do
    if started[c] & retired[c] != prims_of(c) then return false; endif;
  end;
  return !saved & !pending & phase = RUN & !requester_req & !requester_ack_seen;
end;

rule "finished"
  finished()
==>
begin
end;

-- Properties
invariant "one primitive a store entry"
  forall s : Slot do
    store[s].live ->
      forall t : Slot do
        (t != s & store[t].live) ->
          (store[t].primitive.context != store[s].primitive.context |
           store[t].primitive.prim != store[s].primitive.prim)
      end
  end;

invariant "live entries form the ring"
  forall i : 0..SLOTS-1 do
    store[(head + i) % SLOTS].live = (i < live_count)
  end;

liveness "every context finishes"
  finished();
