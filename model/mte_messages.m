-- sizes
const
  RING_SIZE : 2;
  WRITE_LENGTH : 1;
  WRITE_COUNT : 2;
  READ_COUNT : 2;
  SLOT_COUNT : 2;
  CHANNEL_DEPTH : 2;
  STORE_SIZE : 3;
  SESSION_COUNT : 4;
  RECONFIG_COUNT : 1;
  LOSS_COUNT : 1;
  TIMEOUT_COUNT : 1;

type
  seq_t : 0..3;
  count_t : 0..15;
  session_t : 0..SESSION_COUNT-1;
  address_t : 0..STORE_SIZE;
  data_t : 0..STORE_SIZE+WRITE_COUNT;
  reason_t : 0..7;
  status_t : 0..15;
  offset_t : 0..RING_SIZE-1;

  kind_t : enum { WRITE, READ, RDATA, REJECT, NOTIFY, PAYLOAD, ABORT };

  flit_t : record
    kind : kind_t;
    last : boolean;
    tag : seq_t;
    ack_valid : boolean;
    ack_tag : seq_t;
    return_valid : boolean;
    return_session : session_t;
    return_count : count_t;
    session : session_t;
    length : count_t;
    address : address_t;
    target : address_t;
    final : boolean;
    reason : reason_t;
    credits : count_t;
    data : data_t;
  end;

  channel_t : record
    count : 0..CHANNEL_DEPTH;
    entry : array [0..CHANNEL_DEPTH-1] of flit_t;
  end;

  -- E to R through the spine and the mesh, R to the spine's mesh input, spine to E
  hop_t : enum { TO_R, R_OUT, E_IN };
  vc_t : 0..1;

  slot_t : record
    busy : boolean;
    sent : boolean;
    done : boolean;
    status : status_t;
    next_address : address_t;
  end;

  completion_t : record
    oldest : 0..4;
    next : 0..4;
    slot : array [0..SLOT_COUNT-1] of slot_t;
  end;

  answer_t : record
    tag : seq_t;
    reason : reason_t;
    session : session_t;
    credits : count_t;
  end;

  pointer_t : record
    offset : offset_t;
    wrap : boolean;
  end;

  ring_flit_t : record
    delivery : seq_t;
    index : 0..WRITE_LENGTH;
  end;

  receive_state_t : enum { IDLE, STORING, DROPPING, CANCELLED };

  read_request_t : record
    tag : seq_t;
    source : address_t;
    length : count_t;
    target : address_t;
    sent : count_t;
  end;

var
  channel : array [hop_t] of array [vc_t] of channel_t;

  -- mesh link at the spine
  link_up : boolean;
  losses : 0..LOSS_COUNT;
  forwarding : array [vc_t] of boolean;
  closing : array [vc_t] of boolean;

  -- ghosts: sessions and slots that lost a packet, early timeouts used
  broken : array [session_t] of boolean;
  e_orphan : array [seq_t] of boolean;
  r_orphan : array [seq_t] of boolean;
  timeouts : 0..TIMEOUT_COUNT;

  -- engine E: ring owner and READ requester
  ring_enabled : boolean;
  ring_session : session_t;
  ring_head : pointer_t;
  ring_tail : pointer_t;
  ring_slot : array [offset_t] of ring_flit_t;
  ring_owed : count_t;
  ring_owed_session : session_t;
  reconfigs : 0..RECONFIG_COUNT;
  reload_pending : boolean;

  write_state : receive_state_t;
  write_flit : flit_t;
  write_written : count_t;
  write_cancel_reason : reason_t;

  rdata_state : receive_state_t;
  rdata_flit : flit_t;

  e_reject : array [0..0] of answer_t;
  e_reject_count : 0..1;
  e_ack : array [0..0] of seq_t;
  e_ack_count : 0..1;
  e_desc : 0..READ_COUNT;
  e_completion : completion_t;
  e_store : array [0..STORE_SIZE-1] of data_t;
  e_store_writer : array [0..STORE_SIZE-1] of seq_t;
  read_source : array [0..READ_COUNT-1] of address_t;

  stored : array [seq_t] of boolean;
  consumed_next : 0..WRITE_COUNT;
  consumed_delivery : seq_t;
  consumed_index : 0..WRITE_LENGTH;

  -- node R across the mesh: ring producer and READ responder
  dest_valid : boolean;
  dest_session : session_t;
  dest_credits : count_t;
  r_desc : 0..WRITE_COUNT;
  r_read : array [0..0] of read_request_t;
  r_read_count : 0..1;
  r_reject : array [0..0] of answer_t;
  r_reject_count : 0..1;
  r_completion : completion_t;

