-- SIZES
const
  LINES: 4;                -- directory lines, all in one set
  WAYS: 2;
  MB_ENTRIES: 2;
  PENDING: 2;              -- pending updates per miss-buffer entry
  FILL_BUFFERS: 1;
  WBB_ENTRIES: 1;
  MC_DEPTH: 1;             -- memory controller queue, reads and writes together
  TAGS: 4;
  MAX_REQUESTS: 4;
  MAX_RING_WRITES: 2;
  MAX_FILL_ERRORS: 1;

type
  Line: scalarset(LINES);
  Way: scalarset(WAYS);
  Mb: scalarset(MB_ENTRIES);
  Tag: 0..TAGS-1;
  Requester: 0..1;
  Opcode: enum { RD, RFO };

  Entry: record
    owner: 0..2;           -- 0 none, else requester + 1
    sharers: array [Requester] of boolean;
  end;

  WayState: enum { WAY_INVALID, WAY_VALID, WAY_VICTIM };
  WayRecord: record
    state: WayState;
    line: Line;
    dirty: boolean;
    data: Entry;
  end;

  PendingUpdate: record
    op: Opcode;
    requester: Requester;
    tag: Tag;
  end;

  MbState: enum { MB_FREE, MB_WAIT, MB_READ, MB_FILL };
  MbRecord: record
    state: MbState;
    line: Line;
    way: Way;
    retired: boolean;      -- victim data taken or dropped
    base: Entry;           -- sequential entry before the first pending update
    pending: array [0..PENDING-1] of PendingUpdate;
    count: 0..PENDING;
    failed: boolean;       -- uncorrectable error in the fill data
    data: Entry;           -- fill buffer contents
  end;

  WbbRecord: record
    line: Line;
    data: Entry;
    requested: boolean;    -- write request accepted by the memory controller
  end;

  McRequest: record
    valid: boolean;
    write: boolean;
    line: Line;
  end;

  McSlot: record
    write: boolean;
    line: Line;
    has_data: boolean;
    data: Entry;
  end;

  Expected: record
    busy: boolean;
    entry: Entry;
  end;

var
  ways: array [Way] of WayRecord;
  mb: array [Mb] of MbRecord;
  wbb: array [0..WBB_ENTRIES-1] of WbbRecord;
  wbb_count: 0..WBB_ENTRIES;
  mc_req: McRequest;
  mc_queue: array [0..MC_DEPTH-1] of McSlot;
  mc_count: 0..MC_DEPTH;
  memory: array [Line] of Entry;

  enabled: boolean;
  flushing: boolean;
  enable_pending: boolean;

  sequential: array [Line] of Entry;
  expected: array [Tag] of Expected;
  requests: 0..MAX_REQUESTS;
  ring_writes: 0..MAX_RING_WRITES;
  fill_errors: 0..MAX_FILL_ERRORS;

-- ENTRY RULES
function Update(e: Entry; op: Opcode; r: Requester): Entry;
var n: Entry;
begin
  n := e;
  switch op
  case RD:
    if e.owner != r + 1 then
      n.sharers[r] := true;
    end;
  case RFO:
    n.owner := r + 1;
    for i: Requester do
      n.sharers[i] := false;
    end;
  end;
  return n;
end;

function Zero(): Entry;
var n: Entry;
begin
  n.owner := 0;
  for i: Requester do
    n.sharers[i] := false;
  end;
  return n;
end;

-- LOOKUPS
function Live(e: Mb): boolean;
begin
  return mb[e].state != MB_FREE;
end;

function Cached(l: Line): boolean;
begin
  return exists w: Way do ways[w].state = WAY_VALID & ways[w].line = l end;
end;

function Missing(l: Line): boolean;
begin
  return exists e: Mb do Live(e) & mb[e].line = l end;
end;

function FreeEntry(): boolean;
begin
  return exists e: Mb do !Live(e) end;
end;

function FreeTag(): boolean;
begin
  return exists t: Tag do !expected[t].busy end;
end;

-- Free tags and free entries are alike, so taking the first one loses no
-- behaviour.
function NextTag(): Tag;
begin
  for t: Tag do
    if !expected[t].busy then
      return t;
    end;
  end;
  error "no free tag";
end;

function NextEntry(): Mb;
begin
  for e: Mb do
    if !Live(e) then
      return e;
    end;
  end;
  error "no free entry";
end;

function EligibleWay(): boolean;
begin
  return exists w: Way do ways[w].state != WAY_VICTIM end;
end;

function FillsBusy(): 0..MB_ENTRIES;
var n: 0..MB_ENTRIES;
begin
  n := 0;
  for e: Mb do
    if mb[e].state = MB_FILL then
      n := n + 1;
    end;
  end;
  return n;
