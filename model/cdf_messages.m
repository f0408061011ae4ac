-- SIZES
const
  SLICE_COUNT: 2;
  ADDR_COUNT: 2;      -- two lines of one mapping block
  TABLE_SIZE: 2;      -- top in-flight table (32)
  QUEUE_DEPTH: 2;     -- slice input queue (4)
  CLASS_DEPTH: 1;     -- message queue per class and destination (2)
  WAIT_DEPTH: 1;      -- READs waiting for a fill (4)
  MEDIA_DEPTH: 1;     -- media request and response FIFOs
  REF_MAX: 7;

type
  Slice: scalarset(SLICE_COUNT);
  Addr: scalarset(ADDR_COUNT);
  Rid: scalarset(TABLE_SIZE);
  Refs: 0..REF_MAX;

  -- Every slice owns exactly one data value, so a value is named by its
  -- owner. Current marks the location that the owner's table entry holds.
  Mapping: record
    stored: boolean;
    owner: Slice;
    current: boolean;
  end;
  Block: array [Addr] of Mapping;

  -- TOP
  HostOp: enum {OP_WRITE, OP_READ, OP_FLUSH, OP_REMAP};

  TableEntry: record
    busy: boolean;
    op: HostOp;
    addr: Addr;
    value: Slice;                     -- WRITE data
    expect: Mapping;                  -- READ result
    remaining: 0..SLICE_COUNT;        -- FLUSH and DROP returns still owed
    new_home: Slice;                  -- HOME_MAP value
  end;

  OrderList: record
    count: 0..TABLE_SIZE;
    rid: array [0..TABLE_SIZE-1] of Rid;
  end;

  -- SLICE INPUT QUEUE
  SliceOp: enum {REQ_WRITE, REQ_READ, REQ_FLUSH, REQ_DROP};

  Request: record
    op: SliceOp;
    rid: Rid;
    addr: Addr;
    home: Slice;
  end;

  InputQueue: record
    count: 0..QUEUE_DEPTH;
    item: array [0..QUEUE_DEPTH-1] of Request;
  end;

  -- MESSAGE CLASSES
  Update: record
    rid: Rid;
    addr: Addr;
    entry: Mapping;
  end;

  UpdateQueue: record
    count: 0..CLASS_DEPTH;
    item: array [0..CLASS_DEPTH-1] of Update;
  end;

  ReleaseQueue: record
    count: 0..CLASS_DEPTH;
    current: array [0..CLASS_DEPTH-1] of boolean;
  end;

  -- HOME
  Slot: record
    valid: boolean;
    filled: boolean;
    dirty: boolean;
    wb_pending: boolean;
    written: array [Addr] of boolean;
    entry: Block;
    stash: Block;                     -- fill values still owed a REL
  end;

  WaitingRead: record
    rid: Rid;
    addr: Addr;
  end;

  WaitList: record
    count: 0..WAIT_DEPTH;
    item: array [0..WAIT_DEPTH-1] of WaitingRead;
  end;

  HomeControl: record
    flushing: boolean;
    flush_need: boolean;
    flush_rid: Rid;
    dropping: boolean;
    drop_rid: Rid;
  end;

  -- OWNER
  FingerprintEntry: record
    valid: boolean;
    refs: Refs;
  end;

  -- MEDIA
  MediaKind: enum {MEDIA_FILL, MEDIA_WB, MEDIA_ACK, MEDIA_DATA};

  SequencerEntry: record
    busy: boolean;
    kind: MediaKind;
    sent: boolean;
    data: Block;                      -- write-back snapshot
  end;

  MediaItem: record
    slice: Slice;
    kind: MediaKind;
    data: Block;
  end;

  MediaFifo: record
    count: 0..MEDIA_DEPTH;
    item: array [0..MEDIA_DEPTH-1] of MediaItem;
  end;

