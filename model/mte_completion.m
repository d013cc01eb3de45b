-- sizes
const
  SLOT_COUNT : 2;
  SEQ_BITS : 2;
  EPOCH_BITS : 2;
  QUEUE_SIZE : 3;
  TIMEOUT : 2;
  ANSWER_COUNT : 2;

  SEQ_RANGE : 1 << SEQ_BITS;
  EPOCH_RANGE : 1 << EPOCH_BITS;

type
  seq_t : 0..SEQ_RANGE-1;
  epoch_t : 0..EPOCH_RANGE-1;
  index_t : 0..SLOT_COUNT-1;
  queue_pointer_t : 0..2*QUEUE_SIZE-1;
  status_t : enum { SUCCESS, FAILED, REJECTED, TIMED_OUT, CUT };
  answer_id_t : scalarset(ANSWER_COUNT);

  -- what the network will answer for a sent slot
  answer_kind_t : enum { ACK, REJECT, RDATA, NONE };

  -- taken on VC1 in a cycle: nothing, a header, or the last flit or abort of a captured RDATA
  vc1_t : enum { VC1_IDLE, VC1_HEADER, VC1_LAST, VC1_ABORT };

  slot_t : record
    done : boolean;
    sent : boolean;
    status : status_t;
  end;

  -- live is a ghost: the allocation that sent the request is still outstanding
  answer_t : record
    kind : answer_kind_t;
    epoch : epoch_t;
    seq : seq_t;
    live : boolean;
  end;

  capture_t : record
    valid : boolean;
    epoch : epoch_t;
    seq : seq_t;
    live : boolean;
  end;

var
  epoch : epoch_t;
  oldest : seq_t;
  next : seq_t;
  slot : array [index_t] of slot_t;
  timer : 0..TIMEOUT-1;

  queue : array [0..QUEUE_SIZE-1] of seq_t;
  queue_head : queue_pointer_t;
  queue_tail : queue_pointer_t;
  expected : seq_t;

  -- RDATA header taken on VC1, waiting for its last flit
  capture : capture_t;

  network : array [answer_id_t] of answer_t;

-- tables
function outstanding() : 0..SLOT_COUNT;
begin
  return (next + SEQ_RANGE - oldest) % SEQ_RANGE;
end;

function queue_count() : 0..QUEUE_SIZE;
begin
  return (queue_tail + 2 * QUEUE_SIZE - queue_head) % (2 * QUEUE_SIZE);
end;

function matches(e : epoch_t; s : seq_t) : boolean;
begin
  return e = epoch &
    (s + SEQ_RANGE - oldest) % SEQ_RANGE < outstanding() &
    !slot[s % SLOT_COUNT].done;
end;

function may_allocate() : boolean;
begin
  return outstanding() < SLOT_COUNT & outstanding() + queue_count() < QUEUE_SIZE;
end;

function oldest_waits() : boolean;
begin
  return outstanding() > 0 & slot[oldest % SLOT_COUNT].sent & !slot[oldest % SLOT_COUNT].done;
end;

-- network
function network_full() : boolean;
begin
  for a : answer_id_t do
    if isundefined(network[a].kind) then
      return false;
    end;
  end;
  return true;
end;

procedure send(a : answer_t);
var placed : boolean;
begin
  placed := false;
  for i : answer_id_t do
    if !placed & isundefined(network[i].kind) then
      network[i] := a;
      placed := true;
    end;
  end;
  assert placed "network overflow";
end;

procedure retire_ghost(s : seq_t);
begin
  for a : answer_id_t do
    if !isundefined(network[a].kind) then
      if network[a].epoch = epoch & network[a].seq = s then
        network[a].live := false;
      end;
    end;
  end;
  if capture.valid then
    if capture.epoch = epoch & capture.seq = s then
      capture.live := false;
    end;
  end;
end;

-- no answer lives until its tag is allocated again
procedure expire(e : epoch_t; s : seq_t; whole_epoch : boolean);
begin
  for a : answer_id_t do
    if !isundefined(network[a].kind) then
      if network[a].epoch = e & (whole_epoch | network[a].seq = s) then
        undefine network[a];
      end;
    end;
  end;
