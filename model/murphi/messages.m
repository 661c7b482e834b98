-- Message-level model of lookups, miss merge, fill, parking and invalidation on one bank.

const
  NQ: 2;                -- quadrants
  NP: 2;                -- pages, both in the one modelled set
  NE: 2;                -- PMT entries
  NI: 2;                -- passes in flight per quadrant, one page each
  NWAY: 2;
  NPIPE: 2;             -- bank operations between grant and T19
  MAXINV: 1;            -- invalidations per run
  Q1_PASSES: 1;         -- passes of quadrant 1; quadrant 0 has NI
  FREE_BOUND: 4;        -- frees a parked quadrant may see before a page of it is served

  -- FAULT VARIANTS
  FAULT_L2_KEEPS: 0;    -- the L2 side keeps its requests across a core reset

type
  Quad: 0..NQ-1;
  Page: 0..NP-1;
  Entry: 0..NE-1;
  Item: 0..NI-1;
  Way: 0..NWAY-1;
  Epoch: 0..MAXINV;
  PipeIdx: 0..NPIPE-1;
  PipeLen: 0..NPIPE;
  FreeCount: 0..FREE_BOUND;

  Xlat: record
    page: Page;
    epoch: Epoch;
  end;

  ItemState: enum { IT_IDLE, IT_NEW, IT_PRES, IT_INFL,
                    IT_MQ_WAIT, IT_MQ_READY, IT_MQ_READYR, IT_OUT };

  PassItem: record
    st: ItemState;
    page: Page;
    retry: boolean;     -- presented with lk_retry
    resv: boolean;      -- presented with lk_resv
    parked: boolean;    -- has been in the miss queue
    pending: boolean;   -- lanes not yet reported
    minEpoch: Epoch;
  end;

  EntryState: enum { E_FREE, E_RESERVED, E_REQUEST, E_WAIT, E_FILL, E_WINDOW };

  PmtEntry: record
    st: EntryState;
    page: Page;
    marked: boolean;
    owner: Quad;
    waiter: array [Quad] of boolean;
    witem: array [Quad] of Item;
    xl: Xlat;
  end;

  L2Req: record
    valid: boolean;
    xl: Xlat;
  end;

  OpKind: enum { OP_LOOKUP, OP_FILL, OP_INV };

  Op: record
    kind: OpKind;
    page: Page;
    all: boolean;
    entry: Entry;
    xl: Xlat;
    share: array [Quad] of boolean;
    item: array [Quad] of Item;
    resv: array [Quad] of boolean;
    hit: boolean;
    hx: Xlat;
  end;

  TlbWay: record
    valid: boolean;
    xl: Xlat;
  end;

  InvState: enum { INV_IDLE, INV_START, INV_ISSUED };
  Result: enum { R_HIT, R_MISS, R_PARK_WAIT, R_PARK_NOW };

var
  items: array [Quad] of array [Item] of PassItem;
  waitOld: array [Quad] of Item;      -- older WAIT entry of the miss queue
  hasResv: array [Quad] of boolean;
  frees: array [Quad] of FreeCount;   -- entries freed while the quadrant is parked
  rrResv: Quad;
  pmt: array [Entry] of PmtEntry;
  pipe: array [PipeIdx] of Op;
  plen: PipeLen;
  nread: PipeLen;                     -- operations past B17
  tlb: array [Way] of TlbWay;
  l2q: array [Entry] of L2Req;
  l2stale: array [Entry] of L2Req;
  inv: InvState;
  invAll: boolean;
  invPage: Page;
  invCount: 0..MAXINV;
  l2Epoch: array [Page] of Epoch;
  doneEpoch: array [Page] of Epoch;

-- HELPERS

function parked(q: Quad): boolean;
begin
  return exists i: Item do items[q][i].st = IT_MQ_WAIT endexists;
end;

function fillPending(): boolean;
begin
  return exists e: Entry do pmt[e].st = E_FILL & !pmt[e].marked endexists;
end;

function retryWaiting(): boolean;
begin
  return exists q: Quad do exists i: Item do
    items[q][i].st = IT_PRES & items[q][i].retry endexists endexists;
end;

function covers(p: Page): boolean;
begin
  return invAll | invPage = p;
end;

