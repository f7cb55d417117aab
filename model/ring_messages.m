-- Ring message protocol

-- The sizes are the smallest at which every pair of requests can meet: two
-- on-chip slots under a four-line L2 ring, two record slots, two spill ranges,
-- two tiles, one spill write and two reads outstanding. Primitives have one
-- or three lines, so that the ring can run out of lines while a record slot
-- is still free. Line numbers wrap at twice the ring and record numbers at
-- twice the record store, as in the block.
--
-- Left out to stay within five minutes: L2 error responses (they only set
-- error flags, which the testbench checks), a second outstanding spill write
-- (L2 answers writes in order, so the second adds no new meeting of
-- requests), two-line primitives, boxes that start on the second tile, and
-- boxes whose last tile does not follow from the line count (one-line
-- primitives end on the first tile, three-line ones on the second). Steps whose
-- delay can only hold data back are taken at once: a record commits as soon
-- as its lines allow, slot credit follows the tail and the scan without lag,
-- and read data arrive in the step in which L2 answers.
const
  SLOTS: 2;
  RING: 4;
  LINES: 8;
  RECORD_SLOTS: 2;
  RECORDS: 4;
  RANGES: 2;
  TILES: 2;
  PRIMITIVE_LINES: 3;
  DEPTH: 2;

  -- Lines in use above RING - FULL_MARGIN raise tile_store_full
  FULL_MARGIN: PRIMITIVE_LINES;

type
  line_t: 0..LINES-1;
  distance_t: 0..LINES-1;
  tag_t: 0..LINES;
  record_t: 0..RECORDS-1;
  tile_t: 0..TILES-1;
  length_t: 1..PRIMITIVE_LINES;
  kind_t: enum { refill_read, direct_read };

  range_t: record
    start: line_t;
    finish: line_t;
  end;

  primitive_t: record
    first: line_t;
    length: length_t;
    low: tile_t;
    high: tile_t;
  end;

  read_request_t: record
    line: line_t;
    kind: kind_t;
  end;

  refill_data_t: record
    line: line_t;
    tag: tag_t;
  end;

  staged_t: record
    line: line_t;
    tag: tag_t;
  end;

var
  -- write path
  line_head: line_t;
  record_head: record_t;
  emitting: boolean;
  offered: boolean;
  current: primitive_t;
  lines_taken: 0..PRIMITIVE_LINES;

  -- line window, spill ranges and refill
  line_tail: line_t;
  committed_line: line_t;
  ranges: array [0..RANGES-1] of range_t;
  range_count: 0..RANGES;
  refill_next: line_t;
  refill_in_flight: 0..DEPTH+1;
  refill_register: refill_data_t;
  refill_held: boolean;
  bank_queue: array [0..SLOTS-1] of tag_t;
  bank: array [0..SLOTS-1] of tag_t;
  staging: staged_t;
  staging_valid: boolean;
  direct_pending: boolean;

  -- L2 channels, oldest first
  spill_line: line_t;
  spill_pending: boolean;
  read_queue: array [0..DEPTH-1] of read_request_t;
  read_count: 0..DEPTH;
  memory: array [0..RING-1] of tag_t;

  -- records
  record_tail: record_t;
  record_committed: record_t;
  slot_owner: array [0..RECORD_SLOTS-1] of 0..RECORDS;
  slot_record: array [0..RECORD_SLOTS-1] of primitive_t;

  -- tiler and binner
  batch_open: boolean;
  batch_start: record_t;
  batch_end: record_t;
  next_batch_start: record_t;
  next_tile: 0..TILES;
  pass_active: boolean;
  pass_tile: tile_t;
  pass_last: boolean;
  scan_position: record_t;
  fetching: boolean;
  fetch_line: line_t;
  fetch_left: 0..PRIMITIVE_LINES;
  fetch_record: record_t;
  seen: array [0..RECORD_SLOTS-1] of boolean;

  -- freeing
  completed_valid: boolean;
  completed_tile: tile_t;
  free_end: record_t;
  draining: boolean;
  drain_end: record_t;

-- Distances from the tails
function line_distance(line: line_t): distance_t;
begin
  return (line + LINES - line_tail) % LINES;
end;

function lines_in_use(): distance_t;
begin
  return line_distance(line_head);
end;