var
  barrier: boolean;                   -- HOME_MAP write holds T2
  table: array [Rid] of TableEntry;
  order: array [Addr] of OrderList;
  home_map: Slice;

  input: array [Slice] of InputQueue;
  updates: array [Slice] of UpdateQueue;     -- indexed by destination
  releases: array [Slice] of ReleaseQueue;
  forwards: array [Slice] of UpdateQueue;

  slot: array [Slice] of Slot;
  waiting: array [Slice] of WaitList;
  control: array [Slice] of HomeControl;
  fingerprint: array [Slice] of FingerprintEntry;
  sequencer: array [Slice] of SequencerEntry;

  media: Block;
  media_requests: MediaFifo;
  media_responses: MediaFifo;

  -- checker state
  last: array [Addr] of Mapping;
  flush_quiet: boolean;               -- no write completed since the FLUSH issued
  copy_made: boolean;                 -- confirm failure budget used
  draining: boolean;                  -- host has stopped issuing

-- HELPERS
function same_value(x: Mapping; y: Mapping): boolean;
begin
  return x.stored = y.stored & (!x.stored | x.owner = y.owner);
end;

function counts_at(stored: boolean; owner: Slice; current: boolean; target: Slice): boolean;
begin
  return stored & owner = target & current;
end;

-- Mappings that hold a count on the location in the owner's table: applied
-- or pending updates, the media copy while no home has filled over it, fill
-- values owed a REL, and RELs in flight.
function holders(target: Slice): 0..16;
var count: 0..16; shadowed: boolean;
begin
  count := 0;
  shadowed := false;
  for s: Slice do
    for i: 0..CLASS_DEPTH-1 do
      if i < updates[s].count then
        alias e: updates[s].item[i].entry do
          if counts_at(e.stored, e.owner, e.current, target) then count := count + 1; endif;
        endalias;
      endif;
    endfor;
    if slot[s].valid then
      shadowed := shadowed | slot[s].filled;
      for a: Addr do
        if slot[s].filled | slot[s].written[a] then
          alias e: slot[s].entry[a] do
            if counts_at(e.stored, e.owner, e.current, target) then count := count + 1; endif;
          endalias;
        endif;
        if !isundefined(slot[s].stash[a].stored) then
          alias e: slot[s].stash[a] do
            if counts_at(e.stored, e.owner, e.current, target) then count := count + 1; endif;
          endalias;
        endif;
      endfor;
    endif;
  endfor;
  for i: 0..CLASS_DEPTH-1 do
    if i < releases[target].count & releases[target].current[i] then count := count + 1; endif;
  endfor;
  if !shadowed then
    for a: Addr do
      alias e: media[a] do
        if counts_at(e.stored, e.owner, e.current, target) then count := count + 1; endif;
      endalias;
    endfor;
  endif;
  return count;
end;

function table_empty(): boolean;
begin
  return forall r: Rid do !table[r].busy endforall;
end;

function write_outstanding(addr: Addr): boolean;
begin
  return exists r: Rid do table[r].busy & table[r].op = OP_WRITE & table[r].addr = addr endexists;
end;

function read_outstanding(addr: Addr): boolean;
begin
  return exists r: Rid do table[r].busy & table[r].op = OP_READ & table[r].addr = addr endexists;
end;

function input_free(s: Slice): boolean;
begin
  return input[s].count < QUEUE_DEPTH;
end;

function all_inputs_free(): boolean;
begin
  return forall s: Slice do input[s].count < QUEUE_DEPTH endforall;
end;

-- QUEUES
procedure push_input(s: Slice; request: Request);
begin
  input[s].item[input[s].count] := request;
  input[s].count := input[s].count + 1;
end;

procedure pop_input(s: Slice);
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < QUEUE_DEPTH then
      input[s].item[i] := input[s].item[i + 1];
    endif;
  endfor;
  undefine input[s].item[QUEUE_DEPTH - 1];
  input[s].count := input[s].count - 1;
end;

procedure push_message(var q: UpdateQueue; rid: Rid; addr: Addr; entry: Mapping);
begin
  q.item[q.count].rid := rid;
  q.item[q.count].addr := addr;
  q.item[q.count].entry := entry;
  q.count := q.count + 1;
end;

procedure pop_message(var q: UpdateQueue);
begin
  for i: 0..CLASS_DEPTH-1 do
    if i + 1 < CLASS_DEPTH then
      q.item[i] := q.item[i + 1];
    endif;
  endfor;
  undefine q.item[CLASS_DEPTH - 1];
  q.count := q.count - 1;
end;

procedure push_release(owner: Slice; current: boolean);
begin
  releases[owner].current[releases[owner].count] := current;
  releases[owner].count := releases[owner].count + 1;
