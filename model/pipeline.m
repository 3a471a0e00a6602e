-- SIZES
const
  LINES: 2;                -- directory lines, both in one set
  WAYS: 2;                 -- each way in its own group, so a way is a macro
  BANKS: 1;
  SLOTS: 2;                -- entries in a word
  MB_ENTRIES: 2;
  PENDING: 2;
  WQ_DEPTH: 3;             -- per bank, in the deep-queue start
  MAX_REQUESTS: 4;

type
  Line: scalarset(LINES);
  Way: 0..WAYS-1;
  Bank: 0..BANKS-1;
  Slot: 0..SLOTS-1;
  Mb: 0..MB_ENTRIES-1;
  Stage: 0..7;

  -- An update flips its entry, so every update is visible and order matters.
  Word: array [Slot] of boolean;
  LineData: array [Bank] of Word;

  Outcome: enum { HIT, MISS, RETRY, FAULT };   -- FAULT is the ERROR response

  Request: record
    valid: boolean;
    line: Line;
    bank: Bank;
    slot: Slot;
    tag_hit: boolean;      -- T1 tag read
    tag_way: Way;
    mb_hit: boolean;       -- T1 miss-buffer compare
    mb_entry: Mb;
    outcome: Outcome;      -- decided at T2
    allocated: boolean;
    way: Way;
    entry: Mb;
    pslot: 0..PENDING-1;
    expect: boolean;       -- sequential entry before this request
    word: Word;
    forward: boolean;      -- T6 takes the word of the request ahead
    result: Word;
    response: boolean;
  end;

  TagRecord: record
    valid: boolean;
    line: Line;
  end;

  PendingUpdate: record
    bank: Bank;
    slot: Slot;
    expect: boolean;
    answered: boolean;     -- MISS response has left T7
  end;

  Phase: enum { MB_FREE, MB_WAIT, MB_READ, MB_APPLY, MB_WRITE, MB_TAG };
  MbRecord: record
    phase: Phase;
    line: Line;
    way: Way;
    victim_valid: boolean;
    victim_line: Line;
    retired: boolean;
    pending: array [0..PENDING-1] of PendingUpdate;
    count: 0..PENDING;
    applied: 0..PENDING;
    fill: LineData;
  end;

  QueuedWord: record
    way: Way;
    word: Word;
  end;

  WriteQueue: record
    count: 0..WQ_DEPTH;
    items: array [0..WQ_DEPTH-1] of QueuedWord;
  end;

  DrainedWord: record
    valid: boolean;
    way: Way;
    word: Word;
  end;

  Pipe: array [Stage] of Request;
  MbArray: array [Mb] of MbRecord;
  WqArray: array [Bank] of WriteQueue;
  DataArray: array [Bank] of array [Way] of Word;
  DrainedArray: array [Bank] of DrainedWord;
  TagArray: array [Way] of TagRecord;

var
  pipe: Pipe;
  tags: TagArray;
  dirty: array [Way] of boolean;
  way_enabled: array [Way] of boolean;
  wq_limit: 1..WQ_DEPTH;
  invalidate: record valid: boolean; way: Way; end;
  data: DataArray;
  wq: WqArray;
  drained: DrainedArray;
  mb: MbArray;

  mc_reads: array [0..MB_ENTRIES-1] of Line;
  mc_count: 0..MB_ENTRIES;
  wbb: record valid: boolean; line: Line; data: LineData; end;
  memory: array [Line] of LineData;

  enabled: boolean;
  flushing: boolean;
  ring_written: boolean;

  sequential: array [Line] of LineData;
  requests: 0..MAX_REQUESTS;
  idle_phase: boolean;

-- LOOKUPS
function Live(e: Mb): boolean;
begin
  return mb[e].phase != MB_FREE;
end;

function FillBusy(): boolean;
begin
  return exists e: Mb do
    mb[e].phase = MB_APPLY | mb[e].phase = MB_WRITE | mb[e].phase = MB_TAG end;
end;

function Claimed(w: Way): boolean;
begin
  return exists e: Mb do Live(e) & mb[e].way = w end;
end;

function Eligible(w: Way): boolean;
begin
  return way_enabled[w] & !Claimed(w);
end;

function HitsRow(r: Request; b: Bank; w: Way): boolean;
begin
  return r.valid & r.outcome = HIT & r.bank = b & r.way = w;
end;

function HitsWay(r: Request; w: Way): boolean;
begin
  return r.valid & r.outcome = HIT & r.way = w;
end;

