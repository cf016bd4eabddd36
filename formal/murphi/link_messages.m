-- Link retry and token messages

const
  MODULUS : 4;
  CAPACITY : 4;
  LINK_DEPTH : 2;
  QUEUE_DEPTH : 2;
  RETRY_BOUND : 2;

  -- Ticks of abstract time. The link's wait after its reset message must be
  -- longer than the partner's delay, as 2,048 cycles are longer than the
  -- partner's 1,000 and the line.
  PARTNER_DELAY : 1;
  RESET_WAIT : PARTNER_DELAY + 1;

  -- Planted faults, 0 for the design as specified:
  -- 1 the receiver ignores MARK, 2 window of MODULUS flits,
  -- 3 tokens reloaded on a train message, 4 no retry time-out,
  -- 5 retry and train flags merge into a reset message,
  -- 6 the link leaves down before its train message is taken,
  -- 7 the link leaves down before its reset message is taken,
  -- 8 the link leaves down once its reset message is taken,
  -- 9 the wait after the reset message is only the partner's delay
  FAULT : 0;

  WINDOW : MODULUS - 1;
  TAGS : 2 * MODULUS;

type
  Tag : 0..TAGS - 1;
  Frp : 0..MODULUS - 1;
  Count : 0..CAPACITY;
  Flags : enum { NO_FLAG, RETRY_FLAG, TRAIN_FLAG, RESET_FLAG };
  Age : 0..PARTNER_DELAY;

  -- A reset message taken and not yet acted on. Current is a ghost, cleared
  -- by a receiver reset, so that acting on an older reset message ends nothing.
  Action : record
    due : boolean;
    age : Age;
    current : boolean;
  end;

  -- Tag is a ghost sequence number. The wire carries only tag mod MODULUS.
  Flit : record
    tag : Tag;
    mark : boolean;
    stale : boolean;
  end;

  Message : record
    tokens : Count;
    rrp : Frp;
    flags : Flags;
  end;

var
  -- far transmitter
  tx_running : boolean;
  tx_tokens : Count;
  tx_base : Tag;
  tx_next : Tag;
  tx_send : Tag;
  tx_mark : boolean;
  tx_reset : Action;

  -- wire
  link : array [0..LINK_DEPTH - 1] of Flit;
  link_count : 0..LINK_DEPTH;

  -- receiver
  rx_running : boolean;
  rx_expected : Tag;
  rx_pending : boolean;
  buffer_count : Count;
  reset_wait : 0..RESET_WAIT;

  -- token return
  acc_tokens : Count;
  acc_flags : Flags;
  acc_accepted : boolean;
  queue : array [0..QUEUE_DEPTH - 1] of Message;
  queue_count : 0..QUEUE_DEPTH;

  -- A reset of the receiver leaves the transmitter stale until it acts on the
  -- reset message. Conservation holds only between the two of them after that.
  -- Every flit sent in the meantime is marked stale and must never be accepted.
  reset_pending : boolean;
  stale_accepted : boolean;

  -- Set when the partner acts on the reset message before any time passes
  prompt_reset : boolean;

  -- Faults stop once calm is set. Retries after that are counted.
  calm : boolean;
  calm_retries : 0..RETRY_BOUND + 1;

function Distance(from : Tag; upto : Tag) : Tag;
begin
  return (upto + TAGS - from) % TAGS;
end;

function Advance(t : Tag; n : Tag) : Tag;
begin
  return (t + n) % TAGS;
end;

function WindowLimit() : 0..MODULUS;
begin
  if FAULT = 2 then
    return MODULUS;
  end;
  return WINDOW;
end;

function QueuedTokens() : 0..QUEUE_DEPTH * CAPACITY;
var total : 0..QUEUE_DEPTH * CAPACITY;
begin
  total := 0;
  for i : 0..QUEUE_DEPTH - 1 do
    if i < queue_count then
      total := total + queue[i].tokens;
    end;
  end;
  return total;
end;