end;

procedure pop_release(s: Slice);
begin
  for i: 0..CLASS_DEPTH-1 do
    if i + 1 < CLASS_DEPTH then
      if isundefined(releases[s].current[i + 1]) then
        undefine releases[s].current[i];
      else
        releases[s].current[i] := releases[s].current[i + 1];
      endif;
    endif;
  endfor;
  undefine releases[s].current[CLASS_DEPTH - 1];
  releases[s].count := releases[s].count - 1;
end;

procedure pop_wait(s: Slice);
begin
  for i: 0..WAIT_DEPTH-1 do
    if i + 1 < WAIT_DEPTH then
      waiting[s].item[i] := waiting[s].item[i + 1];
    endif;
  endfor;
  undefine waiting[s].item[WAIT_DEPTH - 1];
  waiting[s].count := waiting[s].count - 1;
end;

procedure push_media(var fifo: MediaFifo; s: Slice; kind: MediaKind; data: Block);
begin
  fifo.item[fifo.count].slice := s;
  fifo.item[fifo.count].kind := kind;
  fifo.item[fifo.count].data := data;
  fifo.count := fifo.count + 1;
end;

procedure pop_media(var fifo: MediaFifo);
begin
  for i: 0..MEDIA_DEPTH-1 do
    if i + 1 < MEDIA_DEPTH then
      fifo.item[i] := fifo.item[i + 1];
    endif;
  endfor;
  undefine fifo.item[MEDIA_DEPTH - 1];
  fifo.count := fifo.count - 1;
end;

procedure push_order(addr: Addr; rid: Rid);
begin
  order[addr].rid[order[addr].count] := rid;
  order[addr].count := order[addr].count + 1;
end;

-- An operation takes effect at the home in host order for its address.
procedure take_effect(rid: Rid; addr: Addr);
begin
  assert order[addr].count > 0 & order[addr].rid[0] = rid "operations on one entry out of host order";
  for i: 0..TABLE_SIZE-1 do
    if i + 1 < TABLE_SIZE then
      if isundefined(order[addr].rid[i + 1]) then
        undefine order[addr].rid[i];
      else
        order[addr].rid[i] := order[addr].rid[i + 1];
      endif;
    endif;
  endfor;
  undefine order[addr].rid[TABLE_SIZE - 1];
  order[addr].count := order[addr].count - 1;
end;

-- HOME SLOT
procedure clear_slot(s: Slice);
begin
  undefine slot[s];
  slot[s].valid := false;
end;

-- Allocation on a miss starts the fill at once.
procedure allocate_slot(s: Slice);
begin
  assert !sequencer[s].busy "fill with the sequencer busy";
  slot[s].valid := true;
  slot[s].filled := false;
  slot[s].dirty := false;
  slot[s].wb_pending := false;
  for a: Addr do
    slot[s].written[a] := false;
  endfor;
  sequencer[s].busy := true;
  sequencer[s].kind := MEDIA_FILL;
  sequencer[s].sent := false;
end;

-- RETURNS TO THE TOP
procedure free_entry(rid: Rid);
begin
  undefine table[rid];
  table[rid].busy := false;
end;

procedure return_write(rid: Rid);
begin
  assert table[rid].busy & table[rid].op = OP_WRITE "unexpected write completion";
  last[table[rid].addr].stored := true;
  last[table[rid].addr].owner := table[rid].value;
  cover "write completes during a flush" exists r: Rid do table[r].busy & table[r].op = OP_FLUSH endexists;
  flush_quiet := false;
  free_entry(rid);
end;

procedure return_read(rid: Rid; value: Mapping);
begin
  assert table[rid].busy & table[rid].op = OP_READ "unexpected read return";
  assert same_value(value, table[rid].expect) "read returned a value other than the last completed write";
  free_entry(rid);
end;

procedure return_flush(rid: Rid);
begin
  assert table[rid].busy & table[rid].op = OP_FLUSH & table[rid].remaining > 0 "unexpected flush return";
  table[rid].remaining := table[rid].remaining - 1;
  if table[rid].remaining = 0 then
    for a: Addr do
      assert !flush_quiet | same_value(media[a], last[a]) "flush completed before media held its writes";
    endfor;
    flush_quiet := false;
    free_entry(rid);
  endif;
end;

