-- sizes
const
  STOPS: 3;
  ASK_WAIT: 2;
  INJECT_BOUND: 10;
  REQUEST_BOUND: 19;
  RESPONSE_BOUND: 14;
  DEFLECTS: 1;

-- slot reservation by a waiting holding register
  RESERVATION: true;

-- response beats always go first, even ahead of a request that has waited
  BAD_RESPONSE_FIRST: false;

-- a returning reservation goes by the free slot order, not to the register that asked for it
  BAD_NO_OWNER: false;

-- requests for this stop may be refused and parked, and the stream source also sends to this stop
  PARKING: false;

-- a park may take a request from a slot that another stop has reserved, which frees nothing for the
-- holding register that started it
  BAD_PARK_RESERVED: false;

-- look for a state at a park that comes back, with a drain in between and the request still held
  PARK_LOOP: false;

-- stops in ring order: a stream source, this stop, the stream's destination
  SOURCE: 0;
  HERE: 1;
  SINK: 2;
  NOBODY: STOPS;

type
  Stop: 0..STOPS-1;
  Owner: 0..STOPS;
  Slot: record
    valid: boolean;
    dest: Stop;
    response: boolean;
    reserved: boolean;
    marked: boolean;
    owner: Owner;
  end;
  Flit: enum {NONE, REQUEST, RESPONSE};

  Snapshot: record
    slot: array[Stop] of Slot;
    request: boolean;
    request_wait: 0..ASK_WAIT;
    response: boolean;
    response_wait: 0..ASK_WAIT;
    reserved_here: boolean;
    for_response: boolean;
    response_turn: boolean;
    count: 0..STOPS;
    source_reserved: boolean;
    source_count: 0..STOPS;
    deflects: 0..DEFLECTS;
    parked: boolean;
  end;

var
  slot: array[Stop] of Slot;
  request: record valid: boolean; wait: 0..ASK_WAIT; counted: 0..REQUEST_BOUND+1; end;
  response: record valid: boolean; wait: 0..RESPONSE_BOUND+1; end;
  idle: 0..INJECT_BOUND+1;
  reserved_here: boolean;
  for_response: boolean;
  response_turn: boolean;
  count: 0..STOPS;
  source_reserved: boolean;
  source_count: 0..STOPS;
  deflects: 0..DEFLECTS;
  parked: boolean;
  loop_saved: boolean;
  loop_drained: boolean;
  loop_start: Snapshot;

procedure clear_flit(var x: Slot);
begin
  x.valid := false;
  undefine x.dest;
  undefine x.response;
end;

procedure release(var x: Slot);
begin
  x.reserved := false;
  x.owner := NOBODY;
end;

function may_carry(x: Slot; is_response: boolean): boolean;
begin
  return is_response | !x.marked;
end;

-- the request holding register's flit has waited long enough to ask, and to park
function request_asks(): boolean;
begin
  return request.valid & request.wait >= ASK_WAIT;
end;

-- a refused request for this stop goes to the park register instead of round the ring
function parks(x: Slot; refuse: boolean): boolean;
begin
  return PARKING & refuse & x.valid & x.dest = HERE & !x.response & !parked & request_asks() &
    (BAD_PARK_RESERVED | !x.reserved);
end;

function response_asked(): 0..ASK_WAIT;
begin
  if response.wait < ASK_WAIT then return response.wait; end;
  return ASK_WAIT;
end;

-- the state that decides what happens next, without the wait counters
procedure remember();
begin
  for i: Stop do
    loop_start.slot[i] := slot[i];
  end;
  loop_start.request := request.valid;
  loop_start.request_wait := request.wait;
  loop_start.response := response.valid;
  loop_start.response_wait := response_asked();
  loop_start.reserved_here := reserved_here;
  loop_start.for_response := for_response;
  loop_start.response_turn := response_turn;
  loop_start.count := count;
  loop_start.source_reserved := source_reserved;
  loop_start.source_count := source_count;
  loop_start.deflects := deflects;
  loop_start.parked := parked;
end;

function same_slot(a: Slot; b: Slot): boolean;
begin
  if a.valid != b.valid | a.reserved != b.reserved | a.marked != b.marked | a.owner != b.owner then
    return false;
  end;
  return !a.valid | a.dest = b.dest & a.response = b.response;
end;

