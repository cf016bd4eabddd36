-- Receive flit buffer pipeline

const
  CAPACITY : 8;
  QUEUE_DEPTH : 3;

  -- Planted faults, 0 for the design as specified:
  -- 1 pointers wrap at CAPACITY, 2 no half-word rule,
  -- 3 the read side waits for whole words, 4 cut-through ignores the carry,
  -- 5 a held word is written at the write pointer of the cycle,
  -- 6 the read wins every conflict while the queue would run dry
  FAULT : 0;

  POINTER_RANGE : 2 * CAPACITY;
  MOST_INSIDE : CAPACITY + QUEUE_DEPTH + 2;
  JUNK : MOST_INSIDE;

type
  Pointer : 0..POINTER_RANGE - 1;
  Slot : 0..CAPACITY - 1;

  -- Tag of a flit, counted from the next one the switch must see.
  -- JUNK marks data that must never reach the switch.
  Tag : 0..JUNK;
  Arrivals : 0..2;

  CarryState : enum { CARRY_EMPTY, CARRY_HELD, CARRY_WRITTEN };

  -- where a flit frees its token: on vs_flit, or when read from the SRAM
  TokenPoint : enum { AT_SWITCH, AT_READ };

var
  sram : array [Slot] of Tag;
  write_pointer : Pointer;
  read_pointer : Pointer;

  carry_state : CarryState;
  carry_tag : Tag;

  -- whole word formed but not yet written, at hold_pointer
  hold_valid : boolean;
  hold_pointer : Pointer;
  hold_tag : array [0..1] of Tag;

  -- SRAM read data, registered, one cycle after the read
  read_count : 0..2;
  read_data : array [0..1] of Tag;

  queue_count : 0..QUEUE_DEPTH;
  queue : array [0..QUEUE_DEPTH - 1] of Tag;

  credits : 0..CAPACITY;

  -- flits inside the partition
  inside : 0..MOST_INSIDE;

  -- Both token points are checked, one per start state. Once the input
  -- stops, every flit inside must still reach the switch.
  token_point : TokenPoint;
  input_open : boolean;

function TokensUsed() : 0..MOST_INSIDE;
begin
  if token_point = AT_READ then
    return inside - queue_count - read_count;
  end;
  return inside;
end;

function Modulus() : 0..POINTER_RANGE;
begin
  if FAULT = 1 then
    return CAPACITY;
  end;
  return POINTER_RANGE;
end;

function Wrap(p : 0..POINTER_RANGE + 2) : Pointer;
begin
  return p % Modulus();
end;

-- Flits formed into words, and those of them written to the SRAM
function Formed() : 0..POINTER_RANGE - 1;
begin
  return (write_pointer + Modulus() - read_pointer) % Modulus();
end;

function Held() : 0..POINTER_RANGE - 1;
begin
  if hold_valid then
    return Formed() - 2;
  end;
  return Formed();
end;

function Bank(p : Pointer) : 0..1;
begin
  return (p / 2) % 2;
end;

function Empty() : boolean;
begin
  if FAULT = 4 then
    return queue_count = 0 & read_count = 0 & read_pointer = write_pointer;
  end;
  return queue_count = 0 & read_count = 0 & Held() = 0 &
         carry_state = CARRY_EMPTY & !hold_valid;
end;

function CutThrough(n : Arrivals) : boolean;
begin
  return Empty() & n > 0 & credits >= n;
end;

function Sent(n : Arrivals) : 0..2;
var k : 0..2;
begin
  if CutThrough(n) then
    return n;
  end;
  k := 2;
  if credits < k then
    k := credits;
  end;
  if queue_count + read_count < k then
    k := queue_count + read_count;
  end;
  return k;
end;

-- Flit stream order: queue, then read data

function StreamTag(i : 0..QUEUE_DEPTH + 1) : Tag;
begin
  if i < queue_count then
    return queue[i];
  end;
  return read_data[i - queue_count];
end;

procedure CheckSent(tag : Tag; order : 0..1);
begin
  if tag = JUNK then
    error "flit at the switch holds data never written";
  end;
  if tag != order then
    error "flit at the switch out of order, lost or repeated";
  end;
end;

procedure WriteSlot(p : 0..POINTER_RANGE + 1; tag : Tag);
begin
  if sram[p % CAPACITY] != JUNK then
    error "SRAM write over an unread flit";
  end;
  sram[p % CAPACITY] := tag;
end;

-- The SRAM has no write mask, so a half word fills the other slot with junk.
procedure WriteJunk(p : 0..POINTER_RANGE + 1);
begin
  sram[p % CAPACITY] := JUNK;
end;