procedure clearItem(q: Quad; i: Item);
begin
  undefine items[q][i];
  items[q][i].st := IT_IDLE;
end;

procedure tryRetire(q: Quad; i: Item);
begin
  if items[q][i].st = IT_OUT & !items[q][i].pending then
    clearItem(q, i);
  endif;
end;

procedure report(q: Quad; i: Item; x: Xlat);
begin
  assert items[q][i].pending "lane reported twice";
  assert x.page = items[q][i].page "wrong translation";
  assert x.epoch >= items[q][i].minEpoch "invalidated translation returned";
  items[q][i].pending := false;
  tryRetire(q, i);
end;

procedure fillToQuad(q: Quad; i: Item; x: Xlat);
begin
  assert items[q][i].st = IT_OUT & items[q][i].pending "fill response for no waiting pass";
  report(q, i, x);
end;

procedure wake(q: Quad);
var target: Item; count: 0..NI;
begin
  count := 0;
  for i: Item do
    if items[q][i].st = IT_MQ_WAIT then
      count := count + 1;
      target := i;
    endif;
  endfor;
  assert count > 0 "wake with no WAIT entry";
  if count > 1 then
    target := waitOld[q];
  endif;
  items[q][target].st := IT_MQ_READYR;
end;

-- Reserve a FREE entry for the next parked quadrant without a reservation.
procedure reserve(e: Entry);
var q: Quad; done: boolean;
begin
  done := false;
  for k: Quad do
    q := (rrResv + k) % NQ;
    if !done & pmt[e].st = E_FREE & parked(q) & !hasResv[q] then
      done := true;
      pmt[e].st := E_RESERVED;
      pmt[e].owner := q;
      hasResv[q] := true;
      rrResv := (q + 1) % NQ;
      wake(q);
    endif;
  endfor;
end;

procedure freeEntry(e: Entry);
begin
  undefine pmt[e];
  pmt[e].st := E_FREE;
  pmt[e].marked := false;
  for q: Quad do
    pmt[e].waiter[q] := false;
    for i: Item do
    endfor;
    if exists i: Item do
         items[q][i].st != IT_IDLE & items[q][i].st != IT_OUT & items[q][i].parked
       endexists then
      assert frees[q] < FREE_BOUND "parked page not served within bound";
      frees[q] := frees[q] + 1;
    endif;
  endfor;
  reserve(e);
end;

procedure release(q: Quad);
var found: boolean;
begin
  found := false;
  for e: Entry do
    if pmt[e].st = E_RESERVED & pmt[e].owner = q then
      found := true;
      hasResv[q] := false;
      undefine pmt[e];
      pmt[e].st := E_FREE;
      pmt[e].marked := false;
      for r: Quad do pmt[e].waiter[r] := false; endfor;
      reserve(e);
    endif;
  endfor;
  assert found "reserved lookup without a reserved entry";
end;

procedure deliverWaiters(e: Entry);
begin
  for q: Quad do
    if pmt[e].waiter[q] then
      fillToQuad(q, pmt[e].witem[q], pmt[e].xl);
      pmt[e].waiter[q] := false;
    endif;
  endfor;
end;

procedure loseAll();
begin
  for q: Quad do
    for i: Item do
      if items[q][i].st = IT_PRES then
        items[q][i].retry := true;
      endif;
    endfor;
  endfor;
end;

procedure push(o: Op);
begin
  assert plen < NPIPE "bank pipeline overflow";
  pipe[plen] := o;
  plen := plen + 1;
end;

procedure pop();
begin
  for k: PipeIdx do
    if k < NPIPE - 1 then
      pipe[k] := pipe[k + 1];
    endif;
  endfor;
  undefine pipe[NPIPE - 1];
  plen := plen - 1;
  nread := nread - 1;
end;

