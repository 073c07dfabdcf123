-- sizes
const
  TRK_SLOTS: 2;
  RESERVE: 1;
  REQUESTS: 4;
  STAMPS: 4;
  RETRY_DEPTH: 3;
  AS_ENTRIES: 2;
  STARVE_BOUND: 0;
  ECO_T: 2;

-- bypass from the write registers, true in the checked model
  WRITE_BYPASS: true;

-- deliberately wrong rules, all false in the checked model
  BAD_STALE_OLDEST: false;
  BAD_GIVEN_UP_HEAD: false;
  BAD_MASKED_BANK: false;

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
  Status: enum {IDLE, ON_RING, INPUT, RETRY, STARVE, PORT, SLICE};
  Slot: record valid: boolean; id: Req; end;
  Entry: record valid: boolean; id: Req; fresh: boolean; end;
  Bank: record
    head: Slot;
    next: Slot;
    fetch: Slot;
    count: 0..RETRY_DEPTH;
    rows: array[0..RETRY_DEPTH-1] of Req;
    write: Slot;
  end;
  Oldest: record valid: boolean; stamp: Stamp; source: Source; end;
  Candidate: record valid: boolean; id: Req; stamp: Stamp; end;
  Candidates: array[Source] of Candidate;
  Flags: array[Source] of boolean;

var
  status: array[Req] of Status;
  stamp: array[Req] of Stamp;
  deflected: array[Req] of boolean;
  freed: array[Req] of boolean;
  missed: array[Req] of 0..STARVE_BOUND+1;
  input: array[Ring] of Slot;
  retry: array[Ring] of Bank;
  starve: array[0..AS_ENTRIES-1] of Entry;
  starve_read: Slot;
  oldest_deflected: Slot;
  held: boolean;
  port: array[Source] of Slot;
  used: 0..TRK_SLOTS;
  free_flags: 0..TRK_SLOTS;
  oldest: Oldest;
  release: boolean;

-- age order
function older(a: Stamp; b: Stamp): boolean;
begin
  return (b + STAMPS - a) % STAMPS >= 1 & (b + STAMPS - a) % STAMPS < STAMPS / 2;
end;

function live(r: Req): boolean;
begin
  return status[r] = ON_RING | status[r] = INPUT | status[r] = RETRY | status[r] = STARVE;
end;

function oldest_live(r: Req): boolean;
begin
  return forall q: Req do !(live(q) & q != r & older(stamp[q], stamp[r])) end;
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

function before(c: Candidates; a: Source; b: Source): boolean;
begin
  return older(c[a].stamp, c[b].stamp) | (c[a].stamp = c[b].stamp & a < b);
end;

function bank_size(d: Ring): 0..RETRY_DEPTH+4;
var n: 0..RETRY_DEPTH+4;
begin
  n := retry[d].count;
  if retry[d].head.valid then n := n + 1; end;
  if retry[d].next.valid then n := n + 1; end;
  if retry[d].fetch.valid then n := n + 1; end;
  if retry[d].write.valid then n := n + 1; end;
  return n;
end;

-- the request that leaves the bank next, wherever it is held
function bank_front(d: Ring): Slot;
var f: Slot;
begin
  alias b: retry[d] do
    if b.head.valid then
      f := b.head;
    elsif b.fetch.valid then
      f := b.fetch;
    elsif b.next.valid then
      f := b.next;
    elsif b.count > 0 then
      f.valid := true;
      f.id := b.rows[0];
    else
      f := b.write;
    end;
  end;
  return f;
end;

function starve_count(): 0..AS_ENTRIES;
var n: 0..AS_ENTRIES;
begin
  n := 0;
  for i := 0 to AS_ENTRIES-1 do
    if starve[i].valid then n := n + 1; end;
  end;
  return n;
end;

-- the age matrix keeps insertion order, so the first of equal stamps is the older
function starve_oldest(): 0..AS_ENTRIES;
var best: 0..AS_ENTRIES;
begin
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

