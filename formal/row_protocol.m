const
  SLOTS: 4;
  WINDOW: SLOTS - 2;
  ROWS: 7;
  HOST_LINES: 8;
  TICKS: 3;
  COUNT_MOD: 32;
  V_TOTAL: 8;
  V_ACTIVE: 2;
  LEAD: 3;

  -- a row gap or the frame gap, each plus one cycle for the crossing
  ROW_LIMIT: TICKS + 1;
  FRAME_LIMIT: (HOST_LINES - ROWS + 1) * TICKS + 1;

  -- rules added after counterexamples
  WATCHDOG_RESTART_ON_MAILBOX: true;
  SCHEDULE_UPPER_BOUND: true;
  MAILBOX_AFTER_FAULT: true;

  -- crossings: count, mailbox toggle, fault toggle, link up
  COUNT_BIT: 0;
  MAILBOX_BIT: 1;
  FAULT_BIT: 2;
  LINK_BIT: 3;
  CROSSINGS: 4;
  MASKS: 16;

type
  count_t: 0..COUNT_MOD - 1;
  row_t: 0..ROWS - 1;
  slot_t: 0..SLOTS - 1;
  host_line_t: 0..HOST_LINES - 1;
  line_t: 0..V_TOTAL - 1;
  tick_t: 0..TICKS - 1;
  gen_t: 0..1;
  age_t: 0..2;
  bit_t: 0..CROSSINGS - 1;
  mask_t: 0..MASKS - 1;
  signed_t: -COUNT_MOD..COUNT_MOD;

  slot_state_t: enum { INVALID, WRITING, VALID };
  slot_rec_t: record
    state: slot_state_t;
    row: row_t;
    gen: gen_t;
  end;

  rx_state_t: enum { RX_RESET, RX_HUNT, RX_LOCKED };
  eye_t: enum { DOWN, ARMED, UP };
  host_mode_t: enum { HOST_RUN, HOST_STOP };
  relock_t: enum { RELOCK_IDLE, RELOCK_ROW, RELOCK_MAILBOX, RELOCKED };
  choice_t: enum { GO, BAD_CRC, BAD_INDEX, LATE_ROW, NEW_FRAME };

var
  -- host
  host_mode: host_mode_t;
  host_stop_held: boolean;
  host_line: host_line_t;
  host_tick: tick_t;
  host_idle_line: boolean;

  -- receiver
  rx_state: rx_state_t;
  rx_reset_ticks: 0..2;
  expected: row_t;
  writing: boolean;
  write_row: row_t;
  count_parity: boolean;
  mailbox_offset: count_t;
  mailbox_gen: gen_t;
  mailbox_toggle: boolean;
  fault_toggle: boolean;
  link_up: boolean;
  strip: array [slot_t] of slot_rec_t;

  -- synchronizers
  seen: array [bit_t] of boolean;
  age: array [bit_t] of age_t;

  -- panel side
  pix_reset: boolean;
  pix_reset_held: boolean;
  eye: eye_t;
  line: line_t;
  tick: tick_t;
  load_pending: boolean;
  mailbox_last: boolean;
  fault_last: boolean;
  watchdog: 0..FRAME_LIMIT;
  rows_done: count_t;
  reader_gen: gen_t;
  row_count: count_t;

  -- relock check: none, row 0 taken, mailbox taken, done
  relock: relock_t;

function source(index: bit_t): boolean;
begin
  if index = COUNT_BIT then
    return count_parity;
  elsif index = MAILBOX_BIT then
    return mailbox_toggle;
  elsif index = FAULT_BIT then
    return fault_toggle;
  else
    return link_up;
  end;
end;

function taken(mask: mask_t; index: bit_t): boolean;
begin
  return ((mask >> index) % 2) = 1;
end;

-- count increment not yet seen by the panel side
function count_lag(): 0..1;
begin
  if seen[COUNT_BIT] = count_parity then
    return 0;
  else
    return 1;
  end;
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

  -- the mailbox is only read while its toggle is in flight
  if age[MAILBOX_BIT] = 0 then
    undefine mailbox_offset;
    undefine mailbox_gen;
  end;
end;

-- a receiver fault crosses within three cycles, while its next strip
-- write is at least a five-word header away, so reads made with a fault
-- in flight are never shown
function fault_crossed(): boolean;
begin
  return seen[FAULT_BIT] = fault_toggle & seen[LINK_BIT] = link_up;
