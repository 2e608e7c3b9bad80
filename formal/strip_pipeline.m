const
  SLOTS: 4;
  WINDOW: SLOTS - 2;
  ROWS: 7;
  HOST_LINES: 8;
  V_TOTAL: 8;
  V_ACTIVE: 2;
  LEAD: 3;

  -- host line: sync, index, data words, CRC word, idle
  WORDS: 8;
  INDEX_WORD: 1;
  FIRST_DATA: 2;
  CRC_WORD: 6;

  -- receiver pipeline: the first strip write is one word after the first
  -- data word, and the count register one word after the CRC word
  WRITE_LATENCY: 1;
  COUNT_LATENCY: 1;

  -- panel line, and the strip reads of a row after n is sampled
  CYCLES: 8;
  READ_FIRST: 1;
  READ_LAST: 10;

  COUNT_BITS: 5;
  COUNT_MOD: 32;

  ROW_LIMIT: CYCLES + CYCLES / 4;
  FRAME_LIMIT: (HOST_LINES - ROWS + 1) * CYCLES + CYCLES / 4;

  START_LIMIT: (2 * HOST_LINES + LEAD + 1) * WORDS;

  CROSSINGS: COUNT_BITS + 1;
  MAILBOX_BIT: COUNT_BITS;
  MASKS: 64;

  -- rows in flight in the read pipeline
  READERS: 2;

type
  count_t: 0..COUNT_MOD - 1;
  row_t: 0..ROWS - 1;
  slot_t: 0..SLOTS - 1;
  host_line_t: 0..HOST_LINES - 1;
  word_t: 0..WORDS - 1;
  line_t: 0..V_TOTAL - 1;
  cycle_t: 0..CYCLES - 1;
  frame_t: 0..1;
  age_t: 0..2;
  bit_t: 0..CROSSINGS - 1;
  mask_t: 0..MASKS - 1;
  reader_t: 0..READERS - 1;
  signed_t: -COUNT_MOD..COUNT_MOD;

  slot_state_t: enum { EMPTY, WRITING, VALID };
  slot_rec_t: record
    state: slot_state_t;
    row: row_t;
    frame: frame_t;
  end;

  eye_t: enum { DOWN, ARMED, UP };
  drift_t: enum { STEADY, HOST_SLOW, HOST_FAST };

var
  -- host and receiver
  host_line: host_line_t;
  host_word: word_t;
  host_frame: frame_t;
  host_drifted: boolean;
  count: count_t;
  count_pending: boolean;
  mailbox_c0: count_t;
  mailbox_frame: frame_t;
  mailbox_toggle: boolean;
  strip: array [slot_t] of slot_rec_t;

  -- synchronizers
  seen: array [bit_t] of boolean;
  age: array [bit_t] of age_t;
  seen_previous: count_t;

  -- panel side
  eye: eye_t;
  line: line_t;
  cycle: cycle_t;
  load_pending: boolean;
  mailbox_last: boolean;
  watchdog: 0..FRAME_LIMIT;
  c0: count_t;
  reader_frame: frame_t;

  -- read pipeline: n of each row being read and cycles since it was sampled
  read_count: array [reader_t] of count_t;
  read_age: array [reader_t] of 0..READ_LAST;

  -- cycles until the eye first comes up
  start_cycles: 0..START_LIMIT;

function gray(value: count_t): count_t;
begin
  return value ^ (value >> 1);
end;

function binary(code: count_t): count_t;
var
  value: count_t;
  bit: 0..1;
begin
  value := 0;
  bit := 0;
  for k := 1 to COUNT_BITS do
    if ((code >> (COUNT_BITS - k)) % 2) = 1 then
      bit := 1 - bit;
    end;
    value := value + bit * (1 << (COUNT_BITS - k));
  end;
  return value;
end;

function seen_code(): count_t;
var
  code: count_t;
begin
  code := 0;
  for i := 0 to COUNT_BITS - 1 do
    if seen[i] then
      code := code + (1 << i);
    end;
  end;
  return code;
end;

function source(index: bit_t): boolean;
begin
  if index < COUNT_BITS then
    return ((gray(count) >> index) % 2) = 1;
  else
    return mailbox_toggle;
  end;
end;

function taken(mask: mask_t; index: bit_t): boolean;
begin
  return ((mask >> index) % 2) = 1;
end;

procedure update_ages();
begin
  for i: bit_t do
    if source(i) = seen[i] then
      age[i] := 0;
    elsif age[i] = 0 then
      age[i] := 1;
    end;
  end;
end;

-- yi after the image and window clamps
function clamped_row(request: row_t; n: count_t): signed_t;
var
  yi: signed_t;
begin
  yi := request;
  if yi < n - WINDOW then
    yi := n - WINDOW;
  elsif yi > n - 2 then
    yi := n - 2;
  end;
  if yi < 0 then
    yi := 0;
  end;
  return yi;
end;

function row_resident(row: signed_t): boolean;
var
  slot: slot_t;
begin
  if row < 0 | row > ROWS - 1 then
    return false;
  end;
  slot := row % SLOTS;
  return strip[slot].state = VALID & strip[slot].row = row
       & strip[slot].frame = reader_frame;
end;

function window_resident(n: count_t): boolean;
var
  yi: signed_t;
begin
  for request: row_t do
    if request < ROWS - 1 then
      yi := clamped_row(request, n);
      if !row_resident(yi) | !row_resident(yi + 1) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- receiver

procedure receiver_cycle();
var
  row: row_t;
  slot: slot_t;
