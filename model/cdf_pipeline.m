-- SIZES
const
  LINE_COUNT: 4;      -- lines written per run
  QUEUE_DEPTH: 2;     -- input queue (4)
  WAY_COUNT: 2;       -- ways of the one set (4)
  INFLIGHT_SIZE: 4;
  CONFIRM_DEPTH: 2;
  PENDING_DEPTH: 3;   -- completed entries waiting for the buffer port
  WRITEOUT_DEPTH: 2;
  BLOCK_UNITS: 4;     -- 16-byte units in a tiny block (16)
  ENTRY_UNITS: 2;     -- units in a 32-byte buffer entry
  ENTRY_COUNT: 2;     -- entries in a tiny block (8)
  BLOCK_COUNT: 4;     -- block indexes the allocator hands out in one run
  REF_SAT: 2;         -- saturated count (255)
  LIMIT_GATE: true;   -- a block is allocated only below the limit in media

type
  LineIndex: 0..LINE_COUNT-1;
  Way: 0..WAY_COUNT-1;
  EntryIndex: 0..INFLIGHT_SIZE-1;
  ConfirmIndex: 0..CONFIRM_DEPTH-1;
  ClassIndex: 0..1;
  BlockIndex: 0..BLOCK_COUNT-1;
  Offset: 0..BLOCK_UNITS-1;
  Fill: 0..BLOCK_UNITS;
  EntryNumber: 0..ENTRY_COUNT-1;
  UnitNumber: 0..ENTRY_UNITS-1;
  Refs: 0..REF_SAT;

  -- A and B share a partial fingerprint and the small class, C is large.
  Content: enum {LINE_A, LINE_B, LINE_C};
  Unit: enum {U_ZERO, U_A, U_B, U_C0, U_C1, U_C2};
  EntryData: array [UnitNumber] of Unit;
  BlockData: array [Offset] of Unit;

  Ptr: record
    block: BlockIndex;
    offset: Offset;
    class: ClassIndex;
  end;

  Decision: enum {D_MISS, D_HIT, D_COPY};

  Stage: record
    valid: boolean;
    line: LineIndex;
    decision: Decision;
    way: Way;
    target: EntryIndex;               -- PENDING_INSERT entry a hit rides on
    pending_hit: boolean;
    recorded: boolean;                -- in-flight entry written
    entry: EntryIndex;
  end;

  WayEntry: record
    valid: boolean;
    pfp: 0..1;
    refs: Refs;
    ptr: Ptr;
    content: Content;                 -- checker only
  end;

  InflightState: enum {PENDING_INSERT, CONFIRMING};

  InflightEntry: record
    valid: boolean;
    state: InflightState;
    way: Way;
    pfp: 0..1;
    refs: Refs;                       -- count the way write will hold
    ptr: Ptr;
    ready: boolean;                   -- way write may go
    line: LineIndex;
    age: 0..LINE_COUNT;               -- write order
  end;

  ConfirmState: enum {C_FETCH, C_READ, C_MEDIA, C_COMPARE, C_COUNT, C_PACK};

  ConfirmEntry: record
    valid: boolean;
    state: ConfirmState;
    line: LineIndex;
    entry: EntryIndex;
    ptr: Ptr;
    data: BlockData;
  end;

  PackerSlot: record
    open: boolean;
    closing: boolean;
    block: BlockIndex;
    fill: Fill;
    tail: EntryData;
  end;

  EntryWrite: record
    class: ClassIndex;
    number: EntryNumber;
    data: EntryData;
  end;

  WriteOut: record
    valid: boolean;
    block: BlockIndex;
    data: BlockData;
  end;

  MappingState: enum {M_NONE, M_LIVE, M_RELEASED};

  Mapping: record
    state: MappingState;
    inserted: boolean;                -- the UPD named a way that held this ptr
    way: Way;
    ptr: Ptr;
  end;

  ReleaseState: enum {R_IDLE, R_WAIT, R_WRITE};

  Release: record
    state: ReleaseState;
    way: Way;
    ptr: Ptr;
    matched: boolean;
    entry: WayEntry;                  -- way as read in the first slot
  end;

  Pipe: record
    phase: 0..1;                      -- 0 lookup slot, 1 write slot
    arrived: 0..LINE_COUNT;
    flushed: boolean;
    queue_count: 0..QUEUE_DEPTH;
    queue: array [0..QUEUE_DEPTH-1] of LineIndex;
    s2: Stage;
    s3: Stage;
    ways: array [Way] of WayEntry;
    round_robin: Way;
    inflight: array [EntryIndex] of InflightEntry;
    next_age: 0..LINE_COUNT;
    confirm: array [ConfirmIndex] of ConfirmEntry;
    packer: array [ClassIndex] of PackerSlot;
    pending_count: 0..PENDING_DEPTH;
    pending: array [0..PENDING_DEPTH-1] of EntryWrite;
    buffer: array [ClassIndex] of array [EntryNumber] of EntryData;
    writeout: array [0..WRITEOUT_DEPTH-1] of WriteOut;
    next_block: 0..BLOCK_COUNT;
    limit: 0..BLOCK_COUNT;                     -- allocation limit record in media
    limit_pending: boolean;                    -- limit write not yet acknowledged
    media: array [BlockIndex] of BlockData;
    release: Release;
    mapping: array [LineIndex] of Mapping;
    content: array [LineIndex] of Content;
    placed: array [BlockIndex] of BlockData;   -- checker copy of every block
  end;