end;

function reading(): boolean;
begin
  return !pix_reset & eye = UP & line < V_ACTIVE & !isundefined(row_count);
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
  if row < 0 | row > ROWS - 1 | isundefined(reader_gen) then
    return false;
  end;
  slot := row % SLOTS;
  return strip[slot].state = VALID
       & strip[slot].row = row
       & strip[slot].gen = reader_gen;
end;

function window_resident(): boolean;
var
  yi: signed_t;
begin
  for request: row_t do
    if request < ROWS - 1 then
      yi := clamped_row(request, row_count);
      if !row_resident(yi) | !row_resident(yi + 1) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- environment disturbances end a relock check in progress
procedure disturb();
begin
  relock := RELOCK_IDLE;
end;

-- receiver

procedure raise_fault();
begin
  assert age[FAULT_BIT] = 0 "fault toggle changed twice in flight";
  fault_toggle := !fault_toggle;
end;

procedure abandon_row();
begin
  if writing then
    strip[write_row % SLOTS].state := INVALID;
    undefine strip[write_row % SLOTS].row;
    undefine strip[write_row % SLOTS].gen;
    writing := false;
    undefine write_row;
  end;
end;

procedure hunt();
begin
  abandon_row();
  rx_state := RX_HUNT;
  undefine expected;
end;

-- rows of older frames can never match a reader, so they are dropped
procedure start_frame();
begin
  for s: slot_t do
    if strip[s].state = VALID then
      if strip[s].gen = 0 then
        strip[s].gen := 1;
      else
        strip[s].state := INVALID;
        undefine strip[s].row;
        undefine strip[s].gen;
      end;
    end;
  end;
  if !isundefined(mailbox_gen) then
    assert mailbox_gen = 0 "mailbox in flight across a frame";
    mailbox_gen := 1;
  end;
  if !isundefined(reader_gen) then
    if reader_gen = 0 then
      reader_gen := 1;
    else
      undefine reader_gen;
    end;
  end;
end;

procedure start_row(row: row_t);
begin
  if row = 0 then
    start_frame();
  end;
  strip[row % SLOTS].state := WRITING;
  undefine strip[row % SLOTS].row;
  undefine strip[row % SLOTS].gen;
  writing := true;
  write_row := row;
  rx_state := RX_LOCKED;
  expected := row;
end;

-- a header that does not fit is judged again in hunt, so a row 0
-- always starts a frame
procedure receive_header(index_ok: boolean; index: row_t);
begin
  if writing | (rx_state = RX_LOCKED & !(index_ok & index = expected)) then
    raise_fault();
    hunt();
  end;
  if rx_state = RX_HUNT then
    if index_ok & index = 0 then
      start_row(0);
    end;
  else
    start_row(index);
  end;
  assert relock != RELOCK_ROW | writing "row 0 refused after the link returned";
end;

procedure receive_crc(corrupt: boolean);
var
  slot: slot_t;
  previous: slot_t;
begin
  if corrupt then
    raise_fault();
    hunt();
    return;
  end;

  -- order
  assert write_row = expected "row completed out of order";
  if write_row > 0 then
    previous := (write_row - 1) % SLOTS;
    assert strip[previous].state = VALID & strip[previous].row = write_row - 1
         & strip[previous].gen = 0 "row completed after a gap";
  end;

  slot := write_row % SLOTS;
  strip[slot].state := VALID;
  strip[slot].row := write_row;
  strip[slot].gen := 0;
  if write_row = 0 then
    assert age[MAILBOX_BIT] = 0 "mailbox written while its toggle is in flight";
    mailbox_offset := 0;
    mailbox_gen := 0;
    mailbox_toggle := !mailbox_toggle;
  end;

  -- count, kept relative to the mailbox and to the panel's C0
  assert age[COUNT_BIT] = 0 "count changed while a change is in flight";
  count_parity := !count_parity;
  if !isundefined(mailbox_offset) then
    mailbox_offset := (mailbox_offset + 1) % COUNT_MOD;
  end;
  if !isundefined(rows_done) then
    rows_done := (rows_done + 1) % COUNT_MOD;
  end;
  expected := (write_row + 1) % ROWS;
  writing := false;
  undefine write_row;
end;