function back_at_start(): boolean;
begin
  for i: Stop do
    if !same_slot(slot[i], loop_start.slot[i]) then return false; end;
  end;
  alias b: loop_start do
    return request.valid = b.request & request.wait = b.request_wait & response.valid = b.response &
      response_asked() = b.response_wait & reserved_here = b.reserved_here &
      for_response = b.for_response & response_turn = b.response_turn & count = b.count &
      source_reserved = b.source_reserved & source_count = b.source_count &
      deflects = b.deflects & parked = b.parked;
  end;
end;

-- another stop puts a flit into an empty slot that it may use
procedure offer(var x: Slot; f: Flit; dest: Stop; own: boolean);
begin
  if f != NONE & !x.valid & (own | !x.reserved) & may_carry(x, f = RESPONSE) then
    x.valid := true;
    x.dest := dest;
    x.response := f = RESPONSE;
  end;
end;

-- a request that has waited ASK_WAIT cycles goes ahead of a response beat in an unmarked slot
function request_first(x: Slot): boolean;
begin
  return !BAD_RESPONSE_FIRST & request_asks() & may_carry(x, false);
end;

procedure inject(var x: Slot; is_response: boolean);
begin
  assert !x.valid "injection into an occupied slot";
  assert may_carry(x, is_response) "request injected into the marked slot";
  x.valid := true;
  x.dest := SINK;
  x.response := is_response;
  if is_response then
    response.valid := false;
    response.wait := 0;
  else
    request.valid := false;
    request.wait := 0;
    request.counted := 0;
    if loop_saved then
      loop_saved := false;
      loop_drained := false;
      undefine loop_start;
    end;
  end;
end;

startstate
begin
  for i: Stop do
    clear_flit(slot[i]);
    release(slot[i]);
    slot[i].marked := i = 0;
  end;
  request.valid := false;
  request.wait := 0;
  request.counted := 0;
  response.valid := false;
  response.wait := 0;
  idle := 0;
  reserved_here := false;
  for_response := false;
  response_turn := false;
  count := 0;
  source_reserved := false;
  source_count := 0;
  deflects := DEFLECTS;
  parked := false;
  loop_saved := false;
  loop_drained := false;
  undefine loop_start;
end;

-- slice of this stop
rule "slice offers request"
  !request.valid
==>
begin
  request.valid := true;
  request.wait := 0;
  request.counted := 0;
end;

rule "slice offers response beat"
  !response.valid
==>
begin
  response.valid := true;
  response.wait := 0;
end;

-- the parked request enters the anti-starvation buffer, whenever the slice's releases allow it
rule "park register drains"
  parked
==>
begin
  parked := false;
  if loop_saved then loop_drained := true; end;
end;

