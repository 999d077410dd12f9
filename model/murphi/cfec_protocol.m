-- ============================================================================
-- cfec_protocol.m : go-back-N and restart exchange between two dies
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule selection
-- ----------------------------------------------------------------------------

const
  SEQ_MODULUS    : 4;
  WINDOW         : 3;
  LINK_DEPTH     : 2;
  TOKENS         : 8;
  RESET_LIMIT    : 2;
  BOTH_SEND_DATA : false;
  CHECK_PROGRESS : false;
  LINK_ERRORS    : true;
  RX_BUFFER_FULL : true;

  -- REPLAY_TIMER false stands for REPLAY_TIMEOUT = 0, and REPLAY_FORCE false
  -- for software that never writes REPLAY_FORCE.
  REPLAY_TIMER   : true;
  REPLAY_FORCE   : true;

  -- Each flag restores one superseded rule, so that its counterexample can be
  -- reproduced. Every flag is false in the design.
  OLD_RESTART    : false;
  OLD_ACK_RANGE  : false;
  OLD_NAK        : false;
  SHORT_RESET    : false;

type
  die_t     : 0..1;
  seq_t     : 0..SEQ_MODULUS-1;
  token_t   : 0..TOKENS-1;
  depth_t   : 0..LINK_DEPTH;
  resets_t  : 0..RESET_LIMIT;

  kind_t : enum { IDLE, DATA };

  flit_t : record
    kind           : kind_t;
    nak            : boolean;
    nak_cause_loss : boolean;
    restart        : boolean;
    restart_ack    : boolean;
    seq            : seq_t;
    ack            : seq_t;
    token          : token_t;
  end;

  link_t : record
    count : depth_t;
    slot  : array [0..LINK_DEPTH-1] of flit_t;
  end;

  die_state_t : record
    in_reset        : boolean;
    restart_pending : boolean;
    ack_owed        : boolean;

    ack_ptr         : seq_t;
    send_ptr        : seq_t;
    fill_ptr        : seq_t;
    max_sent        : seq_t;
    buffer          : array [seq_t] of token_t;
    last_nak_valid  : boolean;
    last_nak        : seq_t;

    expected        : seq_t;
    nak_pending     : boolean;

    source          : token_t;
    nak_cause_loss  : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  die        : array [die_t] of die_state_t;
  link       : array [die_t] of link_t;

  -- Scoreboard of the data sent by die s, indexed by s. Each NoC write gets the
  -- next token, fresh is the first token of the sender's newest session, and
  -- quiet means that nothing was delivered since the receiver last
  -- resynchronized. blocked is set while the receiver has been reset and its
  -- partner has not yet cleared.
  next_token : array [die_t] of token_t;
  blocked    : array [die_t] of boolean;
  quiet      : array [die_t] of boolean;
  fresh      : array [die_t] of token_t;
  origin     : array [die_t] of seq_t;
  resets     : resets_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function distance(base: seq_t; target: seq_t) : seq_t;
begin
  return (target + SEQ_MODULUS - base) % SEQ_MODULUS;
end;

function following(value: seq_t) : seq_t;
begin
  return (value + 1) % SEQ_MODULUS;
end;

function previous(value: seq_t) : seq_t;
begin
  return (value + SEQ_MODULUS - 1) % SEQ_MODULUS;
end;

function token_after(value: token_t) : token_t;
begin
  return (value + 1) % TOKENS;
end;

function token_ahead(reference: token_t; value: token_t) : boolean;
begin
  return value != reference & (value + TOKENS - reference) % TOKENS <= WINDOW;
end;

function running(d: die_t) : boolean;
begin
  return !die[d].in_reset & !die[d].restart_pending & !die[d].ack_owed;
end;

procedure clear_flit(var f: flit_t);
begin
  undefine f;
  f.kind := IDLE;
  f.nak := false;
  f.nak_cause_loss := true;
  f.restart := false;
  f.restart_ack := false;
  f.ack := 0;
end;

procedure push_flit(s: die_t; f: flit_t);
begin
  link[s].slot[link[s].count] := f;
  link[s].count := link[s].count + 1;
end;

procedure pop_flit(s: die_t);
begin
  for i : 0..LINK_DEPTH-1 do
    if i < LINK_DEPTH-1 then
      link[s].slot[i] := link[s].slot[i+1];
    end;
  end;
  undefine link[s].slot[LINK_DEPTH-1];
  link[s].count := link[s].count - 1;
end;

function was_delivered(s: die_t; token: token_t) : boolean;
var
  behind : token_t;
