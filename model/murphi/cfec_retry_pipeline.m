-- ============================================================================
-- cfec_retry_pipeline.m : retry feed of one group, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and modes
-- ----------------------------------------------------------------------------

const
  SEQ_MODULUS    : 4;
  WINDOW         : 3;
  TOKENS         : 8;
  QUEUE_DEPTH    : 2;
  SKID_DEPTH     : 2;
  TAKE_INTERVAL  : 4;
  -- The specification allows 8 cycles from a nak at the lane's north port to
  -- the replayed flit in TX staging. The checks hold the pipeline to the
  -- cycles that it is built for, so that any added stage shows up here.
  PIN_TURNAROUND : 6;
  TURNAROUND     : 7;
  WARM_UP        : 12;
  REPLAY_GAP     : 3;

  -- OLD_NAK_READ restores the superseded nak rule, which judged a nak against
  -- send_ptr, so that its counterexample can be reproduced.
  OLD_NAK_READ   : false;

  -- With SUSTAINED_FEED the NoC always offers a flit, every sent flit is
  -- acknowledged at once and the encoder takes at every opportunity, so the
  -- model measures the feed rate. Without it, acks, naks, timer expiries, NoC
  -- offers and takes are all free.
  SUSTAINED_FEED : false;

type
  seq_t     : 0..SEQ_MODULUS-1;
  token_t   : 0..TOKENS-1;
  credit_t  : 0..QUEUE_DEPTH;
  count_t   : 0..QUEUE_DEPTH;
  skid_t    : 0..SKID_DEPTH;
  gap_t     : 0..TAKE_INTERVAL-1;
  age_t     : 0..TURNAROUND+1;
  warm_t    : 0..WARM_UP;
  gap_count_t : 0..REPLAY_GAP;
  flight_t  : 0..QUEUE_DEPTH-1;
  taken_t   : 0..WINDOW;

  header_t : enum { NONE, ACK, NAK, TIMER };

  flit_t : record
    valid : boolean;
    idle  : boolean;
    seq   : seq_t;
    token : token_t;
    epoch : boolean;
  end;

  push_t : record
    flit  : flit_t;
    flush : boolean;
    start : seq_t;
  end;

-- ----------------------------------------------------------------------------
-- Registers
-- ----------------------------------------------------------------------------

var
  -- lane
  pin            : push_t;
  slot_a         : flit_t;
  slot_b         : flit_t;
  lane_epoch     : boolean;
  take_valid     : boolean;
  take_epoch     : boolean;
  rx_kind        : header_t;
  rx_ack         : seq_t;
  take_gap       : gap_t;

  -- top input register
  in_take_valid  : boolean;
  in_take_epoch  : boolean;
  in_rx_kind     : header_t;
  in_rx_ack      : seq_t;

  -- top retry state
  epoch          : boolean;
  credits        : credit_t;
  ack_ptr        : seq_t;
  send_ptr       : seq_t;
  fill_ptr       : seq_t;
  max_sent       : seq_t;
  last_nak_valid : boolean;
  last_nak       : seq_t;
  replay_wait    : gap_count_t;
  taken_count    : taken_t;
  flight_run     : array [flight_t] of boolean;

  -- top datapath
  memory         : array [seq_t] of token_t;
  skid_count     : skid_t;
  request_stage  : flit_t;
  read_stage     : flit_t;
  output_stage   : flit_t;
  push           : push_t;

  -- checks
  source         : token_t;
  expect_valid   : boolean;
  expect_seq     : seq_t;
  expect_token   : token_t;
  replay_pending : boolean;
  pin_pending    : boolean;
  replay_age     : age_t;
  replay_start   : seq_t;
  warm           : warm_t;

  -- flits of the current run that slot A has handed to the encoder
  taken_flit     : array [seq_t] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function distance(origin: seq_t; target: seq_t) : seq_t;
begin
  return (target + SEQ_MODULUS - origin) % SEQ_MODULUS;
end;

function following(value: seq_t) : seq_t;
begin
  return (value + 1) % SEQ_MODULUS;