procedure deliver(q: Quad; i: Item; r: Result; x: Xlat);
var other: Item;
begin
  assert items[q][i].st = IT_INFL "lookup result for a page not in flight";
  switch r
  case R_HIT:
    if items[q][i].parked then
      frees[q] := 0;
    endif;
    items[q][i].st := IT_OUT;
    report(q, i, x);
  case R_MISS:
    if items[q][i].parked then
      frees[q] := 0;
    endif;
    items[q][i].st := IT_OUT;
  case R_PARK_WAIT:
    other := (i + 1) % NI;
    if items[q][other].st = IT_MQ_WAIT then
      waitOld[q] := other;
    else
      waitOld[q] := i;
    endif;
    items[q][i].st := IT_MQ_WAIT;
    items[q][i].parked := true;
  case R_PARK_NOW:
    if items[q][i].resv then
      items[q][i].st := IT_MQ_READYR;
    else
      items[q][i].st := IT_MQ_READY;
    endif;
    items[q][i].parked := true;
  endswitch;
  items[q][i].retry := false;
end;

-- T19 for one lookup.
procedure decide(o: Op);
var match: Entry; found: boolean; alloc: Entry; have: boolean;
    resvUser: Quad; anyResv: boolean; res: array [Quad] of Result;
    keep: array [Quad] of boolean; x: Xlat;
begin
  for q: Quad do keep[q] := false; endfor;
  undefine x;

  if o.hit then
    for q: Quad do res[q] := R_HIT; endfor;
    x := o.hx;
  else
    -- PMT search
    found := false;
    for e: Entry do
      if pmt[e].st != E_FREE & pmt[e].st != E_RESERVED & !pmt[e].marked
         & pmt[e].page = o.page then
        assert !found "two unmarked PMT entries for one page";
        found := true;
        match := e;
      endif;
    endfor;

    if found & pmt[match].st = E_WINDOW then
      for q: Quad do res[q] := R_HIT; endfor;
      x := pmt[match].xl;
    elsif found & pmt[match].st = E_FILL then
      for q: Quad do res[q] := R_PARK_NOW; keep[q] := true; endfor;
    elsif found then
      for q: Quad do
        if o.share[q] then
          if pmt[match].waiter[q] then
            res[q] := R_PARK_WAIT;
          else
            res[q] := R_MISS;
            pmt[match].waiter[q] := true;
            pmt[match].witem[q] := o.item[q];
          endif;
        endif;
      endfor;
    else
      -- allocation
      anyResv := false;
      for q: Quad do
        if o.share[q] & o.resv[q] & !anyResv then
          anyResv := true;
          resvUser := q;
        endif;
      endfor;
      have := false;
      if anyResv then
        for e: Entry do
          if pmt[e].st = E_RESERVED & pmt[e].owner = resvUser then
            have := true;
            alloc := e;
          endif;
        endfor;
        assert have "reserved lookup without a reserved entry";
        hasResv[resvUser] := false;
        keep[resvUser] := true;
      else
        for e: Entry do
          if !have & pmt[e].st = E_FREE then
            have := true;
            alloc := e;
          endif;
        endfor;
      endif;
      if have then
        pmt[alloc].st := E_REQUEST;
        pmt[alloc].page := o.page;
        pmt[alloc].marked := false;
        undefine pmt[alloc].owner;
        for q: Quad do
          pmt[alloc].waiter[q] := o.share[q];
          if o.share[q] then
            pmt[alloc].witem[q] := o.item[q];
          endif;
          res[q] := R_MISS;
        endfor;
      else
        for q: Quad do res[q] := R_PARK_WAIT; endfor;
      endif;
    endif;
  endif;

  for q: Quad do
    if o.share[q] then
      deliver(q, o.item[q], res[q], x);
    endif;
  endfor;

  -- reservations held by the sharers
  for q: Quad do
    if o.share[q] & o.resv[q] & !keep[q] then
      release(q);
    endif;
  endfor;
end;

-- INITIAL STATE

procedure coreReset();
begin
  for q: Quad do
    for i: Item do clearItem(q, i); endfor;
    frees[q] := 0;
    undefine waitOld[q];
    hasResv[q] := false;
  endfor;
  rrResv := 0;
  for e: Entry do
    undefine pmt[e];
    pmt[e].st := E_FREE;
    pmt[e].marked := false;
    for q: Quad do pmt[e].waiter[q] := false; endfor;
  endfor;
  for k: PipeIdx do undefine pipe[k]; endfor;
  plen := 0;
  nread := 0;
  for w: Way do
    undefine tlb[w];
    tlb[w].valid := false;
  endfor;
  for e: Entry do
    if FAULT_L2_KEEPS = 1 & l2q[e].valid then
      l2stale[e] := l2q[e];
    endif;
    undefine l2q[e];
    l2q[e].valid := false;
  endfor;
  if inv = INV_ISSUED then
    inv := INV_START;
  endif;