procedure receiver_cycle(choice: choice_t);
begin
  if rx_state = RX_RESET | host_mode != HOST_RUN then
    return;
  end;
  if host_idle_line | host_line >= ROWS then
    return;
  end;

  if host_tick = 0 then
    receive_header(choice != BAD_INDEX, host_line);
  elsif host_tick = TICKS - 1 & writing then
    receive_crc(choice = BAD_CRC);
  end;
end;

-- host

procedure host_cycle(choice: choice_t);
begin
  if host_mode != HOST_RUN then
    return;
  end;

  if host_tick = TICKS - 1 then
    host_tick := 0;
    if host_idle_line then
      host_idle_line := false;
    else
      host_line := (host_line + 1) % HOST_LINES;
    end;
  else
    host_tick := host_tick + 1;
  end;

  if choice = NEW_FRAME then
    host_line := 0;
  elsif choice = LATE_ROW then
    host_idle_line := true;
  end;

  -- relock check runs from a row 0 with everything running, a restarted
  -- frame included
  if host_tick = 0 & host_line = 0 & !host_idle_line
     & (choice = GO | choice = NEW_FRAME)
     & rx_state != RX_RESET & !pix_reset & relock = RELOCK_IDLE then
    relock := RELOCK_ROW;
  end;
end;

-- panel side

procedure fault_to_down();
begin
  assert relock != RELOCKED "fault after the eye relocked";
  eye := DOWN;
  undefine rows_done;
  undefine reader_gen;
  undefine row_count;
  if WATCHDOG_RESTART_ON_MAILBOX then
    undefine watchdog;
  end;
end;

procedure panel_cycle(mask: mask_t);
var
  changed: boolean;
  mailbox: boolean;
  fault_event: boolean;
  fault: boolean;
  n: count_t;
begin
  -- synchronizers
  changed := age[COUNT_BIT] = 2 | (age[COUNT_BIT] = 1 & taken(mask, COUNT_BIT));
  for i: bit_t do
    if age[i] = 2 | (age[i] = 1 & taken(mask, i)) then
      seen[i] := source(i);
      age[i] := 0;
    elsif age[i] = 1 then
      age[i] := 2;
    end;
  end;

  -- last-seen copies follow the synchronizers through reset
  if pix_reset then
    mailbox_last := seen[MAILBOX_BIT];
    fault_last := seen[FAULT_BIT];
    pix_reset_held := true;
    return;
  end;

  mailbox := seen[MAILBOX_BIT] != mailbox_last;
  mailbox_last := seen[MAILBOX_BIT];
  fault_event := seen[FAULT_BIT] != fault_last;
  fault_last := seen[FAULT_BIT];

  -- timing generator
  if tick = TICKS - 1 then
    tick := 0;
    if load_pending then
      line := V_TOTAL - LEAD + 1;
    else
      line := (line + 1) % V_TOTAL;
    end;
    load_pending := false;
  else
    tick := tick + 1;
  end;

  -- faults, on the C0 and watchdog held before this cycle
  fault := !seen[LINK_BIT] | fault_event;
  if eye != DOWN then
    n := (rows_done - count_lag() + COUNT_MOD) % COUNT_MOD;
    if n < ROWS then
      fault := fault | watchdog >= ROW_LIMIT;
    else
      fault := fault | watchdog >= FRAME_LIMIT;
    end;
  end;
  if !isundefined(watchdog) then
    if changed then
      watchdog := 0;
    elsif watchdog < FRAME_LIMIT then
      watchdog := watchdog + 1;
    end;
  end;

  -- row start
  if tick = 0 then
    if line = 0 & eye = ARMED & !mailbox & !fault then
      eye := UP;
    end;
    if line = 0 & relock = RELOCK_MAILBOX then
      assert eye = UP & !fault "eye did not relock at the next frame";
      relock := RELOCKED;
    end;
    undefine row_count;
    if line < V_ACTIVE & eye = UP then
      if n < line + LEAD - 1 | (SCHEDULE_UPPER_BOUND & n > line + LEAD + 1) then
        fault := true;
      else
        row_count := n;
      end;
    end;
  end;

  if fault & eye != DOWN then
    fault_to_down();
  end;

  -- mailbox taken
  if mailbox then
    assert !isundefined(mailbox_offset) "mailbox read after it was released";
    rows_done := mailbox_offset;
    assert rows_done - count_lag() >= 0 & rows_done - count_lag() <= 1 "mailbox does not match the count";
    reader_gen := mailbox_gen;
    if WATCHDOG_RESTART_ON_MAILBOX | isundefined(watchdog) then
      watchdog := 0;
    end;
    load_pending := true;
    if eye = DOWN & (MAILBOX_AFTER_FAULT | !fault) then
      eye := ARMED;
    end;
    if eye = DOWN then
      undefine rows_done;
      undefine reader_gen;
    end;
    if relock = RELOCK_ROW then
      relock := RELOCK_MAILBOX;
    end;
  end;