function Held(l: Line): boolean;
begin
  return (exists e: Mb do
            Live(e) & !mb[e].retired & mb[e].victim_valid & mb[e].victim_line = l end)
       | (wbb.valid & wbb.line = l);
end;

-- The request at T2 allocates in this cycle: no tag hit, no entry to join,
-- and an entry and a way are free.
function Allocates(): boolean;
var r: Request;
begin
  r := pipe[2];
  if !r.valid | !enabled | r.tag_hit | r.mb_hit then
    return false;
  end;
  if pipe[3].valid & pipe[3].outcome = MISS & pipe[3].allocated & pipe[3].line = r.line then
    return false;
  end;
  return (exists e: Mb do !Live(e) end) & (exists w: Way do Eligible(w) end);
end;

function Idle(): boolean;
begin
  return !flushing & !wbb.valid & mc_count = 0 & !invalidate.valid
       & (forall s: Stage do !pipe[s].valid end)
       & (forall e: Mb do !Live(e) end)
       & (forall b: Bank do wq[b].count = 0 end);
end;

procedure FreeMb(e: Mb);
begin
  undefine mb[e];
  mb[e].phase := MB_FREE;
end;

procedure ClearRequest(var r: Request);
begin
  undefine r;
  r.valid := false;
end;

-- ONE CLOCK CYCLE
-- Every stage and table reads the state at the start of the cycle. The only
-- same-cycle paths are the tag-write bypass to T1 and the fill's phase change
-- after a merge at T2.
procedure Cycle(arrives: boolean; l: Line; b: Bank; k: Slot; ret: boolean; wack: boolean;
                off: boolean; victim: Way);
var
  old: Pipe;
  old_mb: MbArray;
  old_wq: WqArray;
  old_data: DataArray;
  old_drained: DrainedArray;
  old_tags: TagArray;
  r: Request;
  base: Word;
  word: Word;
  e: Mb;
  w: Way;
  used: 0..WQ_DEPTH + 8;
  found: boolean;
  alloc: boolean;
  p: PendingUpdate;