end;

startstate "reset"
  inv := INV_IDLE;
  undefine invAll;
  undefine invPage;
  invCount := 0;
  for p: Page do
    l2Epoch[p] := 0;
    doneEpoch[p] := 0;
  endfor;
  for e: Entry do
    undefine l2stale[e];
    l2stale[e].valid := false;
    undefine l2q[e];
    l2q[e].valid := false;
  endfor;
  coreReset();
endstartstate;

-- QUADRANTS

ruleset q: Quad; i: Item; p: Page do
  rule "pass taken"
    items[q][i].st = IT_IDLE & (q = 0 | i < Q1_PASSES)
  ==>
  begin
    items[q][i].st := IT_NEW;
    items[q][i].page := p;
    items[q][i].retry := false;
    items[q][i].resv := false;
    items[q][i].parked := false;
    items[q][i].pending := true;
    items[q][i].minEpoch := doneEpoch[p];
  endrule;
endruleset;

-- The slot presents one page at a time, miss queue pages ahead of new ones.
ruleset q: Quad; i: Item do
  rule "slot presents"
    (items[q][i].st = IT_MQ_READY | items[q][i].st = IT_MQ_READYR
     | (items[q][i].st = IT_NEW
        & forall j: Item do
            items[q][j].st != IT_MQ_READY & items[q][j].st != IT_MQ_READYR
          endforall))
    & forall j: Item do items[q][j].st != IT_PRES endforall
  ==>
  begin
    items[q][i].resv := items[q][i].st = IT_MQ_READYR;
    items[q][i].retry := false;
    items[q][i].st := IT_PRES;
  endrule;

endruleset;

-- BANK ARBITER

ruleset e: Entry do
  rule "fill granted"
    pmt[e].st = E_FILL & !pmt[e].marked & plen < NPIPE
  ==>
  var o: Op;
  begin
    undefine o;
    o.kind := OP_FILL;
    o.page := pmt[e].page;
    o.entry := e;
    o.xl := pmt[e].xl;
    push(o);
    pmt[e].st := E_WINDOW;
    deliverWaiters(e);
    loseAll();
  endrule;
endruleset;

rule "invalidation granted"
  inv = INV_START & !fillPending() & plen < NPIPE
==>
var o: Op;
begin
  for e: Entry do
    if (pmt[e].st = E_REQUEST | pmt[e].st = E_WAIT | pmt[e].st = E_FILL)
       & covers(pmt[e].page) then
      pmt[e].marked := true;
    endif;
  endfor;
  undefine o;
  o.kind := OP_INV;
  o.all := invAll;
  if !invAll then o.page := invPage; endif;
  push(o);
  inv := INV_ISSUED;
  loseAll();
endrule;

ruleset q: Quad; i: Item do
  rule "lookup granted"
    items[q][i].st = IT_PRES & plen < NPIPE & !fillPending() & inv != INV_START
    & (items[q][i].retry | !retryWaiting())
  ==>
  var o: Op;
  begin
    undefine o;
    o.kind := OP_LOOKUP;
    o.page := items[q][i].page;
    for r: Quad do
      o.share[r] := false;
      o.resv[r] := false;
      for j: Item do
        if items[r][j].st = IT_PRES & items[r][j].page = o.page then
          o.share[r] := true;
          o.item[r] := j;
          o.resv[r] := items[r][j].resv;
          items[r][j].st := IT_INFL;
        endif;
      endfor;
    endfor;
    loseAll();
    push(o);
  endrule;
endruleset;

-- BANK PIPELINE

rule "B17 read or write"
  nread < plen
==>
var w: Way; found: boolean;
begin
  alias o: pipe[nread] do
    switch o.kind
    case OP_LOOKUP:
      o.hit := false;
      for k: Way do
        if tlb[k].valid & tlb[k].xl.page = o.page then
          o.hit := true;
          o.hx := tlb[k].xl;
        endif;
      endfor;
    case OP_FILL:
      found := false;
      for k: Way do
        if !found & !tlb[k].valid then
          found := true;
          w := k;
        endif;
      endfor;
      if !found then w := 0; endif;
      tlb[w].valid := true;
      tlb[w].xl := o.xl;
    case OP_INV:
      for k: Way do
        if tlb[k].valid & (o.all | tlb[k].xl.page = o.page) then
          undefine tlb[k];
          tlb[k].valid := false;
        endif;
      endfor;
    endswitch;
  endalias;
  nread := nread + 1;
