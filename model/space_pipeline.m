-- Space manager pipeline, cycle by cycle

-- One rule is one clock cycle: every register takes its next value from the
-- values of the cycle before, as in the RTL. The inputs of a cycle (a record
-- offered, a commit, a tile request, a scanner stall, a pass completion) are
-- the rule parameters.
--
-- Sizes: eight record slots in four banks of two rows, record numbers that
-- wrap at sixteen, a retire FIFO of six and two tiles. Primitives have one
-- line and end on tile 0, or two lines and end on tile 1. Line numbers wrap
-- at four, which is enough for the line tail check to catch a first_line
-- taken from the wrong record. Left out to stay within five minutes: spill
-- ranges, refill and direct reads (the message model has them, and here every
-- line is on chip with no limit on lines), write_failed, and more than one
-- tile request waiting in the scanner. The write path offers a record only
-- once the one before has committed, because how far the head runs ahead of
-- the commit point does not reach this pipeline. Progress is checked
-- cycle by cycle: the retire reads never wait two cycles running while they
-- have room and a committed record to load. The message model checks that
-- the whole storage can empty.
const
  RECORD_SLOTS: 8;
  RECORDS: 16;
  FIFO: 6;
  LINES: 4;
  TILES: 2;

type
  record_t: 0..RECORDS-1;
  slot_t: 0..RECORD_SLOTS-1;
  line_t: 0..LINES-1;
  tile_t: 0..TILES-1;
  count_t: 1..2;
  depth_t: 0..FIFO;

  slot_data_t: record
    owner: record_t;
    last_tile: tile_t;
    first_line: line_t;
    lines: count_t;
  end;

  entry_t: record
    owner: record_t;
    last_tile: tile_t;
    first_line: line_t;
  end;

var
  -- record store
  slots: array [slot_t] of slot_data_t;

  -- pointers
  record_head: record_t;
  record_committed: record_t;
  record_tail: record_t;
  record_credit: record_t;
  line_head: line_t;
  committed_line: line_t;
  line_tail: line_t;

  -- retire FIFO and its pair reads
  fifo: array [0..FIFO-1] of entry_t;
  fifo_count: depth_t;
  load_next: record_t;
  read_valid: boolean;
  read_count: 0..2;
  retire_waited: boolean;

  -- batch bounds for freeing
  pass_done_valid: boolean;
  pass_done_tile: tile_t;
  pass_done_last: boolean;
  pass_done_end: record_t;
  completed_valid: boolean;
  completed_tile: tile_t;
  free_end: record_t;
  draining: boolean;
  drain_end: record_t;

  -- tile scanner
  batch_open: boolean;
  batch_start: record_t;
  batch_end: record_t;
  next_tile: 0..TILES;
  scan_valid: boolean;
  scan_position: record_t;
  scan_tile: tile_t;
  scan_last: boolean;
  scanned_valid: boolean;
  scanned_tile: tile_t;
  scanned_last: boolean;
  scanned_end: record_t;

function distance(older: record_t; newer: record_t): 0..RECORDS-1;
begin
  return (newer + RECORDS - older) % RECORDS;
end;

function slot_of(number: 0..2*RECORDS): slot_t;
begin
  return number % RECORD_SLOTS;
end;

-- Pair reads: pair 0 is banks 0 and 1, pair 1 is banks 2 and 3
function pair_of(number: 0..2*RECORDS): 0..1;
begin
  return (number / 2) % 2;
end;

-- Move every record number down by four once the tail reaches four, and
-- every line number down by the line tail. The slots move with their
-- records and the bank pairs keep their alignment, so only copies of the
-- same situation at another offset are removed.
procedure shift_record(var number: record_t);
begin
  if !isundefined(number) then
    number := (number + RECORDS - 4) % RECORDS;
  end;
end;

procedure shift_line(var number: line_t; amount: line_t);
begin
  if !isundefined(number) then
    number := (number + LINES - amount) % LINES;
  end;