-- channels
function depth(h : hop_t) : 0..CHANNEL_DEPTH;
begin
  return (h = R_OUT) ? CHANNEL_DEPTH : 1;
end;

function room(h : hop_t; v : vc_t) : boolean;
begin
  return channel[h][v].count < depth(h);
end;

function empty(h : hop_t; v : vc_t) : boolean;
begin
  return channel[h][v].count = 0;
end;

function waiting(h : hop_t; v : vc_t) : boolean;
begin
  return channel[h][v].count > 0;
end;

procedure push(h : hop_t; v : vc_t; f : flit_t);
begin
  assert channel[h][v].count < depth(h) "channel overflow";
  channel[h][v].entry[channel[h][v].count] := f;
  channel[h][v].count := channel[h][v].count + 1;
end;

procedure pop(h : hop_t; v : vc_t);
begin
  for i := 0 to CHANNEL_DEPTH-2 do
    channel[h][v].entry[i] := channel[h][v].entry[i+1];
  end;
  undefine channel[h][v].entry[CHANNEL_DEPTH-1];
  channel[h][v].count := channel[h][v].count - 1;
end;

function header(k : kind_t; t : seq_t) : flit_t;
var f : flit_t;
begin
  undefine f;
  f.kind := k;
  f.last := true;
  f.tag := t;
  f.ack_valid := false;
  f.return_valid := false;
  return f;
end;

function payload(d : data_t) : flit_t;
var f : flit_t;
begin
  undefine f;
  f.kind := PAYLOAD;
  f.last := true;
  f.data := d;
  return f;
end;

-- ring pointers
function ring_used() : count_t;
begin
  if ring_head.wrap = ring_tail.wrap then
    return ring_tail.offset - ring_head.offset;
  else
    return RING_SIZE - ring_head.offset + ring_tail.offset;
  end;
end;

procedure advance(var p : pointer_t; n : count_t);
begin
  for i := 1 to n do
    if p.offset = RING_SIZE-1 then
      p.offset := 0;
      p.wrap := !p.wrap;
    else
      p.offset := p.offset + 1;
    end;
  end;
end;

function ring_position(n : count_t) : offset_t;
begin
  return (ring_tail.offset + n) % RING_SIZE;
end;

-- tags and slots
function matches(var c : completion_t; t : seq_t) : boolean;
begin
  return t >= c.oldest & t < c.next & !c.slot[t % SLOT_COUNT].done;
end;

procedure complete(var c : completion_t; t : seq_t; s : status_t);
begin
  assert c.slot[t % SLOT_COUNT].busy "answer for a free slot";
  assert !c.slot[t % SLOT_COUNT].done "slot completed twice";
  c.slot[t % SLOT_COUNT].done := true;
  c.slot[t % SLOT_COUNT].status := s;
end;

function slot_free(var c : completion_t) : boolean;
begin
  return c.next - c.oldest < SLOT_COUNT;
end;

procedure allocate(var c : completion_t);
begin
  alias s : c.slot[c.next % SLOT_COUNT] do
    assert !s.busy "slot allocated twice";
    s.busy := true;
    s.sent := true;
    s.done := false;
    undefine s.status;
    undefine s.next_address;
  end;
  c.next := c.next + 1;
end;