end;

-- A line still waiting in a victim way or in the writeback buffer before its
-- write request is accepted must not be fetched, or memory returns it stale.
function HeldForWriteback(l: Line): boolean;
begin
  return (exists e: Mb do
            Live(e) & !mb[e].retired & ways[mb[e].way].state = WAY_VICTIM
            & ways[mb[e].way].line = l end)
       | (exists i: 0..WBB_ENTRIES-1 do
            i < wbb_count & wbb[i].line = l & !wbb[i].requested end);
end;

function MemoryView(l: Line): Entry;
var v: Entry;
begin
  v := memory[l];
  for i: 0..MC_DEPTH-1 do
    if i < mc_count & mc_queue[i].write & mc_queue[i].has_data & mc_queue[i].line = l then
      v := mc_queue[i].data;
    end;
  end;
  return v;
end;

-- Newest copy of a line outside the miss buffer, searched from the array out
-- to memory.
function Current(l: Line): Entry;
var v: Entry;
var found: boolean;
begin
  found := false;
  for w: Way do
    if ways[w].state = WAY_VALID & ways[w].line = l then
      v := ways[w].data;
      found := true;
    end;
  end;
  if !found then
    for e: Mb do
      if Live(e) & !mb[e].retired & ways[mb[e].way].state = WAY_VICTIM
         & ways[mb[e].way].line = l then
        v := ways[mb[e].way].data;
        found := true;
      end;
    end;
  end;
  if !found then
    for i: 0..WBB_ENTRIES-1 do
      if i < wbb_count & wbb[i].line = l then
        v := wbb[i].data;
        found := true;
      end;
    end;
  end;
  if !found then
    v := MemoryView(l);
  end;
  return v;
end;

function DirectoryMatches(): boolean;
var v: Entry;
begin
  for l: Line do
    if !Missing(l) then
      v := Current(l);
      if v != sequential[l] then
        return false;
      end;
    end;
  end;
  return true;
end;

function Quiet(): boolean;
begin
  return !flushing & wbb_count = 0 & !mc_req.valid & mc_count = 0
       & (forall e: Mb do !Live(e) end)
       & (forall t: Tag do !expected[t].busy end);
end;

procedure FreeMb(e: Mb);
begin
  undefine mb[e];
  mb[e].state := MB_FREE;
end;

procedure PopMc();
begin
  for i: 0..MC_DEPTH-1 do
    if i + 1 < mc_count then
      mc_queue[i] := mc_queue[i + 1];
    end;
  end;
  mc_count := mc_count - 1;
  undefine mc_queue[mc_count];
end;

-- Writes at the head of the queue with their data reach memory at once, which
-- cuts interleavings without changing what any read returns.
procedure CommitWrites();
begin
  while mc_count > 0 & mc_queue[0].write & mc_queue[0].has_data do
    memory[mc_queue[0].line] := mc_queue[0].data;
    PopMc();
  end;
end;

procedure PopWbb();
begin
  for i: 0..WBB_ENTRIES-1 do
    if i + 1 < wbb_count then
      wbb[i] := wbb[i + 1];
    end;
  end;
  wbb_count := wbb_count - 1;
  undefine wbb[wbb_count];
end;

procedure PushWbb(l: Line; d: Entry);
begin
  wbb[wbb_count].line := l;
  wbb[wbb_count].data := d;
  wbb[wbb_count].requested := false;
  wbb_count := wbb_count + 1;
end;

procedure Notice(t: Tag; entry: Entry; failed: boolean);
begin
  if !expected[t].busy then
    error "fill notice without an outstanding MISS";
  end;
  if !failed then
    assert expected[t].entry = entry "fill notice entry differs from the sequential directory";
  end;
  expected[t].busy := false;
  undefine expected[t].entry;
end;

-- START
startstate
begin
  for w: Way do
    undefine ways[w];
    ways[w].state := WAY_INVALID;
  end;
  for e: Mb do
    FreeMb(e);
  end;
  undefine wbb;
  wbb_count := 0;
  undefine mc_req;
  mc_req.valid := false;
  undefine mc_queue;
  mc_count := 0;
  for l: Line do
    memory[l] := Zero();
    sequential[l] := Zero();
  end;
  for t: Tag do
    undefine expected[t];
    expected[t].busy := false;
  end;
  enabled := true;
  flushing := false;
  enable_pending := false;
  requests := 0;
  ring_writes := 0;
  fill_errors := 0;
end;