var
  p: Pipe;

-- LINE FACTS
function pfp_of(c: Content): 0..1;
begin
  if c = LINE_C then return 1; endif;
  return 0;
end;

function class_of(c: Content): ClassIndex;
begin
  if c = LINE_C then return 1; endif;
  return 0;
end;

function size_of(class: ClassIndex): 1..3;
begin
  if class = 1 then return 3; endif;
  return 1;
end;

function unit_of(c: Content; k: 0..2): Unit;
begin
  switch c
    case LINE_A: return U_A;
    case LINE_B: return U_B;
  endswitch;
  if k = 0 then return U_C0; endif;
  if k = 1 then return U_C1; endif;
  return U_C2;
end;

function same_ptr(x: Ptr; y: Ptr): boolean;
begin
  return x.block = y.block & x.offset = y.offset & x.class = y.class;
end;

-- TABLE HELPERS
function free_entry(o: Pipe): EntryIndex;
begin
  for e: EntryIndex do
    if !o.inflight[e].valid then return e; endif;
  endfor;
  error "in-flight table full";
  return 0;
end;

function inflight_count(o: Pipe): 0..INFLIGHT_SIZE;
var n: 0..INFLIGHT_SIZE;
begin
  n := 0;
  for e: EntryIndex do
    if o.inflight[e].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function confirm_count(o: Pipe): 0..CONFIRM_DEPTH;
var n: 0..CONFIRM_DEPTH;
begin
  n := 0;
  for c: ConfirmIndex do
    if o.confirm[c].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function hits_in_flight(o: Pipe): 0..2;
var n: 0..2;
begin
  n := 0;
  if o.s2.valid & o.s2.decision = D_HIT then n := n + 1; endif;
  if o.s3.valid & o.s3.decision = D_HIT then n := n + 1; endif;
  return n;
end;

-- Ways with an in-flight entry are skipped, so two misses in a row never
-- pick the same free way.
function victim(o: Pipe): Way;
begin
  for w: Way do
    if !o.ways[w].valid & !(exists e: EntryIndex do o.inflight[e].valid & o.inflight[e].way = w endexists) then
      return w;
    endif;
  endfor;
  for w: Way do
    if o.ways[w].refs = 0 & !(exists e: EntryIndex do o.inflight[e].valid & o.inflight[e].way = w endexists) then
      return w;
    endif;
  endfor;
  for w: Way do
    if w = o.round_robin & !(exists e: EntryIndex do o.inflight[e].valid & o.inflight[e].way = w endexists) then
      return w;
    endif;
  endfor;
  for w: Way do
    if !(exists e: EntryIndex do o.inflight[e].valid & o.inflight[e].way = w endexists) then
      return w;
    endif;
  endfor;
  error "no victim way";
  return 0;
