-- Messages between the L1 ports, banks, victim buffer, miss queue, walker, walk cache and shootdown unit.

-- Two pages of one 2 MB region and one ASID. Page p is looked up in bank p, so the region reaches both banks.
-- Every cached or travelling translation carries a stale bit, which the shootdown sets on everything inside
-- its scope at the moment it is issued (the page tables were changed just before).

const
  PORTS: 2;
  REQUESTS: 3;                -- over both ports, one outstanding per port
  THREADS: 2;
  MQ_SIZE: 3;
  SHOOTDOWNS: 1;

  -- rules found by this model, beyond the first design (false gives the design as first written)
  FENCE_DROPS_START: true;    -- a fenced walk hands no level-2 pointer to its region followers
  FENCE_ENDS_HOLD: true;      -- a fenced leader is not held, and the pulse frees in-scope held entries
  DRAIN_MQ_ANSWERS: true;     -- fenced walks count as busy until the miss queue has pushed their answers
  DRAIN_FILLS: true;          -- the pulse drops in-scope fills and writes waiting at every stage
  ACTIVE_BLOCKS_START: true;
  INVAL_WAITS_PIPELINE: true; -- bank invalidation stays busy until lookups that read before its write have left  -- while a shootdown runs, the miss queue keeps no in-scope walk start

type
  Port: scalarset(PORTS);
  Thread: scalarset(THREADS);
  Slot: scalarset(MQ_SIZE);
  Page: 0..1;
  Bank: 0..1;

  Kind: enum { K4K, K2M, KWALK };
  Item: record
    kind: Kind;
    page: Page;               -- K4K only
    stale: boolean;
  end;
  Cell: record
    valid: boolean;
    item: Item;
  end;

  Where: enum { IDLE, SKID, PIPE, VBREAD, MISS, INMQ, RSP };
  Request: record
    where: Where;
    page: Page;
    pre: boolean;             -- in the pipeline when the shootdown became active
    prewrite: boolean;        -- missed in the bank before a fill of its page was written
    start: Cell;              -- walk-prefix hit carried to the miss queue
    data: Item;               -- answer
    drain: boolean;           -- counted by the answer drain
  end;

  MqState: enum { FREE, WAITING, WALKING, ANSWERING, HELD };
  Role: enum { LEADER, FOLLOWER, REGION };
  MqEntry: record
    state: MqState;
    role: Role;
    port: Port;
    page: Page;
    leader: Slot;
    start: Cell;
    result: Item;
    holds: boolean;           -- a leader that is held after its answer
    fillpending: boolean;     -- its bank fill has not retired
  end;

  ThreadState: enum { T_FREE, T_UPPER, T_LEVEL2, T_LEAF };
  WalkThread: record
    state: ThreadState;
    slot: Slot;
    ptr: Cell;
    fenced: boolean;
  end;

  Source: enum { FROM_WALK, FROM_PROMOTE, FROM_WALK_CACHE };
  FillState: enum { F_NONE, F_ACCEPTED, F_READ };
  Fill: record
    state: FillState;
    item: Item;
    source: Source;
    slot: Slot;
  end;
  Offer: record
    valid: boolean;
    item: Item;
    slot: Slot;               -- walker fills only
  end;

  Phase: enum { SD_IDLE, SD_DRAIN, SD_WAIT, SD_ANSWERS };

var
  huge: boolean;              -- the region is one 2 MB page
  request: array[Port] of Request;
  mq: array[Slot] of MqEntry;
  thread: array[Thread] of WalkThread;

  bank4k: array[Bank] of Cell;      -- 4 KB entry of page b
  bank2m: array[Bank] of Cell;      -- 2 MB entry of the region
  bankwalk: array[Bank] of Cell;    -- walk-type entry of the region
  bankfill: array[Bank] of Fill;
  bankinval: array[Bank] of boolean;

  walkfill: array[Bank] of Offer;   -- walker fill output
  promote: array[Bank] of Offer;
  wcvictim: array[Bank] of Offer;   -- walk-cache level-2 victims as walk fills

  vb: Cell;
  vbwrite: Cell;                    -- victim-buffer write buffer
  wc: Cell;                         -- level-2 pointer of the region
  wcwrite: Cell;                    -- walk-cache write buffer

  phase: Phase;
  scopeall: boolean;
  scopepage: Page;
  shootdowns: 0..SHOOTDOWNS;
  completed: boolean;               -- a shootdown has completed and no other has started
  fills2m: array[Bank] of 0..2;     -- 2 MB writes per bank before any shootdown
  sent: 0..REQUESTS;