-- HOME AGENT REQUESTS
-- Every outcome that needs no new miss-buffer entry: disabled, hit, merge and
-- the RETRY cases.
ruleset l: Line; op: Opcode; r: Requester do
  rule "request without allocation"
    requests < MAX_REQUESTS & FreeTag()
    & !(enabled & !Cached(l) & !Missing(l) & FreeEntry() & EligibleWay())
  ==>
  var before: Entry;
  var t: Tag;
  begin
    requests := requests + 1;
    t := NextTag();
    before := sequential[l];
    if enabled then
      if Cached(l) then
        for w: Way do
          if ways[w].state = WAY_VALID & ways[w].line = l then
            assert ways[w].data = before "HIT entry differs from the sequential directory";
            ways[w].data := Update(ways[w].data, op, r);
            ways[w].dirty := true;
          end;
        end;
        sequential[l] := Update(before, op, r);
      elsif Missing(l) then
        for e: Mb do
          if Live(e) & mb[e].line = l & mb[e].count < PENDING then
            mb[e].pending[mb[e].count].op := op;
            mb[e].pending[mb[e].count].requester := r;
            mb[e].pending[mb[e].count].tag := t;
            mb[e].count := mb[e].count + 1;
            expected[t].busy := true;
            expected[t].entry := before;
            sequential[l] := Update(before, op, r);
          end;
        end;
      end;
    end;
  end;
end;

ruleset l: Line; op: Opcode; r: Requester; w: Way do
  rule "request allocates"
    requests < MAX_REQUESTS & FreeTag()
    & enabled & !Cached(l) & !Missing(l) & FreeEntry() & ways[w].state != WAY_VICTIM
  ==>
  var t: Tag;
  var e: Mb;
  begin
    requests := requests + 1;
    t := NextTag();
    e := NextEntry();
    mb[e].state := MB_WAIT;
    mb[e].line := l;
    mb[e].way := w;
    mb[e].retired := false;
    mb[e].base := sequential[l];
    mb[e].pending[0].op := op;
    mb[e].pending[0].requester := r;
    mb[e].pending[0].tag := t;
    mb[e].count := 1;
    mb[e].failed := false;
    if ways[w].state = WAY_INVALID then
      mb[e].retired := true;
      undefine ways[w];
    end;
    ways[w].state := WAY_VICTIM;
    expected[t].busy := true;
    expected[t].entry := sequential[l];
    sequential[l] := Update(sequential[l], op, r);
  end;
end;

-- VICTIM RETIREMENT
ruleset e: Mb do
  rule "victim retires"
    Live(e) & !mb[e].retired
    & (!ways[mb[e].way].dirty | wbb_count < WBB_ENTRIES)
  ==>
  begin
    if ways[mb[e].way].dirty then
      PushWbb(ways[mb[e].way].line, ways[mb[e].way].data);
    end;
    undefine ways[mb[e].way];
    ways[mb[e].way].state := WAY_VICTIM;
    mb[e].retired := true;
  end;
end;

-- MEMORY REQUESTS
-- A read goes out only after its victim has left the way. A fill that had to
-- wait for its victim would hold a fill buffer, so read returns would stall
-- behind a full writeback buffer whose writes queue behind those reads.
ruleset e: Mb do
  rule "read presented"
    mb[e].state = MB_WAIT & mb[e].retired & !mc_req.valid & !HeldForWriteback(mb[e].line)
  ==>
  begin
    mc_req.valid := true;
    mc_req.write := false;
    mc_req.line := mb[e].line;
    mb[e].state := MB_READ;
  end;
end;

rule "write presented"
  !mc_req.valid & exists i: 0..WBB_ENTRIES-1 do i < wbb_count & !wbb[i].requested end
==>
var done: boolean;
begin
  done := false;
  for i: 0..WBB_ENTRIES-1 do
    if !done & i < wbb_count & !wbb[i].requested then
      mc_req.valid := true;
      mc_req.write := true;
      mc_req.line := wbb[i].line;
      done := true;
    end;
  end;
end;

rule "memory accepts request"
  mc_req.valid & mc_count < MC_DEPTH
==>
var done: boolean;
begin
  mc_queue[mc_count].write := mc_req.write;
  mc_queue[mc_count].line := mc_req.line;
  mc_queue[mc_count].has_data := false;
  mc_count := mc_count + 1;
  if mc_req.write then
    done := false;
    for i: 0..WBB_ENTRIES-1 do
      if !done & i < wbb_count & !wbb[i].requested then
        assert wbb[i].line = mc_req.line "write request out of buffer order";
        wbb[i].requested := true;
        done := true;
      end;
    end;
  end;
  undefine mc_req;
  mc_req.valid := false;