-- An L2 read in flight, or refill data waiting for their bank, hold their
-- L2 location until they are done, so ring capacity counts from the oldest
-- of them and the tail
function ring_lines_in_use(): distance_t;
var
  oldest: distance_t;
  age: distance_t;
begin
  oldest := lines_in_use();
  for index: 0..DEPTH-1 do
    if index < read_count then
      age := (line_head + LINES - read_queue[index].line) % LINES;
      if age > oldest then
        oldest := age;
      end;
    end;
  end;
  if refill_held then
    age := (line_head + LINES - refill_register.line) % LINES;
    if age > oldest then
      oldest := age;
    end;
  end;
  return oldest;
end;

function line_in_use(line: line_t): boolean;
begin
  return line_distance(line) < lines_in_use();
end;

function behind_tail(line: line_t): boolean;
begin
  return line_distance(line) > lines_in_use();
end;

function record_distance(older: record_t; newer: record_t): 0..RECORDS-1;
begin
  return (newer + RECORDS - older) % RECORDS;
end;

-- Slot credit follows the tail and the scan in progress, whichever is older
function record_credit(): record_t;
begin
  if pass_active then
    if scan_position != batch_end
       & record_distance(batch_start, record_tail) <= record_distance(batch_start, batch_end)
       & record_distance(batch_start, scan_position) < record_distance(batch_start, record_tail) then
      return scan_position;
    end;
  end;
  return record_tail;
end;

function records_held(): 0..RECORDS-1;
begin
  return record_distance(record_credit(), record_head);
end;

function in_range(line: line_t; index: 0..RANGES-1): boolean;
begin
  return line_distance(line) >= line_distance(ranges[index].start)
       & line_distance(line) < line_distance(ranges[index].finish);
end;

function on_chip(line: line_t): boolean;
begin
  for index: 0..RANGES-1 do
    if index < range_count then
      if in_range(line, index) then
        return false;
      end;
    end;
  end;
  return true;
end;

function write_outstanding(line: line_t): boolean;
begin
  return spill_pending & spill_line = line;
end;

function line_done(line: line_t): boolean;
begin
  return bank_queue[line % SLOTS] != line & !write_outstanding(line);
end;

function store_full(): boolean;
begin
  return records_held() = RECORD_SLOTS
       | ring_lines_in_use() > RING - FULL_MARGIN
       | range_count = RANGES;
end;

function emit_idle(): boolean;
begin
  return !emitting & !offered & record_committed = record_head;
end;

function matches(primitive: primitive_t; tile: tile_t): boolean;
begin
  return primitive.low <= tile & tile <= primitive.high;
end;

function next_spill_needs_range(): boolean;
begin
  if range_count = 0 then
    return true;
  end;
  return ranges[range_count-1].finish != line_head;
end;

function line_can_go(): boolean;
begin
  if ring_lines_in_use() >= RING then
    return false;
  end;
  if lines_in_use() < SLOTS then
    return bank_queue[line_head % SLOTS] = LINES;
  end;
  return !spill_pending & (!next_spill_needs_range() | range_count < RANGES);
end;

function may_free(): boolean;
begin
  if draining then
    return record_tail != drain_end;
  end;
  if !completed_valid then
    return false;
  end;
  return record_tail != free_end
       & slot_record[record_tail % RECORD_SLOTS].high <= completed_tile;
end;

-- Take one line from the write path: into its slot when the slot is free,
-- otherwise to L2 as part of the newest spill range
procedure take_line();
begin
  if lines_in_use() < SLOTS then
    bank_queue[line_head % SLOTS] := line_head;
  else
    if next_spill_needs_range() then
      ranges[range_count].start := line_head;
      ranges[range_count].finish := (line_head + 1) % LINES;
      if range_count = 0 then
        refill_next := line_head;
      end;
      range_count := range_count + 1;
    else
      ranges[range_count-1].finish := (line_head + 1) % LINES;
    end;
    spill_line := line_head;
    spill_pending := true;
  end;
  line_head := (line_head + 1) % LINES;
  lines_taken := lines_taken + 1;
  if lines_taken = current.length then
    emitting := false;
    offered := true;
  end;
end;

-- Check a line as the decoder sees it
procedure deliver(tag: tag_t);
begin
  assert tag = fetch_line "pass reads a line of another lap";
  fetch_line := (fetch_line + 1) % LINES;
  fetch_left := fetch_left - 1;
  if fetch_left = 0 then
    fetching := false;
    undefine fetch_line;
    undefine fetch_record;
  end;
