-- Two classes, P and NP, keep the NP rule, the redirect barrier (an older
-- redirected P) and the tracker with split CXL.io completions.
const
  POSTED: 0;
  NONPOSTED: 1;

  SHARED_CREDITS: 1;
  QUEUE_DEPTH: 3;
  CROSSBAR_BUFFERS: 1;
  COMPLETION_BUFFERS: 2;      -- two, so that completions can run back to back
  CREDIT_COUNT_MAX: 31;

  CREDIT_WAIT: 8;
  RELEASE_SKEW: 4;
  AGENT_RELEASE: 4;           -- partners release from cycle 0 to 8
  STARTUP_END: 17;           -- last partner grant
  ACCESS_BOUND: 3;            -- every west credit spent once

type
  Class: 0..1;
  Position: 0..QUEUE_DEPTH - 1;
  Occupancy: 0..QUEUE_DEPTH;
  Entry: scalarset(1);
  Cycle: 0..STARTUP_END;
  Release: 0..AGENT_RELEASE + RELEASE_SKEW;
  Slot: enum { EMPTY, HEADER, ACCESS };

  Stage: record
    slot: Slot;
    class: Class;
    shared: boolean;
    redirected: boolean;      -- decided in H4
  end;

  Queued: record
    class: Class;
    shared: boolean;
    redirected: boolean;
  end;

  -- epoch stands for the source, requester and tag saved at allocation
  Completion: record
    valid: boolean;
    entry: Entry;
    last: boolean;
    unexpected: boolean;
    epoch: boolean;
    hit: boolean;             -- C2 only, valid sampled in C1
    data: boolean;            -- C2 only, tracker row read in C1
  end;

  HostRequest: record
    live: boolean;
    parts: 1..2;
    epoch: boolean;
  end;

var
  -- STARTUP
  clock: Cycle;
  senderRelease: Release;
  crossbarRelease: Release;

  -- PORT CONTROLLER
  senderDedicated: array[Class] of boolean;
  senderShared: 0..SHARED_CREDITS;
  completionHeld: 0..COMPLETION_BUFFERS;
  completionPulse: boolean;   -- west_cpl_credit

  -- HEADER PIPELINE, H0 TO H4
  stage: array[0..4] of Stage;
  queue: array[Position] of Queued;
  occupancy: Occupancy;

  -- WEST CREDIT RETURN
  pendingDedicated: array[Class] of 0..1;
  pendingShared: 0..SHARED_CREDITS;
  pulseDedicated: array[Class] of boolean;
  pulseShared: boolean;

  -- TABLE ACCESS
  accessWait: 0..ACCESS_BOUND;    -- undefined while no access waits
  accessBusy: boolean;

  -- CROSSBAR
  crossbarCredits: array[Class] of 0..CREDIT_COUNT_MAX;
  crossbarHeld: array[Class] of 0..CROSSBAR_BUFFERS;
  completionCredits: 0..COMPLETION_BUFFERS;

  -- COMPLETION PIPELINE, C0 TO C4
  cpl: array[0..2] of Completion;
  late: array[3..4] of boolean;
  dropCreditWaiting: 0..COMPLETION_BUFFERS;
  eastCreditPulse: boolean;

  -- REDIRECT TRACKER
  valid: array[Entry] of boolean;
  row: array[Entry] of boolean;
  epoch: array[Entry] of boolean;

  -- HOST
  host: array[Entry] of HostRequest;

-- HELPERS

function starting(): boolean;
begin
  return !isundefined(clock);
end;

function holding(): boolean;
begin
  return !isundefined(accessWait);
end;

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
      if queue[i].class = POSTED & queue[j].class = POSTED & queue[j].redirected then
        return false;
      end;
    end;
  end;
  if queue[i].redirected & queue[i].class = NONPOSTED then
    return exists e: Entry do !valid[e] endexists;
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

function completionsInFlight(): 0..5;
var
  n: 0..5;
begin
  n := 0;
  for k: 0..2 do
    if cpl[k].valid then
      n := n + 1;
    end;
  end;
  for k: 3..4 do
    if late[k] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clearCompletion(k: 0..2);
begin
  undefine cpl[k];
  cpl[k].valid := false;
end;

procedure clearStage(k: 0..4);
begin
  undefine stage[k];
  stage[k].slot := EMPTY;
end;

-- START AT THE AGENT RELEASE

-- Each partner leaves reset 4 cycles before the agent, with it, or 4 after.

