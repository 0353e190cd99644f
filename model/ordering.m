-- RwD is left out. As an older redirected header it blocks exactly what a
-- redirected P blocks, so the redirect barrier is kept by P alone.
const
  REQ: 0;
  POSTED: 1;
  NONPOSTED: 2;

  SHARED_CREDITS: 1;
  QUEUE_DEPTH: 4;         -- one dedicated credit per class plus the shared ones
  CROSSBAR_BUFFERS: 1;    -- per class
  CREDIT_COUNT_MAX: 31;

type
  Class: 0..2;
  Position: 0..QUEUE_DEPTH - 1;
  Occupancy: 0..QUEUE_DEPTH;
  Entry: scalarset(2);
  Kind: enum { MEM_TWO, IO, STALE };

  Header: record
    class: Class;
    redirected: boolean;
    shared: boolean;
    two: boolean;         -- CXL.mem opcode 1, taken by every redirected Req
  end;

  TrackerEntry: record
    valid: boolean;
    generation: boolean;
    io: boolean;
    two: boolean;
    seen: boolean;        -- first of two responses has passed
  end;

  -- The host keeps one request per tag, that is per generation and entry.
  HostRequest: record
    live: boolean;
    kind: Kind;
    parts: 0..2;          -- completions still to come
  end;

var
  -- PORT CONTROLLER
  senderDedicated: array[Class] of boolean;
  senderShared: 0..SHARED_CREDITS;

  -- ORDERING QUEUE, OLDEST AT 0
  queue: array[Position] of Header;
  occupancy: Occupancy;

  -- CROSSBAR
  crossbarCredits: array[Class] of 0..CREDIT_COUNT_MAX;
  crossbarHeld: array[Class] of 0..CROSSBAR_BUFFERS;

  -- REDIRECT TRACKER
  tracker: array[Entry] of TrackerEntry;
  enabled: boolean;
  generation: boolean;

  -- HOST
  host: array[boolean] of array[Entry] of HostRequest;

  -- RESET AND CREDIT GRANTS
  granted: boolean;
  resets: 0..1;

-- CLASS PREDICATES

function nonPosted(h: Header): boolean;
begin
  return h.class != POSTED;
end;

function isBarrier(h: Header): boolean;
begin
  return h.redirected & h.class = POSTED;
end;

function freeEntry(): boolean;
begin
  return exists e: Entry do !tracker[e].valid endexists;
end;

-- ELIGIBILITY

function eligible(i: Position): boolean;
begin
  if i >= occupancy then
    return false;
  end;

  if crossbarCredits[queue[i].class] = 0 then
    return false;
  end;

  for j: Position do
    if j < i then
      if queue[i].class = NONPOSTED & queue[j].class = POSTED then
        return false;
      end;
      if (queue[i].class = REQ | queue[i].class = POSTED) & isBarrier(queue[j]) then
        return false;
      end;
    end;
  end;

  if queue[i].redirected & nonPosted(queue[i]) then
    return enabled & freeEntry();
  end;

  return true;
end;

function oldestEligible(): Occupancy;
begin
  for i: Position do
    if eligible(i) then
      return i;
    end;
  end;
  return QUEUE_DEPTH;
end;

function entryChoice(e: Entry): boolean;
var
  h: Header;
begin
  h := queue[oldestEligible()];
  if h.redirected & nonPosted(h) then
    return !tracker[e].valid;
  end;
  return true;
end;

-- RESET

procedure coreReset();
begin
  for c: Class do
    senderDedicated[c] := false;
    crossbarCredits[c] := 0;
    crossbarHeld[c] := 0;
  end;
  senderShared := 0;

  for i: Position do
    undefine queue[i];
  end;
  occupancy := 0;

  for e: Entry do
    undefine tracker[e];
    tracker[e].valid := false;
  end;
  enabled := false;
  generation := !generation;

  -- requests sent before the reset each keep one stale completion
  for e: Entry do
    if host[!generation][e].live then
      host[!generation][e].kind := STALE;
      host[!generation][e].parts := 1;
    end;
  end;

  granted := false;
end;

startstate "power on"
begin
  generation := false;
  for g: boolean do
    for e: Entry do
      undefine host[g][e];
      host[g][e].live := false;
    end;
  end;
  coreReset();
  resets := 0;
end;

-- CREDIT GRANTS AFTER RESET
-- The three sources grant in one step. Their order is free at this level,
-- and the pipeline model checks the wait cycle by cycle.

rule "credits granted"
  !granted
==>
begin
  for c: Class do
    senderDedicated[c] := true;
    crossbarCredits[c] := CROSSBAR_BUFFERS;
  end;
  senderShared := SHARED_CREDITS;
  granted := true;
end;

rule "software enables tracker"
  !enabled
==>
begin
  enabled := true;
end;

rule "core reset"
  resets = 0
==>
begin
  coreReset();
  resets := 1;
end;

-- WEST HEADER

ruleset c: Class; redirected: boolean; two: boolean do
  rule "west header"
    (senderDedicated[c] | senderShared > 0)
    & two = (redirected & c = REQ)
  ==>
  begin
    if occupancy = QUEUE_DEPTH then
      error "header arrived with the ordering queue full";
    end;

    queue[occupancy].class := c;
    queue[occupancy].redirected := redirected;
    queue[occupancy].two := two;
    if senderDedicated[c] then
      queue[occupancy].shared := false;
      senderDedicated[c] := false;
    else
      queue[occupancy].shared := true;
      senderShared := senderShared - 1;
    end;
    occupancy := occupancy + 1;
  end;