-- fields that ride in E's headers
procedure attach(var f : flit_t);
begin
  if e_ack_count > 0 then
    f.ack_valid := true;
    f.ack_tag := e_ack[0];
    undefine e_ack[0];
    e_ack_count := 0;
  end;
  if ring_owed > 0 then
    f.return_valid := true;
    f.return_session := ring_owed_session;
    f.return_count := ring_owed;
    ring_owed := 0;
    undefine ring_owed_session;
  end;
end;

procedure owe_credits(n : count_t);
begin
  if n > 0 then
    ring_owed := ring_owed + n;
    ring_owed_session := ring_session;
  end;
end;

-- answers and credits at R
procedure return_credits(s : session_t; n : count_t);
begin
  if dest_valid & dest_session = s then
    dest_credits := dest_credits + n;
  end;
end;

procedure fields_at_r(f : flit_t);
begin
  if f.ack_valid then
    if matches(r_completion, f.ack_tag) then
      assert stored[f.ack_tag] "acknowledged delivery was not stored";
      complete(r_completion, f.ack_tag, 0);
    end;
  end;
  if f.return_valid then
    return_credits(f.return_session, f.return_count);
  end;
end;

-- credits of one session outside the producer's entry
function credits_in_flight(s : session_t) : count_t;
var n : count_t;
begin
  n := 0;
  for h : hop_t do
    for v : vc_t do
      for i := 0 to CHANNEL_DEPTH-1 do
        if i < channel[h][v].count then
          alias f : channel[h][v].entry[i] do
            if f.kind != PAYLOAD & f.kind != ABORT then
              if f.kind = WRITE & f.session = s then
                n := n + f.length + 1;
              end;
              if f.kind = REJECT & f.credits > 0 & f.session = s then
                n := n + f.credits;
              end;
              if f.return_valid & f.return_session = s then
                n := n + f.return_count;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
  if (write_state = STORING | write_state = CANCELLED) & write_flit.session = s then
    n := n + write_flit.length + 1;
  end;
  if e_reject_count > 0 then
    if e_reject[0].session = s then
      n := n + e_reject[0].credits;
    end;
  end;
  if ring_owed > 0 & ring_owed_session = s then
    n := n + ring_owed;
  end;
  return n;
end;

procedure lose(f : flit_t);
begin
  if f.kind != PAYLOAD & f.kind != ABORT then
    if f.kind = WRITE then
      broken[f.session] := true;
      r_orphan[f.tag] := true;
    end;
    if f.kind = REJECT then
      e_orphan[f.tag] := true;
    end;
    if f.kind = RDATA then
      if f.final then
        e_orphan[f.tag] := true;
      end;
    end;
    if f.kind = REJECT & f.credits > 0 then
      broken[f.session] := true;
    end;
    if f.return_valid then
      broken[f.return_session] := true;
    end;
  end;
end;

ruleset source : 2..3 do
startstate "second read in or out of range"
begin
  undefine channel;
  for h : hop_t do
    for v : vc_t do
      channel[h][v].count := 0;
    end;
  end;
  link_up := true;
  losses := 0;
  timeouts := 0;
  for v : vc_t do
    forwarding[v] := false;
    closing[v] := false;
  end;
  for s : session_t do
    broken[s] := false;
  end;
  for t : seq_t do
    e_orphan[t] := false;
    r_orphan[t] := false;
  end;

  ring_enabled := true;
  ring_session := 0;
  ring_head.offset := 0;
  ring_head.wrap := false;
  ring_tail := ring_head;
  undefine ring_slot;
  ring_owed := 0;
  undefine ring_owed_session;
  reconfigs := 0;
  reload_pending := false;
  write_state := IDLE;
  undefine write_flit;
  undefine write_written;
  undefine write_cancel_reason;
  rdata_state := IDLE;
  undefine rdata_flit;
  undefine e_reject;
  e_reject_count := 0;
  undefine e_ack;
  e_ack_count := 0;
  e_desc := 0;
  undefine e_store;
  undefine e_store_writer;
  for t : seq_t do
    stored[t] := false;
  end;
  consumed_next := 0;
  undefine consumed_delivery;
  consumed_index := 0;

  dest_valid := true;
  dest_session := 0;
  dest_credits := RING_SIZE;
  r_desc := 0;
  undefine r_read;
  r_read_count := 0;
  undefine r_reject;
  r_reject_count := 0;

  undefine e_completion;
  undefine r_completion;
  e_completion.oldest := 0;
  e_completion.next := 0;
  r_completion.oldest := 0;
  r_completion.next := 0;
  for i := 0 to SLOT_COUNT-1 do
    e_completion.slot[i].busy := false;
    r_completion.slot[i].busy := false;
  end;

  read_source[0] := 0;
  read_source[1] := source;