function Holds(f : Flags) : boolean;
begin
  return (f = TRAIN_FLAG & FAULT != 6) | (f = RESET_FLAG & FAULT != 7);
end;

function TrainMessagePending() : boolean;
begin
  if Holds(acc_flags) then
    return true;
  end;
  for i : 0..QUEUE_DEPTH - 1 do
    if i < queue_count & Holds(queue[i].flags) then
      return true;
    end;
  end;
  return false;
end;

function WaitLength() : 0..RESET_WAIT;
begin
  if FAULT = 9 then
    return PARTNER_DELAY;
  end;
  return RESET_WAIT;
end;

function ReplayUnderway() : boolean;
begin
  if acc_flags != NO_FLAG | tx_mark | !tx_running | tx_reset.due then
    return true;
  end;
  for i : 0..QUEUE_DEPTH - 1 do
    if i < queue_count & queue[i].flags != NO_FLAG then
      return true;
    end;
  end;
  for i : 0..LINK_DEPTH - 1 do
    if i < link_count & link[i].mark then
      return true;
    end;
  end;
  return false;
end;

-- Accumulator flags

procedure RequestRetry();
begin
  if calm & calm_retries <= RETRY_BOUND then
    calm_retries := calm_retries + 1;
  end;

  -- A pending train already replays with MARK, so a retry adds nothing.
  -- Both flags together would read as a reset at the transmitter.
  switch acc_flags
  case NO_FLAG:
    acc_flags := RETRY_FLAG;
  case TRAIN_FLAG:
    if FAULT = 5 then
      acc_flags := RESET_FLAG;
    end;
  else
  end;
end;

procedure RequestTrain();
begin
  switch acc_flags
  case NO_FLAG:
    acc_flags := TRAIN_FLAG;
  case RETRY_FLAG:
    if FAULT = 5 then
      acc_flags := RESET_FLAG;
    else
      acc_flags := TRAIN_FLAG;
    end;
  else
  end;
end;

-- Wire

procedure PushFlit(tag : Tag; mark : boolean);
begin
  link[link_count].tag := tag;
  link[link_count].mark := mark;
  link[link_count].stale := reset_pending;
  link_count := link_count + 1;
end;

procedure PopFlit();
begin
  for i : 0..LINK_DEPTH - 2 do
    link[i] := link[i + 1];
  end;
  undefine link[LINK_DEPTH - 1];
  link_count := link_count - 1;
end;

-- Receiver

-- A stale flit's tag belongs to the old sequence, so only the ghost is set.
procedure Accept(f : Flit);
begin
  if f.stale then
    stale_accepted := true;
  elsif f.tag != rx_expected then
    error "accepted flit is not the next in sequence";
  end;
  if buffer_count = CAPACITY then
    error "receive buffer overflow";
  end;
  buffer_count := buffer_count + 1;
  rx_expected := Advance(rx_expected, 1);
  acc_accepted := true;
end;

procedure ReceiveGood(f : Flit);
begin
  if f.tag % MODULUS = rx_expected % MODULUS & (!rx_pending | f.mark | FAULT = 1) then
    Accept(f);
    rx_pending := false;
  elsif !rx_pending then
    RequestRetry();
    rx_pending := true;
  end;
end;

procedure ReceiveBad();
begin
  if !rx_pending then
    RequestRetry();
    rx_pending := true;
  end;
end;

-- Transmitter

procedure TakeMessage(m : Message);
var acked : 0..MODULUS - 1;
begin
  -- Restart the delay on a second reset message, and answer both at once
  if m.flags = RESET_FLAG then
    tx_reset.due := true;
    tx_reset.age := 0;
    tx_reset.current := true;
    return;
  end;

  -- Ignore returns until the reset is acted on, since it restarts from full
  -- tokens and FRP 0
  if !tx_reset.due then

    -- Return tokens
    if tx_tokens + m.tokens > CAPACITY then
      error "transmitter holds more tokens than the buffer size";
    end;
    tx_tokens := tx_tokens + m.tokens;

    -- Acknowledge up to tk_rrp
    acked := (m.rrp + 1 + TAGS - tx_base) % MODULUS;
    if acked > Distance(tx_base, tx_next) then
      error "tk_rrp acknowledges a flit not yet sent";
    end;
    if Distance(tx_base, tx_send) < acked then
      tx_send := Advance(tx_base, acked);
    end;
    tx_base := Advance(tx_base, acked);
  end;

  -- Replay or train
  switch m.flags
  case RETRY_FLAG:
    if tx_running then
      tx_send := tx_base;
      tx_mark := true;
    end;
  case TRAIN_FLAG:
    tx_running := false;
    if FAULT = 3 then
      tx_tokens := CAPACITY;
    end;
  else
  end;
