-- sizes
const
  TRK_SLOTS: 2;
  RESERVE: 1;
  REQUESTS: 5;
  STAMPS: 4;
  RING_SLOTS: 1;
  RETRY_DEPTH: 1;
  AS_ENTRIES: 2;
  PARK_WAIT: 2;
  STARVE_BOUND: 1;
  TIE_BOUND: 1;
  PASS_BOUND: 1;
  BEATS: 2;

-- a clockwise slot that carries only response beats, and the park path for requests only
  MARKED_SLOT: true;

-- a transaction in the slice may need a request of the slice's own before it answers
  FETCHES: true;

-- while a park register is full, only the oldest anti-starvation entry is granted, and with DRAIN_HEADS also the
-- retry head of a parked ring (1) or both retry heads (2)
  PARK_DRAIN_FIRST: true;
  DRAIN_HEADS: 2;

-- park rule of DR-34 and DR-35
  PARK_YIELDS_HELD: true;
  PARK_EXCHANGE: true;
  EXCHANGE_OWN_RING: false;
  PARK_TO_RETRY: true;
  PARK_TO_ANY_RETRY: true;

-- a park register may take a new request in the cycle in which its request leaves, which the RTL does not allow
  PARK_REFILL: false;

-- first rules proposed for DR-34 and DR-35, both false in the checked model because each deadlocks it
  PARK_HELD_RULE: false;
  PARK_AFTER_GRANT: false;

-- former reading of the starvation invariant, which counts a tie lost to the recorded request as a miss
  TIE_IS_MISS: false;

-- deliberately wrong rules, all false in the checked model
  BAD_SOURCE_ORDER: false;
  BAD_FIRST_COME_AS: false;
  BAD_NO_PARK: false;
  BAD_TIE_REPLACES: false;

-- candidate sources, numbered in the tie order
  SRC_AS: 0;
  SRC_RETRY_CW: 1;
  SRC_RETRY_CCW: 2;
  SRC_ARRIVAL_CW: 3;
  SRC_ARRIVAL_CCW: 4;

type
  Req: scalarset(REQUESTS);
  Stamp: 0..STAMPS-1;
  Ring: enum {CW, CCW};
  Source: 0..4;
  Status: enum {IDLE, ON_RING, RETRY, STARVE, PARKED, PORT, SLICE, FETCH_WAIT, FETCHING, HOLDING, ANSWERED};
  Slot: record valid: boolean; id: Req; end;
  Bank: record count: 0..RETRY_DEPTH; entry: array[0..RETRY_DEPTH-1] of Req; end;
  Holding: record valid: boolean; id: Req; wait: 0..PARK_WAIT; end;
  Line: record valid: boolean; id: Req; beat: 0..BEATS-1; wait: 0..PARK_WAIT; end;
  Candidates: array[Source] of Slot;
  Flags: array[Source] of boolean;

-- every flit of the slice leaves on one ring, whose mirror behaves the same
const
  REPLY: CW;

var
  status: array[Req] of Status;
  stamp: array[Req] of Stamp;
  deflected: array[Req] of boolean;
  freed: array[Req] of boolean;
  missed: array[Req] of 0..STARVE_BOUND+1;
  lost: array[Req] of 0..TIE_BOUND+1;
  passed: array[Req] of 0..PASS_BOUND+1;
  ring: array[Ring] of array[0..RING_SLOTS-1] of Slot;
  retry: array[Ring] of Bank;
  starve: array[0..AS_ENTRIES-1] of Slot;
  oldest_deflected: Slot;
  held: boolean;
  park: array[Ring] of Slot;
  park_again: array[Ring] of boolean;
  req_hold: array[Ring] of Holding;
  rsp_hold: array[Ring] of Line;
  marked_here: boolean;
  port: array[Source] of Slot;
  used: 0..TRK_SLOTS;

-- age order
function older(a: Stamp; b: Stamp): boolean;
begin
  return (b + STAMPS - a) % STAMPS >= 1 & (b + STAMPS - a) % STAMPS < STAMPS / 2;
end;

function live(r: Req): boolean;
begin
  return status[r] = ON_RING | status[r] = RETRY | status[r] = STARVE | status[r] = PARKED;