endrule;

rule "T19 result"
  nread > 0
==>
var o: Op;
begin
  o := pipe[0];
  pop();
  switch o.kind
  case OP_LOOKUP:
    decide(o);
  case OP_FILL:
    assert pmt[o.entry].st = E_WINDOW "window closed early";
    freeEntry(o.entry);
  case OP_INV:
    assert inv = INV_ISSUED "invalidation completion not expected";
    inv := INV_IDLE;
    for p: Page do
      if covers(p) then
        doneEpoch[p] := l2Epoch[p];
      endif;
    endfor;
    undefine invAll;
    undefine invPage;
  endswitch;
endrule;

-- PMT AND L2 LINK

ruleset e: Entry do
  rule "L2 request"
    pmt[e].st = E_REQUEST
  ==>
  begin
    assert !l2q[e].valid "L2 identifier reused while outstanding";
    l2q[e].valid := true;
    l2q[e].xl.page := pmt[e].page;
    l2q[e].xl.epoch := l2Epoch[pmt[e].page];
    pmt[e].st := E_WAIT;
  endrule;

  rule "L2 response"
    l2q[e].valid | l2stale[e].valid
  ==>
  var x: Xlat;
  begin
    if l2stale[e].valid then
      x := l2stale[e].xl;
      undefine l2stale[e];
      l2stale[e].valid := false;
    else
      x := l2q[e].xl;
      undefine l2q[e];
      l2q[e].valid := false;
    endif;
    assert pmt[e].st = E_WAIT "L2 response for an identifier not waiting";
    pmt[e].xl := x;
    if pmt[e].marked then
      deliverWaiters(e);
      freeEntry(e);
    else
      pmt[e].st := E_FILL;
    endif;
  endrule;

  rule "marked fill dropped"
    pmt[e].st = E_FILL & pmt[e].marked
  ==>
  begin
    deliverWaiters(e);
    freeEntry(e);
  endrule;
endruleset;

-- AXI INVALIDATION AND CORE RESET

ruleset p: Page do
  rule "invalidate page"
    inv = INV_IDLE & invCount < MAXINV
  ==>
  begin
    inv := INV_START;
    invAll := false;
    invPage := p;
    invCount := invCount + 1;
    l2Epoch[p] := l2Epoch[p] + 1;
  endrule;
endruleset;

rule "invalidate all"
  inv = INV_IDLE & invCount < MAXINV
==>
begin
  inv := INV_START;
  invAll := true;
  undefine invPage;
  invCount := invCount + 1;
  for p: Page do
    l2Epoch[p] := l2Epoch[p] + 1;
  endfor;
endrule;

rule "core reset"
  true
==>
begin
  coreReset();
endrule;

-- PROPERTIES

invariant "no page twice in a set"
  forall a: Way do forall b: Way do
    a = b | !tlb[a].valid | !tlb[b].valid | tlb[a].xl.page != tlb[b].xl.page
  endforall endforall;

invariant "no invalidated translation installed"
  forall w: Way do
    !tlb[w].valid | tlb[w].xl.epoch >= doneEpoch[tlb[w].xl.page]
  endforall;

invariant "no invalidated translation in an open window"
  forall e: Entry do
    pmt[e].st != E_WINDOW | pmt[e].xl.epoch >= doneEpoch[pmt[e].page]
  endforall;

invariant "one reservation per quadrant"
    forall q: Quad do
    hasResv[q] = exists e: Entry do pmt[e].st = E_RESERVED & pmt[e].owner = q endexists
  endforall;

invariant "reservation has its page"
    forall q: Quad do
    !hasResv[q] | exists i: Item do
      items[q][i].st = IT_MQ_READYR
      | ((items[q][i].st = IT_PRES | items[q][i].st = IT_INFL) & items[q][i].resv)
    endexists
  endforall;