begin
  alloc := Allocates();
  old := pipe;
  old_mb := mb;
  old_wq := wq;
  old_data := data;
  old_drained := drained;
  old_tags := tags;

  -- MEMORY CONTROLLER
  if wack then
    memory[wbb.line] := wbb.data;
    undefine wbb;
    wbb.valid := false;
  end;

  if ret then
    found := false;
    for i: Mb do
      if old_mb[i].phase = MB_READ & old_mb[i].line = mc_reads[0] then
        mb[i].phase := MB_APPLY;
        mb[i].fill := memory[mc_reads[0]];
        found := true;
      end;
    end;
    if !found then
      error "read return without a waiting entry";
    end;
    for i: 0..MB_ENTRIES-1 do
      if i + 1 < mc_count then
        mc_reads[i] := mc_reads[i + 1];
      end;
    end;
    mc_count := mc_count - 1;
    undefine mc_reads[mc_count];
  end;

  -- TAG WRITES
  if invalidate.valid then
    undefine tags[invalidate.way];
    tags[invalidate.way].valid := false;
    undefine invalidate;
    invalidate.valid := false;
  end;

  for i: Mb do
    if old_mb[i].phase = MB_TAG then
      tags[old_mb[i].way].valid := true;
      tags[old_mb[i].way].line := old_mb[i].line;
      FreeMb(i);
    end;
  end;

  -- FILL PATH
  -- A merge made at T2 is answered at T7 five cycles later, so the fill path
  -- holds each pending update until its MISS has left the port.
  for i: Mb do
    if old_mb[i].phase = MB_APPLY & old_mb[i].applied < old_mb[i].count
       & old_mb[i].pending[old_mb[i].applied].answered then
      p := old_mb[i].pending[old_mb[i].applied];
      assert old_mb[i].fill[p.bank][p.slot] = p.expect "fill notice entry differs from the sequential directory";
      mb[i].fill[p.bank][p.slot] := !old_mb[i].fill[p.bank][p.slot];
      mb[i].applied := old_mb[i].applied + 1;
    end;

    if old_mb[i].phase = MB_WRITE then
      for j: Bank do
        assert !HitsRow(old[3], j, old_mb[i].way) "fill write meets a T3 read";
        data[j][old_mb[i].way] := old_mb[i].fill[j];
      end;
      dirty[old_mb[i].way] := true;
      mb[i].phase := MB_TAG;
    end;
  end;

  -- VICTIM RETIREMENT
  -- The victim's tag is invalidated a cycle after allocation, so the request
  -- behind the allocating one can still hit the victim at T2. The data read
  -- waits for T2 as well as T3 to T7.
  for i: Mb do
    if old_mb[i].phase != MB_FREE & !old_mb[i].retired then
      w := old_mb[i].way;
      if !(old[2].valid & old[2].tag_hit & old[2].tag_way = w)
         & !(exists s: Stage do s >= 3 & HitsWay(old[s], w) end)
         & !(exists j: Bank do exists q: 0..WQ_DEPTH-1 do
               q < old_wq[j].count & old_wq[j].items[q].way = w end end)
         & (!dirty[w] | !wbb.valid) then
        if dirty[w] then
          wbb.valid := true;
          wbb.line := old_mb[i].victim_line;
          for j: Bank do
            wbb.data[j] := old_data[j][w];
          end;
        end;
        dirty[w] := false;
        for j: Bank do
          undefine data[j][w];
        end;
        mb[i].retired := true;
      end;
    end;
  end;

  -- WRITE QUEUE DRAINS
  for j: Bank do
    undefine drained[j];
    drained[j].valid := false;
    if old_wq[j].count > 0 then
      w := old_wq[j].items[0].way;
      if !HitsRow(old[3], j, w) & !HitsRow(old[4], j, w) then
        assert forall i: Mb do old_mb[i].phase != MB_WRITE | old_mb[i].way != w end
          "drain meets a fill write";
        data[j][w] := old_wq[j].items[0].word;
        dirty[w] := true;
        drained[j].valid := true;
        drained[j].way := w;
        drained[j].word := old_wq[j].items[0].word;
        for q: 0..WQ_DEPTH-1 do
          if q + 1 < old_wq[j].count then
            wq[j].items[q] := old_wq[j].items[q + 1];
          end;
        end;
        wq[j].count := old_wq[j].count - 1;
        undefine wq[j].items[wq[j].count];
      end;
    end;
  end;

  -- T7: RESPONSE AND WRITE QUEUE
  r := old[7];
  if r.valid then
    switch r.outcome
    case HIT:
      assert r.response = r.expect "HIT entry differs from the sequential directory";
      if wq[r.bank].count = wq_limit then
        error "write queue overflow";
      end;
      wq[r.bank].items[wq[r.bank].count].way := r.way;
      wq[r.bank].items[wq[r.bank].count].word := r.result;
      wq[r.bank].count := wq[r.bank].count + 1;
    case MISS:
      mb[r.entry].pending[r.pslot].answered := true;
    else
    end;
  end;

  -- T6: UPDATER
  r := old[6];
  if r.valid & r.outcome = HIT then
    if r.forward then
      base := old[7].result;
    else
      base := r.word;
    end;
    r.response := base[r.slot];
    r.result := base;
    r.result[r.slot] := !base[r.slot];
    undefine r.word;
    undefine r.forward;
  end;
  pipe[7] := r;

  -- T5: WORD FORWARD, OLDEST SOURCE FIRST SO THE NEWEST WINS
  r := old[5];
  if r.valid & r.outcome = HIT then
    word := r.word;
    if old_drained[r.bank].valid & old_drained[r.bank].way = r.way then
      word := old_drained[r.bank].word;
    end;
    for q: 0..WQ_DEPTH-1 do
      if q < old_wq[r.bank].count & old_wq[r.bank].items[q].way = r.way then
        word := old_wq[r.bank].items[q].word;
      end;
    end;
    if HitsRow(old[7], r.bank, r.way) then
      word := old[7].result;
    end;
    r.word := word;
    r.forward := HitsRow(old[6], r.bank, r.way);
  end;
  pipe[6] := r;

  -- T4
  pipe[5] := old[4];

  -- T3: DATA MACRO READ
  r := old[3];
  if r.valid & r.outcome = HIT then
    r.word := old_data[r.bank][r.way];
  end;
  if r.valid & r.outcome = MISS then
    undefine r.line;
    undefine r.allocated;
  end;
  pipe[4] := r;

  -- T2: HIT, MERGE OR ALLOCATE
  r := old[2];
  if r.valid then
    r.allocated := false;
    if old[3].valid & old[3].outcome = MISS & old[3].allocated & old[3].line = r.line then
      r.mb_hit := true;
      r.mb_entry := old[3].entry;
    end;

    used := old_wq[r.bank].count;
    for s: Stage do
      if s >= 3 & old[s].valid & old[s].outcome = HIT & old[s].bank = r.bank then
        used := used + 1;
      end;
    end;

    if !enabled then
      r.outcome := FAULT;
    elsif r.tag_hit then
      if used < wq_limit then
        r.outcome := HIT;
        r.way := r.tag_way;
      else
        r.outcome := RETRY;
      end;
    elsif r.mb_hit then
      e := r.mb_entry;
      assert old_mb[e].phase != MB_FREE & old_mb[e].line = r.line "stale miss-buffer match";
      if old_mb[e].phase = MB_WRITE | old_mb[e].phase = MB_TAG then
        if used < wq_limit then
          r.outcome := HIT;
          r.way := old_mb[e].way;
        else
          r.outcome := RETRY;
        end;
      elsif old_mb[e].count < PENDING then
        r.outcome := MISS;
        r.entry := e;
        r.pslot := old_mb[e].count;
        mb[e].pending[r.pslot].bank := r.bank;
        mb[e].pending[r.pslot].slot := r.slot;
        mb[e].pending[r.pslot].expect := sequential[r.line][r.bank][r.slot];
        mb[e].pending[r.pslot].answered := false;
        mb[e].count := old_mb[e].count + 1;
      else
        r.outcome := RETRY;
      end;
    elsif alloc then
      found := false;
      for i: Mb do
        if !found & old_mb[i].phase = MB_FREE then
          e := i;
          found := true;
        end;
      end;
      r.outcome := MISS;
      r.allocated := true;
      r.entry := e;
      r.pslot := 0;
      mb[e].phase := MB_WAIT;
      mb[e].line := r.line;
      mb[e].way := victim;
      mb[e].victim_valid := old_tags[victim].valid;
      if old_tags[victim].valid then
        mb[e].victim_line := old_tags[victim].line;
        mb[e].retired := false;
        invalidate.valid := true;
        invalidate.way := victim;
      else
        mb[e].retired := true;
      end;
      mb[e].pending[0].bank := r.bank;
      mb[e].pending[0].slot := r.slot;
      mb[e].pending[0].expect := sequential[r.line][r.bank][r.slot];
      mb[e].pending[0].answered := false;
      mb[e].count := 1;
      mb[e].applied := 0;
    else
      r.outcome := RETRY;
    end;

    if r.outcome = HIT | r.outcome = MISS then
      r.expect := sequential[r.line][r.bank][r.slot];
      sequential[r.line][r.bank][r.slot] := !r.expect;
    end;

    -- Keep only what later stages read. A RETRY or ERROR changes nothing
    -- after T2, so it leaves the model here.
    undefine r.tag_hit;
    undefine r.tag_way;
    undefine r.mb_hit;
    undefine r.mb_entry;
    switch r.outcome
    case HIT:
      undefine r.line;
      undefine r.allocated;
      undefine r.entry;
      undefine r.pslot;
    case MISS:
      undefine r.bank;
      undefine r.slot;
      undefine r.expect;
      undefine r.way;
    else
      ClearRequest(r);
    end;
  end;
  pipe[3] := r;

  -- FILL PHASE CHANGE, AFTER ANY MERGE ABOVE
  for i: Mb do
    if old_mb[i].phase = MB_APPLY & mb[i].applied = mb[i].count & mb[i].retired then
      mb[i].phase := MB_WRITE;
    end;
  end;

  -- MEMORY READS
  found := false;
  for i: Mb do
    if !found & old_mb[i].phase = MB_WAIT & mb[i].retired & !Held(old_mb[i].line) then
      mc_reads[mc_count] := old_mb[i].line;
      mc_count := mc_count + 1;
      mb[i].phase := MB_READ;
      found := true;
    end;
  end;

  -- T1: TAG READ WITH THIS CYCLE'S WRITES, MISS-BUFFER COMPARE
  r := old[1];
  if r.valid then
    r.tag_hit := false;
    for i: Way do
      if tags[i].valid & tags[i].line = r.line then
        r.tag_hit := true;
        r.tag_way := i;
      end;
    end;
    r.mb_hit := false;
    for i: Mb do
      if old_mb[i].phase != MB_FREE & old_mb[i].line = r.line then
        r.mb_hit := true;
        r.mb_entry := i;
      end;
    end;
  end;
  pipe[2] := r;

  -- T0
  pipe[1] := old[0];
  if arrives then
    pipe[0].valid := true;
    pipe[0].line := l;
    pipe[0].bank := b;
    pipe[0].slot := k;
    requests := requests + 1;
  else
    ClearRequest(pipe[0]);
  end;

  -- DISABLE SEQUENCE
  if flushing & !(exists s: Stage do s >= 3 & old[s].valid
                    & (old[s].outcome = HIT | old[s].outcome = MISS) end)
     & (forall j: Bank do old_wq[j].count = 0 end)
     & (forall i: Mb do old_mb[i].phase = MB_FREE end) then
    found := false;
    for i: Way do
      if !found & tags[i].valid then
        found := true;
        if !dirty[i] | !wbb.valid then
          if dirty[i] then
            wbb.valid := true;
            wbb.line := tags[i].line;
            for j: Bank do
              wbb.data[j] := data[j][i];
            end;
          end;
          dirty[i] := false;
          undefine tags[i];
          tags[i].valid := false;
          for j: Bank do
            undefine data[j][i];
          end;
        end;
      end;
    end;
    if !found & !wbb.valid then
      for m: Line do
        assert memory[m] = sequential[m] "memory after the flush differs from the sequential directory";
      end;
      flushing := false;
    end;
  end;

  if off then
    enabled := false;
    flushing := true;
    ring_written := true;
  end;