-- oldest pending transaction over the entries and heads now in the tables
function oldest_pending(): Oldest;
var o: Oldest; e: 0..AS_ENTRIES;
begin
  o.valid := false;
  o.stamp := 0;
  o.source := 0;
  e := starve_oldest();
  if e < AS_ENTRIES then
    o.valid := true;
    o.stamp := stamp[starve[e].id];
    o.source := SRC_AS;
  end;
  for d: Ring do
    if retry[d].head.valid then
      if !o.valid | older(stamp[retry[d].head.id], o.stamp) then
        o.valid := true;
        o.stamp := stamp[retry[d].head.id];
        o.source := retry_source(d);
      end;
    end;
  end;
  return o;
end;

function room(s: Source): boolean;
begin
  if s = SRC_AS then return !port[s].valid & !starve_read.valid; end;
  return !port[s].valid;
end;

-- admission rule against a given oldest pending value
function rule_eligible(c: Candidates; s: Source; free: 0..TRK_SLOTS; o: Oldest): boolean;
begin
  if !c[s].valid | !room(s) | free = 0 then return false; end;
  if is_arrival(s) then
    return free > RESERVE | !o.valid | older(c[s].stamp, o.stamp);
  end;
  if s = SRC_AS | ECO_T < 2 then return true; end;
  return free >= ECO_T | (o.valid & o.source = s);
end;

-- a retry head that only the threshold holds back keeps its slot from the candidates after it
function rule_paced(c: Candidates; s: Source; free: 0..TRK_SLOTS; o: Oldest): boolean;
begin
  if is_arrival(s) | s = SRC_AS | ECO_T < 2 then return false; end;
  if !c[s].valid | !room(s) | free = 0 then return false; end;
  return !rule_eligible(c, s, free, o);
end;

procedure leave_ring(r: Req);
begin
  deflected[r] := false;
  freed[r] := false;
  missed[r] := 0;
  if oldest_deflected.valid then
    if oldest_deflected.id = r then
      oldest_deflected.valid := false;
      undefine oldest_deflected.id;
      held := false;
    end;
  end;
end;

procedure note_deflection(r: Req);
begin
  deflected[r] := true;
  if freed[r] & oldest_live(r) & missed[r] <= STARVE_BOUND then
    missed[r] := missed[r] + 1;
  end;
  freed[r] := false;
  if !oldest_deflected.valid then
    oldest_deflected.valid := true;
    oldest_deflected.id := r;
  elsif older(stamp[r], stamp[oldest_deflected.id]) then
    oldest_deflected.id := r;
  end;
end;

procedure expect(r: Req; s: Status);
begin
  if status[r] != s then error "request in an unexpected state"; end;
end;

procedure clear_slot(var s: Slot);
begin
  s.valid := false;
  undefine s.id;
end;

startstate
begin
  for r: Req do
    status[r] := IDLE;
    undefine stamp[r];
    deflected[r] := false;
    freed[r] := false;
    missed[r] := 0;
  end;
  for d: Ring do
    clear_slot(input[d]);
    clear_slot(retry[d].head);
    clear_slot(retry[d].next);
    clear_slot(retry[d].fetch);
    retry[d].count := 0;
    undefine retry[d].rows;
    clear_slot(retry[d].write);
  end;
  for i := 0 to AS_ENTRIES-1 do
    starve[i].valid := false;
    undefine starve[i].id;
    starve[i].fresh := false;
  end;
  clear_slot(starve_read);
  clear_slot(oldest_deflected);
  held := false;
  for s: Source do
    clear_slot(port[s]);
  end;
  used := 0;
  free_flags := TRK_SLOTS;
  oldest.valid := false;
  oldest.stamp := 0;
  oldest.source := 0;
  release := false;
end;