-- SCOPE

function covers(it: Item; p: Page): boolean;
begin
  return it.kind != K4K | it.page = p;
end;

function inscope(it: Item): boolean;
begin
  return phase != SD_IDLE & (scopeall | covers(it, scopepage));
end;

-- the last shootdown's scope, kept after it completes
function inlastscope(p: Page): boolean;
begin
  return shootdowns > 0 & (scopeall | p = scopepage);
end;

function pageinscope(p: Page): boolean;
begin
  return phase != SD_IDLE & (scopeall | p = scopepage);
end;

procedure clearcell(var c: Cell);
begin
  undefine c;
  c.valid := false;
end;

procedure setcell(var c: Cell; it: Item);
begin
  c.valid := true;
  c.item := it;
end;

procedure clearoffer(var o: Offer);
begin
  undefine o;
  o.valid := false;
end;

procedure mark(var c: Cell);
begin
  if c.valid & inscope(c.item) then
    c.item.stale := true;
  end;
end;

procedure markitem(var it: Item);
begin
  if inscope(it) then
    it.stale := true;
  end;
end;

procedure markoffer(var o: Offer);
begin
  if o.valid & inscope(o.item) then
    o.item.stale := true;
  end;
end;

function newitem(k: Kind; p: Page; s: boolean): Item;
var it: Item;
begin
  undefine it;
  it.kind := k;
  if k = K4K then
    it.page := p;
  end;
  it.stale := s;
  return it;
end;

-- MISS QUEUE HELPERS

procedure freeentry(s: Slot);
begin
  undefine mq[s];
  mq[s].state := FREE;
end;

function freeslots(): 0..MQ_SIZE;
var n: 0..MQ_SIZE;
begin
  n := 0;
  for s: Slot do
    if mq[s].state = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function headingtomq(): 0..PORTS;
var n: 0..PORTS;
begin
  n := 0;
  for p: Port do
    if request[p].where = PIPE | request[p].where = MISS then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure answer(s: Slot; it: Item);
begin
  mq[s].state := ANSWERING;
  mq[s].result := it;
end;

-- the walk of leader s has passed level 2 with a pointer
procedure level2pointer(s: Slot; ptr: Cell; fenced: boolean);
begin
  for f: Slot do
    if mq[f].state = WAITING & mq[f].role = REGION & mq[f].leader = s then
      mq[f].role := LEADER;
      undefine mq[f].leader;
      if fenced & FENCE_DROPS_START then
        clearcell(mq[f].start);
      else
        mq[f].start := ptr;
      end;
    end;
  end;
end;

-- the walk of leader s has ended with a translation
procedure walkdone(s: Slot; it: Item; fill: boolean);
begin
  for f: Slot do
    if mq[f].state = WAITING & !isundefined(mq[f].leader) then
      if mq[f].leader = s & (mq[f].role = FOLLOWER | (mq[f].role = REGION & it.kind = K2M)) then
        answer(f, it);
        undefine mq[f].leader;
      end;
    end;
  end;
  answer(s, it);
  mq[s].holds := fill | !FENCE_ENDS_HOLD;
  mq[s].fillpending := fill;
end;

procedure retire(s: Slot);
begin
  mq[s].fillpending := false;
end;

-- BANK HELPERS

function bankhas(b: Bank; it: Item): boolean;
begin
  switch it.kind
  case K4K: return (bank4k[b].valid & bank4k[b].item.page = it.page) | bank2m[b].valid;
  case K2M: return bank2m[b].valid;
  case KWALK: return bankwalk[b].valid | bank2m[b].valid;
  end;
end;

procedure victimout(c: Cell);
begin
  -- walk-type victims are dropped, in-scope ones are not sent, a full write buffer drops
  if c.valid & c.item.kind != KWALK & !inscope(c.item) & !vbwrite.valid then
    vbwrite := c;
  end;
end;

-- START