end;

function granted_status(s: Status): boolean;
begin
  return s = PORT | s = SLICE | s = FETCH_WAIT | s = FETCHING | s = HOLDING | s = ANSWERED;
end;

function oldest_live(r: Req): boolean;
begin
  return forall q: Req do !(live(q) & q != r & older(stamp[q], stamp[r])) end;
end;

-- pending set and candidates
function starve_count(): 0..AS_ENTRIES;
var n: 0..AS_ENTRIES;
begin
  n := 0;
  for i := 0 to AS_ENTRIES-1 do
    if starve[i].valid then n := n + 1; end;
  end;
  return n;
end;

function starve_oldest(): 0..AS_ENTRIES;
var best: 0..AS_ENTRIES;
begin
  -- entries are kept in insertion order, so the first of equal stamps is the older
  best := AS_ENTRIES;
  for i := 0 to AS_ENTRIES-1 do
    if starve[i].valid then
      if best = AS_ENTRIES then
        best := i;
      elsif older(stamp[starve[i].id], stamp[starve[best].id]) then
        best := i;
      end;
    end;
  end;
  return best;
end;

function older_than_pending(r: Req): boolean;
begin
  for i := 0 to AS_ENTRIES-1 do
    if starve[i].valid & !older(stamp[r], stamp[starve[i].id]) then return false; end;
  end;
  for d: Ring do
    if retry[d].count > 0 & !older(stamp[r], stamp[retry[d].entry[0]]) then return false; end;
  end;
  return true;
end;

function arrival_source(d: Ring): Source;
begin
  if d = CW then return SRC_ARRIVAL_CW; else return SRC_ARRIVAL_CCW; end;
end;

function retry_source(d: Ring): Source;
begin
  if d = CW then return SRC_RETRY_CW; else return SRC_RETRY_CCW; end;
end;

function is_arrival(s: Source): boolean;
begin
  return s = SRC_ARRIVAL_CW | s = SRC_ARRIVAL_CCW;
end;

-- the clockwise stop sees the marked slot instead of the unmarked one in every other cycle
function at_stop(d: Ring): boolean;
begin
  return d != REPLY | !marked_here;
end;

function request_may_park(d: Ring): boolean;
begin
  return req_hold[d].valid & req_hold[d].wait = PARK_WAIT;
end;

function response_may_park(d: Ring): boolean;
begin
  return !MARKED_SLOT & rsp_hold[d].valid & rsp_hold[d].wait = PARK_WAIT;
end;

function before(c: Candidates; a: Source; b: Source): boolean;
begin
  return older(stamp[c[a].id], stamp[c[b].id]) |
         (stamp[c[a].id] = stamp[c[b].id] & a < b);
end;

-- candidates that may be granted while a park register is full
function drains_park(s: Source): boolean;
begin
  if s = SRC_AS then return true; end;
  if is_arrival(s) then return false; end;
  if DRAIN_HEADS = 2 then return true; end;
  return DRAIN_HEADS = 1 & (s = SRC_RETRY_CW & park[CW].valid | s = SRC_RETRY_CCW & park[CCW].valid);
end;

function eligible(c: Candidates; s: Source; free: 0..TRK_SLOTS): boolean;
begin
  if !c[s].valid | port[s].valid | free = 0 then return false; end;
  if PARK_DRAIN_FIRST & !drains_park(s) & (park[CW].valid | park[CCW].valid) then return false; end;
  if !is_arrival(s) then return true; end;
  return free > RESERVE | older_than_pending(c[s].id);
end;

-- a request with an equal stamp that held the record at the start of the cycle, and still holds it or has taken
-- its entry in the cycle
function lost_to_record(r: Req; record_before: Slot): boolean;
var q: Req;
begin
  if !record_before.valid then return false; end;
  q := record_before.id;
  if q = r | stamp[q] != stamp[r] then return false; end;
  return status[q] = STARVE | oldest_deflected.valid & oldest_deflected.id = q;
end;