end;

function previous(value: seq_t) : seq_t;
begin
  return (value + SEQ_MODULUS - 1) % SEQ_MODULUS;
end;

function in_ack_range(ack: seq_t) : boolean;
begin
  return distance(previous(ack_ptr), ack) <= distance(previous(ack_ptr), previous(max_sent));
end;

-- Token of the oldest unacknowledged flit, or of the next NoC write
function oldest_token() : token_t;
begin
  if ack_ptr != fill_ptr then
    return memory[ack_ptr];
  end;
  return source;
end;

procedure empty_flit(var f: flit_t);
begin
  undefine f;
  f.valid := false;
end;

function run_marks() : 0..QUEUE_DEPTH;
var
  total : 0..QUEUE_DEPTH;
begin
  total := 0;
  for i : flight_t do
    if flight_run[i] then
      total := total + 1;
    end;
  end;
  return total;
end;

procedure forget_taken();
begin
  for s : seq_t do
    taken_flit[s] := false;
  end;
end;

function stage_count(f: flit_t) : count_t;
begin
  if f.valid & f.epoch = epoch then
    return 1;
  end;
  return 0;
end;

-- ----------------------------------------------------------------------------
-- One core_clk edge
-- ----------------------------------------------------------------------------

procedure clock(noc_offer: boolean; encoder_ready: boolean;
                header: header_t; header_ack: seq_t);
var
  -- lane, next values
  next_a           : flit_t;
  next_b           : flit_t;
  next_lane_epoch  : boolean;
  next_take_valid  : boolean;
  next_take_epoch  : boolean;
  next_gap         : gap_t;
  push_accept      : boolean;
  take             : boolean;
  shift            : boolean;
  load_a           : boolean;
  load_b           : boolean;

  -- top, next values
  next_epoch       : boolean;
  next_credits     : 0..QUEUE_DEPTH+1;
  next_ack_ptr     : seq_t;
  next_send_ptr    : seq_t;
  next_fill_ptr    : seq_t;
  next_max_sent    : seq_t;
  next_read        : flit_t;
  next_output      : flit_t;
  next_push        : push_t;
  next_skid        : skid_t;
  replay           : boolean;
  advance          : boolean;
  jump             : boolean;
  finds_flit       : boolean;
  credit_return    : boolean;
  next_taken       : taken_t;
  taken_plus       : 0..WINDOW+1;
  marks            : 0..QUEUE_DEPTH;
  port_busy        : boolean;
  skipped          : token_t;
  entering         : flit_t;