ruleset h: boolean do
  startstate "start"
  begin
    huge := h;
    for p: Port do
      undefine request[p];
      request[p].where := IDLE;
    end;
    for s: Slot do
      freeentry(s);
    end;
    for t: Thread do
      undefine thread[t];
      thread[t].state := T_FREE;
    end;
    for b: Bank do
      clearcell(bank4k[b]);
      clearcell(bank2m[b]);
      clearcell(bankwalk[b]);
      undefine bankfill[b];
      bankfill[b].state := F_NONE;
      bankinval[b] := false;
      clearoffer(walkfill[b]);
      clearoffer(promote[b]);
      clearoffer(wcvictim[b]);
      fills2m[b] := 0;
    end;
    clearcell(vb);
    clearcell(vbwrite);
    clearcell(wc);
    clearcell(wcwrite);
    phase := SD_IDLE;
    undefine scopeall;
    undefine scopepage;
    shootdowns := 0;
    completed := false;
    sent := 0;
  end;
end;

-- L1 PORTS AND FRONT END

ruleset p: Port; q: Page do
  rule "l1 request"
    request[p].where = IDLE & sent < REQUESTS
  ==>
  begin
    request[p].where := SKID;
    request[p].page := q;
    sent := sent + 1;
  end;
end;

ruleset p: Port do
  rule "front end issues lookup"
    request[p].where = SKID & !pageinscope(request[p].page) & freeslots() >= headingtomq() + 1
  ==>
  begin
    request[p].where := PIPE;
    request[p].pre := false;
  end;

  -- bank read and compare, with the victim-buffer CAM in the same cycle
  rule "bank lookup"
    request[p].where = PIPE
  ==>
  var q: Page;
  begin
    q := request[p].page;
    if bank4k[q].valid then
      request[p].where := RSP;
      request[p].data := bank4k[q].item;
    elsif bank2m[q].valid then
      request[p].where := RSP;
      request[p].data := bank2m[q].item;
    elsif vb.valid & covers(vb.item, q) then
      request[p].where := VBREAD;
      request[p].data := vb.item;
    elsif vbwrite.valid & covers(vbwrite.item, q) then
      request[p].where := VBREAD;
      request[p].data := vbwrite.item;
    else
      request[p].where := MISS;
      request[p].prewrite := false;
      request[p].start := bankwalk[q];
    end;
    request[p].drain := false;
  end;

  rule "victim-buffer hit promotes"
    request[p].where = VBREAD & vb.valid & covers(vb.item, request[p].page) & !promote[request[p].page].valid
  ==>
  var b: Bank;
  begin
    b := request[p].page;
    if !inscope(vb.item) then
      promote[b].valid := true;
      promote[b].item := vb.item;
    end;
    clearcell(vb);
  end;

  rule "victim-buffer read"
    request[p].where = VBREAD
  ==>
  begin
    request[p].where := RSP;
  end;

  rule "l1 takes answer"
    request[p].where = RSP
  ==>
  begin
    assert covers(request[p].data, request[p].page) & request[p].data.kind != KWALK "answer for another page";
    assert !(completed & request[p].data.stale) "stale answer after the handshake";
    undefine request[p].page;
    undefine request[p].data;
    undefine request[p].pre;
    undefine request[p].prewrite;
    undefine request[p].start;
    undefine request[p].drain;
    request[p].where := IDLE;
  end;
end;

-- MISS QUEUE

ruleset p: Port; s: Slot do
  rule "miss queue allocates"
    request[p].where = MISS & mq[s].state = FREE
  ==>
  var q: Page;
  var done: boolean;
  begin
    q := request[p].page;
    done := false;
    mq[s].port := p;
    mq[s].page := q;
    clearcell(mq[s].start);
    mq[s].holds := false;
    mq[s].fillpending := false;

    -- same page: a waiting, walking or finished leader
    for l: Slot do
      if !done & mq[l].state != FREE & mq[l].role = LEADER & mq[l].page = q then
        if mq[l].state = WAITING | mq[l].state = WALKING then
          mq[s].state := WAITING;
          mq[s].role := FOLLOWER;
          mq[s].leader := l;
          done := true;
        elsif mq[l].holds | mq[l].state = ANSWERING then
          mq[s].state := ANSWERING;
          mq[s].role := FOLLOWER;
          mq[s].result := mq[l].result;
          done := true;
        end;
      end;
    end;

    -- same region: a walk not yet past level 2
    for l: Slot do
      if !done & mq[l].state = WALKING then
        for t: Thread do
          if !done & (thread[t].state = T_UPPER | thread[t].state = T_LEVEL2) & thread[t].slot = l then
            mq[s].state := WAITING;
            mq[s].role := REGION;
            mq[s].leader := l;
            done := true;
          end;
        end;
      end;
    end;

    -- same region: a finished 2 MB leaf
    for l: Slot do
      if !done & (mq[l].state = HELD | mq[l].state = ANSWERING) & mq[l].role = LEADER & mq[l].holds then
        if mq[l].result.kind = K2M then
          mq[s].state := ANSWERING;
          mq[s].role := FOLLOWER;
          mq[s].result := mq[l].result;
          done := true;
        end;
      end;
    end;

    -- same region: an unserved leader
    for l: Slot do
      if !done & mq[l].state = WAITING & mq[l].role = LEADER then
        mq[s].state := WAITING;
        mq[s].role := REGION;
        mq[s].leader := l;
        done := true;
      end;
    end;

    if !done then
      mq[s].state := WAITING;
      mq[s].role := LEADER;
      if !(ACTIVE_BLOCKS_START & request[p].start.valid & inscope(request[p].start.item)) then
        mq[s].start := request[p].start;
      end;
    end;

    request[p].where := INMQ;
    undefine request[p].start;
    undefine request[p].prewrite;
  end;