ruleset senderAt: 0..2; crossbarAt: 0..2 do
  startstate "after core reset"
  begin
    clock := 0;
    senderRelease := senderAt * RELEASE_SKEW;
    crossbarRelease := crossbarAt * RELEASE_SKEW;

    for c: Class do
      senderDedicated[c] := false;
      pendingDedicated[c] := 0;
      pulseDedicated[c] := false;
      crossbarCredits[c] := 0;
      crossbarHeld[c] := 0;
    end;
    senderShared := 0;
    pendingShared := 0;
    pulseShared := false;
    completionHeld := 0;
    completionPulse := false;
    completionCredits := 0;
    dropCreditWaiting := 0;
    eastCreditPulse := false;

    for k: 0..4 do
      clearStage(k);
    end;
    for i: Position do
      undefine queue[i];
    end;
    occupancy := 0;
    undefine accessWait;
    accessBusy := false;

    for k: 0..2 do
      clearCompletion(k);
    end;
    for k: 3..4 do
      late[k] := false;
    end;

    for e: Entry do
      valid[e] := false;
      row[e] := false;
      epoch[e] := false;
      undefine host[e];
      host[e].live := false;
    end;
  end;
endruleset;

-- REGISTER PORT
-- An access takes effect from the next cycle on.

rule "register access arrives"
  !holding() & !accessBusy
==>
begin
  accessWait := 0;
  accessBusy := true;
end;

-- ONE CORE CYCLE
-- The parameters are the inputs of the cycle: a west header (none, P or
-- NP), the redirect decision for the header in H3, crossbar credit pulses,
-- a completion from the host and a completion credit from the port
-- controller. Completion kinds are none, a part, the last part, and an
-- unexpected part for an entry that the host does not hold.