-- ring: a new request, or a deflected one back after its circuit, enters the input register
ruleset r: Req; d: Ring; s: Stamp do
  rule "new request"
    status[r] = IDLE & !input[d].valid &
    exists b: Stamp do
      (s + STAMPS - b) % STAMPS < STAMPS / 2 &
      forall q: Req do !live(q) | (stamp[q] + STAMPS - b) % STAMPS < STAMPS / 2 end
    end
  ==>
  begin
    status[r] := INPUT;
    stamp[r] := s;
    input[d].valid := true;
    input[d].id := r;
  end;
end;

ruleset r: Req; d: Ring do
  rule "deflected request returns"
    status[r] = ON_RING & !input[d].valid
  ==>
  begin
    status[r] := INPUT;
    input[d].valid := true;
    input[d].id := r;
  end;
end;

-- slice port
rule "slice takes request"
  exists s: Source do port[s].valid end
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
  status[port[pick].id] := SLICE;
  undefine stamp[port[pick].id];
  clear_slot(port[pick]);
end;

ruleset r: Req do
  rule "slice releases tracker"
    status[r] = SLICE & !release
  ==>
  begin
    status[r] := IDLE;
    release := true;
  end;
end;

-- cycle 1 of both ring stops, with the admission unit and the tables
rule "cycle"
  true
==>
var
  cand: Candidates;
  grant: Flags;
  reference: Flags;
  visited: Flags;
  kept: Flags;
  free: 0..TRK_SLOTS;
  expected_free: 0..TRK_SLOTS;
  front: Slot;
  landed: Slot;
  pick: Source;
  found: boolean;
  entry: 0..AS_ENTRIES;
  rule_oldest: Oldest;
  wants: array[Ring] of boolean;
  overflow_only: array[Ring] of boolean;
  sunk: array[Ring] of boolean;
  refill: boolean;
  head_stamp: Stamp;
  first: Ring;
  second: Ring;
  as_written: boolean;
  as_free: 0..AS_ENTRIES;
  may_enter: boolean;
  grants: 0..5;
  r: Req;