begin
  behind := (next_token[s] + TOKENS - token) % TOKENS;
  return behind >= 1 & behind <= WINDOW;
end;

procedure raise_nak(r: die_t; cause_loss: boolean);
begin
  if !die[r].nak_pending then
    die[r].nak_cause_loss := cause_loss;
  end;
  die[r].nak_pending := true;
end;

procedure clear_sender(d: die_t);
begin
  die[d].ack_ptr := origin[d];
  die[d].send_ptr := origin[d];
  die[d].fill_ptr := origin[d];
  die[d].max_sent := origin[d];
  undefine die[d].buffer;
  die[d].last_nak_valid := false;
  undefine die[d].last_nak;
end;

procedure clear_receiver(d: die_t);
begin
  die[d].expected := origin[1-d];
  die[d].nak_pending := false;
  die[d].nak_cause_loss := true;
end;

-- New data session of die s toward its partner
procedure resynchronize(s: die_t);
begin
  next_token[s] := fresh[s];
  blocked[s] := false;
  quiet[s] := true;
end;

-- ----------------------------------------------------------------------------
-- Sender
-- ----------------------------------------------------------------------------

procedure free_through(d: die_t; ack: seq_t);
var
  index : seq_t;
begin
  index := die[d].ack_ptr;
  while index != following(ack) do
    assert was_delivered(d, die[d].buffer[index]) "flit freed before it was delivered";
    undefine die[d].buffer[index];
    index := following(index);
  end;
end;

procedure take_ack(d: die_t; ack: seq_t);
var
  old_ack : seq_t;
begin
  old_ack := die[d].ack_ptr;
  if following(ack) != old_ack then
    free_through(d, ack);
    die[d].ack_ptr := following(ack);
    die[d].last_nak_valid := false;
    undefine die[d].last_nak;
    if distance(old_ack, die[d].send_ptr) < distance(old_ack, following(ack)) then
      die[d].send_ptr := following(ack);
    end;
  end;
end;

procedure replay(d: die_t);
begin
  die[d].send_ptr := die[d].ack_ptr;
end;

procedure replay_from_ack_ptr(d: die_t);
begin
  replay(d);
  die[d].last_nak_valid := false;
  undefine die[d].last_nak;
end;

procedure take_header(r: die_t; f: flit_t);
var
  in_range  : boolean;
  old_range : boolean;
  base      : seq_t;
begin
  base := previous(die[r].ack_ptr);
  in_range := distance(base, f.ack) <= distance(base, previous(die[r].max_sent));
  old_range := distance(base, f.ack) <= distance(base, previous(die[r].send_ptr));
  if !in_range then
    error "ack outside the sent range";
  end;
  if OLD_ACK_RANGE & !old_range then
    error "valid ack discarded after a replay";
  end;

  take_ack(r, f.ack);

  -- A nak whose replay would start at send_ptr changes nothing, so it is not
  -- recorded. Recording it would make the sender ignore the same nak when the
  -- next flit is really lost, leaving that loss to the timer.
  if f.nak & following(f.ack) != die[r].send_ptr then
    if !(die[r].last_nak_valid & die[r].last_nak = f.ack) then
      replay(r);
      die[r].last_nak_valid := true;
      die[r].last_nak := f.ack;
      assert f.nak_cause_loss "replay started by a nak that no loss raised";
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Receiver
-- ----------------------------------------------------------------------------

procedure deliver(r: die_t; f: flit_t);
var
  s : die_t;
begin
  s := 1 - r;
  assert !blocked[s] "old flit delivered after a reset";
  if quiet[s] & f.token = fresh[s] then
    next_token[s] := fresh[s];
  end;
  assert f.token = next_token[s] "data lost, duplicated or out of order";
  next_token[s] := token_after(next_token[s]);
  quiet[s] := false;

  die[r].expected := following(die[r].expected);
  die[r].nak_pending := false;
  die[r].nak_cause_loss := true;
end;

procedure take_restart(r: die_t);
var
  s : die_t;
begin
  s := 1 - r;
  die[r].ack_owed := true;
  resynchronize(s);
  if !die[r].restart_pending then
    clear_sender(r);
    clear_receiver(r);
    fresh[r] := die[r].source;
  end;
  resynchronize(r);
end;

procedure receive_good(r: die_t; f: flit_t; buffer_full: boolean);
var
  s : die_t;