end;
end;

-- R sends
rule "R sends a WRITE"
  r_desc < WRITE_COUNT & link_up & empty(R_OUT, 0) & dest_valid &
  dest_credits >= WRITE_LENGTH + 1 & slot_free(r_completion)
==>
var f : flit_t; t : seq_t;
begin
  t := r_completion.next;
  allocate(r_completion);
  dest_credits := dest_credits - (WRITE_LENGTH + 1);
  f := header(WRITE, t);
  f.last := false;
  f.session := dest_session;
  f.length := WRITE_LENGTH;
  push(R_OUT, 0, f);
  push(R_OUT, 0, payload(STORE_SIZE + t));
  r_desc := r_desc + 1;
end;

rule "R sends an RDATA packet"
  r_read_count > 0 & link_up & empty(R_OUT, 1)
==>
var f : flit_t;
begin
  alias q : r_read[0] do
    f := header(RDATA, q.tag);
    f.last := false;
    f.address := q.target + q.sent;
    f.length := 1;
    f.final := q.sent + 1 = q.length;
    push(R_OUT, 1, f);
    push(R_OUT, 1, payload(q.source + q.sent + 1));
    q.sent := q.sent + 1;
    if q.sent = q.length then
      undefine r_read[0];
      r_read_count := 0;
    end;
  end;
end;

rule "R sends a REJECT"
  r_reject_count > 0 & link_up & room(R_OUT, 1)
==>
var f : flit_t;
begin
  f := header(REJECT, r_reject[0].tag);
  f.reason := r_reject[0].reason;
  f.credits := 0;
  push(R_OUT, 1, f);
  undefine r_reject[0];
  r_reject_count := 0;
end;

-- R receives
function read_in_range(f : flit_t) : boolean;
begin
  return f.address + f.length <= STORE_SIZE;
end;

rule "R receives a READ"
  link_up & waiting(TO_R, 0) &
  (r_reject_count = 0 | (read_in_range(channel[TO_R][0].entry[0]) & r_read_count = 0))
==>
var f : flit_t;
begin
  f := channel[TO_R][0].entry[0];
  if f.kind != READ then
    error "unexpected packet on VC0 at R";
  end;
  pop(TO_R, 0);
  fields_at_r(f);
  if !read_in_range(f) then
    r_reject[0].tag := f.tag;
    r_reject[0].reason := 2;
    r_reject_count := 1;
  elsif r_read_count > 0 then
    r_reject[0].tag := f.tag;
    r_reject[0].reason := 1;
    r_reject_count := 1;
  else
    r_read[0].tag := f.tag;
    r_read[0].source := f.address;
    r_read[0].length := f.length;
    r_read[0].target := f.target;
    r_read[0].sent := 0;
    r_read_count := 1;
  end;
end;

rule "R receives on VC1"
  link_up & waiting(TO_R, 1)
==>
var f : flit_t;
begin
  f := channel[TO_R][1].entry[0];
  pop(TO_R, 1);
  if f.kind = REJECT then
    fields_at_r(f);
    if f.credits > 0 then
      return_credits(f.session, f.credits);
    end;
    if matches(r_completion, f.tag) then
      complete(r_completion, f.tag, 8 + f.reason);
    end;
  elsif f.kind = NOTIFY then
    fields_at_r(f);
  else
    error "unexpected packet on VC1 at R";
  end;