end;

procedure finish(i : index_t; s : status_t);
begin
  assert !slot[i].done "slot completed twice";
  slot[i].done := true;
  slot[i].status := s;
end;

procedure answer(live : boolean; e : epoch_t; q : seq_t; s : status_t);
begin
  if matches(e, q) then
    assert live "answer completed a slot that did not send it";
    finish(q % SLOT_COUNT, s);
  end;
end;

procedure cycle(allocate : 0..2; kind : answer_kind_t;
                vc0_valid : boolean; vc0 : answer_id_t;
                vc1 : vc1_t; vc1_answer : answer_id_t; read : boolean);
var
  retiring : boolean;
  expiring : boolean;
  old_index : index_t;
  a : answer_t;
begin
  -- decisions from the registers at the start of the cycle
  retiring := outstanding() > 0 & slot[oldest % SLOT_COUNT].done;
  expiring := oldest_waits() & timer = TIMEOUT - 1;
  old_index := oldest % SLOT_COUNT;

  -- acknowledgement in a VC0 header
  if vc0_valid then
    a := network[vc0];
    undefine network[vc0];
    answer(a.live, a.epoch, a.seq, SUCCESS);
  end;

  -- VC1 answers
  if vc1 = VC1_HEADER then
    a := network[vc1_answer];
    undefine network[vc1_answer];
    if a.kind = ACK then
      answer(a.live, a.epoch, a.seq, SUCCESS);
    elsif a.kind = REJECT then
      answer(a.live, a.epoch, a.seq, REJECTED);
    elsif matches(a.epoch, a.seq) then
      capture.valid := true;
      capture.epoch := a.epoch;
      capture.seq := a.seq;
      capture.live := a.live;
    end;
  elsif vc1 = VC1_LAST | vc1 = VC1_ABORT then
    answer(capture.live, capture.epoch, capture.seq, (vc1 = VC1_LAST) ? SUCCESS : CUT);
    undefine capture;
    capture.valid := false;
  end;

  -- timer on the oldest sent slot
  if expiring & !slot[old_index].done then
    finish(old_index, TIMED_OUT);
  end;
  if retiring | !oldest_waits() then
    timer := 0;
  elsif timer < TIMEOUT - 1 then
    timer := timer + 1;
  end;

  -- in-order retirement
  if retiring then
    assert queue_count() < QUEUE_SIZE "retirement waits for software";
    queue[queue_tail % QUEUE_SIZE] := oldest;
    queue_tail := (queue_tail + 1) % (2 * QUEUE_SIZE);
    retire_ghost(oldest);
    slot[old_index].done := false;
    slot[old_index].sent := false;
    undefine slot[old_index].status;
    oldest := (oldest + 1) % SEQ_RANGE;
  end;

  -- software reads one notification
  if read then
    assert queue[queue_head % QUEUE_SIZE] = expected "notification out of order";
    undefine queue[queue_head % QUEUE_SIZE];
    queue_head := (queue_head + 1) % (2 * QUEUE_SIZE);
    expected := (expected + 1) % SEQ_RANGE;
  end;

  -- allocation
  if allocate > 0 then
    alias s : slot[next % SLOT_COUNT] do
      assert !s.done & !s.sent "slot allocated while in use";
      if allocate = 1 then
        s.sent := true;
      else
        s.done := true;
        s.status := FAILED;
      end;
    end;
    expire(epoch, next, false);
    if kind != NONE then
      a.kind := kind;
      a.epoch := epoch;
      a.seq := next;
      a.live := true;
      send(a);
    end;
    next := (next + 1) % SEQ_RANGE;
  end;
end;

-- guards shared by the cycle rules
function cycle_allowed(allocate : 0..2; kind : answer_kind_t; read : boolean) : boolean;
begin
  return (allocate = 0 | may_allocate()) &
    (allocate = 1 | kind = NONE) &
    (kind = NONE | !network_full()) &
    (allocate = 0 | !capture.valid | capture.epoch != epoch | capture.seq != next) &
    (!read | queue_count() > 0);