-- bookkeeping on a deflection
procedure note_deflection(r: Req; record_before: Slot);
begin
  deflected[r] := true;
  if freed[r] & oldest_live(r) then
    if !TIE_IS_MISS & lost_to_record(r, record_before) then
      if lost[r] <= TIE_BOUND then lost[r] := lost[r] + 1; end;
    elsif missed[r] <= STARVE_BOUND then
      missed[r] := missed[r] + 1;
    end;
  end;
  freed[r] := false;
  if !BAD_FIRST_COME_AS then
    if !oldest_deflected.valid then
      oldest_deflected.valid := true;
      oldest_deflected.id := r;
    elsif older(stamp[r], stamp[oldest_deflected.id]) |
          BAD_TIE_REPLACES & stamp[r] = stamp[oldest_deflected.id] then
      oldest_deflected.id := r;
    end;
  end;
end;

procedure leave_ring(r: Req);
begin
  deflected[r] := false;
  freed[r] := false;
  missed[r] := 0;
  lost[r] := 0;
end;

procedure clear_record(r: Req);
begin
  leave_ring(r);
  if oldest_deflected.valid then
    if oldest_deflected.id = r then
      oldest_deflected.valid := false;
      undefine oldest_deflected.id;
      held := false;
    end;
  end;
end;

procedure starve_write(r: Req);
var placed: boolean;
begin
  placed := false;
  for i := 0 to AS_ENTRIES-1 do
    if !placed & !starve[i].valid then
      starve[i].valid := true;
      starve[i].id := r;
      placed := true;
    end;
  end;
  assert placed "anti-starvation write without a free entry";
  status[r] := STARVE;
  clear_record(r);
end;

procedure retry_write(d: Ring; r: Req);
begin
  assert retry[d].count < RETRY_DEPTH "retry write into a full bank";
  retry[d].entry[retry[d].count] := r;
  retry[d].count := retry[d].count + 1;
  status[r] := RETRY;
  clear_record(r);
end;

procedure expect(r: Req; s: Status);
begin
  if status[r] != s then error "request in an unexpected state"; end;
end;

procedure send_beat(d: Ring);
begin
  expect(rsp_hold[d].id, HOLDING);
  if rsp_hold[d].beat = BEATS-1 then
    status[rsp_hold[d].id] := ANSWERED;
    rsp_hold[d].valid := false;
    undefine rsp_hold[d].id;
    rsp_hold[d].beat := 0;
  else
    rsp_hold[d].beat := rsp_hold[d].beat + 1;
  end;
  rsp_hold[d].wait := 0;
end;

procedure send_request(d: Ring);
begin
  assert at_stop(d) "request injected into the marked slot";
  expect(req_hold[d].id, FETCHING);
  status[req_hold[d].id] := SLICE;
  req_hold[d].valid := false;
  undefine req_hold[d].id;
  req_hold[d].wait := 0;
end;

startstate
begin
  for r: Req do
    status[r] := IDLE;
    undefine stamp[r];
    deflected[r] := false;
    freed[r] := false;
    missed[r] := 0;
    lost[r] := 0;
    passed[r] := 0;
  end;
  for d: Ring do
    for k := 0 to RING_SLOTS-1 do
      ring[d][k].valid := false;
      undefine ring[d][k].id;
    end;
    retry[d].count := 0;
    undefine retry[d].entry;
    park[d].valid := false;
    undefine park[d].id;
    park_again[d] := true;
    req_hold[d].valid := false;
    undefine req_hold[d].id;
    req_hold[d].wait := 0;
    rsp_hold[d].valid := false;
    undefine rsp_hold[d].id;
    rsp_hold[d].beat := 0;
    rsp_hold[d].wait := 0;
  end;
  for i := 0 to AS_ENTRIES-1 do
    starve[i].valid := false;
    undefine starve[i].id;
  end;
  oldest_deflected.valid := false;
  undefine oldest_deflected.id;
  held := false;
  for s: Source do
    port[s].valid := false;
    undefine port[s].id;
  end;
  used := 0;
  marked_here := false;
end;