end;

-- Keep every range and the refill pointer at or above the tail, so that the
-- range compares stay within half the line number space
procedure trim_ranges();
begin
  for index: 0..RANGES-1 do
    if index < range_count then
      if behind_tail(ranges[index].start) then
        ranges[index].start := line_tail;
      end;
      if behind_tail(ranges[index].finish) then
        ranges[index].finish := line_tail;
      end;
    end;
  end;
  if range_count > 0 then
    if behind_tail(refill_next) then
      refill_next := line_tail;
    end;
  end;
end;

-- Forget what freed lines and records held, since no check reads it again
-- except as a stale value, which the unknown tag also stands for
procedure forget_line(line: line_t);
begin
  if memory[line % RING] = line then
    memory[line % RING] := LINES;
  end;
  if bank[line % SLOTS] = line then
    bank[line % SLOTS] := LINES;
  end;
end;

procedure remove_oldest_range();
begin
  for index: 0..RANGES-2 do
    if index + 1 < range_count then
      ranges[index] := ranges[index + 1];
    else
      undefine ranges[index];
    end;
  end;
  undefine ranges[RANGES-1];
  range_count := range_count - 1;
  if range_count > 0 then
    refill_next := ranges[0].start;
  else
    undefine refill_next;
  end;
end;

-- Records commit in order once each of their lines is in its slot or has
-- its write response
procedure commit_records();
var
  primitive: primitive_t;
  complete: boolean;
begin
  complete := true;
  while complete & record_committed != record_head do
    primitive := slot_record[record_committed % RECORD_SLOTS];
    for offset: 0..PRIMITIVE_LINES-1 do
      if offset < primitive.length then
        if !line_done((primitive.first + offset) % LINES) then
          complete := false;
        end;
      end;
    end;
    if complete then
      assert primitive.first = committed_line "records commit out of line order";
      committed_line := (primitive.first + primitive.length) % LINES;
      record_committed := (record_committed + 1) % RECORDS;
    end;
  end;
end;

procedure close_ranges();
begin
  while range_count > 0 & refill_in_flight = 0 & !refill_held
        & ranges[0].start = ranges[0].finish do
    remove_oldest_range();
  end;
end;

startstate "reset"
begin
  line_head := 0;
  record_head := 0;
  emitting := false;
  offered := false;
  undefine current;
  lines_taken := 0;
  line_tail := 0;
  committed_line := 0;
  undefine ranges;
  range_count := 0;
  undefine refill_next;
  refill_in_flight := 0;
  undefine refill_register;
  refill_held := false;
  for slot: 0..SLOTS-1 do
    bank_queue[slot] := LINES;
    bank[slot] := LINES;
  end;
  for line: 0..RING-1 do
    memory[line] := LINES;
  end;
  undefine staging;
  staging_valid := false;
  direct_pending := false;
  undefine spill_line;
  spill_pending := false;
  undefine read_queue;
  read_count := 0;
  record_tail := 0;
  record_committed := 0;
  for slot: 0..RECORD_SLOTS-1 do
    slot_owner[slot] := RECORDS;
    seen[slot] := false;
  end;
  undefine slot_record;
  batch_open := false;
  undefine batch_start;
  undefine batch_end;
  next_batch_start := 0;
  next_tile := 0;
  pass_active := false;
  undefine pass_tile;
  pass_last := false;
  undefine scan_position;
  fetching := false;
  undefine fetch_line;
  fetch_left := 0;
  undefine fetch_record;
  completed_valid := false;
  undefine completed_tile;
  undefine free_end;
  draining := false;
  undefine drain_end;
end;

-- Write path

ruleset size: 0..1 do
  rule "emit first line of a primitive"
    !emitting & !offered & line_can_go()
  ==>
  begin
    emitting := true;
    current.first := line_head;
    current.length := 1 + 2 * size;
    current.low := 0;
    current.high := size;
    lines_taken := 0;
    take_line();
  end;
end;

rule "emit next line"
  emitting & line_can_go()
==>
begin
  take_line();
end;

rule "take record"
  offered & records_held() < RECORD_SLOTS
==>
var
  slot: 0..RECORD_SLOTS-1;