begin
  assert free_flags = TRK_SLOTS - used "registered free flags differ from used";

  -- candidates as the hardware sees them
  for s: Source do
    cand[s].valid := false;
    undefine cand[s].id;
    cand[s].stamp := 0;
    grant[s] := false;
    visited[s] := false;
    kept[s] := false;
  end;
  entry := starve_oldest();
  if entry < AS_ENTRIES then
    cand[SRC_AS].valid := true;
    cand[SRC_AS].id := starve[entry].id;
    cand[SRC_AS].stamp := stamp[starve[entry].id];
    expect(starve[entry].id, STARVE);
  end;
  for d: Ring do
    alias b: retry[d]; c: cand[retry_source(d)] do
      if b.head.valid then
        c.valid := true;
        c.id := b.head.id;
        c.stamp := stamp[b.head.id];
        expect(b.head.id, RETRY);
      end;
    end;
    if input[d].valid then
      cand[arrival_source(d)].valid := true;
      cand[arrival_source(d)].id := input[d].id;
      cand[arrival_source(d)].stamp := stamp[input[d].id];
      expect(input[d].id, INPUT);
    end;
  end;

  -- grants, oldest first, on the registered flags and the registered oldest value
  free := free_flags;
  for n := 1 to 5 do
    found := false;
    for s: Source do
      if cand[s].valid & !visited[s] then
        if !found then
          pick := s;
          found := true;
        elsif before(cand, s, pick) then
          pick := s;
        end;
      end;
    end;
    if found then
      visited[pick] := true;
      if rule_eligible(cand, pick, free, oldest) then
        grant[pick] := true;
        free := free - 1;
      elsif rule_paced(cand, pick, free, oldest) then
        kept[pick] := true;
        free := free - 1;
      end;
    end;
  end;

  -- reference: the same rule on the true stamps and the pending set in the tables
  rule_oldest := oldest_pending();
  for s: Source do
    reference[s] := false;
    visited[s] := false;
  end;
  free := TRK_SLOTS - used;
  for n := 1 to 5 do
    found := false;
    for s: Source do
      if cand[s].valid & !visited[s] then
        if !found then
          pick := s;
          found := true;
        elsif before(cand, s, pick) then
          pick := s;
        end;
      end;
    end;
    if found then
      visited[pick] := true;
      if rule_eligible(cand, pick, free, rule_oldest) then
        reference[pick] := true;
        free := free - 1;
      elsif rule_paced(cand, pick, free, rule_oldest) then
        free := free - 1;
      end;
    end;
  end;
  for s: Source do
    if grant[s] != reference[s] then error "grant differs from the oldest-first rule"; end;
  end;

  -- an arrival within the reserve must be older than every request that waits to leave a table
  -- checked after the rule, so that a grant which departs from the rule is reported as such
  for d: Ring do
    if grant[arrival_source(d)] then
      expected_free := free_flags;
      for g: Source do
        if (grant[g] | kept[g]) & before(cand, g, arrival_source(d)) then
          expected_free := expected_free - 1;
        end;
      end;
      if expected_free <= RESERVE then
        r := input[d].id;
        for i := 0 to AS_ENTRIES-1 do
          if starve[i].valid then
            if !older(stamp[r], stamp[starve[i].id]) then
              error "arrival granted within the reserve ahead of an older request";
            end;
          end;
        end;
        for e: Ring do
          front := bank_front(e);
          if front.valid then
            if !older(stamp[r], stamp[front.id]) then
              error "arrival granted within the reserve ahead of an older request";
            end;
          end;
        end;
      end;
    end;
  end;

  -- refused arrivals, classified on the registered oldest value
  for d: Ring do
    sunk[d] := false;
    wants[d] := false;
    overflow_only[d] := false;
    if input[d].valid & !grant[arrival_source(d)] then
      r := input[d].id;
      wants[d] := deflected[r] | !oldest.valid | older(stamp[r], oldest.stamp) | bank_size(d) = RETRY_DEPTH;
      overflow_only[d] := !deflected[r] & oldest.valid & !older(stamp[r], oldest.stamp);
    end;
  end;

  -- anti-starvation grant: the read returns next cycle
  grants := 0;
  if grant[SRC_AS] then
    if starve[entry].fresh & !WRITE_BYPASS then
      error "macro row read in the cycle it is written";
    end;
    starve_read.valid := true;
    starve_read.id := starve[entry].id;
    starve[entry].valid := false;
    undefine starve[entry].id;
    starve[entry].fresh := false;
    for i := 0 to AS_ENTRIES-1 do
      if i >= entry & i + 1 < AS_ENTRIES then starve[i] := starve[i+1]; end;
    end;
    starve[AS_ENTRIES-1].valid := false;
    undefine starve[AS_ENTRIES-1].id;
    starve[AS_ENTRIES-1].fresh := false;
    for q: Req do
      if status[q] = ON_RING & deflected[q] then freed[q] := true; end;
    end;
    grants := grants + 1;
  elsif starve_read.valid then
    -- last cycle's read lands in the request queue
    expect(starve_read.id, PORT);
    port[SRC_AS] := starve_read;
    clear_slot(starve_read);
  end;
  for i := 0 to AS_ENTRIES-1 do
    starve[i].fresh := false;
  end;

  -- retry grants: the next request replaces a granted head at the same edge
  for d: Ring do
    alias b: retry[d] do
      landed := b.fetch;
      clear_slot(b.fetch);
      if grant[retry_source(d)] then
        r := cand[retry_source(d)].id;
        port[retry_source(d)].valid := true;
        port[retry_source(d)].id := r;
        status[r] := PORT;
        clear_slot(b.head);
        grants := grants + 1;
        if !BAD_MASKED_BANK then
          if b.next.valid then
            b.head := b.next;
            clear_slot(b.next);
          elsif landed.valid then
            -- granted again as its row returns, so the head takes the macro output
            b.head := landed;
            clear_slot(landed);
          end;
        end;
      end;

      -- last cycle's read lands in the next register, or in the head flops of a masked bank
      if landed.valid then
        if BAD_MASKED_BANK then
          assert !b.head.valid "row read into a full head";
          b.head := landed;
        else
          assert !b.next.valid "row read into a full next register";
          b.next := landed;
        end;
      end;

      -- refill read
      if BAD_MASKED_BANK then
        refill := !b.head.valid;
      else
        refill := b.head.valid & !b.next.valid;
      end;
      if refill then
        if b.count > 0 then
          b.fetch.valid := true;
          b.fetch.id := b.rows[0];
          for i := 0 to RETRY_DEPTH-1 do
            if i + 1 < b.count then b.rows[i] := b.rows[i+1]; end;
          end;
          b.count := b.count - 1;
          undefine b.rows[b.count];
        elsif b.write.valid then
          if !WRITE_BYPASS then error "macro row read in the cycle it is written"; end;
          if BAD_MASKED_BANK then
            b.head := b.write;
          else
            b.next := b.write;
          end;
          clear_slot(b.write);
        end;
      end;

      -- last cycle's refusal is written into its row
      if b.write.valid then
        b.rows[b.count] := b.write.id;
        b.count := b.count + 1;
        clear_slot(b.write);
      end;
    end;
  end;
  if grant[SRC_AS] then
    status[cand[SRC_AS].id] := PORT;
  end;

  -- arrival grants
  for d: Ring do
    if grant[arrival_source(d)] then
      r := input[d].id;
      port[arrival_source(d)].valid := true;
      port[arrival_source(d)].id := r;
      status[r] := PORT;
      leave_ring(r);
      sunk[d] := true;
      grants := grants + 1;
    end;
  end;

  -- the single anti-starvation write port takes the older arrival that wants it
  as_written := false;
  as_free := AS_ENTRIES - starve_count();
  if oldest_deflected.valid & as_free > 0 then
    held := true;
  end;
  first := CW;
  second := CCW;
  if input[CW].valid & input[CCW].valid then
    if older(stamp[input[CCW].id], stamp[input[CW].id]) then
      first := CCW;
      second := CW;
    end;
  end;
  for pass := 0 to 1 do
    alias d: (pass = 0 ? first : second) do
      if wants[d] & !as_written & !sunk[d] then
        r := input[d].id;
        if oldest_deflected.valid & held then
          if oldest_deflected.id = r then
            may_enter := as_free > 0;
          else
            may_enter := !overflow_only[d] & as_free > 1;
          end;
        else
          may_enter := as_free > 0;
        end;
        if may_enter then
          for i := 0 to AS_ENTRIES-1 do
            if !as_written & !starve[i].valid then
              starve[i].valid := true;
              starve[i].id := r;
              starve[i].fresh := true;
              as_written := true;
            end;
          end;
          as_free := as_free - 1;
          status[r] := STARVE;
          leave_ring(r);
          sunk[d] := true;
        end;
      end;
    end;
  end;

  -- retry bank: the head flops when the cycle leaves it empty, the next flops when it leaves a head alone
  for d: Ring do
    if input[d].valid & !sunk[d] then
      r := input[d].id;
      alias b: retry[d] do
        if bank_size(d) < RETRY_DEPTH then
          if bank_size(d) = 0 then
            b.head.valid := true;
            b.head.id := r;
          elsif bank_size(d) = 1 & b.head.valid & !BAD_MASKED_BANK then
            b.next.valid := true;
            b.next.id := r;
          else
            b.write.valid := true;
            b.write.id := r;
          end;
          status[r] := RETRY;
          leave_ring(r);
          sunk[d] := true;
        else
          status[r] := ON_RING;
          note_deflection(r);
        end;
      end;
    end;
    clear_slot(input[d]);
  end;

  if oldest_deflected.valid & !held & AS_ENTRIES - starve_count() > 0 then
    held := true;
  end;

  -- slot count and its registered flags
  if release then
    if used + grants = 0 then error "tracker release with nothing in use"; end;
    used := used + grants - 1;
    release := false;
  else
    used := used + grants;
  end;
  free_flags := TRK_SLOTS - used;

  -- registered oldest pending value from the state that the cycle leaves behind
  if BAD_STALE_OLDEST then
    oldest := rule_oldest;
  else
    oldest := oldest_pending();
    if BAD_GIVEN_UP_HEAD then
      -- a bank granted in the cycle is compared on the stamp of the head it gave up
      entry := starve_oldest();
      oldest.valid := entry < AS_ENTRIES;
      if oldest.valid then
        oldest.stamp := stamp[starve[entry].id];
        oldest.source := SRC_AS;
      end;
      for d: Ring do
        if retry[d].head.valid then
          if grant[retry_source(d)] then
            head_stamp := cand[retry_source(d)].stamp;
          else
            head_stamp := stamp[retry[d].head.id];
          end;
          if !oldest.valid | older(head_stamp, oldest.stamp) then
            oldest.valid := true;
            oldest.stamp := head_stamp;
            oldest.source := retry_source(d);
          end;
        end;
      end;
    end;
  end;
  if !oldest.valid then
    oldest.stamp := 0;
    oldest.source := 0;
  end;