begin
  -- count register one word after the CRC word
  if count_pending then
    for i: bit_t do
      assert age[i] = 0 "count changed while a change is in flight";
    end;
    row := host_line;
    if row = 0 then
      mailbox_c0 := count;
      mailbox_frame := host_frame;
      mailbox_toggle := !mailbox_toggle;
    end;
    count := (count + 1) % COUNT_MOD;
    count_pending := false;
  end;

  if host_line >= ROWS then
    return;
  end;
  row := host_line;
  slot := row % SLOTS;

  if host_word = INDEX_WORD & row = 0 then
    host_frame := 1 - host_frame;
  elsif host_word = FIRST_DATA + WRITE_LATENCY then
    strip[slot].state := WRITING;
    undefine strip[slot].row;
    undefine strip[slot].frame;
  elsif host_word = CRC_WORD then
    strip[slot].state := VALID;
    strip[slot].row := row;
    strip[slot].frame := host_frame;
  end;
  if host_word = CRC_WORD + COUNT_LATENCY - 1 then
    count_pending := true;
  end;
end;

procedure host_advance(drift: drift_t);
begin
  if drift = HOST_SLOW then
    return;
  end;
  if host_word = WORDS - 1 then
    host_word := 0;
    host_line := (host_line + 1) % HOST_LINES;
    if host_line = 0 then
      host_drifted := false;
    end;
  else
    host_word := host_word + 1;
  end;
end;

-- panel side

procedure panel_cycle(mask: mask_t);
var
  changed: boolean;
  mailbox: boolean;
  now: count_t;
  n: count_t;
  free: 0..READERS;
begin
  -- synchronizers, each bit with its own delay
  for i: bit_t do
    if age[i] = 2 | (age[i] = 1 & taken(mask, i)) then
      seen[i] := source(i);
      age[i] := 0;
    elsif age[i] = 1 then
      age[i] := 2;
    end;
  end;
  now := binary(seen_code());
  changed := now != seen_previous;
  if changed then
    assert now = (seen_previous + 1) % COUNT_MOD "count seen out of order";
  end;
  seen_previous := now;

  mailbox := seen[MAILBOX_BIT] != mailbox_last;
  mailbox_last := seen[MAILBOX_BIT];

  -- timing generator
  if cycle = CYCLES - 1 then
    cycle := 0;
    if load_pending then
      line := V_TOTAL - LEAD + 1;
    else
      line := (line + 1) % V_TOTAL;
    end;
    load_pending := false;
  else
    cycle := cycle + 1;
  end;

  -- checks that stand for the faults, on registers held before this cycle
  if eye != DOWN then
    n := (now - c0 + COUNT_MOD) % COUNT_MOD;
    if n < ROWS then
      assert watchdog < ROW_LIMIT "row watchdog tripped";
    else
      assert watchdog < FRAME_LIMIT "frame watchdog tripped";
    end;
  end;
  if changed then
    watchdog := 0;
  elsif watchdog < FRAME_LIMIT then
    watchdog := watchdog + 1;
  end;

  -- read pipeline
  for r: reader_t do
    if !isundefined(read_age[r]) then
      if read_age[r] = READ_LAST then
        undefine read_age[r];
        undefine read_count[r];
      else
        read_age[r] := read_age[r] + 1;
      end;
    end;
  end;

  -- row start
  if cycle = 0 then
    if line = 0 & eye = ARMED & !mailbox then
      eye := UP;
      undefine start_cycles;
    end;
    if line < V_ACTIVE & eye = UP then
      assert n >= line + LEAD - 1 & n <= line + LEAD + 1 "schedule missed";
      free := READERS;
      for r: reader_t do
        if isundefined(read_age[r]) then
          free := r;
        end;
      end;
      assert free < READERS "read pipeline full";
      read_count[free] := n;
      read_age[free] := 0;
    end;
  end;

  -- mailbox taken
  if mailbox then
    assert (now - mailbox_c0 + COUNT_MOD) % COUNT_MOD <= 1 "mailbox does not match the count";
    c0 := mailbox_c0;
    reader_frame := mailbox_frame;
    watchdog := 0;
    load_pending := true;
    if eye = DOWN then
      eye := ARMED;
    end;
  end;
end;

ruleset mask: mask_t; drift: drift_t do
  rule "clock"
    (drift = STEADY | (host_line >= ROWS & !host_drifted))
    & !exists i: bit_t do taken(mask, i) & age[i] != 1 endexists
  ==>
  begin
    panel_cycle(mask);
    host_advance(drift);
    if drift = HOST_FAST then
      receiver_cycle();
      host_advance(STEADY);
    end;
    if drift != STEADY then
      host_drifted := true;
    end;
    if drift != HOST_SLOW then
      receiver_cycle();
    end;
    update_ages();

    if !isundefined(start_cycles) then
      assert start_cycles < START_LIMIT "eye did not come up";
      start_cycles := start_cycles + 1;
    end;
  end;
end;

ruleset start_line: host_line_t; start_word: word_t do
  startstate
  begin
    host_line := start_line;
    host_word := start_word;
    host_frame := 0;
    host_drifted := false;
    count := 0;
    count_pending := false;
    mailbox_toggle := false;
    for s: slot_t do
      strip[s].state := EMPTY;
    end;

    for i: bit_t do
      seen[i] := source(i);
      age[i] := 0;
    end;
    seen_previous := 0;

    eye := DOWN;
    line := 0;
    cycle := 0;
    load_pending := false;
    mailbox_last := false;
    watchdog := 0;
    start_cycles := 0;
  end;
end;

-- ownership and data of every row that the panel can read
invariant "reads resident"
  forall r: reader_t do
    (!isundefined(read_age[r]) & read_age[r] >= READ_FIRST) -> window_resident(read_count[r])
  endforall;