end;

-- PACKER
procedure push_pending(var n: Pipe; class: ClassIndex; number: EntryNumber; data: EntryData);
begin
  assert n.pending_count < PENDING_DEPTH "entry write queue overflow";
  n.pending[n.pending_count].class := class;
  n.pending[n.pending_count].number := number;
  n.pending[n.pending_count].data := data;
  n.pending_count := n.pending_count + 1;
end;

procedure pop_pending(var n: Pipe);
begin
  for i: 0..PENDING_DEPTH-1 do
    if i + 1 < PENDING_DEPTH then
      n.pending[i] := n.pending[i + 1];
    endif;
  endfor;
  undefine n.pending[PENDING_DEPTH - 1];
  n.pending_count := n.pending_count - 1;
end;

-- The tail goes out as the last entry, zero padded.
procedure close_block(var n: Pipe; class: ClassIndex);
begin
  alias slot: n.packer[class] do
    if slot.fill % ENTRY_UNITS != 0 then
      push_pending(n, class, slot.fill / ENTRY_UNITS, slot.tail);
    endif;
    for u: UnitNumber do
      slot.tail[u] := U_ZERO;
    endfor;
    slot.closing := true;
  endalias;
end;

function can_place(o: Pipe; class: ClassIndex): boolean;
begin
  return !o.packer[class].closing & o.pending_count + 2 <= PENDING_DEPTH
    & (o.packer[class].open & o.packer[class].fill + size_of(class) <= BLOCK_UNITS
       | !o.packer[class].open & o.next_block < BLOCK_COUNT & (!LIMIT_GATE | o.next_block < o.limit));
end;

-- A line that does not fit closes the block, and is placed once the
-- close has emptied the slot.
function needs_close(o: Pipe; class: ClassIndex): boolean;
begin
  return o.packer[class].open & o.packer[class].fill + size_of(class) > BLOCK_UNITS;
end;

procedure place(var n: Pipe; line: LineIndex; var ptr: Ptr);
var class: ClassIndex; position: 0..BLOCK_UNITS;
begin
  class := class_of(n.content[line]);
  alias slot: n.packer[class] do
    if !slot.open then
      slot.open := true;
      slot.block := n.next_block;
      slot.fill := 0;
      for u: UnitNumber do
        slot.tail[u] := U_ZERO;
      endfor;
      n.next_block := n.next_block + 1;
    endif;
    ptr.block := slot.block;
    ptr.offset := slot.fill;
    ptr.class := class;
    for k := 0 to size_of(class) - 1 do
      position := slot.fill + k;
      slot.tail[position % ENTRY_UNITS] := unit_of(n.content[line], k);
      n.placed[slot.block][position] := unit_of(n.content[line], k);
      if position % ENTRY_UNITS = ENTRY_UNITS - 1 then
        push_pending(n, class, position / ENTRY_UNITS, slot.tail);
        for u: UnitNumber do
          slot.tail[u] := U_ZERO;
        endfor;
      endif;
    endfor;
    slot.fill := slot.fill + size_of(class);
  endalias;
end;

procedure publish(var n: Pipe; line: LineIndex; inserted: boolean; way: Way; ptr: Ptr);
begin
  n.mapping[line].state := M_LIVE;
  n.mapping[line].inserted := inserted;
  if inserted then n.mapping[line].way := way; endif;
  n.mapping[line].ptr := ptr;
end;

-- FETCH SOURCES
function block_open(o: Pipe; ptr: Ptr): boolean;
begin
  return o.packer[ptr.class].open & o.packer[ptr.class].block = ptr.block;
end;

function in_writeout(o: Pipe; ptr: Ptr): boolean;
begin
  return exists i: 0..WRITEOUT_DEPTH-1 do o.writeout[i].valid & o.writeout[i].block = ptr.block endexists;