procedure return_drop(rid: Rid);
begin
  assert table[rid].busy & table[rid].op = OP_REMAP & table[rid].remaining > 0 "unexpected drop return";
  table[rid].remaining := table[rid].remaining - 1;
  if table[rid].remaining = 0 then
    for s: Slice do
      assert !slot[s].valid & !sequencer[s].busy "remap with a slot or media request left";
    endfor;
    for a: Addr do
      assert same_value(media[a], last[a]) "remap before media held every completed write";
    endfor;
    home_map := table[rid].new_home;
    free_entry(rid);
    barrier := false;
  endif;
end;

-- READ SERVICE
function can_serve(s: Slice; addr: Addr): boolean;
begin
  return !slot[s].entry[addr].stored | forwards[slot[s].entry[addr].owner].count < CLASS_DEPTH;
end;

procedure serve_read(s: Slice; rid: Rid; addr: Addr);
begin
  take_effect(rid, addr);
  alias e: slot[s].entry[addr] do
    if e.stored then
      push_message(forwards[e.owner], rid, addr, e);
    else
      return_read(rid, e);
    endif;
  endalias;
end;

-- START
ruleset h: Slice do
  startstate "reset"
  begin
    barrier := false;
    for r: Rid do
      free_entry(r);
    endfor;
    for a: Addr do
      order[a].count := 0;
      undefine order[a].rid;
      undefine media[a];
      media[a].stored := false;
      undefine last[a];
      last[a].stored := false;
    endfor;
    home_map := h;
    for s: Slice do
      input[s].count := 0;
      undefine input[s].item;
      updates[s].count := 0;
      undefine updates[s].item;
      releases[s].count := 0;
      undefine releases[s].current;
      forwards[s].count := 0;
      undefine forwards[s].item;
      clear_slot(s);
      waiting[s].count := 0;
      undefine waiting[s].item;
      undefine control[s];
      control[s].flushing := false;
      control[s].flush_need := false;
      control[s].dropping := false;
      undefine fingerprint[s];
      fingerprint[s].valid := false;
      undefine sequencer[s];
      sequencer[s].busy := false;
    endfor;
    media_requests.count := 0;
    undefine media_requests.item;
    media_responses.count := 0;
    undefine media_responses.item;
    flush_quiet := false;
    copy_made := false;
    draining := false;
  end;
end;

-- HOST AND T2 ISSUE
-- Once the host stops, and media resets with it, every request must still
-- complete. A state where one cannot is reported as a deadlock, and the idle
-- rule keeps the finished states from being reported.
rule "host stops"
  !draining
==>
begin
  draining := true;
end;

rule "idle"
  draining & !barrier & table_empty()
==>
begin
end;

-- The host picks any request that T2 can issue, which covers every order in
-- which a stalled T2 would have let them through. A WRITE also waits for an
-- outstanding READ of its line, because the READ can sit in the home's input
-- queue while the WRITE's UPD overtakes it on the links.
ruleset r: Rid; a: Addr; v: Slice do
  rule "issue write"
    !draining & !barrier & !table[r].busy
    & !write_outstanding(a) & !read_outstanding(a) & input_free(v)
  ==>
  var request: Request;
  begin
    table[r].busy := true;
    table[r].op := OP_WRITE;
    table[r].addr := a;
    table[r].value := v;
    push_order(a, r);

    request.op := REQ_WRITE;
    request.rid := r;
    request.addr := a;
    request.home := home_map;
    push_input(v, request);
  end;
end;

ruleset r: Rid; a: Addr do
  rule "issue read"
    !draining & !barrier & !table[r].busy & !write_outstanding(a) & input_free(home_map)
  ==>
  var request: Request;
  begin
    table[r].busy := true;
    table[r].op := OP_READ;
    table[r].addr := a;
    table[r].expect := last[a];
    push_order(a, r);

    request.op := REQ_READ;
    request.rid := r;
    request.addr := a;
    push_input(home_map, request);
  end;
end;

ruleset r: Rid do
  rule "issue flush"
    !draining & !barrier & table_empty() & all_inputs_free()
  ==>
  var request: Request;
  begin
    table[r].busy := true;
    table[r].op := OP_FLUSH;
    table[r].remaining := SLICE_COUNT;

    request.op := REQ_FLUSH;
    request.rid := r;
    for s: Slice do
      push_input(s, request);
    endfor;
    flush_quiet := true;
  end;