-- senders
-- a new stamp must leave every live stamp within one half-space arc
ruleset r: Req; d: Ring; k: 0..RING_SLOTS-1; s: Stamp do
  rule "issue"
    status[r] = IDLE & !ring[d][k].valid &
    exists b: Stamp do
      (s + STAMPS - b) % STAMPS < STAMPS / 2 &
      forall q: Req do !live(q) | (stamp[q] + STAMPS - b) % STAMPS < STAMPS / 2 end
    end
  ==>
  begin
    status[r] := ON_RING;
    stamp[r] := s;
    deflected[r] := false;
    freed[r] := false;
    missed[r] := 0;
    lost[r] := 0;
    passed[r] := 0;
    ring[d][k].valid := true;
    ring[d][k].id := r;
  end;
end;

-- slice, where a transaction that fetches sends a request of its own before it answers
ruleset fetch: boolean do
  rule "slice takes request"
    (FETCHES | !fetch) & exists s: Source do port[s].valid end
  ==>
  var pick: Source; found: boolean;
  begin
    found := false;
    for s: Source do
      if port[s].valid then
        if !found then
          pick := s;
          found := true;
        elsif older(stamp[port[s].id], stamp[port[pick].id]) then
          pick := s;
        end;
      end;
    end;
    expect(port[pick].id, PORT);
    status[port[pick].id] := (fetch ? FETCH_WAIT : SLICE);
    undefine stamp[port[pick].id];
    port[pick].valid := false;
    undefine port[pick].id;
  end;
end;

ruleset r: Req do
  rule "slice sends request"
    status[r] = FETCH_WAIT & !req_hold[REPLY].valid
  ==>
  begin
    req_hold[REPLY].valid := true;
    req_hold[REPLY].id := r;
    req_hold[REPLY].wait := 0;
    status[r] := FETCHING;
  end;
end;

ruleset r: Req do
  rule "slice offers response"
    status[r] = SLICE & !rsp_hold[REPLY].valid
  ==>
  begin
    rsp_hold[REPLY].valid := true;
    rsp_hold[REPLY].id := r;
    rsp_hold[REPLY].beat := 0;
    rsp_hold[REPLY].wait := 0;
    status[r] := HOLDING;
  end;
end;

ruleset r: Req do
  rule "slice releases tracker"
    status[r] = ANSWERED
  ==>
  begin
    if used = 0 then error "tracker release with nothing in use"; end;
    used := used - 1;
    status[r] := IDLE;
  end;
end;

-- one cycle of both ring stops and the admission unit
rule "cycle"
  true
==>
var
  cand: Candidates;
  grant: Flags;
  visited: Flags;
  free: 0..TRK_SLOTS;
  pick: Source;
  found: boolean;
  expected_free: 0..TRK_SLOTS;
  oldest_entry: 0..AS_ENTRIES;
  wants: array[Ring] of boolean;
  overflow_only: array[Ring] of boolean;
  sunk: array[Ring] of boolean;
  parked_for_request: array[Ring] of boolean;
  pushed: array[Ring] of boolean;
  walk_granted: boolean;
  park_enters: boolean;
  was_recorded: boolean;
  swapped: array[Ring] of boolean;
  swap_from: array[Ring] of Ring;
  order: array[0..1] of Ring;
  sent: boolean;
  first: Ring;
  second: Ring;
  as_written: boolean;
  as_free: 0..AS_ENTRIES;
  may_enter: boolean;
  parked_before: array[Ring] of boolean;
  banked: array[Ring] of boolean;
  out: array[Ring] of Slot;
  record_before: Slot;
  r: Req;