end;

-- Open block image, buffer entries overlaid with the tail. The tail is
-- taken in the cycle of the buffer read. A cycle later it may already have
-- moved into an entry write that the read did not see.
procedure read_open(o: Pipe; ptr: Ptr; var data: BlockData);
var fill: Fill;
begin
  fill := o.packer[ptr.class].fill;
  for u: Offset do
    data[u] := o.buffer[ptr.class][u / ENTRY_UNITS][u % ENTRY_UNITS];
    if u / ENTRY_UNITS = fill / ENTRY_UNITS & fill % ENTRY_UNITS != 0 then
      data[u] := o.packer[ptr.class].tail[u % ENTRY_UNITS];
    endif;
  endfor;
end;

function bytes_equal(data: BlockData; ptr: Ptr; c: Content): boolean;
begin
  if class_of(c) != ptr.class then return false; endif;
  for k := 0 to size_of(ptr.class) - 1 do
    if data[ptr.offset + k] != unit_of(c, k) then return false; endif;
  endfor;
  return true;
end;

function oldest_ready(o: Pipe): EntryIndex;
var best: EntryIndex; found: boolean;
begin
  found := false;
  best := 0;
  for e: EntryIndex do
    if o.inflight[e].valid & o.inflight[e].ready
       & (!found | o.inflight[e].age < o.inflight[best].age) then
      best := e;
      found := true;
    endif;
  endfor;
  return best;
end;

function any_ready(o: Pipe): boolean;
begin
  return exists e: EntryIndex do o.inflight[e].valid & o.inflight[e].ready endexists;
end;

-- Live mappings that name a way and its location, counting a REL that
-- has not written yet.
function holders(w: Way): 0..LINE_COUNT+1;
var count: 0..LINE_COUNT+1;
begin
  count := 0;
  for l: LineIndex do
    if p.mapping[l].state = M_LIVE & p.mapping[l].inserted & p.mapping[l].way = w
       & same_ptr(p.mapping[l].ptr, p.ways[w].ptr) then
      count := count + 1;
    endif;
  endfor;
  if p.release.state != R_IDLE & p.release.way = w & same_ptr(p.release.ptr, p.ways[w].ptr) then
    count := count + 1;
  endif;
  return count;
end;

-- ONE CLOCK
procedure clock(var n: Pipe; o: Pipe; arrive: 0..3; released: 0..LINE_COUNT; respond: 0..CONFIRM_DEPTH; ack: boolean; flush: boolean;
                limit_ack: boolean);
var
  ptr: Ptr;
  line: LineIndex;
  pfp: 0..1;
  e: EntryIndex;
  found: boolean;
  stall: boolean;
  port_busy: boolean;
  packer_busy: boolean;
  s3_moves: boolean;
  s2_moves: boolean;
  data: BlockData;
  w: Way;