end;

-- START
-- One way or both, and a queue of one word, which fills at this size, or of
-- three, which holds two words of one row while a third request reads it.
ruleset one_way: boolean; deep_queue: boolean do
  startstate
  begin
    for s: Stage do
      ClearRequest(pipe[s]);
    end;
    for i: Way do
      undefine tags[i];
      tags[i].valid := false;
      dirty[i] := false;
      way_enabled[i] := !one_way | i = 0;
    end;
    if deep_queue then
      wq_limit := WQ_DEPTH;
    else
      wq_limit := 1;
    end;
    undefine invalidate;
    invalidate.valid := false;
    undefine data;
    for j: Bank do
      undefine wq[j];
      wq[j].count := 0;
      undefine drained[j];
      drained[j].valid := false;
    end;
    for i: Mb do
      FreeMb(i);
    end;
    undefine mc_reads;
    mc_count := 0;
    undefine wbb;
    wbb.valid := false;
    for m: Line do
      for j: Bank do
        for q: Slot do
          memory[m][j][q] := false;
          sequential[m][j][q] := false;
        end;
      end;
    end;
    enabled := true;
    flushing := false;
    ring_written := false;
    requests := 0;
    idle_phase := false;
  end;
end;

-- CLOCK
-- Inputs that cannot act are held at one value, so each next state is
-- reached by one rule only.
ruleset l: Line; b: Bank; k: Slot; ret: boolean; wack: boolean; off: boolean; victim: Way do
  rule "cycle with request"
    requests < MAX_REQUESTS
    & (!ret | (mc_count > 0 & !FillBusy()))
    & (!wack | wbb.valid)
    & (!off | (enabled & !ring_written))
    & (Allocates() -> Eligible(victim)) & (!Allocates() -> victim = 0)
  ==>
  begin
    Cycle(true, l, b, k, ret, wack, off, victim);
  end;