begin
  s := 1 - r;

  -- restart exchange
  if OLD_RESTART then
    if f.restart then
      clear_sender(r);
      clear_receiver(r);
      fresh[r] := die[r].source;
      resynchronize(r);
      resynchronize(s);
    end;
  else
    if f.kind = DATA & f.restart then
      error "data flit with restart set";
    end;
    if f.restart & !die[r].ack_owed then
      take_restart(r);
    elsif !f.restart & die[r].ack_owed then
      die[r].ack_owed := false;
    end;
    if f.restart_ack & die[r].restart_pending then
      die[r].restart_pending := false;
    end;
    if !running(r) then
      if f.kind = DATA & die[r].ack_owed then
        error "data flit during the restart exchange";
      end;
      return;
    end;
  end;

  -- ack and nak
  if !(OLD_RESTART & f.restart) then
    take_header(r, f);
  end;

  -- data
  if f.kind = DATA then
    if f.seq = die[r].expected then
      if buffer_full then
        raise_nak(r, true);
      else
        deliver(r, f);
      end;
    else
      if token_ahead(next_token[s], f.token) & !die[r].nak_pending then
        error "flit ahead of the expected one with no loss seen";
      end;
      if OLD_NAK then
        raise_nak(r, false);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Canonical form
-- ----------------------------------------------------------------------------

-- Every rule sees only differences of sequence numbers and of tokens, except
-- that a reset restarts the numbering at 0. Each direction is therefore
-- rotated until the sender's ack_ptr and the receiver's next token are 0, and
-- origin keeps the image of sequence number 0.
procedure normalize(s: die_t);
var
  offset : seq_t;
  lead   : token_t;
  moved  : array [seq_t] of token_t;
begin
  offset := die[s].ack_ptr;
  lead := next_token[s];

  undefine moved;
  for i : seq_t do
    if !isundefined(die[s].buffer[i]) then
      moved[(i + SEQ_MODULUS - offset) % SEQ_MODULUS] := (die[s].buffer[i] + TOKENS - lead) % TOKENS;
    end;
  end;
  die[s].buffer := moved;

  die[s].ack_ptr := 0;
  die[s].send_ptr := (die[s].send_ptr + SEQ_MODULUS - offset) % SEQ_MODULUS;
  die[s].fill_ptr := (die[s].fill_ptr + SEQ_MODULUS - offset) % SEQ_MODULUS;
  die[s].max_sent := (die[s].max_sent + SEQ_MODULUS - offset) % SEQ_MODULUS;
  if !isundefined(die[s].last_nak) then
    die[s].last_nak := (die[s].last_nak + SEQ_MODULUS - offset) % SEQ_MODULUS;
  end;
  die[1-s].expected := (die[1-s].expected + SEQ_MODULUS - offset) % SEQ_MODULUS;
  origin[s] := (origin[s] + SEQ_MODULUS - offset) % SEQ_MODULUS;

  for i : 0..LINK_DEPTH-1 do
    if i < link[s].count then
      if link[s].slot[i].kind = DATA then
        link[s].slot[i].seq := (link[s].slot[i].seq + SEQ_MODULUS - offset) % SEQ_MODULUS;
        link[s].slot[i].token := (link[s].slot[i].token + TOKENS - lead) % TOKENS;
      end;
    end;
    if i < link[1-s].count then
      link[1-s].slot[i].ack := (link[1-s].slot[i].ack + SEQ_MODULUS - offset) % SEQ_MODULUS;
    end;
  end;

  die[s].source := (die[s].source + TOKENS - lead) % TOKENS;
  fresh[s] := (fresh[s] + TOKENS - lead) % TOKENS;
  next_token[s] := 0;
end;

procedure normalize_all();
begin
  normalize(0);
  normalize(1);
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