end;

ruleset s: Slot do
  rule "miss queue answers"
    mq[s].state = ANSWERING
  ==>
  var p: Port;
  begin
    p := mq[s].port;
    assert request[p].where = INMQ "answer for a port that is not waiting";
    request[p].where := RSP;
    request[p].data := mq[s].result;
    request[p].drain := false;
    if mq[s].holds then
      mq[s].state := HELD;
      undefine mq[s].port;
    else
      freeentry(s);
    end;
  end;

  -- the three-cycle hold: it ends only when no lookup that read the set before the fill's write is still on its way
  rule "miss queue hold ends"
    mq[s].state = HELD & !mq[s].fillpending &
    !exists p: Port do request[p].where = MISS & request[p].prewrite & covers(mq[s].result, request[p].page) end
  ==>
  begin
    freeentry(s);
  end;
end;

-- WALKER

ruleset t: Thread; s: Slot do
  rule "walker takes leader"
    thread[t].state = T_FREE & mq[s].state = WAITING & mq[s].role = LEADER
  ==>
  begin
    mq[s].state := WALKING;
    thread[t].slot := s;
    thread[t].fenced := false;
    if mq[s].start.valid then
      thread[t].state := T_LEAF;
      thread[t].ptr := mq[s].start;
      level2pointer(s, mq[s].start, false);
    elsif wc.valid then
      thread[t].state := T_LEAF;
      thread[t].ptr := wc;
      level2pointer(s, wc, false);
    else
      thread[t].state := T_UPPER;
      clearcell(thread[t].ptr);
    end;
    undefine mq[s].start;
  end;
end;

ruleset t: Thread do
  rule "walker reads levels 4 and 3"
    thread[t].state = T_UPPER
  ==>
  begin
    thread[t].state := T_LEVEL2;
    setcell(thread[t].ptr, newitem(KWALK, 0, false));
  end;

  -- a level-2 read through a stale level-3 pointer comes from a freed table
  rule "walker reads level 2"
    thread[t].state = T_LEVEL2 & (!huge | thread[t].fenced | !walkfill[mq[thread[t].slot].page].valid)
  ==>
  var s: Slot;
  var b: Bank;
  var it: Item;
  var ptr: Cell;
  begin
    s := thread[t].slot;
    b := mq[s].page;
    if huge then
      it := newitem(K2M, 0, thread[t].ptr.item.stale);
      if !thread[t].fenced then
        walkfill[b].valid := true;
        walkfill[b].item := it;
        walkfill[b].slot := s;
        if fills2m[b] < 2 then fills2m[b] := fills2m[b] + 1; end;
      end;
      walkdone(s, it, !thread[t].fenced);
      undefine thread[t];
      thread[t].state := T_FREE;
    else
      setcell(ptr, newitem(KWALK, 0, thread[t].ptr.item.stale));
      if !thread[t].fenced & !wcwrite.valid then
        wcwrite := ptr;
      end;
      level2pointer(s, ptr, thread[t].fenced);
      thread[t].state := T_LEAF;
      thread[t].ptr := ptr;
    end;
  end;

  rule "walker reads leaf"
    thread[t].state = T_LEAF & (thread[t].fenced | !walkfill[mq[thread[t].slot].page].valid)
  ==>
  var s: Slot;
  var b: Bank;
  var it: Item;
  begin
    s := thread[t].slot;
    b := mq[s].page;

    -- a leaf read through a stale pointer comes from a freed table, which matters only inside the scope
    it := newitem(K4K, b, thread[t].ptr.item.stale & inlastscope(b));
    if !thread[t].fenced then
      walkfill[b].valid := true;
      walkfill[b].item := it;
      walkfill[b].slot := s;
    end;
    walkdone(s, it, !thread[t].fenced);
    undefine thread[t];
    thread[t].state := T_FREE;
  end;