begin
  n.phase := 1 - o.phase;

  -- WAY PORT, WRITE SLOT
  if o.phase = 1 then
    if o.release.state = R_WRITE then
      cover "stale release" !o.release.matched;
      if o.release.matched then
        alias way: n.ways[o.release.way] do
          assert o.release.entry.refs > 0 "release of an entry with no count";
          if o.release.entry.refs = 1 then
            cover "release to zero" true;
            undefine way;
            way.valid := false;
          else
            way := o.release.entry;
            way.refs := o.release.entry.refs - 1;
          endif;
        endalias;
      endif;
      undefine n.release;
      n.release.state := R_IDLE;
    elsif any_ready(o) then
      e := oldest_ready(o);
      alias entry: o.inflight[e] do
        alias way: n.ways[entry.way] do
          if entry.state = CONFIRMING then
            assert way.valid & same_ptr(way.ptr, entry.ptr) "count write to a way that changed";
          endif;
          way.valid := true;
          way.pfp := entry.pfp;
          way.ptr := entry.ptr;
          way.refs := entry.refs;
          way.content := n.content[entry.line];
        endalias;
        publish(n, entry.line, true, entry.way, entry.ptr);
        for c: ConfirmIndex do
          if o.confirm[c].valid & o.confirm[c].entry = e then
            undefine n.confirm[c];
            n.confirm[c].valid := false;
          endif;
        endfor;
      endalias;
      undefine n.inflight[e];
      n.inflight[e].valid := false;
    -- A line in S2 has decided but its in-flight entry is only being
    -- written now, so it blocks the release read as well.
    elsif o.release.state = R_WAIT & inflight_count(o) = 0 & !o.s2.valid then
      alias way: o.ways[o.release.way] do
        n.release.matched := way.valid & same_ptr(way.ptr, o.release.ptr);
        if n.release.matched then n.release.entry := way; endif;
      endalias;
      n.release.state := R_WRITE;
    endif;
  endif;

  -- S3
  s3_moves := true;
  packer_busy := false;
  if o.s3.valid then
    line := o.s3.line;
    if o.s3.decision = D_HIT then
      found := false;
      for c: ConfirmIndex do
        if !found & !o.confirm[c].valid then
          found := true;
          n.confirm[c].valid := true;
          n.confirm[c].state := C_FETCH;
          n.confirm[c].line := line;
          n.confirm[c].entry := o.s3.entry;
          if isundefined(o.inflight[o.s3.entry].ptr.block) then
            assert o.inflight[o.s3.target].valid & !isundefined(o.inflight[o.s3.target].ptr.block)
              "hit on a pending insert whose location is not known";
            n.confirm[c].ptr := o.inflight[o.s3.target].ptr;
            n.inflight[o.s3.entry].ptr := o.inflight[o.s3.target].ptr;
          else
            n.confirm[c].ptr := o.inflight[o.s3.entry].ptr;
          endif;
        endif;
      endfor;
      assert found "confirmation buffer overflow";
    elsif needs_close(o, class_of(o.content[line])) & !o.packer[class_of(o.content[line])].closing then
      cover "block closed by a line that does not fit" true;
      close_block(n, class_of(o.content[line]));
      s3_moves := false;
      packer_busy := true;
    elsif can_place(o, class_of(o.content[line])) then
      place(n, line, ptr);
      packer_busy := true;
      if o.s3.decision = D_MISS then
        n.inflight[o.s3.entry].ptr := ptr;
        n.inflight[o.s3.entry].ready := true;
      else
        publish(n, line, false, 0, ptr);
      endif;
    else
      s3_moves := false;
    endif;
    if s3_moves then
      undefine n.s3;
      n.s3.valid := false;
    endif;
  endif;

  -- S2. The in-flight entry is written in the cycle after S1 even when
  -- the line cannot move on, so the next lookup always sees it.
  s2_moves := false;
  if o.s2.valid then
    if !o.s2.recorded & o.s2.decision != D_COPY then
      e := free_entry(o);
      n.s2.entry := e;
      alias entry: n.inflight[e] do
        entry.valid := true;
        entry.way := o.s2.way;
        entry.pfp := pfp_of(o.content[o.s2.line]);
        entry.line := o.s2.line;
        entry.age := o.next_age;
        entry.ready := false;
        if o.s2.decision = D_MISS then
          entry.state := PENDING_INSERT;
          entry.refs := 1;
        else
          entry.state := CONFIRMING;
          -- The insert may reach the way next cycle and free its entry,
          -- so a hit on it copies the location now if it is known.
          if o.s2.pending_hit then
            entry.refs := o.inflight[o.s2.target].refs + 1;
            if !isundefined(o.inflight[o.s2.target].ptr.block) then
              entry.ptr := o.inflight[o.s2.target].ptr;
            endif;
          else
            entry.refs := o.ways[o.s2.way].refs + 1;
            entry.ptr := o.ways[o.s2.way].ptr;
          endif;
        endif;
      endalias;
      n.next_age := o.next_age + 1;
    endif;
    n.s2.recorded := true;
    if !o.s3.valid | s3_moves then
      s2_moves := true;
      n.s3 := n.s2;
      undefine n.s2;
      n.s2.valid := false;
    endif;
  endif;

  -- S1 LOOKUP
  -- The lookup slot after a release read stays empty, so the release writes
  -- back what it read. Hits still in S2 and S3 hold their confirmation entries.
  if o.phase = 0 & o.queue_count > 0 & !n.s2.valid
     & inflight_count(o) < INFLIGHT_SIZE
     & confirm_count(o) + hits_in_flight(o) < CONFIRM_DEPTH
     & o.release.state != R_WRITE then
    assert !o.s2.valid | o.s2.recorded | o.s2.decision = D_COPY
      "lookup before the previous line of the set is in the in-flight table";
    line := o.queue[0];
    pfp := pfp_of(o.content[line]);
    stall := exists e2: EntryIndex do
      o.inflight[e2].valid & o.inflight[e2].state = CONFIRMING & o.inflight[e2].pfp = pfp
    endexists;
    cover "lookup stalls on a confirmation" stall;
    if !stall then
      n.s2.valid := true;
      n.s2.line := line;
      n.s2.pending_hit := false;
      n.s2.recorded := false;
      found := false;
      for e2: EntryIndex do
        if !found & o.inflight[e2].valid & o.inflight[e2].state = PENDING_INSERT & o.inflight[e2].pfp = pfp then
          found := true;
          n.s2.decision := D_HIT;
          n.s2.way := o.inflight[e2].way;
          n.s2.pending_hit := true;
          n.s2.target := e2;
          cover "hit on a pending insert" true;
        endif;
      endfor;
      -- A way that a pending insert is replacing no longer hits.
      for w2: Way do
        if !found & o.ways[w2].valid & o.ways[w2].pfp = pfp
           & !(exists e2: EntryIndex do o.inflight[e2].valid & o.inflight[e2].way = w2 endexists) then
          found := true;
          if o.ways[w2].refs < REF_SAT then
            n.s2.decision := D_HIT;
            n.s2.way := w2;
          else
            cover "saturated entry" true;
            n.s2.decision := D_COPY;
          endif;
        endif;
      endfor;
      if !found then
        n.s2.decision := D_MISS;
        w := victim(o);
        n.s2.way := w;
        if o.ways[w].valid & o.ways[w].refs > 0 then
          n.round_robin := 1 - w;
        endif;
      endif;
      for i: 0..QUEUE_DEPTH-1 do
        if i + 1 < QUEUE_DEPTH then
          if isundefined(o.queue[i + 1]) then
            undefine n.queue[i];
          else
            n.queue[i] := o.queue[i + 1];
          endif;
        endif;
      endfor;
      undefine n.queue[QUEUE_DEPTH - 1];
      n.queue_count := o.queue_count - 1;
    endif;
  endif;

  -- OPEN-BLOCK BUFFER PORT
  port_busy := false;
  if o.pending_count > 0 then
    port_busy := true;
    n.buffer[o.pending[0].class][o.pending[0].number] := o.pending[0].data;
    pop_pending(n);
  else
    for class: ClassIndex do
      if !port_busy & o.packer[class].closing
         & exists i: 0..WRITEOUT_DEPTH-1 do !o.writeout[i].valid endexists then
        port_busy := true;
        found := false;
        for i: 0..WRITEOUT_DEPTH-1 do
          if !found & !o.writeout[i].valid then
            found := true;
            n.writeout[i].valid := true;
            n.writeout[i].block := o.packer[class].block;
            for u: Offset do
              n.writeout[i].data[u] := o.buffer[class][u / ENTRY_UNITS][u % ENTRY_UNITS];
            endfor;
          endif;
        endfor;
        undefine n.packer[class];
        n.packer[class].open := false;
        n.packer[class].closing := false;
        for number: EntryNumber do
          for u: UnitNumber do
            n.buffer[class][number][u] := U_ZERO;
          endfor;
        endfor;
      endif;
    endfor;
  endif;

  -- CONFIRMATION
  for c: ConfirmIndex do
    alias entry: o.confirm[c] do
      if entry.valid then
        switch entry.state
          case C_FETCH:
            cover "confirmation from the write-out buffer" in_writeout(o, entry.ptr);
            cover "confirmation from media" !in_writeout(o, entry.ptr) & !block_open(o, entry.ptr);
            cover "confirmation of a line in the tail"
              block_open(o, entry.ptr) & entry.ptr.offset + size_of(entry.ptr.class) > o.packer[entry.ptr.class].fill / ENTRY_UNITS * ENTRY_UNITS;
            if in_writeout(o, entry.ptr) then
              for i: 0..WRITEOUT_DEPTH-1 do
                if o.writeout[i].valid & o.writeout[i].block = entry.ptr.block then
                  n.confirm[c].data := o.writeout[i].data;
                endif;
              endfor;
              n.confirm[c].state := C_COMPARE;
            elsif block_open(o, entry.ptr) then
              if !port_busy & !o.packer[entry.ptr.class].closing then
                port_busy := true;
                read_open(o, entry.ptr, data);
                n.confirm[c].data := data;
                n.confirm[c].state := C_READ;
              endif;
            else
              n.confirm[c].state := C_MEDIA;
            endif;
          case C_READ:
            n.confirm[c].state := C_COMPARE;
          case C_MEDIA:
            if respond = c then
              n.confirm[c].data := o.media[entry.ptr.block];
              n.confirm[c].state := C_COMPARE;
            endif;
          case C_COMPARE:
            for k := 0 to size_of(entry.ptr.class) - 1 do
              assert entry.data[entry.ptr.offset + k] = o.placed[entry.ptr.block][entry.ptr.offset + k]
                "confirmation compared stale bytes";
            endfor;
            if bytes_equal(entry.data, entry.ptr, o.content[entry.line]) then
              n.confirm[c].state := C_COUNT;
              n.inflight[entry.entry].ready := true;
            else
              cover "confirmation mismatch" true;
              n.confirm[c].state := C_PACK;
              undefine n.inflight[entry.entry];
              n.inflight[entry.entry].valid := false;
            endif;
          case C_PACK:
            if !packer_busy & !(o.s3.valid & o.s3.decision != D_HIT) then
              if needs_close(o, class_of(o.content[entry.line])) then
                if !o.packer[class_of(o.content[entry.line])].closing then
                  close_block(n, class_of(o.content[entry.line]));
                  packer_busy := true;
                endif;
              elsif can_place(o, class_of(o.content[entry.line])) then
                place(n, entry.line, ptr);
                packer_busy := true;
                publish(n, entry.line, false, 0, ptr);
                undefine n.confirm[c];
                n.confirm[c].valid := false;
              endif;
            endif;
        endswitch;
      endif;
    endalias;
  endfor;

  -- ENVIRONMENT
  if arrive > 0 then
    n.content[o.arrived] := (arrive = 1 ? LINE_A : (arrive = 2 ? LINE_B : LINE_C));
    n.queue[n.queue_count] := o.arrived;
    n.queue_count := n.queue_count + 1;
    n.arrived := o.arrived + 1;
  endif;

  if released < LINE_COUNT then
    n.mapping[released].state := M_RELEASED;
    n.release.state := R_WAIT;
    n.release.ptr := o.mapping[released].ptr;
    if o.mapping[released].inserted then
      n.release.way := o.mapping[released].way;
    else
      n.release.way := 0;
    endif;
  endif;

  if ack then
    for i: 0..WRITEOUT_DEPTH-1 do
      if o.writeout[i].valid & (i = 0 | !o.writeout[0].valid) then
        n.media[o.writeout[i].block] := o.writeout[i].data;
        undefine n.writeout[i];
        n.writeout[i].valid := false;
      endif;
    endfor;
  endif;

  -- ALLOCATION LIMIT
  -- The run starts as after a reset, with a limit of zero read from media. The record write that moves it
  -- past every block of the run is sent at once, and the first allocation must wait for its acknowledge.
  if limit_ack then
    n.limit := BLOCK_COUNT;
    n.limit_pending := false;
  elsif o.limit = 0 & !o.limit_pending then
    n.limit_pending := true;
  endif;

  -- The packer may have started a close of the same block this cycle.
  if flush then
    n.flushed := true;
    for class: ClassIndex do
      if n.packer[class].open & !n.packer[class].closing & n.packer[class].fill > 0 then
        close_block(n, class);
      endif;
    endfor;
  endif;