ruleset d : die_t do

  rule "noc write"
    (d = 0 | BOTH_SEND_DATA) & !die[d].in_reset & distance(die[d].ack_ptr, die[d].fill_ptr) < WINDOW
  ==>
  begin
    die[d].buffer[die[d].fill_ptr] := die[d].source;
    die[d].fill_ptr := following(die[d].fill_ptr);
    die[d].source := token_after(die[d].source);
    normalize_all();
  end;

  rule "send"
    !die[d].in_reset & link[d].count < LINK_DEPTH
  ==>
  var
    f : flit_t;
  begin
    clear_flit(f);
    f.nak := die[d].nak_pending;
    f.nak_cause_loss := die[d].nak_cause_loss;
    f.ack := previous(die[d].expected);
    f.restart := die[d].restart_pending;
    f.restart_ack := die[d].ack_owed;

    if (running(d) | (OLD_RESTART & !die[d].ack_owed)) & die[d].send_ptr != die[d].fill_ptr then
      f.kind := DATA;
      f.restart_ack := false;
      f.seq := die[d].send_ptr;
      f.token := die[d].buffer[die[d].send_ptr];
      if distance(die[d].ack_ptr, die[d].max_sent) <= distance(die[d].ack_ptr, die[d].send_ptr) then
        die[d].max_sent := following(die[d].send_ptr);
      end;
      die[d].send_ptr := following(die[d].send_ptr);
    end;

    push_flit(d, f);
    normalize_all();
  end;

  rule "replay timer expires"
    REPLAY_TIMER & running(d) & die[d].ack_ptr != die[d].send_ptr
  ==>
  begin
    replay_from_ack_ptr(d);
    normalize_all();
  end;

  -- A force that finds the group not running or with nothing to replay is
  -- dropped, which leaves the state as it was, so only the replay is a rule.
  rule "replay forced"
    REPLAY_FORCE & running(d) & die[d].ack_ptr != die[d].send_ptr
  ==>
  begin
    replay_from_ack_ptr(d);
    normalize_all();
  end;

  ruleset bad : boolean do
  ruleset buffer_full : boolean do
    rule "receive"
      link[1-d].count > 0 & (!buffer_full | !bad) &
      (LINK_ERRORS | !bad) & (RX_BUFFER_FULL | !buffer_full)
    ==>
    var
      f : flit_t;
    begin
      f := link[1-d].slot[0];
      pop_flit(1-d);
      if die[d].in_reset then
      elsif bad then
        if !die[d].restart_pending then
          raise_nak(d, true);
        end;
      else
        receive_good(d, f, buffer_full);
      end;
      normalize_all();
    end;
  end;
  end;

  rule "link drops flits in flight"
    LINK_ERRORS & link[1-d].count > 0
  ==>
  begin
    undefine link[1-d].slot;
    link[1-d].count := 0;
    if !die[d].in_reset & !die[d].restart_pending then
      raise_nak(d, true);
    end;
    normalize_all();
  end;

  rule "core reset"
    resets < RESET_LIMIT
  ==>
  begin
    resets := resets + 1;
    die[d].in_reset := true;
    die[d].restart_pending := true;
    die[d].ack_owed := false;
    clear_sender(d);
    clear_receiver(d);
    fresh[d] := die[d].source;
    blocked[1-d] := !die[1-d].ack_owed;
    normalize_all();
  end;

  -- The core reset lasts at least one link round trip, so every flit that was
  -- in flight when it was asserted has arrived and been dropped.
  rule "core reset ends"
    die[d].in_reset & (SHORT_RESET | (link[0].count = 0 & link[1].count = 0))
  ==>
  begin
    die[d].in_reset := false;
    normalize_all();
  end;

end;

-- In the superseded exchange the restart bit simply stops after some time.
ruleset d : die_t do
  rule "restart bit stops"
    OLD_RESTART & die[d].restart_pending & !die[d].in_reset
  ==>
  begin
    die[d].restart_pending := false;
    normalize_all();
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "both dies running"
begin
  for d : die_t do
    origin[d] := 0;
  end;
  for d : die_t do
    die[d].in_reset := false;
    die[d].restart_pending := false;
    die[d].ack_owed := false;
    clear_sender(d);
    clear_receiver(d);
    die[d].source := 0;
    next_token[d] := 0;
    quiet[d] := true;
    blocked[d] := false;
    fresh[d] := 0;
    origin[d] := 0;
    link[d].count := 0;
    undefine link[d].slot;
  end;
  resets := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "pointers in order"
  forall d : die_t do
    distance(die[d].ack_ptr, die[d].send_ptr) <= distance(die[d].ack_ptr, die[d].max_sent) &
    distance(die[d].ack_ptr, die[d].max_sent) <= distance(die[d].ack_ptr, die[d].fill_ptr) &
    distance(die[d].ack_ptr, die[d].fill_ptr) <= WINDOW
  end;

invariant "receiver within the sent range"
  forall d : die_t do
    (running(d) & running(1-d)) ->
      distance(die[1-d].ack_ptr, die[d].expected) <= distance(die[1-d].ack_ptr, die[1-d].max_sent)
  end;

liveness "every written flit acknowledged"
  !CHECK_PROGRESS |
  forall d : die_t do
    running(d) & die[d].ack_ptr = die[d].fill_ptr
  end;