end;

-- BANK FILLS

ruleset b: Bank do
  rule "bank accepts walker fill"
    bankfill[b].state = F_NONE & walkfill[b].valid
  ==>
  begin
    bankfill[b].state := F_ACCEPTED;
    bankfill[b].item := walkfill[b].item;
    bankfill[b].source := FROM_WALK;
    bankfill[b].slot := walkfill[b].slot;
    clearoffer(walkfill[b]);
  end;

  rule "bank accepts promotion"
    bankfill[b].state = F_NONE & promote[b].valid & !walkfill[b].valid
  ==>
  begin
    bankfill[b].state := F_ACCEPTED;
    bankfill[b].item := promote[b].item;
    bankfill[b].source := FROM_PROMOTE;
    undefine bankfill[b].slot;
    clearoffer(promote[b]);
  end;

  rule "bank accepts walk-cache victim"
    bankfill[b].state = F_NONE & wcvictim[b].valid & !walkfill[b].valid & !promote[b].valid
  ==>
  begin
    bankfill[b].state := F_ACCEPTED;
    bankfill[b].item := wcvictim[b].item;
    bankfill[b].source := FROM_WALK_CACHE;
    undefine bankfill[b].slot;
    clearoffer(wcvictim[b]);
  end;

  rule "fill read slot"
    bankfill[b].state = F_ACCEPTED
  ==>
  begin
    if bankhas(b, bankfill[b].item) then
      if bankfill[b].source = FROM_WALK then
        retire(bankfill[b].slot);
      end;
      undefine bankfill[b];
      bankfill[b].state := F_NONE;
    else
      bankfill[b].state := F_READ;
    end;
  end;

  -- the replacement may take any valid entry of the bank as its victim
  ruleset v: 0..3 do
    rule "fill write slot"
      bankfill[b].state = F_READ
    ==>
    var it: Item;
    begin
      it := bankfill[b].item;
      if !inscope(it) then
        switch v
        case 1: victimout(bank4k[b]); clearcell(bank4k[b]);
        case 2: victimout(bank2m[b]); clearcell(bank2m[b]);
        case 3: clearcell(bankwalk[b]);
        end;
        switch it.kind
        case K4K: victimout(bank4k[b]); setcell(bank4k[b], it);
        case K2M: victimout(bank2m[b]); setcell(bank2m[b], it);
        case KWALK: setcell(bankwalk[b], it);
        end;
        for p: Port do
          if request[p].where = MISS & request[p].page = b & covers(it, b) then
            request[p].prewrite := true;
          end;
        end;
      end;
      if bankfill[b].source = FROM_WALK then
        retire(bankfill[b].slot);
      end;
      undefine bankfill[b];
      bankfill[b].state := F_NONE;
    end;
  end;

  rule "bank invalidation slots"
    bankinval[b]
  ==>
  begin
    if bank4k[b].valid & covers(bank4k[b].item, scopepage) | bank4k[b].valid & scopeall then
      clearcell(bank4k[b]);
    end;
    clearcell(bank2m[b]);
    clearcell(bankwalk[b]);
    bankinval[b] := false;
    for p: Port do
      if request[p].where = MISS | request[p].where = VBREAD then
        if request[p].page = b & INVAL_WAITS_PIPELINE then
          request[p].pre := true;
        end;
      end;
    end;
  end;
end;

-- VICTIM BUFFER AND WALK CACHE

rule "victim-buffer write"
  vbwrite.valid
==>
begin
  vb := vbwrite;
  clearcell(vbwrite);
end;

rule "walk-cache write"
  wcwrite.valid
==>
begin
  if !wc.valid then
    wc := wcwrite;
  end;
  clearcell(wcwrite);
end;

rule "walk-cache evicts level-2 entry"
  wc.valid