end;

-- START
startstate "reset"
begin
  undefine p;
  p.phase := 0;
  p.arrived := 0;
  p.flushed := false;
  p.queue_count := 0;
  p.s2.valid := false;
  p.s3.valid := false;
  for w: Way do
    p.ways[w].valid := false;
  endfor;
  p.round_robin := 0;
  for e: EntryIndex do
    p.inflight[e].valid := false;
  endfor;
  p.next_age := 0;
  for c: ConfirmIndex do
    p.confirm[c].valid := false;
  endfor;
  for class: ClassIndex do
    p.packer[class].open := false;
    p.packer[class].closing := false;
    for number: EntryNumber do
      for u: UnitNumber do
        p.buffer[class][number][u] := U_ZERO;
      endfor;
    endfor;
  endfor;
  p.pending_count := 0;
  for i: 0..WRITEOUT_DEPTH-1 do
    p.writeout[i].valid := false;
  endfor;
  p.next_block := 0;
  p.limit := 0;
  p.limit_pending := false;
  p.release.state := R_IDLE;
  for l: LineIndex do
    p.mapping[l].state := M_NONE;
  endfor;
end;

-- CLOCK
ruleset arrive: 0..3; released: 0..LINE_COUNT; respond: 0..CONFIRM_DEPTH; ack: boolean; flush: boolean;
        limit_ack: boolean do
  rule "clock"
    (arrive = 0 | p.arrived < LINE_COUNT & p.queue_count < QUEUE_DEPTH)
    & (released = LINE_COUNT | p.release.state = R_IDLE & p.mapping[released].state = M_LIVE)
    & (respond = CONFIRM_DEPTH | p.confirm[respond].valid & p.confirm[respond].state = C_MEDIA)
    & (!ack | exists i: 0..WRITEOUT_DEPTH-1 do p.writeout[i].valid endexists)
    & (!flush | !p.flushed)
    & (!limit_ack | p.limit_pending)
  ==>
  var old: Pipe;
  begin
    old := p;
    clock(p, old, arrive, released, respond, ack, flush, limit_ack);
  end;