end;

-- E sends
function read_length(j : 0..READ_COUNT-1) : count_t;
begin
  return (j = 0) ? 2 : 1;
end;

function read_target(j : 0..READ_COUNT-1) : address_t;
begin
  return (j = 0) ? 0 : 2;
end;

rule "E sends a READ"
  e_desc < READ_COUNT & slot_free(e_completion) & room(TO_R, 0)
==>
var f : flit_t; t : seq_t;
begin
  t := e_completion.next;
  allocate(e_completion);
  e_completion.slot[t % SLOT_COUNT].next_address := read_target(e_desc);
  f := header(READ, t);
  f.address := read_source[e_desc];
  f.length := read_length(e_desc);
  f.target := read_target(e_desc);
  attach(f);
  push(TO_R, 0, f);
  e_desc := e_desc + 1;
end;

rule "E sends a REJECT"
  e_reject_count > 0 & room(TO_R, 1)
==>
var f : flit_t;
begin
  f := header(REJECT, e_reject[0].tag);
  f.reason := e_reject[0].reason;
  f.session := e_reject[0].session;
  f.credits := e_reject[0].credits;
  attach(f);
  push(TO_R, 1, f);
  undefine e_reject[0];
  e_reject_count := 0;
end;

rule "E sends a NOTIFY"
  (e_ack_count > 0 | ring_owed > 0) & room(TO_R, 1)
==>
var f : flit_t;
begin
  f := header(NOTIFY, 0);
  attach(f);
  push(TO_R, 1, f);
end;

-- E receives deliveries
procedure reject_write(f : flit_t; r : reason_t);
begin
  assert e_reject_count = 0 "reject queue overflow";
  if r = 6 & !broken[f.session] then
    error "delivery found no room in its ring";
  end;
  e_reject[0].tag := f.tag;
  e_reject[0].reason := r;
  e_reject[0].session := f.session;
  e_reject[0].credits := f.length + 1;
  e_reject_count := 1;
end;

procedure store_flit(n : count_t; r : ring_flit_t);
begin
  assert write_state = STORING "ring written outside a delivery";
  assert n < RING_SIZE - ring_used() "ring slot written while not owned";
  ring_slot[ring_position(n)] := r;
end;

rule "E takes a WRITE header"
  write_state = IDLE & waiting(E_IN, 0) & e_reject_count = 0
==>
var f : flit_t; r : ring_flit_t;
begin
  f := channel[E_IN][0].entry[0];
  if f.kind != WRITE then
    error "unexpected packet on VC0 at E";
  end;
  pop(E_IN, 0);
  if !ring_enabled then
    reject_write(f, 3);
  elsif f.session != ring_session then
    reject_write(f, 5);
  elsif RING_SIZE - ring_used() < f.length + 1 then
    reject_write(f, 6);
  else
    write_state := STORING;
    write_flit := f;
    r.delivery := f.tag;
    r.index := 0;
    store_flit(0, r);
    write_written := 1;
  end;
  if write_state = IDLE & !f.last then
    write_state := DROPPING;
  end;
end;

rule "E stores a WRITE payload flit"
  write_state = STORING & waiting(E_IN, 0) &
  (channel[E_IN][0].entry[0].kind != PAYLOAD | !channel[E_IN][0].entry[0].last | e_ack_count = 0) &
  (channel[E_IN][0].entry[0].kind != ABORT | e_reject_count = 0)
