-- Cycle model of one bank arbiter and of PMT reservations against a stream of new misses.

const
  MODE: 1;              -- 1 arbiter of one bank, 2 PMT reservations
  NQ: 4;
  RESEND_BOUND: 8;      -- re-sends of a lost page
  NE: 2;                -- PMT entries in mode 2
  PARK_LAG: 2;          -- cycles from a PARK_WAIT at T19 until the top sees parked
  WAKE_TO_T19: 5;       -- pf_wake to the T19 of the page sent with lk_resv
  NOW_TO_T19: 4;        -- PARK_NOW to the T19 of the same page sent again
  FREE_BOUND: 5;        -- frees a parked page may see before it is reserved, NE * PARK_LAG + 1
  IDLE_BOUND: 2;        -- cycles a FREE entry may sit while a quadrant is parked

  -- FAULT VARIANTS
  FAULT_ONE_RETRY_PTR: 0;   -- one retry pointer for both cycle parities
  FAULT_FILL_ANY: 0;        -- fills and steps ignore the parity limit
  FAULT_EDGE_RESV: 0;       -- reserve only in the cycle an entry becomes free
  FAULT_LATE_RESV: 0;       -- the reservation is made a cycle after the entry is FREE

type
  Quad: 0..NQ-1;
  Parity: 0..1;
  Resends: 0..RESEND_BOUND;
  Entry: 0..NE-1;
  Delay: 0..7;

  Retry: record
    valid: boolean;
    sends: Resends;
  end;

  EntryState: enum { E_FREE, E_BUSY, E_RESERVED };
  PageState: enum { A_IDLE, A_INFL, A_WAIT, A_RESV_INFL };

var
  -- ARBITER
  par: Parity;
  retry: array [Quad] of array [Parity] of Retry;
  retryPtr: array [Parity] of Quad;
  newPtr: Quad;
  opTookLast: array [Parity] of boolean;   -- a fill or step took the last cycle of this parity

  -- PMT RESERVATIONS
  ent: array [Entry] of EntryState;
  justFreed: array [Entry] of boolean;
  aState: PageState;
  aDelay: Delay;
  aResv: boolean;
  aFrees: 0..FREE_BOUND;
  idleFree: 0..IDLE_BOUND;

-- ARBITER CYCLE

procedure arbiterCycle(newMask: 0..15; opWants: boolean);
var present: array [Quad] of boolean; isRetry: array [Quad] of boolean;
    m: 0..15; winner: Quad; found: boolean; q: Quad; ptr: Quad; retryHere: boolean;
begin
  -- requests of this cycle
  m := newMask;
  retryHere := false;
  for r: Quad do
    isRetry[r] := retry[r][par].valid;
    present[r] := isRetry[r] | (m % 2 = 1 & !retry[r][par].valid);
    if isRetry[r] then retryHere := true; endif;
    m := m / 2;
  endfor;

  -- fill or invalidation step
  if opWants & (FAULT_FILL_ANY = 1 | !retryHere | !opTookLast[par]) then
    opTookLast[par] := true;
    found := false;
  else
    opTookLast[par] := false;
    found := false;
    if FAULT_ONE_RETRY_PTR = 1 then
      ptr := retryPtr[0];
    else
      ptr := retryPtr[par];
    endif;
    for k: Quad do
      q := (ptr + k) % NQ;
      if !found & isRetry[q] then
        found := true;
        winner := q;
      endif;
    endfor;
    if found then
      if FAULT_ONE_RETRY_PTR = 1 then
        retryPtr[0] := (winner + 1) % NQ;
      else
        retryPtr[par] := (winner + 1) % NQ;
      endif;
    else
      for k: Quad do
        q := (newPtr + k) % NQ;
        if !found & present[q] then
          found := true;
          winner := q;
        endif;
      endfor;
      if found then
        newPtr := (winner + 1) % NQ;
      endif;
    endif;
  endif;

  -- Grants and losses. Every page is different, so nothing is shared. Only
  -- quadrant 0 counts its re-sends, to keep the state small.
  for r: Quad do
    if present[r] then
      if found & r = winner then
        undefine retry[r][par].sends;
        retry[r][par].valid := false;
      elsif isRetry[r] then
        if r = 0 then
          assert retry[r][par].sends < RESEND_BOUND "lost page not granted within eight re-sends";
          retry[r][par].sends := retry[r][par].sends + 1;
        endif;
      else
        retry[r][par].valid := true;
        if r = 0 then
          retry[r][par].sends := 0;
        endif;
      endif;
    endif;
  endfor;

  par := 1 - par;
end;

-- PMT CYCLE