end;

procedure step(mask: mask_t; choice: choice_t);
begin
  panel_cycle(mask);
  if choice != GO then
    disturb();
  end;
  host_cycle(choice);
  receiver_cycle(choice);
  update_ages();

  -- a reset lasts at least two cycles, a stop at least one
  if rx_state = RX_RESET & rx_reset_ticks < 2 then
    rx_reset_ticks := rx_reset_ticks + 1;
  end;
  if host_mode = HOST_STOP then
    host_stop_held := true;
  end;
end;

function choice_allowed(choice: choice_t): boolean;
var
  next_header: boolean;
begin
  if choice = GO then
    return true;
  elsif host_mode != HOST_RUN then
    return false;
  elsif choice = BAD_CRC then
    return host_tick = TICKS - 2 & !host_idle_line & host_line < ROWS;
  elsif choice = NEW_FRAME then
    return host_tick = TICKS - 1 & (host_line + 1) % HOST_LINES != 0;
  else
    next_header := host_idle_line | (host_line + 1) % HOST_LINES < ROWS;
    return host_tick = TICKS - 1 & next_header;
  end;
end;

function mask_allowed(mask: mask_t): boolean;
begin
  for i: bit_t do
    if taken(mask, i) & age[i] != 1 then
      return false;
    end;
  end;
  return true;
end;

ruleset mask: mask_t; choice: choice_t do
  rule "clock"
    choice_allowed(choice) & mask_allowed(mask)
  ==>
  begin
    step(mask, choice);
  end;
end;

-- environment

rule "host stops"
  host_mode = HOST_RUN
==>
begin
  host_mode := HOST_STOP;
  host_stop_held := false;
  undefine host_line;
  undefine host_tick;
  host_idle_line := false;
  disturb();
end;

ruleset resume_line: host_line_t do
  rule "host resumes"
    host_mode = HOST_STOP & host_stop_held
  ==>
  begin
    host_mode := HOST_RUN;
    undefine host_stop_held;
    host_line := resume_line;
    host_tick := TICKS - 1;
  end;
end;

rule "receiver reset"
  rx_state != RX_RESET
==>
begin
  abandon_row();
  rx_state := RX_RESET;
  undefine expected;
  rx_reset_ticks := 0;
  link_up := false;
  disturb();
  update_ages();
end;

rule "receiver reset ends"
  rx_state = RX_RESET & rx_reset_ticks = 2
==>
begin
  rx_state := RX_HUNT;
  undefine rx_reset_ticks;
  link_up := true;
  update_ages();
end;

rule "panel reset"
  !pix_reset
==>
begin
  pix_reset := true;
  pix_reset_held := false;
  eye := DOWN;
  line := V_TOTAL - 1;
  tick := TICKS - 1;
  load_pending := false;
  undefine rows_done;
  undefine reader_gen;
  undefine row_count;
  if WATCHDOG_RESTART_ON_MAILBOX then
    undefine watchdog;
  else
    watchdog := 0;
  end;
  disturb();
end;

rule "panel reset ends"
  pix_reset & pix_reset_held
==>
begin
  pix_reset := false;
  undefine pix_reset_held;
end;

startstate
begin
  host_mode := HOST_STOP;
  host_stop_held := true;
  host_idle_line := false;

  rx_state := RX_HUNT;
  writing := false;
  count_parity := false;
  mailbox_toggle := false;
  fault_toggle := false;
  link_up := true;
  for s: slot_t do
    strip[s].state := INVALID;
  end;

  for i: bit_t do
    seen[i] := source(i);
    age[i] := 0;
  end;

  pix_reset := false;
  eye := DOWN;
  line := 0;
  tick := 0;
  load_pending := false;
  mailbox_last := false;
  fault_last := false;
  if !WATCHDOG_RESTART_ON_MAILBOX then
    watchdog := 0;
  end;

  relock := RELOCK_IDLE;
end;

-- ownership and data of every row that the panel can read
invariant "reads resident"
  (reading() & fault_crossed()) -> window_resident();