==>
var f : flit_t; r : ring_flit_t;
begin
  f := channel[E_IN][0].entry[0];
  pop(E_IN, 0);
  if f.kind = PAYLOAD then
    r.delivery := f.data - STORE_SIZE;
    r.index := write_written;
    store_flit(write_written, r);
    write_written := write_written + 1;
    if f.last then
      advance(ring_tail, write_flit.length + 1);
      stored[write_flit.tag] := true;
      e_ack[0] := write_flit.tag;
      e_ack_count := 1;
      write_state := IDLE;
      undefine write_flit;
      undefine write_written;
    end;
  elsif f.kind = ABORT then
    reject_write(write_flit, 7);
    write_state := IDLE;
    undefine write_flit;
    undefine write_written;
  else
    error "header inside a delivery";
  end;
end;

rule "E drops a WRITE flit"
  (write_state = DROPPING | write_state = CANCELLED) & waiting(E_IN, 0) &
  (write_state = DROPPING | !channel[E_IN][0].entry[0].last | e_reject_count = 0)
==>
var f : flit_t;
begin
  f := channel[E_IN][0].entry[0];
  if f.kind != PAYLOAD & f.kind != ABORT then
    error "header inside a delivery";
  end;
  pop(E_IN, 0);
  if f.last then
    if write_state = CANCELLED then
      reject_write(write_flit, write_cancel_reason);
    end;
    write_state := IDLE;
    undefine write_flit;
    undefine write_written;
    undefine write_cancel_reason;
  end;
end;

-- E receives answers
procedure check_read(t : seq_t);
begin
  for a := read_target(t) to read_target(t) + read_length(t) - 1 do
    assert !isundefined(e_store[a]) "read completed with a flit missing";
    assert e_store_writer[a] = t & e_store[a] = read_source[t] + a - read_target(t) + 1
      "read completed with wrong data";
  end;
end;

rule "E takes an answer header"
  rdata_state = IDLE & waiting(E_IN, 1)
==>
var f : flit_t;
begin
  f := channel[E_IN][1].entry[0];
  pop(E_IN, 1);
  if f.kind = RDATA then
    rdata_flit := f;
    if !matches(e_completion, f.tag) then
      rdata_state := DROPPING;
    elsif f.address != e_completion.slot[f.tag % SLOT_COUNT].next_address then
      complete(e_completion, f.tag, 5);
      rdata_state := DROPPING;
    else
      rdata_state := STORING;
    end;
  elsif f.kind = REJECT then
    if matches(e_completion, f.tag) then
      complete(e_completion, f.tag, 8 + f.reason);
    end;
  else
    error "unexpected packet on VC1 at E";
  end;
end;

rule "E stores an RDATA payload flit"
  rdata_state = STORING & waiting(E_IN, 1)
==>
var f : flit_t; t : seq_t;
begin
  f := channel[E_IN][1].entry[0];
  pop(E_IN, 1);
  t := rdata_flit.tag;
  if !matches(e_completion, t) then
    rdata_state := IDLE;
  elsif f.kind = PAYLOAD then
    e_store[rdata_flit.address] := f.data;
    e_store_writer[rdata_flit.address] := t;
    e_completion.slot[t % SLOT_COUNT].next_address := rdata_flit.address + 1;
    if rdata_flit.final then
      check_read(t);
      complete(e_completion, t, 0);
    end;
  elsif f.kind = ABORT then
    complete(e_completion, t, 5);
  else
    error "header inside an RDATA packet";
  end;
  rdata_state := IDLE;
  undefine rdata_flit;
end;

rule "E drops an RDATA flit"
  rdata_state = DROPPING & waiting(E_IN, 1)
==>
var f : flit_t;
begin
  f := channel[E_IN][1].entry[0];
  if f.kind != PAYLOAD & f.kind != ABORT then
    error "header inside an RDATA packet";
  end;
  pop(E_IN, 1);
  if f.last then
    rdata_state := IDLE;
    undefine rdata_flit;
  end;
end;

-- spine and mesh link
ruleset v : vc_t do
rule "spine forwards from the mesh"
  link_up & !closing[v] & waiting(R_OUT, v) & room(E_IN, v)
==>
begin
  forwarding[v] := !channel[R_OUT][v].entry[0].last;
  push(E_IN, v, channel[R_OUT][v].entry[0]);
  pop(R_OUT, v);