end;

procedure Settle();
begin
  tx_reset.due := false;
  tx_reset.age := 0;
  tx_reset.current := false;
end;

startstate
begin
  tx_running := false;
  tx_tokens := CAPACITY;
  tx_base := 0;
  tx_next := 0;
  tx_send := 0;
  tx_mark := false;
  Settle();

  undefine link;
  link_count := 0;

  rx_running := false;
  rx_expected := 0;
  rx_pending := true;
  buffer_count := 0;
  reset_wait := 0;

  acc_tokens := 0;
  acc_flags := RESET_FLAG;
  acc_accepted := false;
  undefine queue;
  queue_count := 0;

  reset_pending := true;
  stale_accepted := false;
  prompt_reset := false;
  calm := false;
  calm_retries := 0;
end;

-- Transmitter rules

rule "send new data flit"
  tx_running & link_count < LINK_DEPTH & tx_send = tx_next &
  tx_tokens > 0 & Distance(tx_base, tx_next) < WindowLimit()
==>
begin
  PushFlit(tx_send, tx_mark);
  tx_mark := false;
  tx_tokens := tx_tokens - 1;
  tx_next := Advance(tx_next, 1);
  tx_send := tx_next;
end;

rule "replay data flit"
  tx_running & link_count < LINK_DEPTH & tx_send != tx_next
==>
begin
  PushFlit(tx_send, tx_mark);
  tx_mark := false;
  tx_send := Advance(tx_send, 1);
end;

rule "take token return message"
  queue_count > 0
==>
var m : Message;
begin
  m := queue[0];
  for i : 0..QUEUE_DEPTH - 2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
  TakeMessage(m);

  -- Wait out the partner's delay before asking to train
  if m.flags = RESET_FLAG & FAULT != 8 then
    reset_wait := WaitLength();
  end;
end;

-- Until it acts, the partner carries on with its old sequence and any
-- training it has begun for an earlier train message.
rule "partner acts on reset message"
  tx_reset.due
==>
begin
  if tx_reset.current then
    reset_pending := false;
    prompt_reset := tx_reset.age = 0;
  end;
  tx_running := false;
  tx_tokens := CAPACITY;
  tx_base := 0;
  tx_next := 0;
  tx_send := 0;
  tx_mark := false;
  Settle();
end;

-- Stop the clock while the partner is at the end of its delay
rule "time passes"
  (tx_reset.due | reset_wait > 0) &
  !(tx_reset.due & tx_reset.age = PARTNER_DELAY)
==>
begin
  if tx_reset.due then
    tx_reset.age := tx_reset.age + 1;
  end;
  if reset_wait > 0 then
    reset_wait := reset_wait - 1;
    if reset_wait = 0 then
      RequestTrain();
    end;
  end;
end;

-- Wire and receiver rules

rule "receive flit"
  link_count > 0
==>
begin
  if rx_running then
    ReceiveGood(link[0]);
  end;
  PopFlit();
end;

rule "receive flit with CRC error"
  !calm & link_count > 0
==>
begin
  if rx_running then
    ReceiveBad();
  end;
  PopFlit();
end;

-- Hunting follows failing headers or the start of run, so the receiver is
-- always retry-pending when a flit is lost without a CRC failure.
rule "lose flit while hunting"
  !calm & link_count > 0 & rx_running & rx_pending
==>
begin
  PopFlit();
end;