begin
  slot := record_head % RECORD_SLOTS;
  slot_owner[slot] := record_head;
  slot_record[slot] := current;
  record_head := (record_head + 1) % RECORDS;
  offered := false;
  undefine current;
  lines_taken := 0;
  commit_records();
end;

-- Storage

ruleset slot: 0..SLOTS-1 do
  rule "bank write of an emitted line"
    bank_queue[slot] != LINES
  ==>
  begin
    if bank[slot] != LINES then
      assert !line_in_use(bank[slot])
             "emit overwrites a slot whose line is still in use";
    end;
    bank[slot] := bank_queue[slot];
    bank_queue[slot] := LINES;
    commit_records();
  end;
end;

-- L2 answers spill writes in order, and the response reaches the storage in
-- the same step
rule "spill write and its response"
  spill_pending
==>
begin
  assert line_in_use(spill_line) "write response for a line that is not in use";
  memory[spill_line % RING] := spill_line;
  undefine spill_line;
  spill_pending := false;
  commit_records();
end;

rule "refill read"
  range_count > 0 & read_count < DEPTH
  & in_range(refill_next, 0) & line_distance(refill_next) < SLOTS
  & !write_outstanding(refill_next)
==>
begin
  read_queue[read_count].line := refill_next;
  read_queue[read_count].kind := refill_read;
  read_count := read_count + 1;
  refill_in_flight := refill_in_flight + 1;
  refill_next := (refill_next + 1) % LINES;
end;

procedure pop_read_request();
begin
  for index: 0..DEPTH-2 do
    if index + 1 < read_count then
      read_queue[index] := read_queue[index + 1];
    else
      undefine read_queue[index];
    end;
  end;
  undefine read_queue[DEPTH-1];
  read_count := read_count - 1;
end;

-- L2 answers reads in order, and the data reach the storage in the same step
rule "refill data"
  read_count > 0 & read_queue[0].kind = refill_read & !refill_held
==>
var
  line: line_t;
begin
  line := read_queue[0].line;
  assert !write_outstanding(line) "line read from L2 before its write response";
  assert refill_in_flight > 0 "refill data with no refill read in flight";
  if line_in_use(line) then
    assert range_count > 0 "refill data for a line outside every range";
    assert line = ranges[0].start "refill data out of order";
  end;
  refill_register.line := line;
  refill_register.tag := memory[line % RING];
  refill_held := true;
  pop_read_request();
end;

-- Data for a line freed while its read was in flight are dropped, and the
-- range advances either way
rule "refill bank write"
  refill_held
==>
var
  slot: 0..SLOTS-1;
  line: line_t;
begin
  line := refill_register.line;
  slot := line % SLOTS;
  if line_in_use(line) then
    if bank[slot] != LINES then
      assert !line_in_use(bank[slot])
             "refill overwrites a slot whose line is still in use";
    end;
    assert bank_queue[slot] = LINES "refill write meets an emit write for one slot";
    bank[slot] := refill_register.tag;
    ranges[0].start := (line + 1) % LINES;
  end;
  refill_in_flight := refill_in_flight - 1;
  undefine refill_register;
  refill_held := false;
  close_ranges();
end;

rule "direct read data"
  read_count > 0 & read_queue[0].kind = direct_read
==>
var
  line: line_t;
begin
  line := read_queue[0].line;
  assert !write_outstanding(line) "line read from L2 before its write response";
  assert direct_pending "direct read data that nothing asked for";
  staging.line := line;
  staging.tag := memory[line % RING];
  staging_valid := true;
  direct_pending := false;
  pop_read_request();
end;

-- Tiler: a batch opens only while emit is idle or the store is full, as a
-- tiler that waits for one of the two would do

ruleset tile: tile_t; last: boolean do
  rule "tile pass request"
    !pass_active
    & (batch_open -> tile >= next_tile)
    & (!batch_open -> (emit_idle() | store_full()))
    & (tile = TILES-1 -> last)
  ==>
  begin
    if !batch_open then
      batch_open := true;
      batch_start := next_batch_start;
      batch_end := record_committed;
      next_batch_start := record_committed;
    end;
    pass_active := true;
    pass_tile := tile;
    pass_last := last;
    -- Start at the later of the tail and the batch start, judged within the
    -- batch because the tail can sit a full store away from the batch start
    if record_distance(batch_start, record_tail) <= record_distance(batch_start, batch_end) then
      scan_position := record_tail;
    else
      scan_position := batch_start;
    end;
    next_tile := tile + 1;
    for slot: 0..RECORD_SLOTS-1 do
      seen[slot] := false;
    end;
  end;