ruleset send: 0..2; redirect: boolean; pulsePosted: boolean; pulseNonposted: boolean;
        completionKind: 0..3; completionEntry: Entry; controllerFrees: boolean do
  rule "cycle"
    (completionKind = 0 | completionCredits > 0)
    & (!redirect | stage[3].slot = HEADER)
    & (!pulsePosted | crossbarHeld[POSTED] > 0)
    & (!pulseNonposted | crossbarHeld[NONPOSTED] > 0)
    & (!controllerFrees | completionHeld > 0)
    & (send = 0 | senderDedicated[send - 1] | senderShared > 0)
    & (completionKind != 1 | (host[completionEntry].live & host[completionEntry].parts = 2))
    & (completionKind != 2 | host[completionEntry].live)
    & (completionKind != 3 | !host[completionEntry].live)
  ==>
  var
    sendClass: Class;
    last: boolean;
    allocEntry: Entry;
    placed: boolean;
    departing: Occupancy;
    leaving: Queued;
    arriving: Stage;
    returned: boolean;
    release: boolean;
    dropped: boolean;
    releasedEntry: Entry;
    sampledHit: boolean;
    sampledRow: boolean;
  begin
    last := completionKind = 2;

    -- C2: MATCH, REWRITE, RELEASE
    release := false;
    dropped := false;
    if cpl[2].valid then
      if cpl[2].hit then
        assert valid[cpl[2].entry] "completion matched a released entry";
        assert cpl[2].data = row[cpl[2].entry] "completion rewritten with the saved values of another request";
        if !cpl[2].unexpected then
          assert cpl[2].data = cpl[2].epoch "completion rewritten to another requester";
        end;
        release := cpl[2].last;
        releasedEntry := cpl[2].entry;
      else
        assert cpl[2].unexpected "completion of a live request dropped";
        dropped := true;
      end;
    end;

    -- C1: TRACKER ADDRESS, VALID SAMPLED
    -- A lookup in the cycle of a release of the same entry is killed, so
    -- that a completion right behind the last one cannot match.
    sampledHit := false;
    if cpl[1].valid then
      sampledHit := valid[cpl[1].entry];
      if release then
        if releasedEntry = cpl[1].entry then
          sampledHit := false;
        end;
      end;
      sampledRow := row[cpl[1].entry];
    end;

    -- SENDER TAKES THE PULSES OF THIS CYCLE
    for c: Class do
      if pulseDedicated[c] then
        assert !senderDedicated[c] "dedicated credit returned twice";
        senderDedicated[c] := true;
      end;
    end;
    if pulseShared then
      senderShared := senderShared + 1;
    end;
    if starting() then
      assert !(pulseShared | exists c: Class do pulseDedicated[c] endexists) | clock >= senderRelease
        "west credit reached a sender in reset";
    end;

    -- H6: DEPARTURE AND ALLOCATION
    departing := oldestEligible();
    if departing < QUEUE_DEPTH then
      leaving := queue[departing];
      for j: Position do
        if j < departing then
          assert !(leaving.class = POSTED & queue[j].class = POSTED) "posted header passed an older posted header";
          assert !(leaving.class = NONPOSTED & queue[j].class = POSTED) "NP passed an older P";
        end;
      end;
      for j: Position do
        if j >= departing & j < occupancy - 1 then
          queue[j] := queue[j + 1];
        end;
      end;
      undefine queue[occupancy - 1];
      occupancy := occupancy - 1;

      crossbarCredits[leaving.class] := crossbarCredits[leaving.class] - 1;
      crossbarHeld[leaving.class] := crossbarHeld[leaving.class] + 1;

      if leaving.shared then
        pendingShared := pendingShared + 1;
      else
        pendingDedicated[leaving.class] := pendingDedicated[leaving.class] + 1;
      end;

      if leaving.redirected & leaving.class = NONPOSTED then
        placed := false;
        for e: Entry do
          if !placed & !valid[e] then
            allocEntry := e;
            placed := true;
          end;
        end;
        assert !host[allocEntry].live "entry given to a new request while the old one has completions to come";
        epoch[allocEntry] := !epoch[allocEntry];
        valid[allocEntry] := true;
        row[allocEntry] := epoch[allocEntry];
        host[allocEntry].live := true;
        host[allocEntry].parts := 2;
        host[allocEntry].epoch := epoch[allocEntry];
      end;
    end;

    -- H5: QUEUE WRITE
    if stage[4].slot = HEADER then
      if occupancy = QUEUE_DEPTH then
        error "header reached a full ordering queue";
      end;
      queue[occupancy].class := stage[4].class;
      queue[occupancy].shared := stage[4].shared;
      queue[occupancy].redirected := stage[4].redirected;
      occupancy := occupancy + 1;
    end;
    if stage[4].slot = ACCESS then
      accessBusy := false;
    end;

    -- H0 TO H4: SHIFT, REDIRECT DECISION IN H4
    stage[4] := stage[3];
    if stage[4].slot = HEADER then
      stage[4].redirected := redirect;
    end;
    stage[3] := stage[2];
    stage[2] := stage[1];
    stage[1] := stage[0];

    -- H0: WEST HEADER OR TABLE ACCESS
    if send != 0 then
      sendClass := send - 1;
      arriving.slot := HEADER;
      arriving.class := sendClass;
      undefine arriving.redirected;
      if senderDedicated[sendClass] then
        arriving.shared := false;
        senderDedicated[sendClass] := false;
      else
        arriving.shared := true;
        senderShared := senderShared - 1;
      end;
      stage[0] := arriving;
      if holding() then
        assert accessWait < ACCESS_BOUND "table access waited longer than the west credits allow";
        accessWait := accessWait + 1;
      end;
    elsif holding() then
      clearStage(0);
      stage[0].slot := ACCESS;
      undefine accessWait;
    else
      clearStage(0);
    end;

    -- WEST CREDIT PULSES, ONE PER BIT PER CYCLE, HELD WHILE AN ACCESS WAITS
    for c: Class do
      returned := !holding() & pendingDedicated[c] > 0;
      pulseDedicated[c] := returned;
      if returned then
        pendingDedicated[c] := pendingDedicated[c] - 1;
      end;
    end;
    returned := !holding() & pendingShared > 0;
    pulseShared := returned;
    if returned then
      pendingShared := pendingShared - 1;
    end;

    -- STARTUP CREDITS
    if starting() then
      for c: Class do
        pulseDedicated[c] := clock + 1 = AGENT_RELEASE + CREDIT_WAIT;
      end;
      pulseShared := clock + 1 > AGENT_RELEASE + CREDIT_WAIT
                     & clock + 1 <= AGENT_RELEASE + CREDIT_WAIT + SHARED_CREDITS;
      if clock = crossbarRelease + CREDIT_WAIT then
        assert clock >= AGENT_RELEASE "crossbar credit reached the agent in reset";
        for c: Class do
          crossbarCredits[c] := CROSSBAR_BUFFERS;
        end;
      end;
      if clock = senderRelease + CREDIT_WAIT then
        assert clock >= AGENT_RELEASE "completion credit reached the agent in reset";
        assert clock + 1 >= crossbarRelease "completion credit reached the crossbar in reset";
        completionCredits := COMPLETION_BUFFERS;
      end;
    end;

    -- CROSSBAR FREES HEADER BUFFERS
    if pulsePosted then
      crossbarHeld[POSTED] := crossbarHeld[POSTED] - 1;
      crossbarCredits[POSTED] := crossbarCredits[POSTED] + 1;
    end;
    if pulseNonposted then
      crossbarHeld[NONPOSTED] := crossbarHeld[NONPOSTED] - 1;
      crossbarCredits[NONPOSTED] := crossbarCredits[NONPOSTED] + 1;
    end;

    -- COMPLETION CREDIT TO THE CROSSBAR, ONE PULSE PER CYCLE
    if eastCreditPulse then
      completionCredits := completionCredits + 1;
    end;
    eastCreditPulse := false;
    if completionPulse then
      eastCreditPulse := true;
      if dropped then
        dropCreditWaiting := dropCreditWaiting + 1;
      end;
    elsif dropped then
      eastCreditPulse := true;
    elsif dropCreditWaiting > 0 then
      eastCreditPulse := true;
      dropCreditWaiting := dropCreditWaiting - 1;
    end;

    -- PORT CONTROLLER
    completionPulse := controllerFrees;
    if controllerFrees then
      completionHeld := completionHeld - 1;
    end;
    if late[4] then
      assert completionHeld < COMPLETION_BUFFERS "completion sent west without a credit";
      completionHeld := completionHeld + 1;
    end;

    -- C1 TO C4 SHIFT
    late[4] := late[3];
    late[3] := cpl[2].valid & !dropped;
    cpl[2] := cpl[1];
    if cpl[2].valid then
      cpl[2].hit := sampledHit;
      cpl[2].data := sampledRow;
    end;
    cpl[1] := cpl[0];

    -- C0: EAST COMPLETION
    clearCompletion(0);
    if completionKind != 0 then
      completionCredits := completionCredits - 1;
      cpl[0].valid := true;
      cpl[0].entry := completionEntry;
      cpl[0].last := last;
      cpl[0].unexpected := completionKind = 3;
      if completionKind != 3 then
        cpl[0].epoch := host[completionEntry].epoch;
        if last then
          undefine host[completionEntry];
          host[completionEntry].live := false;
        else
          host[completionEntry].parts := 1;
        end;
      end;
    end;

    -- TRACKER RELEASE
    -- The row keeps its old contents, as the macro does.
    if release then
      valid[releasedEntry] := false;
    end;

    -- STARTUP CLOCK
    if starting() then
      if clock = STARTUP_END then
        undefine clock;
        undefine senderRelease;
        undefine crossbarRelease;
      else
        clock := clock + 1;
      end;
    end;
  end;