function aParkedSeen(): boolean;
begin
  return aState = A_WAIT & aDelay = 0;
end;

procedure reserveFor(e: Entry);
begin
  ent[e] := E_RESERVED;
  aResv := true;
  aState := A_RESV_INFL;
  aDelay := WAKE_TO_T19;
end;

-- One cycle at T19. Quadrant A misses on its own pages, quadrant B sends a new
-- miss on another bank in any cycle it likes.
procedure pmtCycle(freeMask: 0..3; bMiss: boolean; aNew: boolean);
var m: 0..3; bWins: boolean; took: boolean; hasFree: boolean; e: Entry;
begin
  -- entries whose window ends in this cycle
  m := freeMask;
  for k: Entry do
    justFreed[k] := false;
    if m % 2 = 1 & ent[k] = E_BUSY then
      ent[k] := E_FREE;
      justFreed[k] := true;
      if aState = A_WAIT then
        assert aFrees < FREE_BOUND "parked page not served within bound";
        aFrees := aFrees + 1;
      endif;
    endif;
    m := m / 2;
  endfor;

  -- reservation in the cycle the entry frees, ahead of the misses of that cycle
  if FAULT_LATE_RESV = 0 then
    for k: Entry do
      if aParkedSeen() & !aResv & ent[k] = E_FREE
         & (justFreed[k] | FAULT_EDGE_RESV = 0) then
        reserveFor(k);
      endif;
    endfor;
  endif;

  -- A's miss of this cycle
  took := false;
  if (aState = A_RESV_INFL | aState = A_INFL) & aDelay = 0 then
    took := true;
    if aState = A_RESV_INFL then
      for k: Entry do
        if ent[k] = E_RESERVED then ent[k] := E_BUSY; endif;
      endfor;
      aResv := false;
      aState := A_IDLE;
      undefine aDelay;
      aFrees := 0;
    else
      -- the PMT takes one miss a cycle; B wins the round robin when both come
      if bMiss then
        aState := A_INFL;
        aDelay := NOW_TO_T19;
        took := false;
      else
        hasFree := false;
        for k: Entry do
          if !hasFree & ent[k] = E_FREE then
            hasFree := true;
            e := k;
          endif;
        endfor;
        if hasFree then
          ent[e] := E_BUSY;
          aState := A_IDLE;
          undefine aDelay;
          aFrees := 0;
        else
          aState := A_WAIT;
          aDelay := PARK_LAG;
        endif;
      endif;
    endif;
  endif;

  -- B's new miss takes a FREE entry if A's miss did not take the PMT
  if bMiss & !took then
    hasFree := false;
    for k: Entry do
      if !hasFree & ent[k] = E_FREE then
        hasFree := true;
        e := k;
      endif;
    endfor;
    if hasFree then
      ent[e] := E_BUSY;
    endif;
  endif;

  if FAULT_LATE_RESV = 1 then
    for k: Entry do
      if aParkedSeen() & !aResv & ent[k] = E_FREE then
        reserveFor(k);
      endif;
    endfor;
  endif;

  -- a FREE entry left idle while A is parked
  if aParkedSeen() & !aResv & exists k: Entry do ent[k] = E_FREE endexists then
    assert idleFree < IDLE_BOUND "FREE entry left unreserved while a quadrant is parked";
    idleFree := idleFree + 1;
  else
    idleFree := 0;
  endif;

  -- time
  if aState != A_IDLE & aDelay > 0 then
    aDelay := aDelay - 1;
  endif;
  if aNew & aState = A_IDLE then
    aState := A_INFL;
    aDelay := 0;
  endif;
end;

startstate "reset"
  par := 0;
  for r: Quad do
    for p: Parity do
      undefine retry[r][p].sends;
      retry[r][p].valid := false;
    endfor;
  endfor;
  for p: Parity do
    retryPtr[p] := 0;
    opTookLast[p] := false;
  endfor;
  newPtr := 0;
  for k: Entry do
    ent[k] := E_BUSY;
    justFreed[k] := false;
  endfor;
  aState := A_IDLE;
  undefine aDelay;
  aResv := false;
  aFrees := 0;
  idleFree := 0;
endstartstate;

ruleset newMask: 0..15; opWants: boolean do
  rule "arbiter cycle"
    MODE = 1
  ==>
  begin
    arbiterCycle(newMask, opWants);
  endrule;
endruleset;

ruleset freeMask: 0..3; bMiss: boolean; aNew: boolean do
  rule "PMT cycle"
    MODE = 2
  ==>
  begin
    pmtCycle(freeMask, bMiss, aNew);
  endrule;
endruleset;