end;

-- Binner

rule "scan record"
  pass_active & !fetching & scan_position != batch_end
==>
var
  slot: 0..RECORD_SLOTS-1;
begin
  slot := scan_position % RECORD_SLOTS;
  assert slot_owner[slot] = scan_position "pass reads a record slot that emit has reused";
  assert record_distance(batch_start, scan_position) < record_distance(batch_start, batch_end)
         "pass reads a record of another batch";
  if matches(slot_record[slot], pass_tile) then
    fetching := true;
    fetch_line := slot_record[slot].first;
    fetch_left := slot_record[slot].length;
    fetch_record := scan_position;
    seen[slot] := true;
  end;
  scan_position := (scan_position + 1) % RECORDS;
end;

rule "read line from its bank"
  fetching & on_chip(fetch_line)
==>
begin
  assert bank_queue[fetch_line % SLOTS] != fetch_line "pass reads a line before its bank write";
  deliver(bank[fetch_line % SLOTS]);
end;

rule "read line from staging"
  fetching & !on_chip(fetch_line) & staging_valid & staging.line = fetch_line
==>
begin
  deliver(staging.tag);
end;

rule "direct read"
  fetching & !on_chip(fetch_line) & !(staging_valid & staging.line = fetch_line)
  & !direct_pending & read_count < DEPTH
==>
begin
  read_queue[read_count].line := fetch_line;
  read_queue[read_count].kind := direct_read;
  read_count := read_count + 1;
  direct_pending := true;
  staging_valid := false;
  undefine staging;
end;

rule "pass done"
  pass_active & !fetching & scan_position = batch_end
==>
var
  member: record_t;
begin
  for offset: 0..RECORDS-1 do
    member := (batch_start + offset) % RECORDS;
    if offset < record_distance(batch_start, batch_end)
       & record_distance(record_tail, member) < record_distance(record_tail, record_head) then
      if matches(slot_record[member % RECORD_SLOTS], pass_tile) then
        assert seen[member % RECORD_SLOTS] "pass misses a matching record of its batch";
      end;
    end;
  end;
  if pass_last & record_tail != batch_end then
    draining := true;
    drain_end := batch_end;
  end;
  if pass_last then
    completed_valid := false;
    undefine completed_tile;
    undefine free_end;
    batch_open := false;
    undefine batch_start;
    undefine batch_end;
    next_tile := 0;
  else
    completed_valid := true;
    completed_tile := pass_tile;
    free_end := batch_end;
  end;
  pass_active := false;
  undefine pass_tile;
  pass_last := false;
  undefine scan_position;
  for slot: 0..RECORD_SLOTS-1 do
    seen[slot] := false;
  end;
  if !direct_pending then
    staging_valid := false;
    undefine staging;
  end;
end;

-- Recycle loop

rule "free record"
  record_tail != record_committed & may_free()
==>
var
  next: record_t;
  primitive: primitive_t;
begin
  primitive := slot_record[record_tail % RECORD_SLOTS];
  next := (record_tail + 1) % RECORDS;
  for offset: 0..PRIMITIVE_LINES-1 do
    if offset < primitive.length then
      forget_line((primitive.first + offset) % LINES);
    end;
  end;
  slot_record[record_tail % RECORD_SLOTS].first := 0;
  slot_record[record_tail % RECORD_SLOTS].length := 1;
  slot_record[record_tail % RECORD_SLOTS].low := primitive.high;
  if next = record_committed then
    line_tail := committed_line;
  else
    line_tail := slot_record[next % RECORD_SLOTS].first;
  end;
  assert line_tail = (primitive.first + primitive.length) % LINES "line tail skips lines";
  record_tail := next;
  if draining then
    if record_tail = drain_end then
      draining := false;
      undefine drain_end;
    end;
  end;
  trim_ranges();
  close_ranges();
end;

invariant "lines in use within the ring"
  ring_lines_in_use() <= RING;

invariant "record slots within the store"
  records_held() <= RECORD_SLOTS;

invariant "tail never passes the commit point"
  record_distance(record_tail, record_committed) <= record_distance(record_tail, record_head);

liveness "storage can empty"
  !emitting & !offered & record_tail = record_head & line_tail = line_head;