end;

procedure rebase();
var
  old_slots: array [slot_t] of slot_data_t;
  amount: line_t;
begin
  amount := line_tail;
  shift_line(line_head, amount);
  shift_line(committed_line, amount);
  shift_line(line_tail, amount);
  for slot: slot_t do
    shift_line(slots[slot].first_line, amount);
  end;
  for index: 0..FIFO-1 do
    shift_line(fifo[index].first_line, amount);
  end;
  if record_tail >= 4 & record_tail < 8 then
    shift_record(record_head);
    shift_record(record_committed);
    shift_record(record_tail);
    shift_record(record_credit);
    shift_record(load_next);
    shift_record(pass_done_end);
    shift_record(free_end);
    shift_record(drain_end);
    shift_record(batch_start);
    shift_record(batch_end);
    shift_record(scan_position);
    shift_record(scanned_end);
    for index: 0..FIFO-1 do
      shift_record(fifo[index].owner);
    end;
    old_slots := slots;
    for slot: slot_t do
      slots[slot] := old_slots[(slot + 4) % RECORD_SLOTS];
      shift_record(slots[slot].owner);
    end;
  end;
end;

startstate "reset"
begin
  for slot: slot_t do
    undefine slots[slot];
  end;
  record_head := 0;
  record_committed := 0;
  record_tail := 0;
  record_credit := 0;
  line_head := 0;
  committed_line := 0;
  line_tail := 0;
  undefine fifo;
  fifo_count := 0;
  load_next := 0;
  read_valid := false;
  read_count := 0;
  retire_waited := false;
  pass_done_valid := false;
  undefine pass_done_tile;
  pass_done_last := false;
  undefine pass_done_end;
  completed_valid := false;
  undefine completed_tile;
  undefine free_end;
  draining := false;
  undefine drain_end;
  batch_open := false;
  batch_start := 0;
  batch_end := 0;
  next_tile := 0;
  scan_valid := false;
  undefine scan_position;
  undefine scan_tile;
  scan_last := false;
  scanned_valid := false;
  undefine scanned_tile;
  scanned_last := false;
  undefine scanned_end;
end;

