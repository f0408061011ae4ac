-- SIZES
const
  SLICE_COUNT: 2;     -- 6 to 8
  ADDR_COUNT: 1;      -- lines of the one mapping block (32)
  BLOCK_COUNT: 2;     -- data block names per owner, reused once nothing names them
  EPOCH_GATE: true;   -- a write-back only of a slot whose cleared bit is set
  READOUT_HOLD: true; -- an update waits while its slot is read out
  LATE_CLOSE: true;   -- epoch_late closes the flagged open blocks

type
  Slice: scalarset(SLICE_COUNT);
  Addr: 0..ADDR_COUNT-1;
  BlockName: 0..BLOCK_COUNT-1;
  Epoch: 0..3;

  -- FREE names no block. A QUEUED block waits in the sequencer. Media takes
  -- it and the acknowledge follows in one step, which only delays the point
  -- from which the model counts it as held.
  BlockState: enum {FREE, OPEN, QUEUED, ACKED};

  DataBlock: record
    state: BlockState;
    old: boolean;
  end;

  Mapping: record
    stored: boolean;
    owner: Slice;
    block: BlockName;
  end;

  Update: record
    valid: boolean;
    addr: Addr;
    entry: Mapping;
  end;

  WriteBack: enum {WB_IDLE, WB_READING, WB_QUEUED};

  Slot: record
    entry: array [Addr] of Mapping;
    dirty: boolean;
    epoch: Epoch;                    -- R
    cleared: boolean;
    wb: WriteBack;
    next_read: Addr;
    snapshot: array [Addr] of Mapping;
  end;

var
  -- top
  started: Epoch;                    -- E
  completed: Epoch;                  -- C
  late: boolean;
  seen_cleared: array [Slice] of Epoch;

  -- the broadcast as every slice sees it, in the same cycle
  slice_started: Epoch;
  slice_completed: Epoch;
  slice_late: boolean;

  -- slices
  blocks: array [Slice] of array [BlockName] of DataBlock;
  home: Slice;
  update: Update;
  slot: Slot;

  -- media
  media: array [Addr] of Mapping;

  draining: boolean;                 -- host has stopped issuing

-- HELPERS
function next_epoch(e: Epoch): Epoch;
begin
  return (e + 1) % 4;
end;

function names(m: Mapping; s: Slice; b: BlockName): boolean;
begin
  return !isundefined(m.stored) & m.stored & m.owner = s & m.block = b;
end;

function durable(m: Mapping): boolean;
begin
  return !m.stored | blocks[m.owner][m.block].state = ACKED;
end;

function named(s: Slice; b: BlockName): boolean;
begin
  return (update.valid & names(update.entry, s, b))
         | exists a: Addr do
             names(slot.entry[a], s, b) | names(slot.snapshot[a], s, b) | names(media[a], s, b)
           endexists;
end;

function any_old(s: Slice): boolean;
begin
  return exists b: BlockName do blocks[s][b].old endexists;
end;

function has_open(s: Slice): boolean;
begin
  return exists b: BlockName do blocks[s][b].state = OPEN endexists;
end;

function broadcast_current(): boolean;
begin
  return slice_started = started & slice_completed = completed & slice_late = late;
end;

function want(s: Slice): boolean;
begin
  return s = home & slot.dirty & !slot.cleared;
end;

-- START
ruleset h: Slice do
  startstate "reset"
  begin
    started := 0;
    completed := 0;
    late := false;
    slice_started := 0;
    slice_completed := 0;
    slice_late := false;
    home := h;
    for s: Slice do
      seen_cleared[s] := 0;
      for b: BlockName do
        blocks[s][b].state := FREE;
        blocks[s][b].old := false;
      endfor;
    endfor;
    undefine update;
    update.valid := false;
    undefine slot;
    for a: Addr do
      slot.entry[a].stored := false;
      media[a].stored := false;
    endfor;
    slot.dirty := false;
    slot.epoch := 0;
    slot.cleared := true;
    slot.wb := WB_IDLE;
    draining := false;
  end;
end;

-- Once the host stops, every update must still reach media. The idle rule
-- keeps the finished states from being reported as a deadlock.
rule "host stops"
  !draining
==>
begin
  draining := true;
end;

rule "idle"
  draining & !update.valid & !slot.dirty & slot.wb = WB_IDLE
==>
begin
end;

-- TOP
-- The top changes E, C and epoch_late only once the last change has reached
-- the slices. The real pipeline carries changes a cycle apart in order, and
-- the slices' rules may fire in any order between them here.
rule "epoch starts"
  broadcast_current() & completed = started & exists s: Slice do want(s) endexists
==>
begin
  started := next_epoch(started);
end;

rule "epoch completes"
  broadcast_current() & completed != started & forall s: Slice do seen_cleared[s] = started endforall