end;

rule "write data beat"
  wbb_count > 0 & wbb[0].requested
==>
var done: boolean;
begin
  done := false;
  for i: 0..MC_DEPTH-1 do
    if !done & i < mc_count & mc_queue[i].write & !mc_queue[i].has_data then
      mc_queue[i].has_data := true;
      mc_queue[i].data := wbb[0].data;
      done := true;
    end;
  end;
  if !done then
    error "write data beat without a write request";
  end;
  PopWbb();
  CommitWrites();
end;

ruleset bad: boolean do
  rule "memory returns read"
    mc_count > 0 & !mc_queue[0].write & FillsBusy() < FILL_BUFFERS
    & (!bad | fill_errors < MAX_FILL_ERRORS)
  ==>
  var found: boolean;
  begin
    found := false;
    for e: Mb do
      if mb[e].state = MB_READ & mb[e].line = mc_queue[0].line then
        mb[e].state := MB_FILL;
        mb[e].data := memory[mc_queue[0].line];
        mb[e].failed := bad;
        found := true;
      end;
    end;
    if !found then
      error "read return without a waiting miss";
    end;
    if bad then
      fill_errors := fill_errors + 1;
    end;
    PopMc();
    CommitWrites();
  end;
end;

-- FILL PATH
-- The fill buffer applies its pending updates in order, one notice each, and
-- writes the line into the victim way, all in one step.
ruleset e: Mb do
  rule "fill completes"
    mb[e].state = MB_FILL
  ==>
  var p: PendingUpdate;
  begin
    assert mb[e].retired "fill before its victim left the way";
    for i: 0..PENDING-1 do
      if i < mb[e].count then
        p := mb[e].pending[i];
        if mb[e].failed then
          Notice(p.tag, Zero(), true);
        else
          Notice(p.tag, mb[e].data, false);
          mb[e].data := Update(mb[e].data, p.op, p.requester);
        end;
      end;
    end;
    if mb[e].failed then
      -- Every request merged into a failed fill was answered ERROR, so the
      -- sequential directory drops their updates.
      assert mb[e].data = mb[e].base "failed fill does not hold the line as memory had it";
      sequential[mb[e].line] := mb[e].base;
      undefine ways[mb[e].way];
      ways[mb[e].way].state := WAY_INVALID;
    else
      assert mb[e].data = sequential[mb[e].line] "filled line differs from the sequential directory";
      ways[mb[e].way].state := WAY_VALID;
      ways[mb[e].way].line := mb[e].line;
      ways[mb[e].way].dirty := true;
      ways[mb[e].way].data := mb[e].data;
    end;
    FreeMb(e);
  end;
end;

-- RING WRITES AND THE DISABLE SEQUENCE
rule "ring writes enable 0"
  enabled & ring_writes < MAX_RING_WRITES
==>
begin
  enabled := false;
  flushing := true;
  ring_writes := ring_writes + 1;
end;

rule "ring writes enable 1"
  !enabled & ring_writes < MAX_RING_WRITES
==>
begin
  if flushing then
    enable_pending := true;
  else
    enabled := true;
  end;
  ring_writes := ring_writes + 1;
end;

ruleset w: Way do
  rule "flush writes back"
    flushing & (forall e: Mb do !Live(e) end) & ways[w].state = WAY_VALID
    & (!ways[w].dirty | wbb_count < WBB_ENTRIES)
  ==>
  begin
    if ways[w].dirty then
      PushWbb(ways[w].line, ways[w].data);
    end;
    undefine ways[w];
    ways[w].state := WAY_INVALID;
  end;
end;

rule "flush ends"
  flushing & (forall e: Mb do !Live(e) end)
  & (forall w: Way do ways[w].state = WAY_INVALID end)
  & wbb_count = 0
==>
var v: Entry;
begin
  for l: Line do
    v := MemoryView(l);
    assert v = sequential[l] "memory after the flush differs from the sequential directory";
  end;
  flushing := false;
  if enable_pending then
    enabled := true;
    enable_pending := false;
  end;
end;

-- Every other rule either spends a budget or moves a transaction on, so the
-- state graph has no cycles and a stuck state short of quiet is a deadlock.
rule "quiet"
  Quiet()
==>
begin
end;

-- PROPERTIES
invariant "one home per line"
  forall l: Line do
    !(Cached(l) & Missing(l))
    & forall v: Way do forall u: Way do
        u = v | !(ways[u].state = WAY_VALID & ways[v].state = WAY_VALID
                  & ways[u].line = l & ways[v].line = l)
      end end
  end;

invariant "directory matches outside the miss buffer"
  DirectoryMatches();