endruleset;

-- DEPARTURE
-- The entry choice stands for any free-list policy. When nothing is
-- allocated every choice gives the same next state.

ruleset e: Entry do
  rule "departure"
    oldestEligible() < QUEUE_DEPTH & entryChoice(e)
  ==>
  var
    i: Position;
    h: Header;
    allocate: boolean;
  begin
    i := oldestEligible();
    h := queue[i];
    allocate := h.redirected & nonPosted(h);

    -- order, checked against the protocol rather than the eligibility terms
    for j: Position do
      if j < i then
        assert !(h.class = POSTED & queue[j].class = POSTED) "posted header passed an older posted header";
        assert !(h.class = NONPOSTED & queue[j].class = POSTED) "NP passed an older P";
        assert !((h.class = REQ | h.class = POSTED) & isBarrier(queue[j])) "Req or P passed an older redirected P";
      end;
    end;

    -- queue
    for j: Position do
      if j >= i & j < occupancy - 1 then
        queue[j] := queue[j + 1];
      end;
    end;
    undefine queue[occupancy - 1];
    occupancy := occupancy - 1;

    -- crossbar
    assert crossbarCredits[h.class] > 0 "departure without a crossbar credit";
    crossbarCredits[h.class] := crossbarCredits[h.class] - 1;
    crossbarHeld[h.class] := crossbarHeld[h.class] + 1;

    -- west credit to the pool it came from
    if h.shared then
      senderShared := senderShared + 1;
    else
      assert !senderDedicated[h.class] "dedicated credit returned twice";
      senderDedicated[h.class] := true;
    end;

    -- tracker and host
    if allocate then
      assert enabled "allocation while the tracker is disabled";
      assert !host[generation][e].live "entry given to a new request while the old one has completions to come";

      host[generation][e].live := true;
      host[generation][e].kind := (h.class = NONPOSTED ? IO : MEM_TWO);
      host[generation][e].parts := 2;

      tracker[e].valid := true;
      tracker[e].generation := generation;
      tracker[e].io := h.class = NONPOSTED;
      tracker[e].two := h.two;
      tracker[e].seen := false;
    end;
  end;
endruleset;

ruleset c: Class do
  rule "crossbar frees a header buffer"
    crossbarHeld[c] > 0
  ==>
  begin
    crossbarHeld[c] := crossbarHeld[c] - 1;
    crossbarCredits[c] := crossbarCredits[c] + 1;
  end;
endruleset;

-- COMPLETIONS
-- An IO part with last set is one whose fields meet the release rule
-- (length 0, bad status, or bcount within the bytes carried).

ruleset g: boolean; e: Entry; last: boolean do
  rule "host completion"
    host[g][e].live
    & (host[g][e].parts = 1 ? last : (host[g][e].kind = IO | !last))
  ==>
  var
    match: boolean;
    release: boolean;
  begin
    match := tracker[e].valid & tracker[e].generation = g;

    if match then
      if tracker[e].io then
        release := last;
      elsif tracker[e].two then
        release := tracker[e].seen;
        tracker[e].seen := true;
      else
        release := true;
      end;

      if release then
        undefine tracker[e];
        tracker[e].valid := false;
      end;
    else
      assert g != generation "completion of a live request dropped";
    end;

    if last then
      undefine host[g][e];
      host[g][e].live := false;
    else
      host[g][e].parts := host[g][e].parts - 1;
    end;

    assert !(last & match & tracker[e].valid) "entry held after the last completion";
    assert !(!last & match & !tracker[e].valid) "entry released before the last completion";
  end;
endruleset;

-- CREDITS

function queuedDedicated(c: Class): Occupancy;
var
  n: Occupancy;
begin
  n := 0;
  for i: Position do
    if i < occupancy then
      if queue[i].class = c & !queue[i].shared then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function queuedShared(): Occupancy;
var
  n: Occupancy;
begin
  n := 0;
  for i: Position do
    if i < occupancy then
      if queue[i].shared then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "west dedicated credits conserved"
  forall c: Class do
    (senderDedicated[c] ? 1 : 0) + queuedDedicated(c) = (granted ? 1 : 0)
  endforall;

invariant "west shared credits conserved"
  senderShared + queuedShared() = (granted ? SHARED_CREDITS : 0);

invariant "crossbar credits conserved"
  forall c: Class do
    crossbarCredits[c] + crossbarHeld[c] = (granted ? CROSSBAR_BUFFERS : 0)
  endforall;

-- OWNERSHIP
-- With one request per tag at the host, a completion that matches was
-- sent for the request that holds the entry, so this also covers data.

invariant "valid entry has its live request"
  forall e: Entry do
    tracker[e].valid -> (tracker[e].generation = generation & host[generation][e].live)
  endforall;

invariant "live request of this generation holds its entry"
  forall e: Entry do
    host[generation][e].live -> tracker[e].valid
  endforall;

-- PROGRESS

liveness "queue drains"
  occupancy = 0;

liveness "tracker drains"
  forall e: Entry do !tracker[e].valid endforall;