==>
begin
  completed := started;
  late := false;
end;

-- The 1,024-cycle timer may run out at any time. Before the host stops, the
-- owners may close any block anyway, so the timer is left to the end.
rule "epoch late"
  draining & broadcast_current() & completed != started & !late
==>
begin
  late := true;
end;

-- Every slice takes the change in the same cycle. The owners mark what exists
-- at the start of an epoch, and the home sets the cleared bit in the first
-- cycle in which C equals R.
rule "broadcast"
  !broadcast_current()
==>
begin
  if slice_started != started then
    for s: Slice do
      for b: BlockName do
        if blocks[s][b].state = OPEN | blocks[s][b].state = QUEUED then
          blocks[s][b].old := true;
        endif;
      endfor;
    endfor;
  endif;
  slice_started := started;
  slice_completed := completed;
  slice_late := late;
  if slot.dirty & !slot.cleared & slot.epoch = slice_completed then
    slot.cleared := true;
  endif;
end;

ruleset s: Slice do

  -- REPORTS
  rule "report cleared"
    !any_old(s) & seen_cleared[s] != slice_started
  ==>
  begin
    seen_cleared[s] := slice_started;
  end;

  -- OWNER
  ruleset b: BlockName do
    rule "open block"
      !draining & blocks[s][b].state = FREE & !has_open(s)
    ==>
    begin
      blocks[s][b].state := OPEN;
      blocks[s][b].old := false;
    end;

    -- A line is placed in the open block, or is a duplicate of a line in any
    -- block that still exists
    ruleset a: Addr do
      rule "owner update"
        !draining & blocks[s][b].state != FREE & !update.valid
      ==>
      begin
        cover "update names an open block" blocks[s][b].state = OPEN;
        cover "update names a block in the sequencer" blocks[s][b].state = QUEUED;
        update.valid := true;
        update.addr := a;
        update.entry.stored := true;
        update.entry.owner := s;
        update.entry.block := b;
      end;
    end;

    -- A line that does not fit or a FLUSH closes the block, and once the host
    -- has stopped only epoch_late does. A late write-out leaves the design's
    -- block open. Here the later lines go to another name, which is the same
    -- to every mapping, because bytes once written out never change.
    rule "close block"
      blocks[s][b].state = OPEN
      & (!draining | LATE_CLOSE & slice_late & blocks[s][b].old)
    ==>
    begin
      cover "late close" draining;
      blocks[s][b].state := QUEUED;
    end;

    rule "block acked"
      blocks[s][b].state = QUEUED
    ==>
    begin
      blocks[s][b].state := ACKED;
      blocks[s][b].old := false;
    end;

    -- Blocks are never reused. The model recycles a name that nothing refers to.
    rule "forget block"
      blocks[s][b].state = ACKED & !named(s, b)
    ==>
    begin
      blocks[s][b].state := FREE;
    end;
  end;

end;

-- HOME
rule "home update"
  update.valid & !(READOUT_HOLD & slot.wb = WB_READING)
==>
begin
  assert slot.epoch != slice_completed | !slot.dirty | slot.cleared "cleared bit missed its epoch";
  cover "update during a write-back" slot.wb != WB_IDLE;
  slot.entry[update.addr] := update.entry;
  slot.dirty := true;
  slot.epoch := next_epoch(slice_started);
  slot.cleared := false;
  assert slot.epoch != slice_completed "R equals C at the update";
  undefine update;
  update.valid := false;
end;

-- Eviction, FLUSH and DROP all choose the slot this way. The dirty bit is
-- cleared when the read-out starts.
rule "choose write-back"
  slot.dirty & (!EPOCH_GATE | slot.cleared) & slot.wb = WB_IDLE
==>
begin
  cover "write-back after a late close" draining;
  slot.dirty := false;
  slot.wb := WB_READING;
  slot.next_read := 0;
end;

rule "read out entry"
  slot.wb = WB_READING
==>
begin
  slot.snapshot[slot.next_read] := slot.entry[slot.next_read];
  if slot.next_read = ADDR_COUNT - 1 then
    slot.wb := WB_QUEUED;
  else
    slot.next_read := slot.next_read + 1;
  endif;
end;

rule "media takes write-back"
  slot.wb = WB_QUEUED
==>
begin
  for a: Addr do
    media[a] := slot.snapshot[a];
  endfor;
  undefine slot.snapshot;
  undefine slot.next_read;
  slot.wb := WB_IDLE;
end;

-- PROPERTIES
-- A core reset loses every block that media has not taken, so media must
-- name only blocks that it holds at every point.
invariant "media names only data that media holds"
  forall a: Addr do durable(media[a]) endforall;

invariant "C trails E by at most one"
  completed = started | next_epoch(completed) = started;

liveness "every update reaches media"
  !update.valid & !slot.dirty & slot.wb = WB_IDLE;
