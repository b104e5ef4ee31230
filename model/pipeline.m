-- One bank's lookup pipeline, cycle by cycle, with its fill slots, the miss-queue hold and the victim-buffer read queue.

-- One set of two ways and three pages (A, B and C) that share it, so that fills evict. The second bank appears only as a second stream of
-- victim-buffer lookups, because the read queue fills only when both banks hit the victim buffer in one cycle.
-- A walk-type entry from the walk cache, for the region of page A, is held for the bank until its fill port takes it.
-- It takes the fill slots, and its row is not kept, because no lookup of a page hits it.
-- One rule is one clock cycle: every stage moves at once, from the registers of the cycle before.

const
  WAYS: 2;
  VB_DEPTH: 2;
  QUEUE_DEPTH: 2;             -- victim-buffer read queue
  HOLD: 3;                    -- miss-queue hold after the fill's write slot
  DRAIN: 6;                   -- shootdown drain, cycles
  MQ_REGISTER: true;          -- the miss queue registers cycle 3 once before it allocates
  TURN: true;                 -- a walk-type entry passed over once goes first
  EVICT_HOLD: true;           -- the walk cache evicts no level-2 pointer while one is held
  POINTER: 0;                 -- the walk-type entry covers the region of page A

type
  Key: 0..2;
  Way: 0..WAYS-1;
  Entry: 0..VB_DEPTH-1;
  Stream: 0..1;               -- 0: this bank, 1: the other bank (victim buffer only)
  Count: 0..QUEUE_DEPTH;

  Row: record
    valid: boolean;
    key: Key;
    stale: boolean;
  end;
  Stage: record
    valid: boolean;
    key: Key;
    bankhit: boolean;         -- this bank's compare, taken in the lookup's slot
    pre: boolean;             -- issued before the shootdown became active
  end;
  Read: record
    entry: Entry;
    key: Key;
    pre: boolean;
  end;

  FillState: enum { F_NONE, F_READ, F_WRITE };
  FillKind: enum { K_WALK, K_PROMOTE, K_POINTER };
  MqState: enum { M_NONE, M_WALK, M_HELD };
  Phase: enum { SD_IDLE, SD_DRAIN, SD_READ, SD_WRITE, SD_DONE };

var
  way: array[Way] of Row;
  s2: array[Stream] of Stage;
  s3: array[Stream] of Stage;
  alloc: Stage;                    -- miss-queue allocation register
  mq: array[Key] of MqState;
  hold: array[Key] of 0..HOLD;
  fill: FillState;
  fillkey: Key;
  fillkind: FillKind;
  fillstale: boolean;

  held: boolean;                   -- walk-type entry offered by the walk cache
  heldstale: boolean;
  passed: boolean;                 -- the port took another fill while it was held

  tag: array[Entry] of Row;        -- victim-buffer tags in flops
  data: array[Entry] of Row;       -- victim-buffer macro row (key stands for the translation)
  pins: array[Entry] of Count;
  writebuffer: Row;
  queue: array[Count] of Read;     -- read queue, head at 0
  count: Count;
  admit: boolean;

  phase: Phase;
  scope: Key;
  drain: 0..DRAIN;

-- HELPERS

procedure clearrow(var r: Row);
begin
  undefine r;
  r.valid := false;
end;