end;

function takes_ack(a : answer_id_t) : boolean;
begin
  return !isundefined(network[a].kind) & network[a].kind = ACK;
end;

function takes_header(a : answer_id_t) : boolean;
begin
  return !isundefined(network[a].kind) & !capture.valid;
end;

startstate
begin
  epoch := 0;
  oldest := 0;
  next := 0;
  for i : index_t do
    slot[i].done := false;
    slot[i].sent := false;
    undefine slot[i].status;
  end;
  timer := 0;
  undefine queue;
  queue_head := 0;
  queue_tail := 0;
  expected := 0;
  undefine capture;
  capture.valid := false;
  undefine network;
end;

-- one clock cycle each
ruleset allocate : 0..2; kind : answer_kind_t; read : boolean do

ruleset vc1 : vc1_t do
rule "cycle without a new answer header"
  cycle_allowed(allocate, kind, read) & vc1 != VC1_HEADER &
  (vc1 = VC1_IDLE | capture.valid)
==>
var unused : answer_id_t;
begin
  undefine unused;
  cycle(allocate, kind, false, unused, vc1, unused, read);
end;
end;

ruleset vc0 : answer_id_t do
rule "cycle with an acknowledgement on VC0"
  cycle_allowed(allocate, kind, read) & takes_ack(vc0)
==>
var unused : answer_id_t;
begin
  undefine unused;
  cycle(allocate, kind, true, vc0, VC1_IDLE, unused, read);
end;
end;

ruleset vc1_answer : answer_id_t do
rule "cycle with an answer header on VC1"
  cycle_allowed(allocate, kind, read) & takes_header(vc1_answer)
==>
var unused : answer_id_t;
begin
  undefine unused;
  cycle(allocate, kind, false, unused, VC1_HEADER, vc1_answer, read);
end;
end;

ruleset vc0 : answer_id_t; vc1_answer : answer_id_t do
rule "cycle with answers on both VCs"
  cycle_allowed(allocate, kind, read) & vc0 != vc1_answer &
  takes_ack(vc0) & takes_header(vc1_answer)
==>
begin
  cycle(allocate, kind, true, vc0, VC1_HEADER, vc1_answer, read);
end;
end;

end;

-- a reset of the clk domain clears everything but the epoch, which advances at the release
rule "reset"
  true
==>
begin
  for i : index_t do
    slot[i].done := false;
    slot[i].sent := false;
    undefine slot[i].status;
  end;
  oldest := 0;
  next := 0;
  timer := 0;
  undefine queue;
  queue_head := 0;
  queue_tail := 0;
  expected := 0;
  undefine capture;
  capture.valid := false;
  for a : answer_id_t do
    if !isundefined(network[a].kind) then
      network[a].live := false;
    end;
  end;
  epoch := (epoch + 1) % EPOCH_RANGE;
  expire(epoch, 0, true);
end;

invariant "the completion queue has room for every outstanding slot"
  outstanding() + queue_count() <= QUEUE_SIZE;

-- reached cases
function waiting_answer(old_epoch : boolean; live : boolean) : boolean;
begin
  for a : answer_id_t do
    if !isundefined(network[a].kind) then
      if (network[a].epoch != epoch) = old_epoch & network[a].live = live then
        return true;
      end;
    end;
  end;
  return false;
end;

function finished(s : status_t) : boolean;
begin
  for i : index_t do
    if slot[i].done then
      if slot[i].status = s then
        return true;
      end;
    end;
  end;
  return false;
end;

cover "answer from before a reset waiting" waiting_answer(true, false);
cover "late answer after retirement waiting" waiting_answer(false, false);
cover "slot acknowledged or read" finished(SUCCESS);
cover "slot rejected" finished(REJECTED);
cover "slot timed out" finished(TIMED_OUT);
cover "read cut" finished(CUT);
cover "slot done at allocation" finished(FAILED);
cover "completion queue full" queue_count() = QUEUE_SIZE;
cover "all slots outstanding" outstanding() = SLOT_COUNT;
cover "sequence counter wrapped" next < oldest;
cover "RDATA captured" capture.valid;