rule "receive NULL flit with CRC error"
  !calm & rx_running & !rx_pending
==>
begin
  ReceiveBad();
end;

-- A premature time-out is a fault. After faults stop the time-out is longer
-- than the round trip, so it fires only once the replay has come and gone.
rule "retry time-out"
  FAULT != 4 & rx_pending & acc_flags = NO_FLAG &
  (!calm | !ReplayUnderway())
==>
begin
  RequestRetry();
end;

-- Any time a flit may leave is a time the switch may have given a credit,
-- so the credit count itself adds no behaviour here.
rule "send flit to switch"
  buffer_count > 0
==>
begin
  buffer_count := buffer_count - 1;
  acc_tokens := acc_tokens + 1;
end;

rule "grant token return message"
  queue_count < QUEUE_DEPTH &
  (acc_tokens > 0 | acc_flags != NO_FLAG | acc_accepted)
==>
begin
  queue[queue_count].tokens := acc_tokens;
  queue[queue_count].rrp := (rx_expected + TAGS - 1) % MODULUS;
  queue[queue_count].flags := acc_flags;
  queue_count := queue_count + 1;
  acc_tokens := 0;
  acc_flags := NO_FLAG;
  acc_accepted := false;
end;

-- Link state rules

rule "link goes down"
  !calm & rx_running
==>
begin
  rx_running := false;
  RequestTrain();
end;

-- The partner's training symbols make the flit aligner hunt until it times out.
rule "hunting time-out on partner training"
  rx_running & !tx_running
==>
begin
  rx_running := false;
  RequestTrain();
end;

rule "train time-out"
  !calm & !rx_running & !TrainMessagePending() & reset_wait = 0
==>
begin
  RequestTrain();
end;

-- Training flushes the wire and needs the transmitter training, also one
-- begun for an earlier message. The link stays in down until its own train
-- message has been taken, so that no stale train message restarts the
-- partner after the link is up again.
rule "training completes"
  !rx_running & !tx_running & link_count = 0 & !TrainMessagePending() &
  reset_wait = 0
==>
begin
  rx_running := true;
  rx_pending := true;
  tx_running := true;
  tx_send := tx_base;
  tx_mark := true;
end;

rule "receiver reset"
  !calm
==>
begin
  rx_running := false;
  rx_expected := 0;
  rx_pending := true;
  buffer_count := 0;
  reset_wait := 0;
  acc_tokens := 0;
  acc_flags := RESET_FLAG;
  acc_accepted := false;
  undefine queue;
  queue_count := 0;
  reset_pending := true;
  tx_reset.current := false;
  prompt_reset := false;
  for i : 0..LINK_DEPTH - 1 do
    if i < link_count then
      link[i].stale := true;
    end;
  end;
end;

rule "faults stop"
  !calm
==>
begin
  calm := true;
  calm_retries := 0;
  prompt_reset := false;
end;

-- Properties

invariant "replay window within limit"
  reset_pending |
  (Distance(tx_base, rx_expected) <= Distance(tx_base, tx_next) &
   Distance(tx_base, tx_next) <= WindowLimit() &
   Distance(tx_base, tx_send) <= Distance(tx_base, tx_next));

invariant "token conservation"
  reset_pending |
  tx_tokens + Distance(rx_expected, tx_next) + buffer_count + acc_tokens +
  QueuedTokens() = CAPACITY;

invariant "retries settle after faults stop"
  calm_retries <= RETRY_BOUND;

invariant "no flit accepted from before the partner acted on the reset"
  !stale_accepted;

-- Reaching sequence 1 from every state needs at least one more accepted flit.
liveness "link drains and returns every token at sequence 1"
  rx_expected = 1 & !reset_pending & rx_running & tx_running & !rx_pending &
  buffer_count = 0 & tx_tokens = CAPACITY & tx_base = tx_next;

-- Cleared when faults stop, so that the ghost does not double the states
-- after that
cover "link trains after a partner that acted on the reset at once"
  prompt_reset & rx_running & tx_running & rx_expected = 1;