end;

-- ownership
function granted_count(): 0..REQUESTS;
var n: 0..REQUESTS;
begin
  n := 0;
  for r: Req do
    if status[r] = PORT | status[r] = SLICE then n := n + 1; end;
  end;
  return n;
end;

invariant "used counts the granted requests"
  used = granted_count() + (release ? 1 : 0);

-- data: every request in flight is held in exactly one place
function copies(r: Req): 0..REQUESTS;
var n: 0..REQUESTS;
begin
  n := 0;
  for d: Ring do
    if input[d].valid then if input[d].id = r then n := n + 1; end; end;
    if retry[d].head.valid then if retry[d].head.id = r then n := n + 1; end; end;
    if retry[d].next.valid then if retry[d].next.id = r then n := n + 1; end; end;
    if retry[d].fetch.valid then if retry[d].fetch.id = r then n := n + 1; end; end;
    if retry[d].write.valid then if retry[d].write.id = r then n := n + 1; end; end;
    for i := 0 to RETRY_DEPTH-1 do
      if i < retry[d].count then if retry[d].rows[i] = r then n := n + 1; end; end;
    end;
  end;
  for i := 0 to AS_ENTRIES-1 do
    if starve[i].valid then if starve[i].id = r then n := n + 1; end; end;
  end;
  if starve_read.valid then if starve_read.id = r then n := n + 1; end; end;
  for s: Source do
    if port[s].valid then if port[s].id = r then n := n + 1; end; end;
  end;
  return n;
end;

invariant "no loss and no duplication"
  forall r: Req do
    copies(r) = (status[r] = IDLE | status[r] = SLICE | status[r] = ON_RING ? 0 : 1)
  end;

function oldest_matches(): boolean;
var o: Oldest;
begin
  o := oldest_pending();
  return o.valid = oldest.valid & o.stamp = oldest.stamp & o.source = oldest.source;
end;

invariant "registered oldest value matches the tables"
  BAD_STALE_OLDEST | BAD_GIVEN_UP_HEAD | oldest_matches();

invariant "a bank that holds requests has its head in flops"
  BAD_MASKED_BANK | forall d: Ring do bank_size(d) = 0 | retry[d].head.valid end;

invariant "a bank that holds two requests has the second in flops or on the macro output"
  BAD_MASKED_BANK | forall d: Ring do
    bank_size(d) < 2 | retry[d].next.valid | retry[d].fetch.valid
  end;

-- starvation
invariant "a held entry is free"
  held -> (oldest_deflected.valid & starve_count() < AS_ENTRIES);

invariant "the oldest request is not deflected again after an entry freed"
  forall r: Req do missed[r] <= STARVE_BOUND end;

-- deadlock
liveness "every request can drain"
  forall r: Req do status[r] = IDLE end;