end;

-- PROPERTIES
invariant "one entry per content while it can take hits"
  forall w1: Way do forall w2: Way do
    w1 != w2 & p.ways[w1].valid & p.ways[w2].valid & p.ways[w1].content = p.ways[w2].content
    -> p.ways[w1].refs = REF_SAT | p.ways[w2].refs = REF_SAT
  endforall endforall
  & forall e: EntryIndex do
    p.inflight[e].valid & p.inflight[e].state = PENDING_INSERT
    -> !(exists w: Way do p.ways[w].valid & p.ways[w].content = p.content[p.inflight[e].line]
                          & p.ways[w].refs < REF_SAT endexists)
       & !(exists e2: EntryIndex do e2 != e & p.inflight[e2].valid & p.inflight[e2].state = PENDING_INSERT
                                    & p.content[p.inflight[e2].line] = p.content[p.inflight[e].line] endexists)
  endforall;

-- A core reset resumes the allocation at the limit read from media, so this keeps every block that a
-- mapping may name from being handed out again.
invariant "every allocated block is below the limit in media"
  p.next_block <= p.limit;

invariant "counts match live mappings"
  forall w: Way do
    p.ways[w].valid ->
      p.ways[w].refs = holders(w)
  endforall;

liveness "every line is written"
  p.arrived = LINE_COUNT & p.queue_count = 0 & !p.s2.valid & !p.s3.valid
  & forall e: EntryIndex do !p.inflight[e].valid endforall
  & forall c: ConfirmIndex do !p.confirm[c].valid endforall;