end;

rule "spine closes a cut packet"
  closing[v] & room(E_IN, v)
==>
var f : flit_t;
begin
  undefine f;
  f.kind := ABORT;
  f.last := true;
  push(E_IN, v, f);
  closing[v] := false;
end;
end;

rule "mesh link lost"
  link_up & losses < LOSS_COUNT & reconfigs = 0
==>
begin
  for v : vc_t do
    for i := 0 to CHANNEL_DEPTH-1 do
      if i < channel[R_OUT][v].count then
        lose(channel[R_OUT][v].entry[i]);
      end;
    end;
    undefine channel[R_OUT][v].entry;
    channel[R_OUT][v].count := 0;
    if forwarding[v] then
      closing[v] := true;
      forwarding[v] := false;
    end;
  end;
  link_up := false;
  losses := losses + 1;
end;

rule "mesh link up"
  !link_up
==>
begin
  link_up := true;
end;

-- software at E
ruleset n : 1..RING_SIZE do
rule "E software frees ring flits"
  ring_enabled & n <= ring_used()
==>
var r : ring_flit_t;
begin
  for i := 1 to n do
    r := ring_slot[ring_head.offset];
    assert !isundefined(r.delivery) "unwritten ring flit read";
    if consumed_index = 0 then
      assert r.index = 0 & r.delivery >= consumed_next "delivery out of order";
      consumed_delivery := r.delivery;
      consumed_index := 1;
    else
      assert r.index = consumed_index & r.delivery = consumed_delivery "delivery data mixed";
      if consumed_index = WRITE_LENGTH then
        consumed_next := consumed_delivery + 1;
        consumed_index := 0;
        undefine consumed_delivery;
      else
        consumed_index := consumed_index + 1;
      end;
    end;
    undefine ring_slot[ring_head.offset];
    advance(ring_head, 1);
  end;
  owe_credits(n);
end;
end;

rule "E software disables the ring"
  ring_enabled & reconfigs < RECONFIG_COUNT
==>
begin
  owe_credits(ring_used());
  ring_head := ring_tail;
  undefine ring_slot;
  consumed_index := 0;
  undefine consumed_delivery;
  if write_state = STORING then
    write_state := CANCELLED;
    write_cancel_reason := 3;
  end;
  ring_enabled := false;
  reconfigs := reconfigs + 1;
end;

ruleset change : boolean do
rule "E software enables the ring"
  !ring_enabled & (change | losses = 0)
==>
begin
  ring_head.offset := 0;
  ring_head.wrap := false;
  ring_tail := ring_head;
  if change then
    ring_session := (ring_session + 1) % SESSION_COUNT;
    ring_owed := 0;
    undefine ring_owed_session;
    reload_pending := true;
  end;
  ring_enabled := true;
end;
end;

rule "R software reloads its destination entry"
  reload_pending
==>
begin
  dest_valid := true;
  dest_session := ring_session;
  dest_credits := RING_SIZE;
  reload_pending := false;
end;

-- completion at both nodes
procedure retire(var c : completion_t);
begin
  undefine c.slot[c.oldest % SLOT_COUNT];
  c.slot[c.oldest % SLOT_COUNT].busy := false;
  c.oldest := c.oldest + 1;
end;

rule "E retires its oldest slot"
  e_completion.oldest < e_completion.next & e_completion.slot[e_completion.oldest % SLOT_COUNT].done
==>
var t : seq_t;
begin
  t := e_completion.oldest;
  for a := read_target(t) to read_target(t) + read_length(t) - 1 do
    undefine e_store[a];
    undefine e_store_writer[a];
  end;
  retire(e_completion);
end;

rule "R retires its oldest slot"
  r_completion.oldest < r_completion.next & r_completion.slot[r_completion.oldest % SLOT_COUNT].done
==>
begin
  retire(r_completion);
end;