-- Inputs of one cycle:
--   offer    0 none, 1 a one-line record ending on tile 0, 2 a two-line
--            record ending on tile 1
--   commit   the oldest uncommitted record has every line in place
--   request  0 none, 1 tile 0, 2 tile 0 closing the batch, 3 tile 1 closing it
--   event    0 none, 1 the scanner's match queue is full, 2 the line
--            fetcher finishes the oldest scanned pass
-- A stall and a completion in one cycle are left out, because the tail
-- overtakes a stalled scan just the same when they come a cycle apart.
ruleset offer: 0..2; commit: boolean; request: 0..3; event: 0..2 do
  rule "cycle"
    (commit -> record_committed != record_head)
    & (request != 0 -> !scan_valid & !scanned_valid & !pass_done_valid
                       & (batch_open -> next_tile = 0 | request = 3)
                       & (request != 3 -> !batch_open | next_tile = 0))
    & (event = 1 -> scan_valid)
    & (event = 2 -> scanned_valid)
    & (offer != 0 -> distance(record_credit, record_head) < RECORD_SLOTS
                     & record_committed = record_head)
  ==>
  var
    stall: boolean;
    complete: boolean;
    free: boolean;
    next_tail: record_t;
    next_line_tail: line_t;
    scan_reads: boolean;
    scan_pair: 0..1;
    scan_step: 0..2;
    scan_end_now: boolean;
    retire_read: boolean;
    retire_step: 0..2;
    new_credit: record_t;
    pushed: 0..2;
    base: depth_t;
    old_fifo: array [0..FIFO-1] of entry_t;
    opens: boolean;
    start: record_t;
  begin
    stall := event = 1;
    complete := event = 2;

    -- Scanner reads this cycle: an aligned pair, one lane when the scan
    -- starts on an odd record or one record is left
    scan_reads := scan_valid & !stall & scan_position != batch_end;
    scan_step := 0;
    if scan_reads then
      scan_pair := pair_of(scan_position);
      if scan_position % 2 = 0 & distance(scan_position, batch_end) >= 2 then
        scan_step := 2;
      else
        scan_step := 1;
      end;
      for lane: 0..1 do
        if lane < scan_step then
          assert !isundefined(slots[slot_of(scan_position + lane)].owner)
                 & slots[slot_of(scan_position + lane)].owner = (scan_position + lane) % RECORDS
                 "pass reads a record slot that emit has reused";
          assert distance(batch_start, (scan_position + lane) % RECORDS) < distance(batch_start, batch_end)
                 "pass reads a record of another batch";
        end;
      end;
    end;

    -- Recycle loop: head compare, end compares, tail and line tail advance
    free := false;
    if fifo_count >= 1 & (fifo_count >= 2 | (record_tail + 1) % RECORDS = record_committed) then
      if draining then
        free := record_tail != drain_end;
      elsif completed_valid then
        free := record_tail != free_end & fifo[0].last_tile <= completed_tile;
      end;
    end;
    next_tail := record_tail;
    next_line_tail := line_tail;
    if free then
      assert fifo[0].owner = record_tail "retire FIFO head is not the tail record";
      next_tail := (record_tail + 1) % RECORDS;
      if fifo_count >= 2 then
        assert fifo[1].owner = next_tail "retire FIFO is out of order";
        next_line_tail := fifo[1].first_line;
      else
        next_line_tail := committed_line;
      end;
      assert next_line_tail = (slots[slot_of(record_tail)].first_line
                               + slots[slot_of(record_tail)].lines) % LINES
             "line tail skips lines";
    end;
    if free then
      -- Forget the data of the freed record, which no check reads again
      slots[slot_of(record_tail)].last_tile := 0;
      slots[slot_of(record_tail)].first_line := 0;
      slots[slot_of(record_tail)].lines := 1;
    end;

    -- Retire reads take the pair that the scanner leaves
    retire_read := false;
    retire_step := 0;
    if load_next != record_committed & fifo_count + read_count + 2 <= FIFO then
      assert !(retire_waited & scan_reads & scan_pair = pair_of(load_next))
             "retire reads wait two cycles running";
      retire_waited := scan_reads & scan_pair = pair_of(load_next);
    else
      retire_waited := false;
    end;
    if load_next != record_committed
       & fifo_count + read_count + 2 <= FIFO
       & !(scan_reads & scan_pair = pair_of(load_next)) then
      retire_read := true;
      if load_next % 2 = 0 & (load_next + 1) % RECORDS != record_committed then
        retire_step := 2;
      else
        retire_step := 1;
      end;
      for lane: 0..1 do
        if lane < retire_step then
          assert slots[slot_of(load_next + lane)].owner = (load_next + lane) % RECORDS
                 "retire read finds a reused slot";
        end;
      end;
    end;

    -- Retire FIFO: pop with the free, push the read data of the cycle before
    old_fifo := fifo;
    base := fifo_count;
    if free then
      base := fifo_count - 1;
      for index: 0..FIFO-2 do
        if index + 1 < fifo_count then
          fifo[index] := old_fifo[index + 1];
        else
          undefine fifo[index];
        end;
      end;
      undefine fifo[FIFO-1];
    end;
    pushed := 0;
    if read_valid then
      for lane: 0..1 do
        if lane < read_count then
          assert base + lane < FIFO "retire FIFO overflows";
          fifo[base + lane].owner := slots[slot_of(load_next + RECORDS - read_count + lane)].owner;
          fifo[base + lane].last_tile := slots[slot_of(load_next + RECORDS - read_count + lane)].last_tile;
          fifo[base + lane].first_line := slots[slot_of(load_next + RECORDS - read_count + lane)].first_line;
          pushed := pushed + 1;
        end;
      end;
    end;
    fifo_count := base + pushed;
    if retire_read then
      read_valid := true;
      read_count := retire_step;
      load_next := (load_next + retire_step) % RECORDS;
    else
      read_valid := false;
          read_count := 0;
    end;

    -- Slot credit from the tail and scan position of the cycle before
    new_credit := record_tail;
    if scan_valid then
      if distance(record_credit, scan_position) < distance(record_credit, record_tail) then
        new_credit := scan_position;
      end;
    end;

    -- Pass completion, registered and applied a cycle later
    if pass_done_valid then
      if pass_done_last then
        draining := true;
        drain_end := pass_done_end;
        completed_valid := false;
        undefine completed_tile;
        undefine free_end;
      else
        completed_valid := true;
        completed_tile := pass_done_tile;
        free_end := pass_done_end;
      end;
    end;
    if draining & next_tail = drain_end then
      draining := false;
      undefine drain_end;
    end;
    if complete then
      pass_done_valid := true;
      pass_done_tile := scanned_tile;
      pass_done_last := scanned_last;
      pass_done_end := scanned_end;
      scanned_valid := false;
      undefine scanned_tile;
      scanned_last := false;
      undefine scanned_end;
    else
      pass_done_valid := false;
      undefine pass_done_tile;
      pass_done_last := false;
      undefine pass_done_end;
    end;

    -- Scanner: advance, finish, or start a request at the registered tail
    if scan_reads then
      scan_position := (scan_position + scan_step) % RECORDS;
    end;
    scan_end_now := scan_valid & !stall & (scan_position = batch_end);
    if scan_end_now then
      scanned_valid := true;
      scanned_tile := scan_tile;
      scanned_last := scan_last;
      scanned_end := batch_end;
      scan_valid := false;
      undefine scan_position;
      undefine scan_tile;
      scan_last := false;
      if scanned_last then
        batch_open := false;
        next_tile := 0;
      end;
    end;
    if request != 0 then
      opens := !batch_open;
      if opens then
        batch_open := true;
        batch_start := batch_end;
        batch_end := record_committed;
      end;
      -- Start at the tail once it is inside the batch
      if distance(record_tail, batch_end) <= distance(batch_start, batch_end) then
        start := record_tail;
      else
        start := batch_start;
      end;
      scan_valid := true;
      scan_position := start;
      scan_tile := (request - 1) / 2;
      scan_last := request >= 2;
      next_tile := (request - 1) / 2 + 1;
    end;

    -- Commit and record write at the head
    if commit then
      committed_line := (slots[slot_of(record_committed)].first_line
                         + slots[slot_of(record_committed)].lines) % LINES;
      record_committed := (record_committed + 1) % RECORDS;
    end;
    if offer != 0 then
      slots[slot_of(record_head)].owner := record_head;
      slots[slot_of(record_head)].last_tile := offer - 1;
      slots[slot_of(record_head)].first_line := line_head;
      slots[slot_of(record_head)].lines := offer;
      line_head := (line_head + offer) % LINES;
      record_head := (record_head + 1) % RECORDS;
    end;

    record_tail := next_tail;
    line_tail := next_line_tail;
    record_credit := new_credit;
    rebase();
  end;
end;

invariant "credit never passes the tail"
  distance(record_credit, record_tail) <= distance(record_credit, record_head);

invariant "tail never passes the commit point"
  distance(record_tail, record_committed) <= distance(record_tail, record_head);

invariant "retire loads stay between the tail and the commit point"
  distance(record_tail, load_next) <= distance(record_tail, record_committed)
  & distance(record_tail, load_next) = fifo_count + read_count;

invariant "record slots within the store"
  distance(record_credit, record_head) <= RECORD_SLOTS;
