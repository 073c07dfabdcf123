package kratie_ni_model_pkg;

  // sizes and latencies of the specification
  localparam int TILES = 64;
  localparam int CIRCUIT = 192;
  localparam int PASS_LATENCY = 3;
  localparam int REQ_LATENCY = 3;
  localparam int RETRY_DEPTH = 128;
  localparam int RSP_DEPTH = 64;
  localparam int AS_ENTRIES = 48;
  localparam int AS_ENTRIES_MAX = 48;
  localparam int PARK_WAIT = 32;
  localparam int RESERVE_WAIT = 32;
  localparam int RELEASE_LATENCY = 2;

  localparam logic [1:0] CLASS_REQ = 2'd0;
  localparam logic [1:0] CLASS_RSP = 2'd1;

  // slot bits, carried by empty slots too
  localparam int BIT_RESERVED = 15;
  localparam int BIT_MARKED = 47;

  typedef logic [351:0] flit_t;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_ADMIT = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_RETRY_LEVEL = 12'h010;
  localparam logic [11:0] REG_RSP_LEVEL = 12'h014;
  localparam logic [11:0] REG_DROP_CW = 12'h020;
  localparam logic [11:0] REG_DROP_CCW = 12'h024;
  localparam logic [11:0] REG_DEFLECT_CW = 12'h028;
  localparam logic [11:0] REG_DEFLECT_CCW = 12'h02C;
  localparam logic [11:0] REG_PARK_CW = 12'h030;
  localparam logic [11:0] REG_PARK_CCW = 12'h034;
  localparam logic [11:0] REG_GRANTS = 12'h038;
  localparam logic [11:0] REG_RSP_BEATS = 12'h03C;

  localparam logic [31:0] ADMIT_RESET = 32'h0000_0210;
  localparam logic [31:0] ADMIT_MASK = 32'h0000_0F3F;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // header fields
  function automatic logic [5:0] dest_of(flit_t f);
    return f[5:0];
  endfunction

  function automatic logic [1:0] class_of(flit_t f);
    return f[13:12];
  endfunction

  function automatic logic [15:0] stamp_of(flit_t f);
    return f[31:16];
  endfunction

  function automatic logic [31:0] tag_of(flit_t f);
    return f[95:64];
  endfunction

  function automatic flit_t make_flit(logic [5:0] dest, logic [5:0] source, logic [1:0] kind, logic deflected,
                                      logic [15:0] stamp, logic [11:0] txn, logic [1:0] beat, logic last,
                                      logic [15:0] opcode, logic [31:0] tag, logic [255:0] fill);
    flit_t f;
    f[5:0] = dest;
    f[11:6] = source;
    f[13:12] = kind;
    f[14] = deflected;
    f[15] = 1'b0;
    f[31:16] = stamp;
    f[43:32] = txn;
    f[45:44] = beat;
    f[46] = last;
    f[47] = 1'b0;
    f[63:48] = opcode;
    f[351:96] = fill;
    f[95:64] = tag;
    return f;
  endfunction

  // words at the slice ports, which never carry the slot bits
  function automatic logic [127:0] request_word(flit_t f);
    f[BIT_RESERVED] = 1'b0;
    f[BIT_MARKED] = 1'b0;
    return {f[127:64], f[63:0]};
  endfunction

  function automatic logic [31:0] response_side(flit_t f);
    f[BIT_MARKED] = 1'b0;
    return f[47:16];
  endfunction

  // a response beat goes through the response holding registers, every other class through the request ones
  function automatic int inject_class(flit_t f);
    return f[13:12] == CLASS_RSP ? 1 : 0;
  endfunction

  function automatic logic [287:0] response_data(flit_t f);
    return f[351:64];
  endfunction

  // stamp a older than stamp b
  function automatic bit older(logic [15:0] a, logic [15:0] b);
    logic [15:0] distance;
    distance = b - a;
    return distance != 16'd0 && distance < 16'h8000;
  endfunction

  // candidate a ranks ahead of candidate b, a stamp that is not strictly older going by source order
  function automatic bit ranks_ahead(logic [15:0] stamp_a, int source_a, logic [15:0] stamp_b, int source_b);
    return older(stamp_a, stamp_b) || (!older(stamp_b, stamp_a) && source_a < source_b);
  endfunction

  // injection direction by shortest path, a tie of 32 hops going clockwise
  function automatic bit inject_clockwise(logic [5:0] tile, logic [5:0] dest);
    logic [5:0] distance;
    distance = dest - tile;
    return distance <= 6'd32;
  endfunction

  // beat a ahead of beat b at the response port
  function automatic bit response_first(logic [31:0] side_a, bit a_clockwise, logic [31:0] side_b, bit b_clockwise);
    if (older(side_a[15:0], side_b[15:0])) return 1'b1;
    if (side_a[15:0] != side_b[15:0]) return 1'b0;
    if (side_a[29:28] != side_b[29:28]) return side_a[29:28] < side_b[29:28];
    return a_clockwise && !b_clockwise;
  endfunction

  // register file as seen over AXI4-Lite
  function automatic bit register_mapped(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word <= 12'h014 || (word >= 12'h020 && word <= 12'h03C);
  endfunction

  function automatic logic [31:0] id_value(logic [5:0] tile);
    return {16'h4B4E, 8'h01, 2'b00, tile};
  endfunction

  function automatic logic [31:0] admit_write(logic [31:0] current, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] next;
    next = current;
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) next[8*b +: 8] = data[8*b +: 8];
    end
    return next & ADMIT_MASK;
  endfunction

  function automatic logic [31:0] status_value(int used, int free_slots, int as_valid, bit held, bit park_cw, bit park_ccw);
    logic [31:0] value;
    value = '0;
    value[5:0] = used[5:0];
    value[13:8] = free_slots[5:0];
    value[21:16] = as_valid[5:0];
    value[24] = held;
    value[25] = park_cw;
    value[26] = park_ccw;
    return value;
  endfunction

  // admission, one decision cycle at a time
  typedef struct {
    logic [15:0] stamp;
    logic [31:0] tag;
    bit deflected;
    int ring;
    longint order;
  } entry_t;

  // one queue per object, because an unpacked array of queues inside a class loses entries in Verilator
  class fifo #(type T = flit_t);
    T items [$];

    function void push(T item);
      items.push_back(item);
    endfunction

    function T front();
      return items[0];
    endfunction

    function void pop();
      void'(items.pop_front());
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  typedef enum int {FATE_GRANT, FATE_STARVE, FATE_RETRY, FATE_DEFLECT} fate_t;

  class admission_model;
    int trk_slots;
    int reserve;
    int used;
    int as_capacity;
    entry_t starve[$];
    fifo #(entry_t) retry [2];
    longint arrival_count;

    function new();
      trk_slots = 16;
      reserve = 2;
      used = 0;
      as_capacity = AS_ENTRIES;
      arrival_count = 0;
      retry[0] = new();
      retry[1] = new();
    endfunction

    function void clear();
      starve.delete();
      retry[0].clear();
      retry[1].clear();
      used = 0;
    endfunction

    function int free_slots();
      return trk_slots > used ? trk_slots - used : 0;
    endfunction

    // the oldest anti-starvation entry, equal stamps going by insertion order
    function int starve_oldest();
      int best;
      best = -1;
      foreach (starve[i]) begin
        if (best < 0) best = i;
        else if (older(starve[i].stamp, starve[best].stamp)) best = i;
      end
      return best;
    endfunction

    function bit older_than_pending(logic [15:0] stamp);
      foreach (starve[i]) if (!older(stamp, starve[i].stamp)) return 1'b0;
      for (int d = 0; d < 2; d++) begin
        if (retry[d].size() > 0 && !older(stamp, retry[d].front().stamp)) return 1'b0;
      end
      return 1'b1;
    endfunction

    // candidate a ahead of candidate b, sources in the tie order AS, cw head, ccw head, cw arrival, ccw arrival
    function bit ahead(logic [15:0] stamp_a, int source_a, logic [15:0] stamp_b, int source_b);
      return older(stamp_a, stamp_b) || (stamp_a == stamp_b && source_a < source_b);
    endfunction

    // one decision cycle with optional arrivals on both rings, pending grants coming out in granted
    function void step(input bit arrive_valid[2], input entry_t arrival[2], output fate_t fate[2],
                       output entry_t granted[$]);
      entry_t candidate[5];
      bit valid[5];
      bit grant[5];
      bit visited[5];
      bit wants[2];
      bit sunk[2];
      int free;
      int oldest_entry;
      int first;
      bit starve_written;

      granted.delete();
      for (int s = 0; s < 5; s++) begin
        valid[s] = 1'b0;
        grant[s] = 1'b0;
        visited[s] = 1'b0;
      end
      oldest_entry = starve_oldest();
      if (oldest_entry >= 0) begin
        valid[0] = 1'b1;
        candidate[0] = starve[oldest_entry];
      end
      for (int d = 0; d < 2; d++) begin
        if (retry[d].size() > 0) begin
          valid[1 + d] = 1'b1;
          candidate[1 + d] = retry[d].front();
        end
        if (arrive_valid[d]) begin
          valid[3 + d] = 1'b1;
          candidate[3 + d] = arrival[d];
          candidate[3 + d].order = arrival_count++;
        end
      end

      // grants oldest first, each lowering F for the later ones
      free = free_slots();
      for (int n = 0; n < 5; n++) begin
        int pick;
        pick = -1;
        for (int s = 0; s < 5; s++) begin
          if (valid[s] && !visited[s]) begin
            if (pick < 0) pick = s;
            else if (ahead(candidate[s].stamp, s, candidate[pick].stamp, pick)) pick = s;
          end
        end
        if (pick >= 0) begin
          visited[pick] = 1'b1;
          if (free > 0 && (pick < 3 || free > reserve || older_than_pending(candidate[pick].stamp))) begin
            grant[pick] = 1'b1;
            free--;
          end
        end
      end

      // refused arrivals decide where they go before the granted entries leave
      for (int d = 0; d < 2; d++) begin
        wants[d] = 1'b0;
        sunk[d] = 1'b0;
        if (arrive_valid[d] && !grant[3 + d]) begin
          wants[d] = arrival[d].deflected || older_than_pending(arrival[d].stamp) || retry[d].size() >= RETRY_DEPTH;
        end
      end

      if (grant[0]) begin
        granted.push_back(starve[oldest_entry]);
        starve.delete(oldest_entry);
        used++;
      end
      for (int d = 0; d < 2; d++) begin
        if (grant[1 + d]) begin
          granted.push_back(retry[d].front());
          retry[d].pop();
          used++;
        end
        if (grant[3 + d]) begin
          fate[d] = FATE_GRANT;
          sunk[d] = 1'b1;
          used++;
        end
      end

      // one anti-starvation write a cycle, the older arrival first
      first = 0;
      if (wants[0] && wants[1] && older(arrival[1].stamp, arrival[0].stamp)) first = 1;
      starve_written = 1'b0;
      for (int pass = 0; pass < 2; pass++) begin
        int d;
        d = pass == 0 ? first : 1 - first;
        if (wants[d] && !starve_written && starve.size() < as_capacity) begin
          starve.push_back(candidate[3 + d]);
          fate[d] = FATE_STARVE;
          sunk[d] = 1'b1;
          starve_written = 1'b1;
        end
      end

      for (int d = 0; d < 2; d++) begin
        if (arrive_valid[d] && !sunk[d]) begin
          if (retry[d].size() < RETRY_DEPTH) begin
            retry[d].push(candidate[3 + d]);
            fate[d] = FATE_RETRY;
          end else begin
            fate[d] = FATE_DEFLECT;
          end
        end
      end
    endfunction

    function void release_slot();
      if (used > 0) used--;
    endfunction

    // the next grant when one slot frees and nothing arrives
    function bit next_grant(output entry_t granted);
      entry_t none[2];
      bit idle[2];
      fate_t unused[2];
      entry_t list[$];
      idle[0] = 1'b0;
      idle[1] = 1'b0;
      step(idle, none, unused, list);
      if (list.size() == 0) return 1'b0;
      granted = list[0];
      return 1'b1;
    endfunction

    function int pending_count();
      return starve.size() + retry[0].size() + retry[1].size();
    endfunction
  endclass

  // the clk domain, cycle by cycle, as seen at the pins

  typedef struct {
    flit_t flit;
    longint order;
  } stored_t;

  typedef struct {
    int drop [2];
    int deflect [2];
    int park [2];
    int grants;
    int rsp_beats;
    int error;
  } events_t;

  typedef struct {
    int used;
    int free_slots;
    int as_valid;
    bit held;
    bit park_full [2];
    int retry_level [2];
  } status_t;

  // sources in tie order
  localparam int SOURCE_AS = 0;
  localparam int SOURCE_RETRY = 1;
  localparam int SOURCE_ARRIVAL = 3;

  class block_model;
    logic [5:0] tile;
    int as_capacity;

    // ring stops with input, middle and output registers
    bit in_valid [2];
    flit_t in_flit [2];
    bit middle_valid [2];
    bit middle_beat [2];
    flit_t middle_flit [2];
    int late_deflect [2];
    bit out_valid [2];
    flit_t out_flit [2];

    // a parked request sent on in a recorded request's slot carries only its 128-bit word
    bit middle_word [2];
    bit out_word [2];

    // slot bits are compared only for slots that entered after the last reset
    bit in_known [2];
    bit middle_known [2];
    bit out_known [2];

    // injection port, holding registers by class and ring, one skid register per class
    bit hold_valid [2][2];
    flit_t hold_flit [2][2];
    int hold_wait [2][2];
    bit skid_valid [2];
    flit_t skid_flit [2];
    int skid_ring [2];
    bit park_valid [2];
    flit_t park_flit [2];

    // slot reservation and the response mark
    bit reserve_out [2];
    longint reserve_left [2];
    bit reserve_response [2];
    bit response_turn [2];
    bit mark_made [2];
    longint mark_cycle [2];
    int steps_after_reset;

    // admission
    int used;
    int trk_before;
    int reserve_before;
    stored_t starve [$];
    longint starve_count;
    longint starve_grants;
    bit held;
    bit record_valid;
    logic [15:0] record_stamp;
    logic [5:0] record_source;
    fifo #(flit_t) retry [2];
    longint retry_head_from [2];

    // request port
    fifo #(flit_t) queue [5];
    bit as_landing;
    flit_t as_landing_flit;
    bit req_valid;
    flit_t req_flit;
    // words granted in a cycle reach their queue at its end, and wait here until then
    fifo #(flit_t) staged [5];


    events_t events;
    longint cycle;
    int release_latency;
    bit release_registered;

    function new(logic [5:0] tile_number, int capacity);
      tile = tile_number;
      as_capacity = capacity;
      release_latency = RELEASE_LATENCY;
      for (int r = 0; r < 2; r++) begin
        retry[r] = new();
      end
      for (int q = 0; q < 5; q++) begin
        queue[q] = new();
        staged[q] = new();
      end
      trk_before = 16;
      reserve_before = 2;
      for (int r = 0; r < 2; r++) begin
        in_flit[r] = '0;
        middle_flit[r] = '0;
        out_flit[r] = '0;
        in_known[r] = 1'b0;
        middle_known[r] = 1'b0;
        out_known[r] = 1'b0;
      end
      clear();
    endfunction

    // everything but the flit registers of the ring stops, which are not reset
    function void clear();
      for (int r = 0; r < 2; r++) begin
        in_valid[r] = 1'b0;
        middle_valid[r] = 1'b0;
        middle_beat[r] = 1'b0;
        middle_word[r] = 1'b0;
        out_valid[r] = 1'b0;
        out_word[r] = 1'b0;
        for (int c = 0; c < 2; c++) begin
          hold_valid[c][r] = 1'b0;
          hold_wait[c][r] = 0;
          skid_valid[c] = 1'b0;
          skid_ring[c] = 0;
        end
        park_valid[r] = 1'b0;
        reserve_out[r] = 1'b0;
        reserve_left[r] = 0;
        reserve_response[r] = 1'b0;
        response_turn[r] = 1'b0;
        mark_made[r] = 1'b0;
        retry[r].clear();
        retry_head_from[r] = 0;
      end
      steps_after_reset = 0;
      used = 0;
      release_registered = 1'b0;
      starve.delete();
      starve_count = 0;
      starve_grants = 0;
      held = 1'b0;
      record_valid = 1'b0;
      for (int s = 0; s < 5; s++) begin
        queue[s].clear();
        staged[s].clear();
      end
      as_landing = 1'b0;
      req_valid = 1'b0;
    endfunction

    // one edge of a clk reset, which clears the state and keeps ADMIT. The stops drop the flits that reach them,
    // but their slots go on with bit 47 and without bit 15.
    function void reset(int trk, int reserve, flit_t ring_flit [2]);
      for (int r = 0; r < 2; r++) begin
        out_flit[r] = middle_flit[r];
        out_flit[r][BIT_RESERVED] = 1'b0;
        if (mark_clears(r)) out_flit[r][BIT_MARKED] = 1'b0;
        out_known[r] = middle_known[r];
        out_word[r] = 1'b0;
        middle_flit[r] = in_flit[r];
        middle_known[r] = in_known[r];
        in_flit[r] = ring_flit[r];
        in_known[r] = 1'b1;
      end
      clear();
      trk_before = trk;
      reserve_before = reserve;
    endfunction

    // tile 0 clears bit 47 on every slot that reaches it in the 191 cycles after its own mark
    function bit mark_clears(int r);
      return mark_made[r] && cycle > mark_cycle[r] && cycle < mark_cycle[r] + CIRCUIT;
    endfunction

    function bit inject_ready(int c);
      return !skid_valid[c];
    endfunction

    function status_t status();
      status_t value;
      value.used = used;
      value.free_slots = trk_before > used ? trk_before - used : 0;
      value.as_valid = starve.size();
      value.held = held;
      for (int r = 0; r < 2; r++) begin
        value.park_full[r] = park_valid[r];
        value.retry_level[r] = retry[r].size();
      end
      return value;
    endfunction

    function bit head_present(int r);
      return retry[r].size() > 0 && retry_head_from[r] <= cycle;
    endfunction

    function int starve_oldest();
      int best;
      best = -1;
      foreach (starve[i]) begin
        if (best < 0) best = i;
        else if (older(stamp_of(starve[i].flit), stamp_of(starve[best].flit))) best = i;
        else if (stamp_of(starve[i].flit) == stamp_of(starve[best].flit) && starve[i].order < starve[best].order)
          best = i;
      end
      return best;
    endfunction

    // registered oldest pending transaction, from the state at the start of the cycle
    // it is the source that ranks ahead of each other pending source, and three that rank in a circle name none
    function bit oldest_pending(output logic [15:0] stamp);
      int best;
      bit present [3];
      logic [15:0] head [3];
      stamp = '0;
      best = starve_oldest();
      present[SOURCE_AS] = best >= 0;
      head[SOURCE_AS] = best >= 0 ? stamp_of(starve[best].flit) : '0;
      for (int r = 0; r < 2; r++) begin
        present[SOURCE_RETRY + r] = head_present(r);
        head[SOURCE_RETRY + r] = head_present(r) ? stamp_of(retry[r].front()) : '0;
      end
      for (int s = 0; s < 3; s++) begin
        bit first;
        first = present[s];
        for (int t = 0; t < 3; t++)
          if (t != s && present[t] && !ranks_ahead(head[s], s, head[t], t)) first = 1'b0;
        if (first) begin
          stamp = head[s];
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit older_than_pending(logic [15:0] stamp, bit pending_found, logic [15:0] pending_stamp);
      return !pending_found || older(stamp, pending_stamp);
    endfunction

    // the record names a request by its stamp and source tile, as the hardware sees it. The recorded request is on
    // the ring, so only arriving requests end the record, and a pending entry of the same name is another one.
    function bit recorded(flit_t f);
      return record_valid && stamp_of(f) == record_stamp && f[11:6] == record_source;
    endfunction

    function void note_record_end(flit_t f);
      if (recorded(f)) begin
        record_valid = 1'b0;
        held = 1'b0;
      end
    endfunction

    // one clk cycle with the inputs sampled at the edge that ends it
    // the block's ring outputs at the end of this cycle settle the response beats whose sink or deflection
    // depends on the response buffers, which the scoreboard checks against the beat counts
    function void step(bit ring_valid [2], flit_t ring_flit [2], bit req_ready, bit inj_valid, flit_t inj_flit,
                       bit release_slot, int trk_now, int reserve_now, bit seen_valid [2], flit_t seen_flit [2]);
      flit_t candidate [5];
      bit valid [5];
      bit grant [5];
      bit able [5];
      int ahead [5];
      int limit [2];
      bit first_slot [2];
      bit cw_first;
      bit room [5];
      int free;
      int grants;
      int oldest_entry;
      bit pending_found;
      logic [15:0] pending_stamp;
      bit is_request [2];
      bit wants [2];
      bit sunk [2];
      bit deflected_now [2];
      bit next_middle_valid [2];
      bit next_middle_beat [2];
      bit next_middle_word [2];
      flit_t next_middle_flit [2];
      bit starve_written;
      bit draining;
      bit park_full [2];
      bit bank_taken [2];
      bit exchange [2];
      flit_t exchange_flit [2];
      int park_first;
      bit release_applied;
      bit landing_next;
      flit_t landing_next_flit;

      events.drop = '{0, 0};
      events.deflect = '{0, 0};
      late_deflect = '{0, 0};
      events.park = '{0, 0};
      events.grants = 0;
      events.rsp_beats = 0;
      events.error = 0;

      // candidates and the free count
      free = trk_before > used ? trk_before - used : 0;
      pending_found = oldest_pending(pending_stamp);
      for (int s = 0; s < 5; s++) begin
        valid[s] = 1'b0;
        grant[s] = 1'b0;
        room[s] = queue[s].size() < 2;
      end
      room[SOURCE_AS] = queue[SOURCE_AS].size() + (as_landing ? 1 : 0) < 2;
      oldest_entry = starve_oldest();
      if (oldest_entry >= 0) begin
        valid[SOURCE_AS] = 1'b1;
        candidate[SOURCE_AS] = starve[oldest_entry].flit;
      end
      for (int r = 0; r < 2; r++) begin
        if (head_present(r)) begin
          valid[SOURCE_RETRY + r] = 1'b1;
          candidate[SOURCE_RETRY + r] = retry[r].front();
        end
        is_request[r] = in_valid[r] && dest_of(in_flit[r]) == tile && class_of(in_flit[r]) == CLASS_REQ;
        if (is_request[r]) begin
          valid[SOURCE_ARRIVAL + r] = 1'b1;
          candidate[SOURCE_ARRIVAL + r] = in_flit[r];
        end
      end

      // grants, oldest first, each lowering the free count for the later ones. While a park register is full arrivals
      // are not granted, and the pending candidates compete as usual.
      // a candidate's place in the walk counts the candidates ranked ahead of it pair by pair, pending ones while
      // eligible and arrivals when granted, as the hardware does. Only stamps that rank in a circle tell the two apart.
      park_full = park_valid;
      draining = park_valid[0] || park_valid[1];
      for (int s = 0; s < 5; s++) able[s] = valid[s] && room[s] && !(draining && s >= SOURCE_ARRIVAL);
      for (int r = 0; r < 2; r++) begin
        int s;
        s = SOURCE_ARRIVAL + r;
        ahead[s] = 0;
        for (int t = 0; t < SOURCE_ARRIVAL; t++)
          if (able[t] && ranks_ahead(stamp_of(candidate[t]), t, stamp_of(candidate[s]), s)) ahead[s]++;
        limit[r] = free;
        if (!older_than_pending(stamp_of(candidate[s]), pending_found, pending_stamp)) limit[r] -= reserve_before;
        first_slot[r] = able[s] && limit[r] >= 1 + ahead[s];
      end
      cw_first = ranks_ahead(stamp_of(candidate[SOURCE_ARRIVAL]), SOURCE_ARRIVAL,
                             stamp_of(candidate[SOURCE_ARRIVAL + 1]), SOURCE_ARRIVAL + 1);
      grant[SOURCE_ARRIVAL] = first_slot[0] && (cw_first || !first_slot[1] || limit[0] >= 2 + ahead[SOURCE_ARRIVAL]);
      grant[SOURCE_ARRIVAL + 1] = first_slot[1] && (!cw_first || !first_slot[0] ||
                                                    limit[1] >= 2 + ahead[SOURCE_ARRIVAL + 1]);
      for (int s = 0; s < SOURCE_ARRIVAL; s++) begin
        ahead[s] = 0;
        for (int t = 0; t < 5; t++) begin
          if (t == s) continue;
          if (t < SOURCE_ARRIVAL ? able[t] : grant[t])
            if (ranks_ahead(stamp_of(candidate[t]), t, stamp_of(candidate[s]), s)) ahead[s]++;
        end
        grant[s] = able[s] && free >= 1 + ahead[s];
      end

      // refused arrivals decide what they want from the state at the start of the cycle
      for (int r = 0; r < 2; r++) begin
        wants[r] = 1'b0;
        sunk[r] = 1'b0;
        if (is_request[r] && !grant[SOURCE_ARRIVAL + r])
          wants[r] = in_flit[r][14] || older_than_pending(stamp_of(in_flit[r]), pending_found, pending_stamp) ||
                     retry[r].size() >= RETRY_DEPTH;
      end

      // grants take effect
      grants = 0;
      landing_next = 1'b0;
      if (grant[SOURCE_AS]) begin
        landing_next = 1'b1;
        landing_next_flit = starve[oldest_entry].flit;
        starve.delete(oldest_entry);
        starve_grants++;
        grants++;
      end
      for (int r = 0; r < 2; r++) begin
        if (grant[SOURCE_RETRY + r]) begin
          queue_write(SOURCE_RETRY + r, retry[r].front());
          retry[r].pop();
          grants++;
        end
        if (grant[SOURCE_ARRIVAL + r]) begin
          queue_write(SOURCE_ARRIVAL + r, in_flit[r]);
          note_record_end(in_flit[r]);
          sunk[r] = 1'b1;
          grants++;
        end
      end
      events.grants = grants;

      // an entry freed by this cycle's grant is held at once for the recorded request
      if (record_valid && starve.size() < as_capacity) held = 1'b1;

      // the buffer's one write port, the older parked request first. With a request recorded and one entry free, the
      // parked request takes that entry only when it is strictly older than the recorded one.
      starve_written = 1'b0;
      park_first = park_valid[1] && (!park_valid[0] || older(stamp_of(park_flit[1]), stamp_of(park_flit[0]))) ? 1 : 0;
      if (park_valid[park_first]) begin
        int free_entries;
        free_entries = as_capacity - starve.size();
        if (free_entries > 0 &&
            !(record_valid && free_entries == 1 && !older(stamp_of(park_flit[park_first]), record_stamp))) begin
          starve_insert(park_flit[park_first]);
          park_valid[park_first] = 1'b0;
          starve_written = 1'b1;
          held = 1'b0;
        end
      end

      // parked requests that stay go to their own retry bank, else the other one, the older choosing first. A bank
      // takes one request a cycle.
      bank_taken = '{1'b0, 1'b0};
      for (int pass = 0; pass < 2; pass++) begin
        int p;
        p = pass == 0 ? park_first : 1 - park_first;
        for (int k = 0; k < 2 && park_valid[p]; k++) begin
          int b;
          b = k == 0 ? p : 1 - p;
          if (!bank_taken[b] && retry[b].size() < RETRY_DEPTH) begin
            retry_push(b, park_flit[p]);
            bank_taken[b] = 1'b1;
            park_valid[p] = 1'b0;
          end
        end
      end

      // then the older arrival that wants the buffer
      exchange = '{1'b0, 1'b0};
      begin
        int first;
        first = 0;
        if (wants[0] && wants[1] && older(stamp_of(in_flit[1]), stamp_of(in_flit[0]))) first = 1;
        for (int pass = 0; pass < 2; pass++) begin
          int r;
          bit may_enter;
          int free_entries;
          r = pass == 0 ? first : 1 - first;
          free_entries = as_capacity - starve.size();
          if (wants[r] && !starve_written) begin
            bit overflow_only;
            overflow_only = !in_flit[r][14] &&
                            !older_than_pending(stamp_of(in_flit[r]), pending_found, pending_stamp);
            if (record_valid && held) begin
              if (recorded(in_flit[r])) may_enter = free_entries > 0;
              else may_enter = !overflow_only && free_entries > 1;
            end else begin
              may_enter = free_entries > 0;
            end
            if (may_enter) begin
              exchange[r] = recorded(in_flit[r]) && free_entries == 1;
              starve_insert(in_flit[r]);
              note_record_end(in_flit[r]);
              starve_written = 1'b1;
              sunk[r] = 1'b1;
            end
          end
        end
      end

      // the recorded request took the last entry while a park register stays full, so the parked request leaves in
      // its slot, the older one when both stay
      for (int r = 0; r < 2; r++) begin
        if (exchange[r] && (park_valid[0] || park_valid[1])) begin
          int p;
          p = park_valid[1] && (!park_valid[0] || older(stamp_of(park_flit[1]), stamp_of(park_flit[0]))) ? 1 : 0;
          exchange_flit[r] = park_flit[p];
          exchange_flit[r][14] = 1'b1;
          exchange_flit[r][BIT_RESERVED] = in_flit[r][BIT_RESERVED];
          exchange_flit[r][BIT_MARKED] = in_flit[r][BIT_MARKED];
          park_valid[p] = 1'b0;
        end else begin
          exchange[r] = 1'b0;
        end
      end

      // retry bank, park register or deflection
      for (int r = 0; r < 2; r++) begin
        deflected_now[r] = 1'b0;
        next_middle_valid[r] = 1'b0;
        next_middle_beat[r] = 1'b0;
        next_middle_word[r] = 1'b0;
        next_middle_flit[r] = in_flit[r];
        if (!in_valid[r]) continue;
        if (dest_of(in_flit[r]) != tile) begin
          next_middle_valid[r] = 1'b1;
          continue;
        end
        if (class_of(in_flit[r]) >= 2) begin
          events.drop[r] = 1;
          continue;
        end
        if (class_of(in_flit[r]) == CLASS_RSP) begin
          next_middle_beat[r] = 1'b1;
          continue;
        end
        if (exchange[r]) begin
          next_middle_valid[r] = 1'b1;
          next_middle_word[r] = 1'b1;
          next_middle_flit[r] = exchange_flit[r];
          events.deflect[r] = 1;
          continue;
        end
        if (sunk[r]) continue;

        // a park register stays full for the whole cycle in which its request leaves, so one held flit parks one
        // request. A request in a slot that another stop reserved is passed on, because the held flit could not take
        // that slot.
        if (retry[r].size() < RETRY_DEPTH && !bank_taken[r]) begin
          retry_push(r, in_flit[r]);
          note_record_end(in_flit[r]);
        end else if (hold_valid[0][r] && hold_wait[0][r] >= PARK_WAIT && !park_full[r] &&
                     !in_flit[r][BIT_RESERVED]) begin
          park_valid[r] = 1'b1;
          park_flit[r] = in_flit[r];
          note_record_end(in_flit[r]);
          events.park[r] = 1;
        end else begin
          next_middle_valid[r] = 1'b1;
          next_middle_flit[r][14] = 1'b1;
          events.deflect[r] = 1;
          deflected_now[r] = 1'b1;
        end
      end

      // a recorded request that either ring placed in this cycle is no longer recorded when the deflections of the
      // cycle are compared with the record
      for (int r = 0; r < 2; r++) begin
        if (deflected_now[r] && (!record_valid || older(stamp_of(in_flit[r]), record_stamp))) begin
          record_valid = 1'b1;
          record_stamp = stamp_of(in_flit[r]);
          record_source = in_flit[r][11:6];
        end
      end
      if (record_valid && !held && starve.size() < as_capacity) held = 1'b1;

      // the request port's output register takes the queue head that ranks ahead of each other head. Heads that
      // rank in a circle leave none, and the register loads a word of zeros with valid set.
      if (!req_valid || req_ready) begin
        int pick;
        bit any;
        pick = -1;
        any = 1'b0;
        for (int s = 0; s < 5; s++) begin
          bit first;
          first = queue_head_ready(s);
          any |= first;
          for (int t = 0; t < 5; t++)
            if (t != s && first && queue_head_ready(t) &&
                !ranks_ahead(stamp_of(queue[s].front()), s, stamp_of(queue[t].front()), t)) first = 1'b0;
          if (first && pick < 0) pick = s;
        end
        req_valid = any;
        req_flit = '0;
        if (pick >= 0) begin
          req_flit = queue[pick].front();
          queue[pick].pop();
        end
      end
      for (int s = 0; s < 5; s++) promote(s);
      if (as_landing) queue_write(SOURCE_AS, as_landing_flit);
      promote(SOURCE_AS);
      as_landing = landing_next;
      as_landing_flit = landing_next_flit;

      // output registers and the injection port
      begin
        bit hold_free [2][2];
        bit taken;
        bit reset_circuit;
        int inject_c;
        inject_c = inject_class(inj_flit);
        taken = inj_valid && !skid_valid[inject_c];
        reset_circuit = steps_after_reset < CIRCUIT;
        for (int r = 0; r < 2; r++) begin
          bit marked;
          bit reserved;
          bit own;
          bit rsp_asks;
          bit req_asks;
          if (middle_beat[r]) begin
            flit_t deflected;
            deflected = middle_flit[r];
            deflected[14] = 1'b1;
            if (seen_valid[r] && seen_flit[r] === deflected) begin
              middle_valid[r] = 1'b1;
              middle_flit[r] = deflected;
              late_deflect[r] = 1;
            end
          end
          marked = middle_flit[r][BIT_MARKED];
          reserved = middle_flit[r][BIT_RESERVED];
          own = reserve_out[r] && cycle == reserve_left[r] + CIRCUIT;
          rsp_asks = hold_valid[1][r] && hold_wait[1][r] >= RESERVE_WAIT;
          req_asks = hold_valid[0][r] && hold_wait[0][r] >= RESERVE_WAIT;
          for (int c = 0; c < 2; c++) hold_free[c][r] = !hold_valid[c][r];
          out_flit[r] = middle_flit[r];
          out_known[r] = middle_known[r];
          out_word[r] = middle_word[r] && middle_valid[r];

          // for one circuit after its reset the stop clears bit 15 on every slot but its own new reservation, so
          // that a reservation made before the reset is not left without an owner
          if (reset_circuit) out_flit[r][BIT_RESERVED] = 1'b0;
          if (middle_valid[r]) begin
            out_valid[r] = 1'b1;

            // an own reservation that comes back occupied goes round again with bit 15, which a stop in reset may
            // have cleared
            if (own) begin
              out_flit[r][BIT_RESERVED] = 1'b1;
              reserve_left[r] = cycle;
            end else if ((rsp_asks || req_asks) && !reserve_out[r] && dest_of(middle_flit[r]) != tile && !reserved &&
                         (rsp_asks || !marked)) begin
              out_flit[r][BIT_RESERVED] = 1'b1;
              reserve_out[r] = 1'b1;
              reserve_left[r] = cycle;

              // the reservation belongs to the register that asked, to each in turn when both asked, and a marked
              // slot only ever to the response register
              if (rsp_asks && req_asks && !marked) begin
                reserve_response[r] = response_turn[r];
                response_turn[r] = !response_turn[r];
              end else begin
                reserve_response[r] = rsp_asks;
              end
            end
          end else begin
            int c;
            c = -1;

            // a returning reservation goes to its owner. Otherwise a request that has waited 32 cycles goes ahead of
            // the response beat, but never into a marked slot.
            if (!reserved || own) begin
              if (own && reserve_response[r] && hold_valid[1][r]) c = 1;
              else if (own && !reserve_response[r] && hold_valid[0][r] && !marked) c = 0;
              else if (req_asks && !marked) c = 0;
              else if (hold_valid[1][r]) c = 1;
              else if (hold_valid[0][r] && !marked) c = 0;
            end
            if (own) reserve_out[r] = 1'b0;
            if (c >= 0) begin
              out_valid[r] = 1'b1;
              out_flit[r] = hold_flit[c][r];
              out_flit[r][BIT_RESERVED] = 1'b0;
              out_flit[r][BIT_MARKED] = marked;
              hold_valid[c][r] = 1'b0;
              hold_free[c][r] = 1'b1;
            end else begin
              out_valid[r] = 1'b0;
              if (own) out_flit[r][BIT_RESERVED] = 1'b0;
              if (tile == 6'd0 && !mark_made[r] && !out_flit[r][BIT_RESERVED]) begin
                out_flit[r][BIT_MARKED] = 1'b1;
                mark_made[r] = 1'b1;
                mark_cycle[r] = cycle;
              end
            end
          end
          if (mark_clears(r)) out_flit[r][BIT_MARKED] = 1'b0;
          for (int c = 0; c < 2; c++) if (hold_valid[c][r]) hold_wait[c][r]++;
          middle_valid[r] = next_middle_valid[r];
          middle_beat[r] = next_middle_beat[r];
          middle_word[r] = next_middle_word[r];
          middle_flit[r] = next_middle_flit[r];
          middle_known[r] = in_known[r];
        end
        for (int c = 0; c < 2; c++) begin
          if (skid_valid[c] && hold_free[c][skid_ring[c]]) begin
            hold_valid[c][skid_ring[c]] = 1'b1;
            hold_flit[c][skid_ring[c]] = skid_flit[c];
            hold_wait[c][skid_ring[c]] = 0;
            hold_free[c][skid_ring[c]] = 1'b0;
            skid_valid[c] = 1'b0;
          end
        end
        if (taken) begin
          int d;
          d = inject_clockwise(tile, dest_of(inj_flit)) ? 0 : 1;
          if (hold_free[inject_c][d]) begin
            hold_valid[inject_c][d] = 1'b1;
            hold_flit[inject_c][d] = inj_flit;
            hold_wait[inject_c][d] = 0;
          end else begin
            skid_valid[inject_c] = 1'b1;
            skid_flit[inject_c] = inj_flit;
            skid_ring[inject_c] = d;
          end
        end
      end

      // tracker slots
      // a release is counted in used at the end of its own cycle, or one cycle later when it is registered first
      if (release_latency > 1) begin
        release_applied = release_registered;
        release_registered = release_slot;
      end else begin
        release_applied = release_slot;
      end
      if (release_applied && used == 0) events.error = 1;
      used = used + grants - (release_applied && used > 0 ? 1 : 0);

      for (int r = 0; r < 2; r++) begin
        in_valid[r] = ring_valid[r];
        in_flit[r] = ring_flit[r];
        in_known[r] = 1'b1;
      end
      trk_before = trk_now;
      reserve_before = reserve_now;
      if (steps_after_reset < CIRCUIT) steps_after_reset++;
      cycle++;
    endfunction

    function void retry_push(int r, flit_t f);
      if (retry[r].size() == 0) retry_head_from[r] = cycle + 1;
      retry[r].push(f);
    endfunction

    function void starve_insert(flit_t f);
      stored_t entry;
      entry.flit = f;
      entry.order = starve_count++;
      starve.push_back(entry);
    endfunction

    function void queue_write(int s, flit_t f);
      staged[s].push(f);
    endfunction

    function void promote(int s);
      while (staged[s].size() > 0) begin
        queue[s].push(staged[s].front());
        staged[s].pop();
      end
    endfunction

    function bit queue_head_ready(int s);
      return queue[s].size() > 0;
    endfunction
  endclass

  // random numbers and flits, in a class so that its code exists once
  class stimulus;
    longint unsigned state;
    logic [31:0] last_tag;
    logic [5:0] tile;

    function new(logic [5:0] tile_number);
      state = 64'h9E37_79B9_7F4A_7C15;
      last_tag = 32'h0000_0100;
      tile = tile_number;
    endfunction

    function void seed(string name, int number);
      state = 64'h9E37_79B9_7F4A_7C15;
      for (int i = 0; i < name.len(); i++) state = state * 31 + 64'(name[i]);
      state = state ^ (64'(number) << 32) ^ 64'(number);
      if (state == 0) state = 1;
      repeat (4) void'(next32());
    endfunction

    // xorshift, so that every simulator draws the same sequence
    function logic [31:0] next32();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next32() % (high - low + 1));
    endfunction

    function bit chance(int per_mille);
      return int'(next32() % 1000) < per_mille;
    endfunction

    function logic [255:0] fill();
      logic [255:0] value;
      for (int i = 0; i < 8; i++) value[32*i +: 32] = next32();
      return value;
    endfunction

    function logic [31:0] new_tag();
      last_tag++;
      return last_tag;
    endfunction

    function logic [5:0] other_tile();
      logic [5:0] dest;
      dest = 6'(next32());
      if (dest == tile) dest = dest + 6'd1;
      return dest;
    endfunction

    // every field is drawn in its own statement, so that each simulator draws them in the same order
    function flit_t request(logic [15:0] stamp, bit deflected);
      logic [5:0] source;
      logic [11:0] txn;
      logic [15:0] opcode;
      logic [31:0] tag;
      source = 6'(next32());
      txn = 12'(next32());
      opcode = 16'(next32());
      tag = new_tag();
      return make_flit(tile, source, CLASS_REQ, deflected, stamp, txn, 2'd0, 1'b0, opcode, tag, fill());
    endfunction

    function flit_t response(logic [15:0] stamp, logic [11:0] txn, int beat);
      logic [5:0] source;
      logic [15:0] opcode;
      logic [31:0] tag;
      source = 6'(next32());
      opcode = 16'(next32());
      tag = new_tag();
      return make_flit(tile, source, CLASS_RSP, 1'b0, stamp, txn, 2'(beat), beat == 3, opcode, tag, fill());
    endfunction

    function flit_t reserved(logic [5:0] dest, logic [15:0] stamp);
      logic [5:0] source;
      logic [1:0] kind;
      logic [11:0] txn;
      logic [1:0] beat;
      logic [15:0] opcode;
      logic [31:0] tag;
      source = 6'(next32());
      kind = 2'(2 + range(0, 1));
      txn = 12'(next32());
      beat = 2'(next32());
      opcode = 16'(next32());
      tag = new_tag();
      return make_flit(dest, source, kind, 1'b0, stamp, txn, beat, 1'b0, opcode, tag, fill());
    endfunction

    function flit_t passing(logic [15:0] now);
      logic [5:0] dest;
      logic [5:0] source;
      logic [1:0] kind;
      bit deflected;
      logic [15:0] stamp;
      logic [11:0] txn;
      logic [1:0] beat;
      bit last;
      logic [15:0] opcode;
      logic [31:0] tag;
      dest = other_tile();
      source = 6'(next32());
      kind = 2'(next32());
      deflected = chance(100);
      stamp = now - 16'(range(0, 300));
      txn = 12'(next32());
      beat = 2'(next32());
      last = 1'(next32());
      opcode = 16'(next32());
      tag = new_tag();
      return make_flit(dest, source, kind, deflected, stamp, txn, beat, last, opcode, tag, fill());
    endfunction

    function flit_t injection(logic [5:0] dest, bit is_request, logic [15:0] now);
      flit_t f;
      logic [11:0] txn;
      logic [1:0] beat;
      bit last;
      logic [15:0] opcode;
      logic [31:0] tag;
      txn = 12'(next32());
      beat = is_request ? 2'd0 : 2'(next32());
      last = is_request ? 1'b0 : 1'(next32());
      opcode = 16'(next32());
      tag = new_tag();
      f = make_flit(dest, tile, is_request ? CLASS_REQ : CLASS_RSP, 1'b0, now, txn, beat, last, opcode, tag, fill());

      // the block sends the mark of its slot whatever the slice puts in bit 47
      f[BIT_MARKED] = tag[0];
      return f;
    endfunction

    function logic [5:0] injection_dest();
      case (range(0, 9))
        0: return tile + 6'd32;
        1: return tile + 6'd1;
        2: return tile - 6'd1;
        3: return tile + 6'd31;
        4: return tile + 6'd33;
        default: return other_tile();
      endcase
    endfunction
  endclass

  // flits for both ring inputs, one pair a cycle
  typedef struct {
    bit valid [2];
    flit_t flit [2];
  } pair_t;

  class pair_queue;
    pair_t items [$];

    function void push(flit_t cw, bit cw_valid, flit_t ccw, bit ccw_valid);
      pair_t pair;
      pair.valid[0] = cw_valid;
      pair.valid[1] = ccw_valid;
      pair.flit[0] = cw;
      pair.flit[1] = ccw;
      items.push_back(pair);
    endfunction

    function void idle(int count);
      flit_t none;
      none = '0;
      repeat (count) push(none, 1'b0, none, 1'b0);
    endfunction

    function void one(int r, flit_t f);
      flit_t none;
      none = '0;
      if (r == 0) push(f, 1'b1, none, 1'b0);
      else push(none, 1'b0, f, 1'b1);
    endfunction
  endclass

endpackage