begin

  -- edges since the nak left the lane
  if replay_pending & replay_age <= TURNAROUND then
    replay_age := replay_age + 1;
  end;

  -- replayed flit into the lane's pin register
  if pin_pending & push.flit.valid & !push.flit.idle
     & push.flit.seq = replay_start & push.flit.epoch = epoch then
    assert replay_age <= PIN_TURNAROUND "nak turnaround to the pin register over the limit";
    pin_pending := false;
  end;

  -- staging slots, term for term as cfec_tx_stage
  push_accept := pin.flit.valid & (pin.flush | pin.flit.epoch = lane_epoch);
  take := slot_a.valid & encoder_ready & take_gap = 0;
  shift := slot_b.valid & !pin.flush;
  load_a := (push_accept & (pin.flush | !slot_a.valid | (take & !slot_b.valid))) | (take & shift);
  load_b := push_accept & !pin.flush & slot_a.valid & (take ? slot_b.valid : !slot_b.valid);

  -- The RTL drops this push silently, and its credit is lost for good.
  assert !(push_accept & !pin.flush & slot_a.valid & slot_b.valid & !take) "staging queue overflow";

  next_a := slot_a;
  if load_a & shift then
    next_a := slot_b;
  elsif load_a then
    next_a := pin.flit;
  elsif !(slot_a.valid & !take & !pin.flush) then
    empty_flit(next_a);
  end;
  next_b := slot_b;
  if load_b then
    next_b := pin.flit;
  elsif !(slot_b.valid & !take & !pin.flush) then
    empty_flit(next_b);
  end;

  next_lane_epoch := lane_epoch;
  if pin.flush then
    next_lane_epoch := pin.flit.epoch;
  end;

  -- take register and encoder pacing
  next_take_valid := take;
  undefine next_take_epoch;
  if take then
    next_take_epoch := lane_epoch;
  end;
  next_gap := take_gap;
  if take_gap > 0 then
    next_gap := take_gap - 1;
  elsif take then
    next_gap := TAKE_INTERVAL - 1;
  elsif encoder_ready then
    assert !(SUSTAINED_FEED & warm = WARM_UP) "encoder waited on an empty staging queue";
  end;

  -- takes of the current run
  if take & !slot_a.idle & slot_a.epoch = epoch
     & distance(ack_ptr, slot_a.seq) < distance(ack_ptr, send_ptr) then
    if memory[slot_a.seq] = slot_a.token then
      taken_flit[slot_a.seq] := true;
    end;
  end;

  -- staging stream
  if pin.flush then
    expect_valid := true;
    expect_seq := pin.start;
    expect_token := pin.flit.token;
  end;
  if push_accept & ((load_a & !shift) | load_b) then
    entering := pin.flit;
    if !entering.idle then
      if expect_valid then
        skipped := (entering.token + TOKENS - expect_token) % TOKENS;
        assert skipped <= (oldest_token() + TOKENS - expect_token) % TOKENS | skipped = 0
          "staging stream skips a flit that is not acknowledged";
        assert entering.seq = (expect_seq + skipped) % SEQ_MODULUS & skipped <= WINDOW
          "staging stream is not go-back-N";
      end;
      expect_valid := true;
      expect_seq := following(entering.seq);
      expect_token := (entering.token + 1) % TOKENS;
      if replay_pending & entering.seq = replay_start & entering.epoch = epoch then
        assert replay_age <= TURNAROUND "nak turnaround to slot A over the limit";
        replay_pending := false;
      end;
    else
      assert !(SUSTAINED_FEED & warm = WARM_UP) "idle flit pushed under a sustained feed";
    end;
  end;

  -- received header and timer
  next_epoch := epoch;
  next_credits := credits;
  next_ack_ptr := ack_ptr;
  next_send_ptr := send_ptr;
  next_max_sent := max_sent;
  replay := false;
  advance := false;
  jump := false;

  if (in_rx_kind = ACK | in_rx_kind = NAK) & in_ack_range(in_rx_ack) then
    if following(in_rx_ack) != ack_ptr then
      advance := true;
      next_ack_ptr := following(in_rx_ack);
      last_nak_valid := false;
      undefine last_nak;
      if distance(ack_ptr, send_ptr) < distance(ack_ptr, next_ack_ptr) then
        next_send_ptr := next_ack_ptr;
        jump := true;
      end;
    end;
    -- The taken count matters only to a nak, so it is checked when a nak is
    -- decided rather than as an invariant, which would slow the run by a fifth.
    if in_rx_kind = NAK then
      if taken_count > distance(ack_ptr, following(in_rx_ack)) then
        assert taken_flit[following(in_rx_ack)] "taken count ahead of the lane";
      elsif !take & !take_valid & !in_take_valid then
        assert !taken_flit[following(in_rx_ack)] "taken count behind the lane";
      end;
      assert taken_count + run_marks() = distance(ack_ptr, send_ptr) "run marks out of balance";
    end;

    if OLD_NAK_READ then
      finds_flit := following(in_rx_ack) != next_send_ptr;
    else
      finds_flit := taken_count > distance(ack_ptr, following(in_rx_ack));
    end;
    if in_rx_kind = NAK & finds_flit & replay_wait = 0 then
      if !(last_nak_valid & last_nak = in_rx_ack) then
        assert taken_flit[following(in_rx_ack)] "nak replay from a flit that the lane has not taken";
        replay := true;
        last_nak_valid := true;
        last_nak := in_rx_ack;
      end;
    end;
  elsif in_rx_kind = TIMER & ack_ptr != send_ptr & replay_wait = 0 then
    replay := true;
    last_nak_valid := false;
    undefine last_nak;
  end;

  -- credit return
  credit_return := in_take_valid & in_take_epoch = epoch;
  if credit_return then
    next_credits := next_credits + 1;
  end;

  -- taken count
  taken_plus := taken_count;
  if credit_return & flight_run[0] then
    taken_plus := taken_plus + 1;
  end;
  if replay | jump then
    next_taken := 0;
  elsif advance & taken_plus > distance(ack_ptr, next_ack_ptr) then
    next_taken := taken_plus - distance(ack_ptr, next_ack_ptr);
  elsif advance then
    next_taken := 0;
  else
    next_taken := taken_plus;
  end;

  -- Marks of the tokens in flight, oldest first. The RTL keeps a valid bit
  -- for each place as well, which always equals place < QUEUE_DEPTH - credits,
  -- so the model takes it from the credits.
  if credit_return then
    for i : flight_t do
      if i < QUEUE_DEPTH-1 then
        flight_run[i] := flight_run[i+1];
      else
        flight_run[i] := false;
      end;
    end;
  end;
  if replay | jump then
    for i : flight_t do
      flight_run[i] := false;
    end;
  elsif advance then
    marks := run_marks();
    for i : flight_t do
      if flight_run[i] & marks > distance(next_ack_ptr, send_ptr) then
        flight_run[i] := false;
        marks := marks - 1;
      end;
    end;
  end;

  -- a new run forgets the takes of the old one
  if replay | jump then
    forget_taken();
  end;

  -- replay: new epoch, all credits back, reads in flight become stale
  if replay_wait > 0 then
    replay_wait := replay_wait - 1;
  end;
  if replay then
    replay_wait := REPLAY_GAP;
    next_epoch := !epoch;
    next_credits := QUEUE_DEPTH;
    next_send_ptr := next_ack_ptr;
    replay_pending := true;
    pin_pending := true;
    replay_start := next_ack_ptr;
    if in_rx_kind = NAK then
      replay_age := 2;
    else
      replay_age := 0;
    end;
  end;
  assert next_credits <= QUEUE_DEPTH "credit count out of range";

  -- read issue, replay or send, ahead of the NoC write
  empty_flit(next_read);
  port_busy := false;
  if next_credits > 0 then
    next_read.valid := true;
    next_read.epoch := next_epoch;
    if next_send_ptr != fill_ptr then
      next_read.idle := false;
      next_read.seq := next_send_ptr;
      assert !isundefined(memory[next_send_ptr]) "read of an entry that the NoC did not write";
      next_read.token := memory[next_send_ptr];
      port_busy := true;
      if distance(next_ack_ptr, next_max_sent) <= distance(next_ack_ptr, next_send_ptr) then
        next_max_sent := following(next_send_ptr);
      end;
      next_send_ptr := following(next_send_ptr);
    else
      next_read.idle := true;
    end;
    flight_run[QUEUE_DEPTH - next_credits] := !next_read.idle;
    next_credits := next_credits - 1;
  end;

  -- NoC write through the skid buffer
  next_fill_ptr := fill_ptr;
  next_skid := skid_count;
  if !port_busy & skid_count > 0 & distance(next_ack_ptr, fill_ptr) < WINDOW then
    memory[fill_ptr] := source;
    source := (source + 1) % TOKENS;
    next_fill_ptr := following(fill_ptr);
    next_skid := next_skid - 1;
  end;
  if noc_offer & skid_count < SKID_DEPTH then
    next_skid := next_skid + 1;
  end;

  -- SRAM output register and push register
  next_output := read_stage;
  empty_flit(next_push.flit);
  next_push.flush := false;
  undefine next_push.start;
  if replay then
    next_push.flush := true;
    next_push.flit.epoch := next_epoch;
    next_push.flit.token := memory[next_ack_ptr];
    next_push.start := next_ack_ptr;
  elsif output_stage.valid & output_stage.epoch = epoch then
    next_push.flit := output_stage;
  end;

  -- free acknowledged entries
  while ack_ptr != next_ack_ptr do
    undefine memory[ack_ptr];
    taken_flit[ack_ptr] := false;
    ack_ptr := following(ack_ptr);
  end;

  assert !pin_pending | replay_age < PIN_TURNAROUND "nak turnaround to the pin register over the limit";
  assert !replay_pending | replay_age < TURNAROUND "nak turnaround to slot A over the limit";

  -- commit
  pin := push;
  slot_a := next_a;
  slot_b := next_b;
  lane_epoch := next_lane_epoch;
  in_take_valid := take_valid;
  if take_valid then
    in_take_epoch := take_epoch;
  else
    undefine in_take_epoch;
  end;
  take_valid := next_take_valid;
  if next_take_valid then
    take_epoch := next_take_epoch;
  else
    undefine take_epoch;
  end;
  taken_count := next_taken;
  take_gap := next_gap;
  in_rx_kind := rx_kind;
  in_rx_ack := rx_ack;
  rx_kind := header;
  rx_ack := header_ack;
  epoch := next_epoch;
  credits := next_credits;
  send_ptr := next_send_ptr;
  fill_ptr := next_fill_ptr;
  max_sent := next_max_sent;
  skid_count := next_skid;
  read_stage := request_stage;
  request_stage := next_read;
  output_stage := next_output;
  push := next_push;
  if warm < WARM_UP then
    warm := warm + 1;
  end;

  -- The instant ack leaves no flit to send, so the run keeps no taken flit
  -- and no mark, as the ack of send_ptr - 1 would.
  if SUSTAINED_FEED then
    while ack_ptr != send_ptr do
      undefine memory[ack_ptr];
      ack_ptr := following(ack_ptr);
    end;
    taken_count := 0;
    for i : flight_t do
      flight_run[i] := false;
    end;
    forget_taken();
  end;