begin
  record_before := oldest_deflected;
  for d: Ring do
    parked_before[d] := park[d].valid;
    banked[d] := false;
  end;

  -- candidates
  for s: Source do
    cand[s].valid := false;
    undefine cand[s].id;
    grant[s] := false;
    visited[s] := false;
  end;
  oldest_entry := starve_oldest();
  if oldest_entry < AS_ENTRIES then
    cand[SRC_AS] := starve[oldest_entry];
    expect(cand[SRC_AS].id, STARVE);
  end;
  for d: Ring do
    if retry[d].count > 0 then
      cand[retry_source(d)].valid := true;
      cand[retry_source(d)].id := retry[d].entry[0];
      expect(retry[d].entry[0], RETRY);
    end;
    if ring[d][0].valid & at_stop(d) then
      cand[arrival_source(d)] := ring[d][0];
      expect(ring[d][0].id, ON_RING);
    end;
  end;

  -- grants, oldest first, each lowering F for the later ones
  free := TRK_SLOTS - used;
  for n := 1 to 5 do
    found := false;
    for s: Source do
      if cand[s].valid & !visited[s] then
        if !found then
          pick := s;
          found := true;
        elsif !BAD_SOURCE_ORDER & before(cand, s, pick) then
          pick := s;
        end;
      end;
    end;
    if found then
      visited[pick] := true;
      if eligible(cand, pick, free) then
        grant[pick] := true;
        free := free - 1;
      end;
    end;
  end;

  -- a pending request that is the oldest live one, refused with a slot free and room in its queue while a
  -- younger candidate is granted
  for s: Source do
    if cand[s].valid & !is_arrival(s) & !grant[s] & !port[s].valid & used < TRK_SLOTS then
      r := cand[s].id;
      if oldest_live(r) & passed[r] <= PASS_BOUND &
         exists g: Source do grant[g] & older(stamp[r], stamp[cand[g].id]) end then
        passed[r] := passed[r] + 1;
      end;
    end;
  end;

  walk_granted := !park[CW].valid & !park[CCW].valid & exists s: Source do grant[s] end;

  -- order check against the rule, candidate by candidate
  for s: Source do
    if cand[s].valid then
      expected_free := TRK_SLOTS - used;
      for g: Source do
        if grant[g] & g != s & before(cand, g, s) then
          expected_free := expected_free - 1;
        end;
      end;
      if grant[s] != eligible(cand, s, expected_free) then
        error "grant differs from the oldest-first rule";
      end;
    end;
  end;

  -- refused arrivals: anti-starvation buffer, retry bank, park or deflection
  for d: Ring do
    sunk[d] := false;
    parked_for_request[d] := false;
    pushed[d] := false;
    wants[d] := false;
    overflow_only[d] := false;
    if cand[arrival_source(d)].valid & !grant[arrival_source(d)] then
      r := cand[arrival_source(d)].id;
      wants[d] := deflected[r] | older_than_pending(r) | retry[d].count = RETRY_DEPTH;
      overflow_only[d] := !deflected[r] & !older_than_pending(r);
    end;
  end;

  -- apply grants
  for s: Source do
    if grant[s] then
      r := cand[s].id;
      used := used + 1;
      port[s].valid := true;
      port[s].id := r;
      status[r] := PORT;
      passed[r] := 0;
      clear_record(r);
    end;
  end;
  if grant[SRC_AS] then
    starve[oldest_entry].valid := false;
    undefine starve[oldest_entry].id;
    for i := 0 to AS_ENTRIES-1 do
      if i >= oldest_entry & i + 1 < AS_ENTRIES then starve[i] := starve[i+1]; end;
    end;
    starve[AS_ENTRIES-1].valid := false;
    undefine starve[AS_ENTRIES-1].id;
    for q: Req do
      if status[q] = ON_RING & deflected[q] then freed[q] := true; end;
    end;
  end;
  for d: Ring do
    if grant[retry_source(d)] then
      for i := 0 to RETRY_DEPTH-1 do
        if i + 1 < retry[d].count then retry[d].entry[i] := retry[d].entry[i+1]; end;
      end;
      retry[d].count := retry[d].count - 1;
      undefine retry[d].entry[retry[d].count];
    end;
    if grant[arrival_source(d)] then
      sunk[d] := true;
    end;
  end;

  -- the single write port: park first, then the older arrival that wants it
  as_written := false;
  as_free := AS_ENTRIES - starve_count();
  if park[CW].valid & park[CCW].valid then
    if older(stamp[park[CCW].id], stamp[park[CW].id]) then first := CCW; else first := CW; end;
  elsif park[CCW].valid then
    first := CCW;
  else
    first := CW;
  end;
  park_enters := park[first].valid & as_free > 0;

  -- proposed rule of DR-34, a parked request not older than the recorded request may wait
  if park_enters & PARK_HELD_RULE & oldest_deflected.valid then
    r := oldest_deflected.id;
    park_enters := older(stamp[park[first].id], stamp[r]) |
                   as_free > 1 & !exists d: Ring do cand[arrival_source(d)].valid & cand[arrival_source(d)].id = r end;
  end;
  if park_enters & PARK_YIELDS_HELD & oldest_deflected.valid & as_free = 1 then
    park_enters := older(stamp[park[first].id], stamp[oldest_deflected.id]);
  end;
  if park_enters then
    expect(park[first].id, PARKED);
    starve_write(park[first].id);
    park[first].valid := false;
    undefine park[first].id;
    as_written := true;
    as_free := as_free - 1;
    held := false;
  end;

  -- an entry freed in this cycle is held at once, ahead of the arrivals
  if !BAD_FIRST_COME_AS & oldest_deflected.valid & as_free > 0 then
    held := true;
  end;

  -- a parked request that stays may enter its own ring's retry bank, or the other one's, ahead of the arrivals
  -- A bank has one write register, so a bank that takes a parked request takes no arrival in that cycle.
  order[0] := first;
  order[1] := (first = CW ? CCW : CW);
  if PARK_TO_RETRY then
    for k := 0 to 1 do
      alias e: order[k] do
        if park[e].valid then
          for j := 0 to 1 do
            alias b: (j = 0 ? e : (e = CW ? CCW : CW)) do
              if park[e].valid & (j = 0 | PARK_TO_ANY_RETRY) & retry[b].count < RETRY_DEPTH & !banked[b] then
                expect(park[e].id, PARKED);
                retry_write(b, park[e].id);
                banked[b] := true;
                park[e].valid := false;
                undefine park[e].id;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  for d: Ring do
    swapped[d] := false;
    undefine swap_from[d];
  end;

  first := CW;
  second := CCW;
  if cand[SRC_ARRIVAL_CCW].valid & cand[SRC_ARRIVAL_CW].valid then
    if older(stamp[cand[SRC_ARRIVAL_CCW].id], stamp[cand[SRC_ARRIVAL_CW].id]) then
      first := CCW;
      second := CW;
    end;
  end;
  for pass := 0 to 1 do
    alias d: (pass = 0 ? first : second) do
      if wants[d] & !as_written & !sunk[d] then
        r := cand[arrival_source(d)].id;
        if BAD_FIRST_COME_AS then
          may_enter := as_free > 0;
        elsif oldest_deflected.valid & held then
          if oldest_deflected.id = r then
            may_enter := as_free > 0;
          else
            may_enter := !overflow_only[d] & as_free > 1;
          end;
        else
          may_enter := as_free > 0;
        end;
        if may_enter then
          was_recorded := oldest_deflected.valid & oldest_deflected.id = r;
          starve_write(r);
          as_written := true;
          as_free := as_free - 1;
          sunk[d] := true;

          -- the recorded request took the last entry, so a parked request that stays leaves in its slot
          if PARK_EXCHANGE & was_recorded & as_free = 0 then
            for k := 0 to 1 do
              if !swapped[d] & park[order[k]].valid & (!EXCHANGE_OWN_RING | order[k] = d) then
                swapped[d] := true;
                swap_from[d] := order[k];
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  for d: Ring do
    if cand[arrival_source(d)].valid & !sunk[d] then
      r := cand[arrival_source(d)].id;
      if retry[d].count < RETRY_DEPTH & !banked[d] then
        retry_write(d, r);
        sunk[d] := true;
      elsif !BAD_NO_PARK & !park[d].valid & (PARK_REFILL | !parked_before[d]) & park_again[d] &
            (request_may_park(d) | response_may_park(d)) then
        -- the freed slot goes to the flit that started the park, response first
        parked_for_request[d] := !response_may_park(d);
        park[d].valid := true;
        park[d].id := r;
        status[r] := PARKED;
        clear_record(r);
        sunk[d] := true;
        pushed[d] := true;
      else
        note_deflection(r, record_before);
      end;
    end;
  end;

  -- proposed rule of DR-35, park again only after a walk grant with both park registers empty
  -- Without the rule the flag is never cleared, so that it adds no states to the checked model.
  if PARK_AFTER_GRANT then
    for d: Ring do
      if pushed[d] then
        park_again[d] := false;
      elsif walk_granted then
        park_again[d] := true;
      end;
    end;
  end;

  -- hold the next free entry for the oldest deflected request
  if oldest_deflected.valid & !held & AS_ENTRIES - starve_count() > 0 then
    held := true;
  end;

  -- output slots: a passed flit, else a waiting injection, response first
  for d: Ring do
    out[d].valid := false;
    undefine out[d].id;
    sent := false;

    -- injected flits leave the ring before their slot comes round again, so the marked slot arrives empty
    if !at_stop(d) then
      if rsp_hold[d].valid then
        send_beat(d);
        sent := true;
      end;
    elsif swapped[d] then
      r := park[swap_from[d]].id;
      expect(r, PARKED);
      park[swap_from[d]].valid := false;
      undefine park[swap_from[d]].id;
      status[r] := ON_RING;
      deflected[r] := true;
      out[d].valid := true;
      out[d].id := r;
    elsif ring[d][0].valid & !sunk[d] then
      out[d] := ring[d][0];
    elsif parked_for_request[d] then
      send_request(d);
    elsif rsp_hold[d].valid then
      send_beat(d);
      sent := true;
    elsif req_hold[d].valid then
      send_request(d);
    end;

    if req_hold[d].valid & req_hold[d].wait < PARK_WAIT then
      req_hold[d].wait := req_hold[d].wait + 1;
    end;
    if !MARKED_SLOT & !sent & rsp_hold[d].valid & rsp_hold[d].wait < PARK_WAIT then
      rsp_hold[d].wait := rsp_hold[d].wait + 1;
    end;
  end;

  -- ring circuit
  for d: Ring do
    if at_stop(d) then
      for k := 0 to RING_SLOTS-1 do
        if k + 1 < RING_SLOTS then ring[d][k] := ring[d][k+1]; end;
      end;
      ring[d][RING_SLOTS-1] := out[d];
    end;
  end;
  if MARKED_SLOT then
    marked_here := !marked_here;
  end;