-- one cycle of every stop, then the slots move on by one stop
ruleset source_flit: Flit; sink_flit: Flit; source_asks: boolean; deflect: boolean;
  source_to_here: boolean; refuse: boolean; save: boolean do
  rule "cycle"
    (PARKING | !source_to_here & !refuse) & (!save | PARK_LOOP & !loop_saved & parks(slot[HERE], refuse))
  ==>
  var
    passed: boolean;
    parked_before: boolean;
    source_dest: Stop;
    returning: boolean;
    asks_request: boolean;
    asks_response: boolean;
    both_ask: boolean;
    request_goes: boolean;
    sent_request: boolean;
    sent_response: boolean;
    moved: Slot;
  begin
    parked_before := parked;
    if source_to_here then source_dest := HERE; else source_dest := SINK; end;

    -- stream source, with a reservation of its own
    alias x: slot[SOURCE] do
      passed := x.valid;
      returning := source_reserved & source_count = STOPS;
      if returning then
        assert x.owner = SOURCE "a returning reservation of another stop";
        if x.valid then
          source_count := 0;
        else
          release(x);
          source_reserved := false;
          offer(x, source_flit, source_dest, true);
        end;
      else
        offer(x, source_flit, source_dest, false);
      end;
      if RESERVATION & source_asks & !source_reserved & passed & !x.reserved then
        x.reserved := true;
        x.owner := SOURCE;
        source_reserved := true;
        source_count := 0;
      end;
    end;

    -- this stop
    alias x: slot[HERE] do
      returning := reserved_here & count = STOPS;
      if returning then
        assert x.owner = HERE & x.reserved "the returning slot is not this stop's reservation";
        assert for_response | !x.marked "a request owns the marked slot";
      end;
      -- a refused request is parked, or passed on round the ring
      if parks(x, refuse) then
        parked := true;
        clear_flit(x);
      elsif x.valid & x.dest = HERE & (x.response | !refuse) then
        clear_flit(x);
      end;
      passed := x.valid & x.dest != HERE;
      asks_request := request_asks();
      asks_response := response.valid & response.wait >= ASK_WAIT;
      sent_request := false;
      sent_response := false;

      if returning & x.valid then
        -- the flit was not sunk on its way, so the slot goes round again
        count := 0;
      elsif returning | !x.valid & !x.reserved then
        -- a returning reservation goes to its owner first
        if returning & !BAD_NO_OWNER then
          request_goes := request.valid & may_carry(x, false) & (!for_response | !response.valid);
        else
          request_goes := request_first(x) | !response.valid & request.valid & may_carry(x, false);
        end;
        if request_goes then
          inject(x, false);
          sent_request := true;
        elsif response.valid then
          inject(x, true);
          sent_response := true;
        end;
        if returning then
          release(x);
          reserved_here := false;
          for_response := false;
        end;
      end;

      -- a waiting register asks for the next passed flit's slot
      if RESERVATION & !reserved_here & passed & !x.reserved & (asks_response | asks_request & !x.marked) then
        x.reserved := true;
        x.owner := HERE;
        reserved_here := true;
        count := 0;

        -- owner, in turn when both ask
        both_ask := asks_request & asks_response & !x.marked;
        for_response := asks_response & (!both_ask | response_turn);
        if both_ask then
          response_turn := !response_turn;
        end;
      end;

      -- the request's bound counts only cycles that begin with the park register empty
      if request.valid & !sent_request & request.wait < ASK_WAIT then
        request.wait := request.wait + 1;
      end;
      if request.valid & !sent_request & !parked_before & request.counted <= REQUEST_BOUND then
        request.counted := request.counted + 1;
      end;
      if response.valid & !sent_response & response.wait <= RESPONSE_BOUND then
        response.wait := response.wait + 1;
      end;
      if sent_request | sent_response | !(request.valid & !parked_before | response.valid) then
        idle := 0;
      elsif idle <= INJECT_BOUND then
        idle := idle + 1;
      end;
    end;

    -- the stream's destination, which may turn one flit away, and sends flits to this stop
    alias x: slot[SINK] do
      if x.valid & x.dest = SINK then
        if deflect & deflects > 0 then
          deflects := deflects - 1;
        else
          clear_flit(x);
        end;
      end;
      offer(x, sink_flit, HERE, false);
    end;

    -- slots move on
    moved := slot[STOPS-1];
    for i := STOPS-1 to 1 by -1 do
      slot[i] := slot[i-1];
    end;
    slot[0] := moved;
    if reserved_here then count := count + 1; end;
    if source_reserved then source_count := source_count + 1; end;

    if save & request.valid then
      loop_saved := true;
      remember();
    end;
  end;
end;

-- waits
invariant "a stop with a waiting flit injects within its bound"
  idle <= INJECT_BOUND;

invariant "the request holding register waits within its bound"
  request.counted <= REQUEST_BOUND;

invariant "the response holding register waits within its bound"
  response.wait <= RESPONSE_BOUND;

invariant "no repeating sequence of parks holds a request back"
  !(loop_saved & loop_drained & back_at_start());

-- marks and reservations
function marked_slots(): 0..STOPS;
var n: 0..STOPS;
begin
  n := 0;
  for i: Stop do
    if slot[i].marked then n := n + 1; end;
  end;
  return n;
end;

invariant "one marked slot"
  marked_slots() = 1;

invariant "a marked slot carries only response beats"
  forall i: Stop do !(slot[i].valid & slot[i].marked) | slot[i].response end;

invariant "a reserved slot belongs to a stop with its reservation outstanding"
  forall i: Stop do
    slot[i].reserved = (slot[i].owner != NOBODY) &
    (slot[i].owner = HERE -> reserved_here) &
    (slot[i].owner = SOURCE -> source_reserved)
  end;

invariant "this stop's reservation is where its count says"
  reserved_here -> slot[(HERE + count) % STOPS].owner = HERE;

invariant "the source's reservation is where its count says"
  source_reserved -> slot[(SOURCE + source_count) % STOPS].owner = SOURCE;