procedure clearstage(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure clearheld();
begin
  held := false;
  undefine heldstale;
  passed := false;
end;

procedure takefill(k: Key; kind: FillKind; stale: boolean);
begin
  fill := F_READ;
  fillkey := k;
  fillkind := kind;
  fillstale := stale;
end;

function active(): boolean;
begin
  return phase != SD_IDLE & phase != SD_DONE;
end;

function inscope(k: Key): boolean;
begin
  return active() & k = scope;
end;

function present(k: Key): boolean;
begin
  return exists w: Way do way[w].valid & way[w].key = k end;
end;

function lookupsinflight(): 0..4;
var n: 0..4;
begin
  n := 0;
  for i: Stream do
    if s2[i].valid then n := n + 1; end;
  end;
  return n;
end;

-- START

startstate "start"
begin
  for w: Way do clearrow(way[w]); end;
  for i: Stream do
    clearstage(s2[i]);
    clearstage(s3[i]);
  end;
  clearstage(alloc);
  for k: Key do
    mq[k] := M_NONE;
    hold[k] := 0;
  end;
  fill := F_NONE;
  undefine fillkey;
  undefine fillkind;
  undefine fillstale;
  clearheld();
  for e: Entry do
    clearrow(tag[e]);
    clearrow(data[e]);
    pins[e] := 0;
  end;
  clearrow(writebuffer);
  for c: Count do undefine queue[c]; end;
  count := 0;
  admit := true;
  phase := SD_IDLE;
  undefine scope;
  drain := 0;
end;

-- ONE CYCLE
-- issue: 0 none, else page issue - 1, for each stream
-- walkend: a walking entry ends and offers its fill
-- promote: the read at the queue head promotes its entry
-- event: 0 none, 1 to 3 a shootdown of page event - 1, 4 the walk cache evicts the level-2 pointer (after the pulse
--   it holds nothing in the scope). One parameter for both halves the rules, and the two in one cycle are the same
--   as the eviction one cycle earlier.

ruleset issue0: 0..3; issue1: 0..3; walkend: boolean; promote: boolean; event: 0..4 do
  rule "cycle"
    (issue0 = 0 | admit) & (issue1 = 0 | admit) &
    (issue0 = 0 | (fill = F_NONE & phase != SD_READ & phase != SD_WRITE)) &
    !(issue0 != 0 & inscope(issue0 - 1)) & !(issue1 != 0 & inscope(issue1 - 1)) &
    !(event >= 1 & event <= 3 & phase != SD_IDLE) &
    !(walkend & !exists k: Key do mq[k] = M_WALK end) &
    !(event = 4 & held & EVICT_HOLD) &
    !(event = 4 & (phase = SD_READ | phase = SD_WRITE | phase = SD_DONE) & scope = POINTER)
  ==>
  var nway: array[Way] of Row;
  var ns2: array[Stream] of Stage;
  var slotfree: boolean;
  var k: Key;
  var target: Way;
  var victimrow: Row;
  var hitentry: Entry;
  var found: boolean;
  var pushes: 0..2;
  var read: boolean;
  var e: Entry;
  var promoteentry: Entry;
  var promoteoffer: boolean;
  var walkoffer: boolean;
  var walkkey: Key;
  var other: boolean;
  begin
    nway := way;
    for i: Stream do clearstage(ns2[i]); end;
    slotfree := true;

    -- SLOT OF THIS CYCLE
    if phase = SD_READ then
      slotfree := false;
      phase := SD_WRITE;
    elsif phase = SD_WRITE then
      slotfree := false;
      for w: Way do
        if nway[w].valid & nway[w].key = scope then clearrow(nway[w]); end;
      end;
      phase := SD_DONE;
    elsif fill = F_READ then
      slotfree := false;
      if fillkind != K_POINTER & present(fillkey) then
        if fillkind = K_WALK then
          mq[fillkey] := M_HELD;
          hold[fillkey] := HOLD;
        end;
        fill := F_NONE;
        undefine fillkey;
        undefine fillkind;
        undefine fillstale;
      else
        fill := F_WRITE;
      end;
    elsif fill = F_WRITE then
      slotfree := false;
      if fillkind != K_POINTER & !inscope(fillkey) then
        if !way[0].valid then
          target := 0;
          victimrow := way[0];
        elsif !way[1].valid then
          target := 1;
          victimrow := way[1];
        else
          -- both valid: way 0 holds the older entry, so it leaves and way 1 moves down
          victimrow := way[0];
          nway[0] := way[1];
          target := 1;
        end;
        nway[target].valid := true;
        nway[target].key := fillkey;
        nway[target].stale := fillstale;
        if victimrow.valid & !inscope(victimrow.key) & !writebuffer.valid then
          writebuffer := victimrow;
        end;
      end;
      if fillkind = K_WALK then
        mq[fillkey] := M_HELD;
        hold[fillkey] := HOLD;
      end;
      fill := F_NONE;
      undefine fillkey;
      undefine fillkind;
      undefine fillstale;
    end;
    if issue0 != 0 then
      assert slotfree "lookup issued into a taken slot";
    end;

    -- CYCLE 1: ISSUE AND BANK READ
    if issue0 != 0 then
      ns2[0].valid := true;
      ns2[0].key := issue0 - 1;
      ns2[0].bankhit := present(issue0 - 1);
      ns2[0].pre := false;
    end;
    if issue1 != 0 then
      ns2[1].valid := true;
      ns2[1].key := issue1 - 1;
      ns2[1].bankhit := false;
      ns2[1].pre := false;
    end;

    -- CYCLE 3 AND THE MISS QUEUE
    if alloc.valid then
      k := alloc.key;
      if mq[k] = M_NONE then
        assert !present(k) "duplicate walk: the page was written and its hold had ended";
        mq[k] := M_WALK;
      end;
    end;
    clearstage(alloc);
    if s3[0].valid & !s3[0].bankhit & !s3[0].pre then
      -- a victim-buffer hit was pushed at the CAM, so only a miss of both goes on
      alloc := s3[0];
    end;
    if !MQ_REGISTER & alloc.valid then
      k := alloc.key;
      if mq[k] = M_NONE then
        assert !present(k) "duplicate walk: the page was written and its hold had ended";
        mq[k] := M_WALK;
      end;
      clearstage(alloc);
    end;

    -- CYCLE 2: VICTIM-BUFFER CAM, PUSH MISSES AS MISSES
    pushes := 0;
    for i: Stream do
      s3[i] := s2[i];
      if s2[i].valid & !s2[i].bankhit then
        found := false;
        for x: Entry do
          if !found & tag[x].valid & tag[x].key = s2[i].key then
            found := true;
            hitentry := x;
          end;
        end;
        if found then
          assert count < QUEUE_DEPTH "read queue overflow";
          queue[count].entry := hitentry;
          queue[count].key := s2[i].key;
          queue[count].pre := s2[i].pre;
          count := count + 1;
          pins[hitentry] := pins[hitentry] + 1;
          s3[i].bankhit := true;
        elsif writebuffer.valid & writebuffer.key = s2[i].key then
          s3[i].bankhit := true;
        end;
      end;
    end;
    s2 := ns2;

    -- VICTIM-BUFFER READ, ONE A CYCLE
    -- A promotion is offered to the fill port below, and its entry stays if the port takes another fill
    read := false;
    promoteoffer := false;
    if count > 0 then
      read := true;
      e := queue[0].entry;
      assert data[e].valid & data[e].key = queue[0].key "victim-buffer answer with another entry's translation";
      if promote & tag[e].valid & !inscope(tag[e].key) then
        promoteoffer := true;
        promoteentry := e;
      end;
      pins[e] := pins[e] - 1;
      for c: Count do
        if c < count - 1 then
          queue[c] := queue[c + 1];
        end;
      end;
      count := count - 1;
      undefine queue[count];
    end;

    -- VICTIM-BUFFER WRITE, WHEN NO READ
    if !read & writebuffer.valid then
      found := false;
      for x: Entry do
        if !found & !tag[x].valid & pins[x] = 0 then
          found := true;
          e := x;
        end;
      end;
      if !found & pins[0] = 0 then
        found := true;
        e := 0;
      end;
      if found then
        tag[e] := writebuffer;
        data[e] := writebuffer;
        clearrow(writebuffer);
      end;
    end;

    way := nway;

    -- WALK ENDS, FILL OFFERED
    walkoffer := false;
    if walkend then
      for x: Key do
        if mq[x] = M_WALK & !walkoffer & fill = F_NONE then
          if inscope(x) then
            mq[x] := M_NONE;
          else
            walkoffer := true;
            walkkey := x;
          end;
        end;
      end;
    end;

    -- WALK-TYPE ENTRY: a shootdown that covers it drops it
    if held then
      if inscope(POINTER) then
        clearheld();
      end;
    end;

    -- FILL INTAKE: a walk fill, a promotion, then the walk-type entry, which goes first once passed over
    other := false;
    if fill = F_NONE then
      if held & passed & TURN then
        takefill(POINTER, K_POINTER, heldstale);
        clearheld();
      elsif walkoffer then
        takefill(walkkey, K_WALK, false);
        other := true;
      elsif promoteoffer then
        takefill(tag[promoteentry].key, K_PROMOTE, data[promoteentry].stale);
        clearrow(tag[promoteentry]);
        other := true;
      elsif held then
        takefill(POINTER, K_POINTER, heldstale);
        clearheld();
      end;
    end;
    if held & other then
      assert !passed "walk-type entry passed over twice";
      passed := true;
    end;

    -- WALK-CACHE EVICTION, only while the hold is empty
    if event = 4 then
      assert !held "walk-type entry lost: evicted over a held one";
      held := true;
      heldstale := inscope(POINTER);
      passed := false;
    end;

    -- MISS-QUEUE HOLD
    for x: Key do
      if mq[x] = M_HELD then
        if hold[x] = 0 then
          mq[x] := M_NONE;
        else
          hold[x] := hold[x] - 1;
        end;
      end;
    end;

    -- ADMISSION FOR THE NEXT CYCLE: room for every hit of lookups not yet through the CAM and two new ones
    admit := count + lookupsinflight() + 2 <= QUEUE_DEPTH;

    -- SHOOTDOWN
    if phase = SD_DRAIN then
      if drain = 0 then
        assert !exists i: Stream do (s2[i].valid & s2[i].pre) | (s3[i].valid & s3[i].pre) end &
               !(alloc.valid & alloc.pre) &
               !exists c: Count do c < count & queue[c].pre end
               "drain ended with an earlier lookup in flight";
        for x: Entry do
          if tag[x].valid & tag[x].key = scope then clearrow(tag[x]); end;
        end;
        if writebuffer.valid & writebuffer.key = scope then clearrow(writebuffer); end;
        phase := SD_READ;
      else
        drain := drain - 1;
      end;
    elsif phase = SD_DONE then
      phase := SD_IDLE;
      undefine scope;
    end;
    if event >= 1 & event <= 3 then
      phase := SD_DRAIN;
      scope := event - 1;
      drain := DRAIN;
      for i: Stream do
        if s2[i].valid then s2[i].pre := true; end;
        if s3[i].valid then s3[i].pre := true; end;
      end;
      if alloc.valid then alloc.pre := true; end;
      for c: Count do
        if c < count then queue[c].pre := true; end;
      end;
      for w: Way do
        if way[w].valid & way[w].key = scope then way[w].stale := true; end;
      end;
      for x: Entry do
        if data[x].valid & data[x].key = scope then data[x].stale := true; end;
        if tag[x].valid & tag[x].key = scope then tag[x].stale := true; end;
      end;
      if writebuffer.valid & writebuffer.key = scope then writebuffer.stale := true; end;
      if fill != F_NONE then
        if fillkey = scope then fillstale := true; end;
      end;
      if held then
        if scope = POINTER then heldstale := true; end;
      end;
    end;
  end;
end;

-- INVARIANTS

invariant "nothing stale once the shootdown is done"
  phase = SD_DONE | phase = SD_IDLE ->
    (forall w: Way do way[w].valid -> !way[w].stale end) &
    (forall x: Entry do tag[x].valid -> !tag[x].stale end) &
    (writebuffer.valid -> !writebuffer.stale) &
    (fill != F_NONE -> !fillstale) &
    (held -> !heldstale);

invariant "pins count the queue"
  forall x: Entry do
    pins[x] = (count > 0 & queue[0].entry = x ? 1 : 0) + (count > 1 & queue[1].entry = x ? 1 : 0)
  end;