end;

-- The barrier holds T2 until every slice has dropped, so nothing behind it
-- is routed with the old map.
ruleset r: Rid; h: Slice do
  rule "issue home map write"
    !draining & !barrier & h != home_map & table_empty() & all_inputs_free()
  ==>
  var request: Request;
  begin
    table[r].busy := true;
    table[r].op := OP_REMAP;
    table[r].remaining := SLICE_COUNT;
    table[r].new_home := h;

    request.op := REQ_DROP;
    request.rid := r;
    for s: Slice do
      push_input(s, request);
    endfor;
    barrier := true;
  end;
end;

ruleset s: Slice do

  -- OWNER WRITE
  rule "owner write miss"
    input[s].count > 0 & input[s].item[0].op = REQ_WRITE & !fingerprint[s].valid
    & updates[input[s].item[0].home].count < CLASS_DEPTH
  ==>
  var entry: Mapping;
  begin
    entry.stored := true;
    entry.owner := s;
    entry.current := true;
    fingerprint[s].valid := true;
    fingerprint[s].refs := 1;
    alias request: input[s].item[0] do
      push_message(updates[request.home], request.rid, request.addr, entry);
    endalias;
    pop_input(s);
  end;

  rule "owner write confirmed hit"
    input[s].count > 0 & input[s].item[0].op = REQ_WRITE & fingerprint[s].valid
    & updates[input[s].item[0].home].count < CLASS_DEPTH
  ==>
  var entry: Mapping;
  begin
    assert fingerprint[s].refs < REF_MAX "reference count overflow";
    fingerprint[s].refs := fingerprint[s].refs + 1;
    entry.stored := true;
    entry.owner := s;
    entry.current := true;
    alias request: input[s].item[0] do
      push_message(updates[request.home], request.rid, request.addr, entry);
    endalias;
    pop_input(s);
  end;

  -- A byte mismatch or a saturated count stores a second copy and leaves
  -- the table entry as it was. Locations are never reused, so a copy never
  -- matches a later entry either. One failure per run keeps the state small.
  rule "owner write confirm fails"
    input[s].count > 0 & input[s].item[0].op = REQ_WRITE & fingerprint[s].valid
    & updates[input[s].item[0].home].count < CLASS_DEPTH & !copy_made
  ==>
  var entry: Mapping;
  begin
    copy_made := true;
    entry.stored := true;
    entry.owner := s;
    entry.current := false;
    alias request: input[s].item[0] do
      push_message(updates[request.home], request.rid, request.addr, entry);
    endalias;
    pop_input(s);
  end;

  -- HOME READ INTAKE
  rule "home read"
    input[s].count > 0 & input[s].item[0].op = REQ_READ
    & (slot[s].valid | !sequencer[s].busy)
    & (slot[s].valid & waiting[s].count = 0 & (slot[s].filled | slot[s].written[input[s].item[0].addr])
       ? can_serve(s, input[s].item[0].addr)
       : waiting[s].count < WAIT_DEPTH)
  ==>
  var rid: Rid; addr: Addr;
  begin
    assert s = home_map "READ at a slice that is not its home";
    assert !control[s].dropping "READ during a drop";
    rid := input[s].item[0].rid;
    addr := input[s].item[0].addr;
    pop_input(s);
    if !slot[s].valid then
      allocate_slot(s);
    endif;
    if waiting[s].count = 0 & (slot[s].filled | slot[s].written[addr]) then
      serve_read(s, rid, addr);
    else
      cover "read waits for a fill" true;
      waiting[s].item[waiting[s].count].rid := rid;
      waiting[s].item[waiting[s].count].addr := addr;
      waiting[s].count := waiting[s].count + 1;
    endif;
  end;

  rule "home read after fill"
    waiting[s].count > 0
    & (slot[s].filled | slot[s].written[waiting[s].item[0].addr])
    & can_serve(s, waiting[s].item[0].addr)
  ==>
  begin
    serve_read(s, waiting[s].item[0].rid, waiting[s].item[0].addr);
    pop_wait(s);
  end;

  -- FLUSH AND DROP INTAKE
  rule "slice flush"
    input[s].count > 0 & input[s].item[0].op = REQ_FLUSH
  ==>
  begin
    assert !control[s].flushing & !control[s].dropping "FLUSH while a flush or drop runs";
    control[s].flushing := true;
    control[s].flush_rid := input[s].item[0].rid;
    control[s].flush_need := slot[s].valid & slot[s].dirty;
    pop_input(s);
  end;

  rule "slice drop"
    input[s].count > 0 & input[s].item[0].op = REQ_DROP
  ==>
  begin
    assert !control[s].flushing & !control[s].dropping "DROP while a flush or drop runs";
    cover "drop of a dirty slot" slot[s].valid & slot[s].dirty;
    control[s].dropping := true;
    control[s].drop_rid := input[s].item[0].rid;
    pop_input(s);
  end;

  -- HOME UPDATE
  -- The old entry is known once the slot is filled or the entry written.
  -- Otherwise its REL is sent when the fill arrives. The T2 hold of a WRITE
  -- behind a READ of its line means no UPD can find that READ still waiting.
  rule "home update"
    updates[s].count > 0
    & (slot[s].valid | !sequencer[s].busy)
    & (slot[s].valid & (slot[s].filled | slot[s].written[updates[s].item[0].addr])
       & slot[s].entry[updates[s].item[0].addr].stored
       -> releases[slot[s].entry[updates[s].item[0].addr].owner].count < CLASS_DEPTH)
  ==>
  begin
    alias update: updates[s].item[0] do
      assert s = home_map "UPD at a slice that is not its home";
      assert !(exists i: 0..WAIT_DEPTH-1 do i < waiting[s].count & waiting[s].item[i].addr = update.addr endexists)
        "UPD meets a READ of its entry waiting for a fill";
      assert !control[s].dropping "UPD during a drop";
      if !slot[s].valid then
        allocate_slot(s);
      endif;
      cover "update ahead of its fill" !slot[s].filled;
      cover "update during a write-back" slot[s].wb_pending;
      alias old: slot[s].entry[update.addr] do
        if (slot[s].filled | slot[s].written[update.addr]) & old.stored then
          push_release(old.owner, old.current);
        endif;
      endalias;
      slot[s].entry[update.addr] := update.entry;
      slot[s].written[update.addr] := true;
      slot[s].dirty := true;
      take_effect(update.rid, update.addr);
      return_write(update.rid);
    endalias;
    pop_message(updates[s]);
  end;

  -- FILL
  rule "home fill arrives"
    media_responses.count > 0 & media_responses.item[0].slice = s & media_responses.item[0].kind = MEDIA_DATA
  ==>
  begin
    assert sequencer[s].busy & sequencer[s].kind = MEDIA_FILL & sequencer[s].sent "fill data without a fill";
    assert slot[s].valid & !slot[s].filled "fill data for no slot";
    for a: Addr do
      if !slot[s].written[a] then
        slot[s].entry[a] := media_responses.item[0].data[a];
      elsif media_responses.item[0].data[a].stored then
        slot[s].stash[a] := media_responses.item[0].data[a];
      endif;
    endfor;
    slot[s].filled := true;
    undefine sequencer[s];
    sequencer[s].busy := false;
    pop_media(media_responses);
  end;

  ruleset a: Addr do
    rule "home release of fill value"
      slot[s].valid & !isundefined(slot[s].stash[a].stored)
      & releases[slot[s].stash[a].owner].count < CLASS_DEPTH
    ==>
    begin
      cover "fill value released" true;
      push_release(slot[s].stash[a].owner, slot[s].stash[a].current);
      undefine slot[s].stash[a];
    end;
  end;

  -- WRITE-BACK
  -- Dirty is cleared when the snapshot is taken, so an UPD that lands
  -- before the ack marks the slot dirty again.
  rule "home write-back"
    slot[s].valid & slot[s].filled & slot[s].dirty & !slot[s].wb_pending
    & (control[s].flush_need | control[s].dropping) & !sequencer[s].busy
  ==>
  begin
    sequencer[s].busy := true;
    sequencer[s].kind := MEDIA_WB;
    sequencer[s].sent := false;
    sequencer[s].data := slot[s].entry;
    slot[s].wb_pending := true;
    slot[s].dirty := false;
  end;

  rule "home write acked"
    media_responses.count > 0 & media_responses.item[0].slice = s & media_responses.item[0].kind = MEDIA_ACK
  ==>
  begin
    assert sequencer[s].busy & sequencer[s].kind = MEDIA_WB & sequencer[s].sent "ack without a write";
    assert slot[s].valid & slot[s].wb_pending "ack for no slot";
    slot[s].wb_pending := false;
    control[s].flush_need := false;
    undefine sequencer[s];
    sequencer[s].busy := false;
    pop_media(media_responses);
  end;

  rule "home flush done"
    control[s].flushing & !control[s].flush_need
  ==>
  begin
    control[s].flushing := false;
    return_flush(control[s].flush_rid);
    undefine control[s].flush_rid;
  end;

  -- A drop waits for its fill, its write-back and every owed REL.
  rule "home drop done"
    control[s].dropping
    & (!slot[s].valid
       | (slot[s].filled & !slot[s].dirty & !slot[s].wb_pending
          & forall a: Addr do isundefined(slot[s].stash[a].stored) endforall))
  ==>
  begin
    assert waiting[s].count = 0 & updates[s].count = 0 "drop with work left at the home";
    clear_slot(s);
    control[s].dropping := false;
    return_drop(control[s].drop_rid);
    undefine control[s].drop_rid;
  end;

  -- OWNER MESSAGES
  rule "owner release"
    releases[s].count > 0
  ==>
  begin
    cover "stale release" fingerprint[s].valid & !releases[s].current[0];
    if fingerprint[s].valid & releases[s].current[0] then
      fingerprint[s].refs := fingerprint[s].refs - 1;
      if fingerprint[s].refs = 0 then
        cover "release to zero" true;
        undefine fingerprint[s];
        fingerprint[s].valid := false;
      endif;
    endif;
    pop_release(s);
  end;

  rule "owner read forward"
    forwards[s].count > 0
  ==>
  begin
    alias forward: forwards[s].item[0] do
      assert forward.entry.stored & forward.entry.owner = s "FWD at a slice that does not own the line";
      return_read(forward.rid, forward.entry);
    endalias;
    pop_message(forwards[s]);
  end;

  -- SEQUENCER
  rule "sequencer issue"
    sequencer[s].busy & !sequencer[s].sent & media_requests.count < MEDIA_DEPTH
  ==>
  begin
    push_media(media_requests, s, sequencer[s].kind, sequencer[s].data);
    sequencer[s].sent := true;
  end;