end;

ruleset ret: boolean; wack: boolean; off: boolean; victim: Way do
  rule "cycle without request"
    (!ret | (mc_count > 0 & !FillBusy()))
    & (!wack | wbb.valid)
    & (!off | (enabled & !ring_written))
    & (Allocates() -> Eligible(victim)) & (!Allocates() -> victim = 0)
  ==>
  var l: Line;
  begin
    undefine l;
    Cycle(false, l, 0, 0, ret, wack, off, victim);
  end;
end;

-- An idle state stutters on every clock input, so it gets a step of its own.
-- Any other state in which no input moves anything is a deadlock.
rule "idle"
  Idle()
==>
begin
  idle_phase := !idle_phase;
end;

-- PROPERTIES
invariant "at most one way matches a tag"
  forall m: Line do
    forall u: Way do forall v: Way do
      u = v | !(tags[u].valid & tags[v].valid & tags[u].line = m & tags[v].line = m)
    end end
  end;

invariant "no two live entries hold the same way"
  forall i: Mb do forall j: Mb do
    i = j | !(Live(i) & Live(j) & mb[i].way = mb[j].way)
  end end;

invariant "no two live entries hold the same line"
  forall i: Mb do forall j: Mb do
    i = j | !(Live(i) & Live(j) & mb[i].line = mb[j].line)
  end end;

invariant "a claimed way has no valid tag once invalidated"
  forall i: Mb do
    !Live(i) | mb[i].phase = MB_TAG | (invalidate.valid & invalidate.way = mb[i].way)
    | !tags[mb[i].way].valid
  end;