function Age(tag : Tag; k : 0..2) : Tag;
begin
  if tag = JUNK | tag < k then
    return JUNK;
  end;
  return tag - k;
end;

ruleset point : TokenPoint do
startstate
begin
  token_point := point;
  input_open := true;
  for s : Slot do
    sram[s] := JUNK;
  end;
  write_pointer := 0;
  read_pointer := 0;
  carry_state := CARRY_EMPTY;
  undefine carry_tag;
  hold_valid := false;
  undefine hold_pointer;
  undefine hold_tag;
  read_count := 0;
  undefine read_data;
  queue_count := 0;
  undefine queue;
  credits := 0;
  inside := 0;
end;
end;

ruleset n : Arrivals; given : 0..2 do
rule "clock cycle"
  (input_open | n = 0) & TokensUsed() + n <= CAPACITY &
  credits - Sent(n) + given <= CAPACITY
==>
var
  sent : 0..2;
  cut : boolean;
  stream : 0..QUEUE_DEPTH + 2;
  left : 0..QUEUE_DEPTH + 2;
  from_stream : 0..2;
  writing : boolean;
  write_bank : 0..1;
  whole : boolean;
  whole_tag : array [0..1] of Tag;
  commit : boolean;
  commit_bank : 0..1;
  wanted : boolean;
  conflict : boolean;
  defer : boolean;
  next_write : Pointer;
  next_carry : CarryState;
  next_carry_tag : Tag;
  reading : boolean;
  read_size : 0..2;
  next_read : array [0..1] of Tag;
  next_queue : array [0..QUEUE_DEPTH - 1] of Tag;
  arrival : array [0..1] of Tag;