==>
begin
  for b: Bank do
    if !wcvictim[b].valid & !inscope(wc.item) then
      wcvictim[b].valid := true;
      wcvictim[b].item := wc.item;
    end;
  end;
  clearcell(wc);
end;

-- SHOOTDOWN

ruleset all: boolean; q: Page do
  rule "shootdown arrives"
    phase = SD_IDLE & shootdowns < SHOOTDOWNS & (!all | q = 0)
  ==>
  begin
    shootdowns := shootdowns + 1;
    completed := false;
    phase := SD_DRAIN;
    scopeall := all;
    scopepage := q;

    -- the page tables have changed: everything cached or travelling inside the scope is now stale
    for p: Port do
      if request[p].where = RSP | request[p].where = VBREAD then
        markitem(request[p].data);
      end;
      if request[p].where = MISS then
        mark(request[p].start);
      end;
      request[p].pre := request[p].where = PIPE | request[p].where = VBREAD | request[p].where = MISS;
    end;
    for s: Slot do
      if mq[s].state = WAITING then
        mark(mq[s].start);
      end;
      if mq[s].state = ANSWERING | mq[s].state = HELD then
        markitem(mq[s].result);
      end;
    end;
    for t: Thread do
      if thread[t].state = T_LEAF | thread[t].state = T_LEVEL2 then
        mark(thread[t].ptr);
      end;
    end;
    for b: Bank do
      mark(bank4k[b]);
      mark(bank2m[b]);
      mark(bankwalk[b]);
      if bankfill[b].state != F_NONE then
        markitem(bankfill[b].item);
      end;
      markoffer(walkfill[b]);
      markoffer(promote[b]);
      markoffer(wcvictim[b]);
    end;
    mark(vb);
    mark(vbwrite);
    mark(wc);
    mark(wcwrite);
  end;
end;

rule "shootdown drain ends"
  phase = SD_DRAIN &
  !exists p: Port do (request[p].where = PIPE | request[p].where = VBREAD | request[p].where = MISS) & request[p].pre end
==>
begin
  bankinval[0] := true;
  bankinval[1] := true;
  if vb.valid & inscope(vb.item) then clearcell(vb); end;
  if vbwrite.valid & inscope(vbwrite.item) then clearcell(vbwrite); end;
  if wc.valid & inscope(wc.item) then clearcell(wc); end;
  if DRAIN_FILLS then
    if wcwrite.valid & inscope(wcwrite.item) then clearcell(wcwrite); end;
    for b: Bank do
      if walkfill[b].valid & inscope(walkfill[b].item) then
        retire(walkfill[b].slot);
        clearoffer(walkfill[b]);
      end;
      if promote[b].valid & inscope(promote[b].item) then clearoffer(promote[b]); end;
      if wcvictim[b].valid & inscope(wcvictim[b].item) then clearoffer(wcvictim[b]); end;
      if bankfill[b].state != F_NONE & inscope(bankfill[b].item) then
        if bankfill[b].source = FROM_WALK then
          retire(bankfill[b].slot);
        end;
        undefine bankfill[b];
        bankfill[b].state := F_NONE;
      end;
    end;
  end;
  for s: Slot do
    if mq[s].state = WAITING & mq[s].start.valid & inscope(mq[s].start.item) then
      clearcell(mq[s].start);
    end;
    if FENCE_ENDS_HOLD & mq[s].state = HELD & inscope(mq[s].result) & !mq[s].fillpending then
      freeentry(s);
    end;
    if FENCE_ENDS_HOLD & mq[s].state = ANSWERING & inscope(mq[s].result) then
      mq[s].holds := false;
    end;
  end;
  for t: Thread do
    if thread[t].state != T_FREE then
      thread[t].fenced := true;
    end;
  end;
  phase := SD_WAIT;
end;

rule "shootdown walks and invalidation end"
  phase = SD_WAIT & !bankinval[0] & !bankinval[1] &
  !exists p: Port do (request[p].where = PIPE | request[p].where = VBREAD | request[p].where = MISS) & request[p].pre end &
  !exists t: Thread do thread[t].state != T_FREE & thread[t].fenced end &
  (!DRAIN_MQ_ANSWERS | !exists s: Slot do mq[s].state = ANSWERING & inscope(mq[s].result) end)
==>
begin
  for p: Port do
    request[p].drain := request[p].where = RSP;
  end;
  phase := SD_ANSWERS;