end;

-- ----------------------------------------------------------------------------
-- Canonical form
-- ----------------------------------------------------------------------------

-- Only differences of sequence numbers and of tokens matter, so the state is
-- rotated until ack_ptr and the next NoC token are 0.
procedure shift_flit(var f: flit_t; offset: seq_t; lead: token_t);
begin
  if f.valid & !f.idle then
    f.seq := (f.seq + SEQ_MODULUS - offset) % SEQ_MODULUS;
    f.token := (f.token + TOKENS - lead) % TOKENS;
  end;
end;

procedure shift_push(var p: push_t; offset: seq_t; lead: token_t);
begin
  shift_flit(p.flit, offset, lead);
  if p.flush then
    p.start := (p.start + SEQ_MODULUS - offset) % SEQ_MODULUS;
    p.flit.token := (p.flit.token + TOKENS - lead) % TOKENS;
  end;
end;

procedure normalize();
var
  offset : seq_t;
  lead   : token_t;
  moved  : array [seq_t] of token_t;
  taken  : array [seq_t] of boolean;
begin
  offset := ack_ptr;
  lead := source;
  if offset = 0 & lead = 0 then
    return;
  end;

  undefine moved;
  for i : seq_t do
    if !isundefined(memory[i]) then
      moved[(i + SEQ_MODULUS - offset) % SEQ_MODULUS] := (memory[i] + TOKENS - lead) % TOKENS;
    end;
  end;
  memory := moved;

  if offset != 0 then
    for i : seq_t do
      taken[(i + SEQ_MODULUS - offset) % SEQ_MODULUS] := taken_flit[i];
    end;
    taken_flit := taken;
  end;

  shift_flit(slot_a, offset, lead);
  shift_flit(slot_b, offset, lead);
  shift_flit(request_stage, offset, lead);
  shift_flit(read_stage, offset, lead);
  shift_flit(output_stage, offset, lead);
  shift_push(push, offset, lead);
  shift_push(pin, offset, lead);

  rx_ack := (rx_ack + SEQ_MODULUS - offset) % SEQ_MODULUS;
  in_rx_ack := (in_rx_ack + SEQ_MODULUS - offset) % SEQ_MODULUS;
  ack_ptr := 0;
  send_ptr := (send_ptr + SEQ_MODULUS - offset) % SEQ_MODULUS;
  fill_ptr := (fill_ptr + SEQ_MODULUS - offset) % SEQ_MODULUS;
  max_sent := (max_sent + SEQ_MODULUS - offset) % SEQ_MODULUS;
  if !isundefined(last_nak) then
    last_nak := (last_nak + SEQ_MODULUS - offset) % SEQ_MODULUS;
  end;
  if !isundefined(expect_seq) then
    expect_seq := (expect_seq + SEQ_MODULUS - offset) % SEQ_MODULUS;
    expect_token := (expect_token + TOKENS - lead) % TOKENS;
  end;
  if !isundefined(replay_start) then
    replay_start := (replay_start + SEQ_MODULUS - offset) % SEQ_MODULUS;
  end;
  source := 0;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