end;

-- MEDIA CONTROLLER
rule "media write"
  media_requests.count > 0 & media_requests.item[0].kind = MEDIA_WB
  & media_responses.count < MEDIA_DEPTH
==>
var none: Block;
begin
  undefine none;
  media := media_requests.item[0].data;
  push_media(media_responses, media_requests.item[0].slice, MEDIA_ACK, none);
  pop_media(media_requests);
end;

rule "media read"
  media_requests.count > 0 & media_requests.item[0].kind = MEDIA_FILL
  & media_responses.count < MEDIA_DEPTH
==>
begin
  push_media(media_responses, media_requests.item[0].slice, MEDIA_DATA, media);
  pop_media(media_requests);
end;

-- The controller keeps every write it accepted. Requests and responses in
-- the FIFOs are lost and every outstanding request is sent again.
rule "media reset"
  !draining & exists s: Slice do sequencer[s].busy endexists
==>
begin
  cover "write-back replayed" exists s: Slice do sequencer[s].busy & sequencer[s].kind = MEDIA_WB & sequencer[s].sent endexists;
  cover "fill replayed" exists s: Slice do sequencer[s].busy & sequencer[s].kind = MEDIA_FILL & sequencer[s].sent endexists;
  media_requests.count := 0;
  undefine media_requests.item;
  media_responses.count := 0;
  undefine media_responses.item;
  for s: Slice do
    if sequencer[s].busy then sequencer[s].sent := false; endif;
  endfor;
end;

-- PROPERTIES
invariant "one home per mapping block"
  forall s: Slice do
    (slot[s].valid -> s = home_map) & (sequencer[s].busy -> s = home_map)
  endforall;

invariant "reference counts match mappings"
  forall s: Slice do
    fingerprint[s].valid ? fingerprint[s].refs = holders(s) : holders(s) = 0
  endforall;