endruleset;

-- CREDITS

function queuedShared(): 0..QUEUE_DEPTH + 5;
var
  n: 0..QUEUE_DEPTH + 5;
begin
  n := 0;
  for k: 0..4 do
    if stage[k].slot = HEADER & stage[k].shared then
      n := n + 1;
    end;
  end;
  for i: Position do
    if i < occupancy & queue[i].shared then
      n := n + 1;
    end;
  end;
  return n;
end;

function queuedDedicated(c: Class): 0..QUEUE_DEPTH + 5;
var
  n: 0..QUEUE_DEPTH + 5;
begin
  n := 0;
  for k: 0..4 do
    if stage[k].slot = HEADER & stage[k].class = c & !stage[k].shared then
      n := n + 1;
    end;
  end;
  for i: Position do
    if i < occupancy & queue[i].class = c & !queue[i].shared then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "west dedicated credits conserved"
  starting()
  | forall c: Class do
      (senderDedicated[c] ? 1 : 0) + queuedDedicated(c) + pendingDedicated[c]
      + (pulseDedicated[c] ? 1 : 0) = 1
    endforall;

invariant "west shared credits conserved"
  starting()
  | senderShared + queuedShared() + pendingShared + (pulseShared ? 1 : 0) = SHARED_CREDITS;

invariant "crossbar credits conserved"
  starting()
  | forall c: Class do crossbarCredits[c] + crossbarHeld[c] = CROSSBAR_BUFFERS endforall;

invariant "completion credits conserved"
  starting()
  | completionCredits + completionsInFlight() + completionHeld + (completionPulse ? 1 : 0)
    + dropCreditWaiting + (eastCreditPulse ? 1 : 0) = COMPLETION_BUFFERS;

-- OWNERSHIP

invariant "live request holds its entry"
  forall e: Entry do host[e].live -> (valid[e] & row[e] = host[e].epoch) endforall;

-- PROGRESS
-- Liveness is left to the message model, because its proof here takes
-- longer than the whole search. The bound on a waiting access is asserted
-- in the cycle rule.