end;

rule "shootdown completes"
  phase = SD_ANSWERS & !exists p: Port do request[p].where = RSP & request[p].drain end
==>
begin
  phase := SD_IDLE;
  completed := true;
  for p: Port do
    undefine request[p].pre;
    if request[p].where != RSP then
      undefine request[p].drain;
    end;
  end;
end;

-- END OF RUN

rule "quiet"
  sent = REQUESTS & forall p: Port do request[p].where = IDLE end &
  forall s: Slot do mq[s].state = FREE end &
  forall b: Bank do bankfill[b].state = F_NONE & !walkfill[b].valid & !promote[b].valid & !wcvictim[b].valid end &
  phase = SD_IDLE & !vbwrite.valid & !wcwrite.valid
==>
begin
end;

-- OWNERSHIP

invariant "one thread per walking leader"
  forall s: Slot do
    (mq[s].state = WALKING -> mq[s].role = LEADER &
       exists t: Thread do thread[t].state != T_FREE & thread[t].slot = s end) &
    forall t: Thread do forall u: Thread do
      (t != u & thread[t].state != T_FREE & thread[u].state != T_FREE) -> thread[t].slot != thread[u].slot
    end end
  end;

invariant "every busy thread serves a walking leader"
  forall t: Thread do thread[t].state != T_FREE -> mq[thread[t].slot].state = WALKING end;

invariant "one unserved or walking leader per page"
  forall s: Slot do forall l: Slot do
    (s != l & (mq[s].state = WAITING | mq[s].state = WALKING) & (mq[l].state = WAITING | mq[l].state = WALKING) &
     mq[s].role = LEADER & mq[l].role = LEADER)
    -> mq[s].page != mq[l].page
  end end;

invariant "followers wait on a live leader"
  forall s: Slot do
    (mq[s].state = WAITING & mq[s].role != LEADER) ->
      (mq[mq[s].leader].role = LEADER & (mq[mq[s].leader].state = WAITING | mq[mq[s].leader].state = WALKING))
  end;

invariant "every request in the miss queue has its entry"
  forall p: Port do
    request[p].where = INMQ ->
      exists s: Slot do mq[s].state != FREE & mq[s].state != HELD & mq[s].port = p end
  end;

-- DATA

invariant "nothing stale after the handshake"
  completed ->
    (forall p: Port do
       ((request[p].where = RSP | request[p].where = VBREAD) -> !request[p].data.stale) &
       ((request[p].where = MISS & request[p].start.valid) -> !request[p].start.item.stale)
     end) &
    (forall s: Slot do
       ((mq[s].state = WAITING & mq[s].start.valid) -> !mq[s].start.item.stale) &
       ((mq[s].state = ANSWERING | mq[s].state = HELD) -> !mq[s].result.stale)
     end) &
    (forall t: Thread do (thread[t].state = T_LEAF | thread[t].state = T_LEVEL2) -> !thread[t].ptr.item.stale end) &
    (forall b: Bank do
       (bank4k[b].valid -> !bank4k[b].item.stale) &
       (bank2m[b].valid -> !bank2m[b].item.stale) &
       (bankwalk[b].valid -> !bankwalk[b].item.stale) &
       (bankfill[b].state != F_NONE -> !bankfill[b].item.stale) &
       (walkfill[b].valid -> !walkfill[b].item.stale) &
       (promote[b].valid -> !promote[b].item.stale) &
       (wcvictim[b].valid -> !wcvictim[b].item.stale)
     end) &
    (vb.valid -> !vb.item.stale) & (vbwrite.valid -> !vbwrite.item.stale) &
    (wc.valid -> !wc.item.stale) & (wcwrite.valid -> !wcwrite.item.stale);

-- a fresh 2 MB page: one walk at a time, one fill per bank, never a victim
invariant "fresh 2 MB page"
  (huge & shootdowns = 0) ->
    (forall b: Bank do fills2m[b] <= 1 end) &
    !vb.valid & !vbwrite.valid &
    (forall s: Slot do forall l: Slot do
       (s != l & (mq[s].state = WAITING | mq[s].state = WALKING) & mq[l].state != FREE &
        mq[s].role = LEADER & mq[l].role = LEADER)
       -> !(mq[l].state = WAITING | mq[l].state = WALKING | mq[l].holds)
     end end);