begin
  cut := CutThrough(n);
  sent := Sent(n);
  stream := queue_count + read_count;
  from_stream := sent;
  if cut then
    from_stream := 0;
  end;
  left := stream - from_stream;
  for i : 0..1 do
    if i < n then
      arrival[i] := inside + i;
    else
      undefine arrival[i];
    end;
  end;

  -- Send to the switch
  for i : 0..1 do
    if i < sent then
      if cut then
        CheckSent(arrival[i], i);
      else
        CheckSent(StreamTag(i), i);
      end;
    end;
  end;

  -- Pack accepted flits into words
  whole := false;
  undefine whole_tag;
  writing := false;
  write_bank := 0;
  next_write := write_pointer;
  next_carry := carry_state;
  if carry_state = CARRY_EMPTY then
    undefine next_carry_tag;
  else
    next_carry_tag := carry_tag;
  end;

  if !cut then
    switch carry_state
    case CARRY_EMPTY:
      if write_pointer % 2 = 0 then
        if n = 1 then
          next_carry := CARRY_HELD;
          next_carry_tag := arrival[0];
        elsif n = 2 then
          whole := true;
          whole_tag[0] := arrival[0];
          whole_tag[1] := arrival[1];
          next_write := Wrap(write_pointer + 2);
        end;
      elsif n > 0 then
        -- Slot 0 of this word has been read, so slot 1 is written alone.
        writing := true;
        write_bank := Bank(write_pointer);
        WriteJunk((write_pointer + POINTER_RANGE - 1) % POINTER_RANGE);
        WriteSlot(write_pointer, arrival[0]);
        next_write := Wrap(write_pointer + 1);
        if n = 2 then
          next_carry := CARRY_HELD;
          next_carry_tag := arrival[1];
        end;
      end;

    case CARRY_HELD:
      if n = 0 then
        -- Write the lone flit as a half word once the other slot is read
        -- and no word is held.
        if (Held() <= CAPACITY - 2 | FAULT = 2) & !hold_valid then
          writing := true;
          write_bank := Bank(write_pointer);
          WriteJunk(write_pointer + 1);
          WriteSlot(write_pointer, carry_tag);
          next_write := Wrap(write_pointer + 1);
          next_carry := CARRY_WRITTEN;
        end;
      else
        whole := true;
        whole_tag[0] := carry_tag;
        whole_tag[1] := arrival[0];
        next_write := Wrap(write_pointer + 2);
        if n = 2 then
          next_carry := CARRY_HELD;
          next_carry_tag := arrival[1];
        else
          next_carry := CARRY_EMPTY;
          undefine next_carry_tag;
        end;
      end;

    case CARRY_WRITTEN:
      -- Rewrite the whole word with the kept copy in slot 0.
      if n > 0 then
        writing := true;
        write_bank := Bank(write_pointer);
        sram[(write_pointer + POINTER_RANGE - 1) % CAPACITY] := carry_tag;
        WriteSlot(write_pointer, arrival[0]);
        next_write := Wrap(write_pointer + 1);
        if n = 2 then
          next_carry := CARRY_HELD;
          next_carry_tag := arrival[1];
        else
          next_carry := CARRY_EMPTY;
          undefine next_carry_tag;
        end;
      end;
    end;
  end;

  -- Read the next word when the queue has room for it
  reading := false;
  read_size := 0;
  if Held() > 0 then
    if read_pointer % 2 = 1 | Held() = 1 then
      read_size := 1;
    else
      read_size := 2;
    end;
    if FAULT = 3 & read_pointer % 2 = 0 & Held() = 1 then
      read_size := 0;
    end;
  end;
  wanted := read_size > 0 & left + read_size <= QUEUE_DEPTH;

  -- A word formed behind a held word is always whole
  if hold_valid & writing then
    error "half word formed behind a held word";
  end;

  -- The read takes the bank from a whole or held word when the queue would
  -- run dry, and the word waits in the holding register.
  commit := writing | whole | hold_valid;
  if hold_valid then
    commit_bank := Bank(hold_pointer);
  elsif writing then
    commit_bank := write_bank;
  else
    commit_bank := Bank(write_pointer);
  end;
  conflict := wanted & commit & commit_bank = Bank(read_pointer);
  defer := conflict & left < 2 & !writing & (hold_valid -> (!whole | FAULT = 6));
  reading := wanted & (!conflict | defer);

  -- Write the held word, or else the new whole word unless it waits
  if hold_valid then
    if !defer then
      if FAULT = 5 then
        hold_pointer := write_pointer;
      end;
      WriteSlot(hold_pointer, hold_tag[0]);
      WriteSlot(hold_pointer + 1, hold_tag[1]);
      hold_valid := whole;
      if whole then
        hold_pointer := write_pointer;
        hold_tag := whole_tag;
      else
        undefine hold_pointer;
        undefine hold_tag;
      end;
    elsif whole then
      error "holding register overflow";
    end;
  elsif whole then
    if defer then
      hold_valid := true;
      hold_pointer := write_pointer;
      hold_tag := whole_tag;
    else
      WriteSlot(write_pointer, whole_tag[0]);
      WriteSlot(write_pointer + 1, whole_tag[1]);
    end;
  end;

  -- Move the stream on into the queue
  if left > QUEUE_DEPTH then
    error "output queue overflow";
  end;
  undefine next_queue;
  for i : 0..QUEUE_DEPTH - 1 do
    if i < left then
      next_queue[i] := StreamTag(i + from_stream);
    end;
  end;
  queue := next_queue;
  queue_count := left;

  undefine next_read;
  read_count := 0;
  if reading then
    for i : 0..1 do
      if i < read_size then
        next_read[i] := sram[(read_pointer + i) % CAPACITY];
        sram[(read_pointer + i) % CAPACITY] := JUNK;
      end;
    end;
    read_count := read_size;
    read_pointer := Wrap(read_pointer + read_size);

    -- The kept copy is needed no more once its flit has been read.
    if read_pointer = next_write & next_carry = CARRY_WRITTEN then
      next_carry := CARRY_EMPTY;
      undefine next_carry_tag;
    end;
  end;
  read_data := next_read;

  write_pointer := next_write;
  carry_state := next_carry;
  if next_carry = CARRY_EMPTY then
    undefine carry_tag;
  else
    carry_tag := next_carry_tag;
  end;
  credits := credits - sent + given;
  inside := inside + n - sent;

  -- Count every tag from the next flit the switch expects
  for s : Slot do
    sram[s] := Age(sram[s], sent);
  end;
  if carry_state != CARRY_EMPTY then
    carry_tag := Age(carry_tag, sent);
  end;
  if hold_valid then
    for i : 0..1 do
      hold_tag[i] := Age(hold_tag[i], sent);
    end;
  end;
  for i : 0..QUEUE_DEPTH - 1 do
    if i < queue_count then
      queue[i] := Age(queue[i], sent);
    end;
  end;
  for i : 0..1 do
    if i < read_count then
      read_data[i] := Age(read_data[i], sent);
    end;
  end;
end;
end;

rule "input stops"
  input_open
==>
begin
  input_open := false;
end;

rule "input resumes"
  !input_open & inside = 0
==>
begin
  input_open := true;
end;

-- Properties

invariant "SRAM holds at most its capacity"
  Held() <= CAPACITY;

invariant "flits inside are accounted for"
  inside = queue_count + read_count + Held() + (hold_valid ? 2 : 0) +
           (carry_state = CARRY_HELD ? 1 : 0);

liveness "buffer drains"
  inside = 0;