rule "E times out its oldest slot"
  (timeouts < TIMEOUT_COUNT | e_orphan[e_completion.oldest]) &
  e_completion.oldest < e_completion.next & !e_completion.slot[e_completion.oldest % SLOT_COUNT].done
==>
begin
  if !e_orphan[e_completion.oldest] then
    timeouts := timeouts + 1;
  end;
  complete(e_completion, e_completion.oldest, 4);
end;

rule "R times out its oldest slot"
  (timeouts < TIMEOUT_COUNT | r_orphan[r_completion.oldest]) &
  r_completion.oldest < r_completion.next & !r_completion.slot[r_completion.oldest % SLOT_COUNT].done
==>
begin
  if !r_orphan[r_completion.oldest] then
    timeouts := timeouts + 1;
  end;
  complete(r_completion, r_completion.oldest, 4);
end;

-- properties
invariant "credits, flits in flight and unread flits add up to the ring size"
  (ring_enabled & !reload_pending & dest_valid & dest_session = ring_session & !broken[ring_session])
  -> dest_credits + credits_in_flight(ring_session) + ring_used() = RING_SIZE;

function quiet() : boolean;
begin
  for h : hop_t do
    for v : vc_t do
      if channel[h][v].count > 0 then
        return false;
      end;
    end;
  end;
  for v : vc_t do
    if closing[v] then
      return false;
    end;
  end;
  return e_desc = READ_COUNT & r_desc = WRITE_COUNT &
    e_completion.oldest = e_completion.next & r_completion.oldest = r_completion.next &
    write_state = IDLE & rdata_state = IDLE & e_reject_count = 0 & r_reject_count = 0 &
    r_read_count = 0 & e_ack_count = 0 & ring_owed = 0;
end;

-- every run is finite, so a state without an enabled rule is a deadlock unless the work is done
rule "all work done"
  quiet()
==>
begin
end;

-- reached cases
function finished(var c : completion_t; s : status_t) : boolean;
begin
  for i := 0 to SLOT_COUNT-1 do
    if c.slot[i].busy then
      if c.slot[i].done then
        if c.slot[i].status = s then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function in_channel(h : hop_t; v : vc_t; k : kind_t; ack : boolean; credit : boolean) : boolean;
begin
  for i := 0 to CHANNEL_DEPTH-1 do
    if i < channel[h][v].count then
      alias f : channel[h][v].entry[i] do
        if f.kind = k then
          if (!ack | f.ack_valid) & (!credit | f.return_valid) then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

cover "read completed" finished(e_completion, 0);
cover "read rejected busy" finished(e_completion, 9);
cover "read rejected out of range" finished(e_completion, 10);
cover "read cut by a link loss" finished(e_completion, 5);
cover "read timed out" finished(e_completion, 4);
cover "write acknowledged" finished(r_completion, 0);
cover "write rejected at a disabled ring" finished(r_completion, 11);
cover "write rejected for its session" finished(r_completion, 13);
cover "write cut by a link loss" finished(r_completion, 15);
cover "write timed out" finished(r_completion, 4);
cover "ring full" ring_used() = RING_SIZE;
cover "ring pointers wrapped" ring_tail.wrap & ring_head.wrap;
cover "acknowledgement in a READ header" in_channel(TO_R, 0, READ, true, false);
cover "credit return in a READ header" in_channel(TO_R, 0, READ, false, true);
cover "credit return in a NOTIFY" in_channel(TO_R, 1, NOTIFY, false, true);
cover "delivery cancelled by a disable" write_state = CANCELLED;
cover "stale RDATA dropped" rdata_state = DROPPING;
cover "VC0 held for the reject queue" write_state = IDLE & waiting(E_IN, 0) & e_reject_count > 0;
cover "last flit held for an acknowledgement" write_state = STORING & waiting(E_IN, 0) & e_ack_count > 0;
cover "producer waits for credits" r_desc < WRITE_COUNT & dest_credits < WRITE_LENGTH + 1;
cover "session lost packets" broken[0];