ruleset noc_offer : boolean; encoder_ready : boolean; header : header_t; header_ack : seq_t do
  rule "core clock edge"
    (!SUSTAINED_FEED | (noc_offer & encoder_ready & header = NONE)) &
    (header = NONE | header = TIMER -> header_ack = 0) &
    ((header = ACK | header = NAK) -> distance(previous(ack_ptr), header_ack) <= distance(previous(ack_ptr), previous(max_sent)))
  ==>
  begin
    if header = NONE | header = TIMER then
      clock(noc_offer, encoder_ready, header, 0);
    else
      clock(noc_offer, encoder_ready, header, header_ack);
    end;
    normalize();
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "after core reset"
begin
  empty_flit(pin.flit);
  pin.flush := false;
  undefine pin.start;
  empty_flit(slot_a);
  empty_flit(slot_b);
  lane_epoch := false;
  take_valid := false;
  undefine take_epoch;
  rx_kind := NONE;
  rx_ack := 0;
  take_gap := 0;
  in_take_valid := false;
  undefine in_take_epoch;
  in_rx_kind := NONE;
  in_rx_ack := 0;
  epoch := false;
  credits := QUEUE_DEPTH;
  ack_ptr := 0;
  send_ptr := 0;
  fill_ptr := 0;
  max_sent := 0;
  last_nak_valid := false;
  undefine last_nak;
  replay_wait := 0;
  taken_count := 0;
  for i : flight_t do
    flight_run[i] := false;
  end;
  undefine memory;
  skid_count := 0;
  empty_flit(request_stage);
  empty_flit(read_stage);
  empty_flit(output_stage);
  empty_flit(push.flit);
  push.flush := false;
  undefine push.start;
  source := 0;
  expect_valid := false;
  undefine expect_seq;
  undefine expect_token;
  replay_pending := false;
  pin_pending := false;
  replay_age := 0;
  undefine replay_start;
  warm := 0;
  forget_taken();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Every credit is held by the top, by a read or push of the current epoch, by
-- a staging slot or by a take on its way back.
invariant "credits conserved"
  (lane_epoch = epoch & !push.flush & !pin.flush) ->
    credits + stage_count(request_stage) + stage_count(read_stage) + stage_count(output_stage) + stage_count(push.flit)
    + stage_count(pin.flit) + (slot_a.valid ? 1 : 0) + (slot_b.valid ? 1 : 0)
    + (take_valid & take_epoch = epoch ? 1 : 0)
    + (in_take_valid & in_take_epoch = epoch ? 1 : 0)
    = QUEUE_DEPTH;

invariant "slot B filled only behind slot A"
  slot_b.valid -> slot_a.valid;

invariant "pointers in order"
  distance(ack_ptr, send_ptr) <= distance(ack_ptr, max_sent) &
  distance(ack_ptr, max_sent) <= distance(ack_ptr, fill_ptr) &
  distance(ack_ptr, fill_ptr) <= WINDOW;