end;

-- ownership
function granted_count(): 0..REQUESTS;
var n: 0..REQUESTS;
begin
  n := 0;
  for r: Req do
    if granted_status(status[r]) then n := n + 1; end;
  end;
  return n;
end;

invariant "used counts the granted requests"
  used = granted_count();

invariant "used within TRK_SLOTS"
  used <= TRK_SLOTS;

-- data: every request in flight is held in exactly one place
function copies(r: Req): 0..REQUESTS;
var n: 0..REQUESTS;
begin
  n := 0;
  for d: Ring do
    for k := 0 to RING_SLOTS-1 do
      if ring[d][k].valid then if ring[d][k].id = r then n := n + 1; end; end;
    end;
    for i := 0 to RETRY_DEPTH-1 do
      if i < retry[d].count then if retry[d].entry[i] = r then n := n + 1; end; end;
    end;
    if park[d].valid then if park[d].id = r then n := n + 1; end; end;
    if req_hold[d].valid then if req_hold[d].id = r then n := n + 1; end; end;
    if rsp_hold[d].valid then if rsp_hold[d].id = r then n := n + 1; end; end;
  end;
  for i := 0 to AS_ENTRIES-1 do
    if starve[i].valid then if starve[i].id = r then n := n + 1; end; end;
  end;
  for s: Source do
    if port[s].valid then if port[s].id = r then n := n + 1; end; end;
  end;
  return n;
end;

invariant "no loss and no duplication"
  forall r: Req do
    copies(r) = (status[r] = IDLE | status[r] = SLICE | status[r] = FETCH_WAIT | status[r] = ANSWERED ? 0 : 1)
  end;

-- starvation
invariant "a held entry is free"
  held -> (oldest_deflected.valid & starve_count() < AS_ENTRIES);

invariant "the oldest request is not deflected again after an entry freed"
  forall r: Req do missed[r] <= STARVE_BOUND end;

invariant "the oldest request loses a bounded number of ties to the recorded request"
  forall r: Req do lost[r] <= TIE_BOUND end;

invariant "the oldest request is not passed over again while it is pending"
  forall r: Req do passed[r] <= PASS_BOUND end;

-- deadlock, including a ring full of deflected requests
liveness "every request can drain"
  forall r: Req do status[r] = IDLE end;
