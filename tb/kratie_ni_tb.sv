`timescale 1ns / 1ps

`include "kratie_ni_model.sv"

module kratie_ni_tb;

  import kratie_ni_model_pkg::*;

  localparam int RETURN_DELAY = CIRCUIT - PASS_LATENCY;
  localparam int RSP_AVAILABLE = 9;
  localparam int INJECT_LATENCY = 4;
  // a request may go ahead of a response beat 34 edges after it was taken, or 33 edges after the request before it
  // left when it waited in the skid register
  localparam int REQUEST_FIRST_WAIT = RESERVE_WAIT + 1;
  localparam int OLDEST_DEFLECT_BOUND = 2;
  localparam int CONFIG_SETTLE = 16;
  localparam int WALK_ROUNDS = 150;
  localparam int ESCAPE_LINES = 16;
  localparam int PARK_RELEASE_EVERY = 64;
  // the oldest request is deflected at most once after an entry freed since its previous deflection
  localparam int FREED_DEFLECT_BOUND = 1;
  // one release drains a full park register, so the oldest pending transaction should take the next one
  localparam int OLDEST_RELEASE_BOUND = 2;
  localparam int OWNER_ROUNDS = 6;
  localparam int OWNER_BEATS = 6;
  localparam int OWNER_BEAT_BOUND = 3 * CIRCUIT + 100;

  // ports
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic [5:0] tile_id = 6'd5;

  logic in_valid [2];
  flit_t in_flit [2];
  wire ring_cw_out_valid;
  wire [351:0] ring_cw_out_flit;
  wire ring_ccw_out_valid;
  wire [351:0] ring_ccw_out_flit;

  wire slc_req_valid;
  logic slc_req_ready = 1'b0;
  wire [127:0] slc_req_data;
  wire slc_rsp_valid;
  logic slc_rsp_ready = 1'b0;
  wire [287:0] slc_rsp_data;
  wire [31:0] slc_rsp_side;
  logic slc_inj_valid = 1'b0;
  wire slc_inj_ready;
  wire slc_inj_rsp_ready;
  flit_t slc_inj_flit = '0;
  logic slc_trk_release = 1'b0;

  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;

  kratie_ni dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .tile_id(tile_id),
    .ring_cw_in_valid(in_valid[0]),
    .ring_cw_in_flit(in_flit[0]),
    .ring_cw_out_valid(ring_cw_out_valid),
    .ring_cw_out_flit(ring_cw_out_flit),
    .ring_ccw_in_valid(in_valid[1]),
    .ring_ccw_in_flit(in_flit[1]),
    .ring_ccw_out_valid(ring_ccw_out_valid),
    .ring_ccw_out_flit(ring_ccw_out_flit),
    .slc_req_valid(slc_req_valid),
    .slc_req_ready(slc_req_ready),
    .slc_req_data(slc_req_data),
    .slc_rsp_valid(slc_rsp_valid),
    .slc_rsp_ready(slc_rsp_ready),
    .slc_rsp_data(slc_rsp_data),
    .slc_rsp_side(slc_rsp_side),
    .slc_inj_valid(slc_inj_valid),
    .slc_inj_ready(slc_inj_ready),
    .slc_inj_rsp_ready(slc_inj_rsp_ready),
    .slc_inj_flit(slc_inj_flit),
    .slc_trk_release(slc_trk_release),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // state of the bench

  string test_name;
  string test_list [$];
  int seed;
  real period_ns;
  realtime time_zero = 0.0;
  longint watchdog_edges;
  bit failed;
  longint edge_no;
  bit started;

  // resets as seen at each rising edge, newest first
  bit rstn_at [3];
  bit clk_reset_prev;
  longint clk_reset_end;

  // configuration the core works with
  int cfg_trk;
  int cfg_reserve;
  int trk_history [512];

  // traffic knobs
  int density [2];
  int weight_request;
  int weight_response;
  int weight_other;
  int weight_reserved;
  int age_spread;
  int deflected_share;
  int stamp_base;
  int req_ready_permille;
  int rsp_ready_permille;
  int inject_permille;
  int inject_burst;
  int inject_request_share;
  bit generator_on;

  typedef enum int {RELEASE_HOLD, RELEASE_DELAY, RELEASE_EVERY} release_mode_t;
  release_mode_t release_mode;
  int release_delay_low;
  int release_delay_high;
  int release_every;
  longint release_due [$];
  longint last_release_edge;
  bit force_release;
  longint release_plan [$];

  // requests that must reach the slice before any of a second set, with the complaint when one does not
  logic [31:0] guard_first [$];
  logic [31:0] guard_later [$];
  string guard_reason;

  // response lines under way, one per ring
  bit line_active [2];
  logic [11:0] line_txn [2];
  logic [15:0] line_stamp [2];
  int line_beat [2];


  // scripted stimulus of a replayed case, by edge
  typedef struct {
    longint edge_at;
    flit_t flit;
  } timed_flit_t;
  timed_flit_t scripted [2][$];
  timed_flit_t scripted_inject [$];
  longint ready_edges [$];
  bit ready_levels [$];
  longint release_edges [$];
  bit case_mode;
  bit case_ready;
  longint first_seen [logic [31:0]];
  longint departed [logic [31:0]];
  int release_after_delay [logic [31:0]];

  // flits on their way round the ring, and empty slots that come back with their slot bits
  bit return_valid [2][1024];
  flit_t return_flit [2][1024];
  bit return_empty [2][1024];
  logic [1:0] return_bits [2][1024];
  int return_delay;
  int returns_pending;
  bit slot_busy [2];

  // what each output slot must carry, by arrival edge, with the marked and reserved bits of its slot
  typedef enum int {SLOT_EMPTY, SLOT_PASS, SLOT_HERE, SLOT_DROPPED} slot_kind_t;
  slot_kind_t pipe_kind [2][8];
  flit_t pipe_flit [2][8];
  logic [1:0] pipe_bits [2][8];

  // slots that this block reserved, with the holding register that owns each, and the marked slots that the bench
  // keeps going round
  bit own_reserve [2];
  longint own_reserve_edge [2];
  bit own_response [2];
  bit response_turn [2];
  typedef struct {
    int ring;
    longint edge_at;
    bit marked;
    bit both_asked;
    bit response;
  } reservation_t;
  reservation_t reservations [$];
  int marks_created [2];
  longint mark_edge [2];
  bit keep_marks;
  int special_share;
  bit special_empty_marks;
  bit special_reserved_only;
  bit slice_keeps_offer;
  int seen_marked [2];
  int seen_reserved [2];

  // requests for this tile
  typedef enum int {REQ_ON_RING, REQ_IN_DUT, REQ_DELIVERED, REQ_LOST} req_state_t;
  typedef struct {
    flit_t flit;
    int ring;
    longint first_edge;
    longint arrive_edge;
    longint deliver_edge;
    int deflections;
    req_state_t state;
  } request_t;
  request_t requests [logic [31:0]];
  logic [31:0] delivered_order [$];
  int in_dut_total;
  int in_dut_ring [2];
  longint last_request_delivery;
  int held;
  int held_excess;
  bit zero_words;
  int zero_words_seen;
  bit released_history [32];
  int idle_checks;
  int max_deflections;

  // response beats
  typedef struct {
    logic [287:0] data;
    logic [31:0] side;
    longint sink_edge;
    logic [31:0] tag;
  } beat_t;
  beat_t rsp_fifo [2][$];
  int rsp_sunk [2];
  int rsp_delivered [2];
  int rsp_delivered_history [2][32];
  longint rsp_deliver_edges [2];
  int rsp_beats_total;
  logic [31:0] rsp_order [$];
  bit beat_record [2];
  logic [29:0] beat_record_name [2];
  int beat_deflections [logic [31:0]];
  int marked_injections;
  int rsp_takes_left;

  // injections
  typedef struct {
    flit_t flit;
    longint accept_edge;
  } injection_t;
  flit_t inject_source [$];
  int inject_pick;
  injection_t inject_expect [4][$];
  longint inject_since [4];
  longint hold_entry [4];
  longint accepted_at [logic [31:0]];
  int inject_sent [2];
  int inject_last_wait [2];
  int park_possible [2];

  // counters as the block must report them
  int drop_count [2];
  int deflect_count [2];
  int grant_count;

  // parked requests sent on in a recorded request's slot, by ring
  int exchanges [2];
  logic [31:0] last_exchange;

  // the slice ports at the previous edge
  bit req_stalled;
  logic [127:0] req_stalled_data;
  bit rsp_stalled;
  logic [319:0] rsp_stalled_data;

  admission_model admission;

  // the cycle model and what it needs from outside the clk domain
  block_model model;
  logic [31:0] admit_now;
  logic [31:0] admit_next;
  logic [11:0] r_address;
  events_t event_total;
  events_t event_history [16];
  longint error_cycles [$];
  longint error_clear_edge;
  int model_checks;
  bit last_valid [2];
  flit_t last_flit [2];
  bit last_req_ready;
  bit last_inj_valid;
  flit_t last_inj_flit;
  bit last_release;
  logic [31:0] last_admit;
  bit last_reset;
  bit last_rsp_taken;
  int port_ring [64];
  bit rsp_was_valid;
  int sunk_by_arrival [2][64];
  bit level_pending;
  longint level_edge;

  // AXI4-Lite as the monitor sees it at each aclk edge
  bit axi_reset_prev;
  int axi_responses_taken;
  bit observed_aw;
  logic [11:0] observed_aw_address;
  bit observed_w;
  logic [31:0] observed_w_data;
  logic [3:0] observed_w_strobe;
  bit b_pending;
  logic [1:0] b_expected;
  bit r_pending;
  logic [31:0] r_expected;
  logic [1:0] r_expected_resp;
  int axi_reads_checked;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (test %s, edge %0d)", reason, test_name, edge_no);
    end
    $finish;
  endfunction

  function automatic int wrap(longint value, int size);
    longint rest;
    rest = value % size;
    if (rest < 0) rest += size;
    return int'(rest);
  endfunction

  stimulus gen;
  pair_queue directed;
  flit_t first_flit;
  flit_t second_flit;

  function automatic logic [31:0] random32();
    return gen.next32();
  endfunction

  function automatic int random_range(int low, int high);
    return gen.range(low, high);
  endfunction

  function automatic bit chance(int per_mille);
    return gen.chance(per_mille);
  endfunction

  task automatic init_state();
    failed = 1'b0;
    started = 1'b0;
    edge_no = 0;
    watchdog_edges = 0;
    for (int r = 0; r < 2; r++) begin
      in_valid[r] = 1'b0;
      in_flit[r] = '0;
      for (int i = 0; i < 1024; i++) begin
        return_valid[r][i] = 1'b0;
        return_empty[r][i] = 1'b0;
      end
      for (int i = 0; i < 8; i++) pipe_kind[r][i] = SLOT_DROPPED;
      own_reserve[r] = 1'b0;
      response_turn[r] = 1'b0;
      marks_created[r] = 0;
      beat_record[r] = 1'b0;
      density[r] = 0;
      line_active[r] = 1'b0;
      in_dut_ring[r] = 0;
      rsp_sunk[r] = 0;
      rsp_delivered[r] = 0;
      for (int i = 0; i < 32; i++) rsp_delivered_history[r][i] = 0;
      rsp_deliver_edges[r] = -1000;
      inject_sent[r] = 0;
      inject_last_wait[r] = 0;
      park_possible[r] = 0;
      drop_count[r] = 0;
      deflect_count[r] = 0;
      exchanges[r] = 0;
    end
    last_exchange = '0;
    for (int q = 0; q < 4; q++) begin
      inject_since[q] = 0;
      hold_entry[q] = 0;
    end
    inject_pick = 0;
    keep_marks = 1'b0;
    special_share = 0;
    special_empty_marks = 1'b0;
    special_reserved_only = 1'b0;
    slice_keeps_offer = 1'b0;
    rsp_takes_left = -1;
    for (int i = 0; i < 3; i++) rstn_at[i] = 1'b0;
    clk_reset_prev = 1'b1;
    clk_reset_end = 0;
    cfg_trk = 16;
    cfg_reserve = 2;
    for (int i = 0; i < 512; i++) trk_history[i] = 16;
    weight_request = 0;
    weight_response = 0;
    weight_other = 0;
    weight_reserved = 0;
    age_spread = 0;
    deflected_share = 0;
    stamp_base = 0;
    req_ready_permille = 1000;
    rsp_ready_permille = 1000;
    inject_permille = 0;
    inject_burst = 1;
    inject_request_share = 0;
    generator_on = 1'b0;
    release_mode = RELEASE_DELAY;
    release_delay_low = 4;
    release_delay_high = 20;
    release_every = 4;
    last_release_edge = 0;
    force_release = 1'b0;
    returns_pending = 0;
    return_delay = RETURN_DELAY;
    case_mode = 1'b0;
    case_ready = 1'b1;
    in_dut_total = 0;
    last_request_delivery = -1000;
    held = 0;
    held_excess = 0;
    zero_words = 1'b0;
    zero_words_seen = 0;
    for (int i = 0; i < 32; i++) released_history[i] = 1'b0;
    idle_checks = 0;
    max_deflections = 0;
    rsp_beats_total = 0;
    grant_count = 0;
    req_stalled = 1'b0;
    rsp_stalled = 1'b0;
    admission = new();
    model = new(tile_id, AS_ENTRIES);
    admit_now = ADMIT_RESET;
    admit_next = ADMIT_RESET;
    event_total = '{default: 0};
    for (int i = 0; i < 16; i++) event_history[i] = '{default: 0};
    error_clear_edge = 0;
    model_checks = 0;
    last_reset = 1'b1;
    rsp_was_valid = 1'b0;
    level_pending = 1'b0;
    for (int i = 0; i < 64; i++) begin
      port_ring[i] = -1;
      sunk_by_arrival[0][i] = 0;
      sunk_by_arrival[1][i] = 0;
    end
    axi_reset_prev = 1'b1;
    observed_aw = 1'b0;
    observed_w = 1'b0;
    b_pending = 1'b0;
    r_pending = 1'b0;
    axi_reads_checked = 0;
    axi_responses_taken = 0;
    gen = new(tile_id);
    directed = new();
  endtask

  // clocks, aclk rising with every other rising edge of clk
  initial begin
    real half_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    half_ns = period_ns / 2.0;
    forever begin
      #(half_ns);
      aclk = 1'b1;
      clk = 1'b1;
      #(half_ns);
      clk = 1'b0;
      #(half_ns);
      aclk = 1'b0;
      clk = 1'b1;
      #(half_ns);
      clk = 1'b0;
    end
  end

  // aclk edges since time 0, and the aclk edges in reset for each pulse of aresetn. A fall just before edge E puts the
  // domain in reset from E + 2, and a rise just before edge A ends it after A + 3. aresetn is low from time 0.
  localparam longint EDGE_NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  longint aclk_edges = 0;
  longint areset_from [$] = '{0};
  longint areset_to [$] = '{EDGE_NEVER};

  always @(posedge aclk) aclk_edges++;

  always @(negedge aresetn) begin
    if ($realtime > 0.0 && areset_to[$] != EDGE_NEVER) begin
      areset_from.push_back(aclk_edges + 3);
      areset_to.push_back(EDGE_NEVER);
    end
  end

  always @(posedge aresetn) areset_to[$] = aclk_edges + 4;

  // flit makers

  function automatic logic [15:0] stamp_now();
    return 16'(stamp_base + int'(edge_no));
  endfunction

  function automatic logic [5:0] other_tile();
    return gen.other_tile();
  endfunction

  function automatic flit_t request_flit(logic [15:0] stamp, bit deflected);
    return gen.request(stamp, deflected);
  endfunction

  function automatic flit_t response_flit(logic [15:0] stamp, logic [11:0] txn, int beat);
    return gen.response(stamp, txn, beat);
  endfunction

  function automatic flit_t reserved_flit(logic [5:0] dest);
    return gen.reserved(dest, stamp_now());
  endfunction

  function automatic flit_t passing_flit();
    return gen.passing(stamp_now());
  endfunction

  function automatic flit_t injection_flit(logic [5:0] dest, bit request);
    return gen.injection(dest, request, stamp_now());
  endfunction

  function automatic logic [5:0] injection_dest();
    return gen.injection_dest();
  endfunction

  function automatic flit_t generated_flit(int r);
    int total;
    int pick;
    logic [15:0] stamp;
    flit_t f;
    total = weight_request + weight_response + weight_other + weight_reserved;
    if (total == 0) return passing_flit();
    pick = random_range(0, total - 1);
    stamp = stamp_now() - 16'(random_range(0, age_spread));
    if (pick < weight_request) return request_flit(stamp, chance(deflected_share));
    pick -= weight_request;
    if (pick < weight_response) begin
      if (!line_active[r]) begin
        line_active[r] = 1'b1;
        line_txn[r] = 12'(random32());
        line_stamp[r] = stamp;
        line_beat[r] = 0;
      end
      f = response_flit(line_stamp[r], line_txn[r], line_beat[r]);
      line_beat[r]++;
      if (line_beat[r] == 4) line_active[r] = 1'b0;
      return f;
    end
    pick -= weight_response;
    if (pick < weight_other) return passing_flit();
    return reserved_flit(tile_id);
  endfunction

  // drivers, at the falling edge before each rising edge

  // a slot that another stop reserved or marked, as the reserve run's stream has them. A flit for this tile in such
  // a slot leaves it empty with its bit when it is sunk or dropped.
  task automatic special_slot(int r);
    int kind;
    kind = random_range(0, special_reserved_only ? 1 : special_empty_marks ? 5 : 3);
    in_flit[r] = passing_flit();
    case (kind)
      0: in_flit[r][BIT_RESERVED] = 1'b1;
      1: begin
        in_valid[r] = 1'b1;
        in_flit[r][BIT_RESERVED] = 1'b1;
      end
      2: begin
        in_valid[r] = 1'b1;
        in_flit[r][13:12] = CLASS_RSP;
        in_flit[r][BIT_MARKED] = 1'b1;
      end
      3: begin
        in_valid[r] = 1'b1;
        case (random_range(0, 2))
          0: in_flit[r] = request_flit(stamp_now(), 1'b0);
          1: in_flit[r] = response_flit(stamp_now(), 12'(random32()), 0);
          default: in_flit[r] = reserved_flit(tile_id);
        endcase
        in_flit[r][BIT_RESERVED] = 1'b1;
      end
      4: in_flit[r][BIT_MARKED] = 1'b1;
      default: begin
        in_valid[r] = 1'b1;
        in_flit[r] = response_flit(stamp_now(), 12'(random32()), 0);
        in_flit[r][BIT_MARKED] = 1'b1;
      end
    endcase
  endtask

  task automatic drive_inputs();
    int slot;
    slot = wrap(edge_no, 1024);
    for (int r = 0; r < 2; r++) begin
      in_valid[r] = 1'b0;
      in_flit[r][BIT_RESERVED] = 1'b0;
      in_flit[r][BIT_MARKED] = 1'b0;
      slot_busy[r] = 1'b0;
      if (return_valid[r][slot]) begin
        in_valid[r] = 1'b1;
        in_flit[r] = return_flit[r][slot];
        return_valid[r][slot] = 1'b0;
        slot_busy[r] = 1'b1;
        returns_pending--;
      end else if (return_empty[r][slot]) begin
        in_flit[r][BIT_RESERVED] = return_bits[r][slot][0];
        in_flit[r][BIT_MARKED] = return_bits[r][slot][1];
        return_empty[r][slot] = 1'b0;
        slot_busy[r] = 1'b1;
        returns_pending--;
      end
    end

    for (int r = 0; r < 2; r++) begin
      if (!slot_busy[r] && scripted[r].size() > 0 && scripted[r][0].edge_at <= edge_no) begin
        in_valid[r] = 1'b1;
        in_flit[r] = scripted[r][0].flit;
        slot_busy[r] = 1'b1;
        void'(scripted[r].pop_front());
      end
    end

    if (directed.items.size() > 0) begin
      if ((!directed.items[0].valid[0] || !slot_busy[0]) && (!directed.items[0].valid[1] || !slot_busy[1])) begin
        pair_t pair;
        pair = directed.items[0];
        void'(directed.items.pop_front());
        for (int r = 0; r < 2; r++) begin
          if (pair.valid[r]) begin
            in_valid[r] = 1'b1;
            in_flit[r] = pair.flit[r];
            slot_busy[r] = 1'b1;
          end
        end
      end
    end else if (generator_on) begin
      for (int r = 0; r < 2; r++) begin
        if (slot_busy[r]) continue;
        if (special_share > 0 && chance(special_share)) begin
          special_slot(r);
        end else if (chance(density[r])) begin
          in_valid[r] = 1'b1;
          in_flit[r] = generated_flit(r);
        end
      end
    end

    // slice side
    slc_req_ready = chance(req_ready_permille);
    slc_rsp_ready = chance(rsp_ready_permille);
    if (rsp_takes_left >= 0) slc_rsp_ready = rsp_takes_left > 0;
    if (case_mode) begin
      while (ready_edges.size() > 0 && ready_edges[0] <= edge_no) begin
        case_ready = ready_levels[0];
        void'(ready_edges.pop_front());
        void'(ready_levels.pop_front());
      end
      slc_req_ready = case_ready;
      slc_rsp_ready = 1'b1;
      while (scripted_inject.size() > 0 && scripted_inject[0].edge_at <= edge_no) begin
        inject_source.push_back(scripted_inject[0].flit);
        void'(scripted_inject.pop_front());
      end
    end

    if (inject_source.size() == 0 && generator_on && chance(inject_permille)) begin
      int count;
      count = random_range(1, inject_burst);
      for (int i = 0; i < count; i++) begin
        logic [5:0] dest;
        bit request;
        dest = injection_dest();
        request = chance(inject_request_share);
        inject_source.push_back(injection_flit(dest, request));
      end
    end
    // the slice offers its oldest flit whose class the block can take, or else its oldest flit. A slice that keeps
    // its offer holds valid and its oldest flit until the transfer, as valid/ready usually asks.
    inject_pick = 0;
    foreach (inject_source[i]) begin
      if (slice_keeps_offer) break;
      if ((inject_class(inject_source[i]) == 1 ? slc_inj_rsp_ready : slc_inj_ready) === 1'b1) begin
        inject_pick = i;
        break;
      end
    end
    slc_inj_valid = inject_source.size() > 0;
    if (inject_source.size() > 0) slc_inj_flit = inject_source[inject_pick];

    slc_trk_release = 1'b0;
    if (release_plan.size() > 0 && release_plan[0] <= edge_no && held > 0) begin
      slc_trk_release = 1'b1;
      void'(release_plan.pop_front());
    end else if (case_mode) begin
      release_edges.sort();
      if (release_edges.size() > 0 && release_edges[0] <= edge_no) begin
        slc_trk_release = 1'b1;
        void'(release_edges.pop_front());
      end
    end else if (force_release) begin
      slc_trk_release = 1'b1;
      force_release = 1'b0;
    end else if (held > 0 && rst_n) begin
      case (release_mode)
        RELEASE_DELAY: begin
          if (release_due.size() > 0 && release_due[0] <= edge_no) begin
            void'(release_due.pop_front());
            slc_trk_release = 1'b1;
          end
        end
        RELEASE_EVERY: begin
          if (edge_no - last_release_edge >= release_every) begin
            slc_trk_release = 1'b1;
            last_release_edge = edge_no;
          end
        end
        default: ;
      endcase
    end
  endtask

  // monitor of one rising edge, from the values that edge samples

  task automatic flush_clk_domain();
    foreach (requests[tag]) begin
      if (requests[tag].state == REQ_IN_DUT) requests[tag].state = REQ_LOST;
    end
    in_dut_total = 0;
    for (int r = 0; r < 2; r++) begin
      in_dut_ring[r] = 0;
      rsp_fifo[r].delete();
      rsp_sunk[r] = 0;
      rsp_delivered[r] = 0;
      for (int i = 0; i < 32; i++) rsp_delivered_history[r][i] = 0;
      drop_count[r] = 0;
      own_reserve[r] = 1'b0;
      response_turn[r] = 1'b0;
      marks_created[r] = 0;
      beat_record[r] = 1'b0;
      deflect_count[r] = 0;
      park_possible[r] = 0;
      for (int i = 1; i <= 2; i++) pipe_kind[r][wrap(edge_no - i, 8)] = SLOT_DROPPED;
      line_active[r] = 1'b0;
    end
    for (int q = 0; q < 4; q++) inject_expect[q].delete();
    held = 0;
    held_excess = 0;
    zero_words = 1'b0;
    release_due.delete();
    grant_count = 0;
    rsp_beats_total = 0;
    req_stalled = 1'b0;
    rsp_stalled = 1'b0;
    admission.clear();
  endtask

  function automatic string describe(flit_t f);
    return $sformatf("tag %0h dest %0d source %0d class %0d deflected %0d reserved %0d marked %0d stamp %04h", tag_of(f),
                     dest_of(f), f[11:6], class_of(f), f[14], f[BIT_RESERVED], f[BIT_MARKED], stamp_of(f));
  endfunction

  // beats in a response buffer at the start of the decision cycle of the flit leaving at this edge, counted as the
  // beats sunk before it less those delivered and the one on the response port. A beat in the skid entry is not
  // seen, so the true count may be one less.
  function automatic int response_count(int r);
    longint decision;
    decision = edge_no - PASS_LATENCY + 1;
    return rsp_sunk[r] - rsp_delivered_history[r][wrap(decision, 32)] - (port_ring[wrap(decision, 64)] == r);
  endfunction

  // the bench plays the rest of the ring for a slot that left at this edge, empty or with a flit that a later stop
  // sinks, and that comes back with the given slot bits
  function automatic void return_slot(int r, bit marked, bit reserved);
    int slot;
    slot = wrap(edge_no + CIRCUIT - PASS_LATENCY, 1024);
    if (return_valid[r][slot] || return_empty[r][slot])
      fail($sformatf("bench: two slots of ring %0d due back at edge %0d", r, edge_no + CIRCUIT - PASS_LATENCY));
    return_empty[r][slot] = 1'b1;
    return_bits[r][slot] = {marked, reserved};
    returns_pending++;
  endfunction

  function automatic int injection_queue(int c, int r);
    return 2 * c + r;
  endfunction

  function automatic int injections_waiting();
    int count;
    count = 0;
    for (int q = 0; q < 4; q++) count += inject_expect[q].size();
    return count;
  endfunction

  // a flit taken at the end of cycle t is in its holding register for the decision of cycle t + 1, which the output
  // shows at edge t + 2, and it has waited 32 cycles from the decision of cycle t + 33
  function automatic bit holding(int c, int r);
    int q;
    q = injection_queue(c, r);
    return inject_expect[q].size() > 0 && edge_no - hold_entry[q] >= 2;
  endfunction

  function automatic string register_name(bit response);
    return response ? "response" : "request";
  endfunction

  function automatic bit asking(int c, int r);
    return holding(c, r) && edge_no - hold_entry[injection_queue(c, r)] >= RESERVE_WAIT + 2;
  endfunction

  // stamp, transaction id and beat index, by which a response buffer knows its recorded beat
  function automatic logic [29:0] beat_name(flit_t f);
    return f[45:16];
  endfunction

  // a beat for this tile is deflected when its buffer holds 64 beats, or 63 while another beat is recorded
  function automatic int beat_limit(int r, flit_t f);
    if (beat_record[r] && beat_name(f) != beat_record_name[r]) return RSP_DEPTH - 1;
    return RSP_DEPTH;
  endfunction

  // returns the tag of a request for this tile that the stop sank, else 0
  task automatic check_ring_output(int r, bit out_valid, flit_t out_flit, output logic [31:0] sunk_tag);
    int index;
    slot_kind_t kind;
    flit_t expected;
    flit_t leaving;
    flit_t deflected;
    bit free;
    bit marked;
    bit reserved;
    bit own;
    bit reset_circuit;
    bit mark_circuit;
    bit leave_marked;
    bit leave_reserved;
    sunk_tag = '0;
    index = wrap(edge_no - PASS_LATENCY, 8);
    kind = pipe_kind[r][index];
    expected = pipe_flit[r][index];
    free = 1'b1;
    {marked, reserved} = pipe_bits[r][index];
    own = own_reserve[r] && edge_no == own_reserve_edge[r] + CIRCUIT;
    if (own) own_reserve[r] = 1'b0;

    // slot bits as they leave. The stop clears bit 15 in reset and for one circuit after it, and sets it again on
    // its own reservation back occupied. Tile 0 clears bit 47 for the 191 cycles after its mark.
    reset_circuit = edge_no - clk_reset_end <= CIRCUIT + 1;
    mark_circuit = marks_created[r] > 0 && edge_no > mark_edge[r] && edge_no < mark_edge[r] + CIRCUIT;
    leave_marked = marked && !mark_circuit;
    leave_reserved = reserved && !own && !reset_circuit;
    leaving = expected;
    leaving[BIT_MARKED] = leave_marked;
    leaving[BIT_RESERVED] = (reserved && !reset_circuit) || own;
    deflected = leaving;
    deflected[14] = 1'b1;

    if (out_valid === 1'b1 && out_flit[BIT_MARKED] && class_of(out_flit) != CLASS_RSP)
      fail($sformatf("ring %0d: a flit of class %0d leaves in a marked slot (%s)", r, class_of(out_flit),
                     describe(out_flit)));

    if (kind == SLOT_PASS) begin
      flit_t reserving;
      bit reserved_now;
      reserving = leaving;
      reserving[BIT_RESERVED] = 1'b1;
      reserved_now = !own && out_valid === 1'b1 && out_flit === reserving && !reserved;
      if (reserved_now) begin
        bit rsp_asks;
        bit req_asks;
        bit both;
        if (own_reserve[r])
          fail($sformatf("ring %0d: a second slot reserved while the reservation of edge %0d is out", r,
                         own_reserve_edge[r]));
        rsp_asks = asking(1, r);
        req_asks = asking(0, r);
        if (!rsp_asks && !req_asks)
          fail($sformatf("ring %0d: a slot reserved while no held flit has waited %0d cycles", r, RESERVE_WAIT));
        if (expected[BIT_MARKED] && !rsp_asks)
          fail($sformatf("ring %0d: a marked slot reserved while no response beat has waited %0d cycles", r,
                         RESERVE_WAIT));

        // owner of the reservation, in turn when both registers asked for an unmarked slot
        both = rsp_asks && req_asks && !expected[BIT_MARKED];
        own_response[r] = both ? response_turn[r] : rsp_asks;
        if (both) response_turn[r] = !response_turn[r];
        own_reserve[r] = 1'b1;
        own_reserve_edge[r] = edge_no;
        reservations.push_back('{r, edge_no, expected[BIT_MARKED], both, own_response[r]});
        return_slot(r, leave_marked, 1'b1);
      end else if (out_valid !== 1'b1 || out_flit !== leaving) begin
        fail($sformatf("ring %0d: passing flit (%s) is not on the output 3 cycles after it arrived", r,
                       describe(leaving)));
      end else if (own) begin
        own_reserve[r] = 1'b1;
        own_reserve_edge[r] = edge_no;
        return_slot(r, leave_marked, 1'b1);
      end
      if (keep_marks && leave_marked && !reserved_now && !own) return_slot(r, 1'b1, 1'b0);
      free = 1'b0;
    end else if (kind == SLOT_HERE) begin
      if (out_valid && out_flit === leaving && !expected[14])
        fail($sformatf("ring %0d: flit for this tile passed on without the deflected bit (%s)", r,
                       describe(expected)));
      if (class_of(expected) >= 2) begin
        if (out_valid && out_flit === deflected)
          fail($sformatf("ring %0d: reserved-class flit for this tile passed on (%s)", r, describe(expected)));
        drop_count[r]++;
      end else if (out_valid && out_flit === deflected) begin
        free = 1'b0;
        deflect_count[r]++;
        if (own) begin
          own_reserve[r] = 1'b1;
          own_reserve_edge[r] = edge_no;
        end
        if (class_of(expected) == CLASS_RSP) begin
          logic [31:0] tag;
          tag = tag_of(expected);
          if (response_count(r) < beat_limit(r, expected))
            fail($sformatf("ring %0d: response beat deflected with at most %0d beats in its buffer (%s)", r,
                           response_count(r), describe(expected)));
          if (!beat_record[r] || older(stamp_of(expected), beat_record_name[r][15:0])) begin
            beat_record[r] = 1'b1;
            beat_record_name[r] = beat_name(expected);
          end
          beat_deflections[tag] = beat_deflections.exists(tag) ? beat_deflections[tag] + 1 : 1;
        end else begin
          logic [31:0] tag;
          tag = tag_of(expected);
          if (in_dut_ring[r] + event_total.park[1 - r] < RETRY_DEPTH)
            fail($sformatf("ring %0d: request deflected with %0d requests of this ring and %0d parked from the other in the block (%s)",
                           r, in_dut_ring[r], event_total.park[1 - r], describe(expected)));
          requests[tag].deflections++;
          if (requests[tag].deflections > max_deflections) max_deflections = requests[tag].deflections;
        end
        return_valid[r][wrap(edge_no + return_delay, 1024)] = 1'b1;
        return_flit[r][wrap(edge_no + return_delay, 1024)] = deflected;
        returns_pending++;
      end else if (class_of(expected) == CLASS_REQ) begin
        logic [31:0] tag;
        tag = tag_of(expected);
        requests[tag].flit = expected;
        requests[tag].ring = r;
        requests[tag].arrive_edge = edge_no - PASS_LATENCY;
        requests[tag].state = REQ_IN_DUT;
        in_dut_total++;
        in_dut_ring[r]++;
        sunk_tag = tag;
        if (out_valid === 1'b1 && dest_of(out_flit) == tile_id && class_of(out_flit) == CLASS_REQ && out_flit[14] &&
            requests.exists(tag_of(out_flit)) && requests[tag_of(out_flit)].state == REQ_IN_DUT) begin
          check_exchange(r, out_flit, leaving, tag, own);
          free = 1'b0;
        end
      end else begin
        beat_t beat;
        if (response_count(r) - 1 >= beat_limit(r, expected))
          fail($sformatf("ring %0d: response beat sunk with at least %0d beats in its buffer (%s)", r,
                         response_count(r) - 1, describe(expected)));
        if (beat_record[r] && beat_name(expected) == beat_record_name[r]) beat_record[r] = 1'b0;
        beat.data = response_data(expected);
        beat.side = response_side(expected);
        beat.sink_edge = edge_no - PASS_LATENCY;
        beat.tag = tag_of(expected);
        rsp_fifo[r].push_back(beat);
        rsp_sunk[r]++;
      end
    end

    sunk_by_arrival[r][wrap(edge_no - PASS_LATENCY, 64)] = rsp_sunk[r];
    if (!free) return;

    // a free slot, which keeps its mark and, unless it is this block's own reservation back, its reserved bit
    if (out_valid === 1'b1) begin
      int c;
      int q;
      flit_t sent;
      c = inject_class(out_flit);
      q = injection_queue(c, r);
      if (reserved && !own)
        fail($sformatf("ring %0d: flit injected into a slot that another stop reserved (%s)", r, describe(out_flit)));
      if (inject_expect[q].size() == 0)
        fail($sformatf("ring %0d: unexpected flit on the output (%s)", r, describe(out_flit)));
      sent = inject_expect[q][0].flit;
      sent[BIT_RESERVED] = 1'b0;
      sent[BIT_MARKED] = leave_marked;
      if (out_flit !== sent)
        fail($sformatf("ring %0d: unexpected flit on the output (%s), the next injection of its class is %s", r,
                       describe(out_flit), describe(sent)));

      // slot order: the owner of a returning reservation, then a request that has waited 32 cycles in an unmarked
      // slot, then the response beat
      if (own && holding(own_response[r], r) && (own_response[r] || !marked) && c != int'(own_response[r]))
        fail($sformatf("ring %0d: the slot reserved at edge %0d for the %s register went to the %s register", r,
                       own_reserve_edge[r], register_name(own_response[r]), register_name(c == 1)));
      if (c == 0 && holding(1, r) && !(own && !own_response[r]) && !(asking(0, r) && !marked))
        fail($sformatf("ring %0d: a request waiting since edge %0d went ahead of a beat waiting since edge %0d", r,
                       inject_since[q], inject_since[injection_queue(1, r)]));
      if (c == 1 && asking(0, r) && !marked && !(own && own_response[r]))
        fail($sformatf("ring %0d: a response beat went ahead of a request waiting since edge %0d", r,
                       inject_since[injection_queue(0, r)]));
      // a parked request's slot may go to a response beat ahead of the request that waited
      if (inject_expect[injection_queue(0, r)].size() > 0 &&
          edge_no - inject_since[injection_queue(0, r)] >= PARK_WAIT - 2)
        park_possible[r]++;
      void'(inject_expect[q].pop_front());
      inject_last_wait[r] = int'(edge_no - inject_since[q]);
      departed[tag_of(out_flit)] = edge_no;
      if (release_after_delay.exists(tag_of(out_flit)))
        release_edges.push_back(edge_no + release_after_delay[tag_of(out_flit)]);
      inject_sent[r]++;
      if (marked) marked_injections++;
      inject_since[q] = edge_no;
      if (inject_expect[q].size() > 0 && inject_expect[q][0].accept_edge > inject_since[q])
        inject_since[q] = inject_expect[q][0].accept_edge;

      // the next flit moved up from the skid register in the cycle of this decision, unless it came later
      if (inject_expect[q].size() > 0)
        hold_entry[q] = inject_expect[q][0].accept_edge > edge_no - 1 ? inject_expect[q][0].accept_edge : edge_no - 1;
      if (keep_marks && leave_marked) return_slot(r, 1'b1, 1'b0);
    end else begin

      // response mark, made by tile 0 alone on its first empty slot after a reset that leaves with bit 15 clear,
      // whether or not that slot came marked. The edge after the reset ends still shows a reset output.
      if (tile_id == 6'd0 && marks_created[r] == 0 && edge_no - clk_reset_end > 1 && !leave_reserved) begin
        if (out_flit[BIT_MARKED] !== 1'b1)
          fail($sformatf("ring %0d: the first empty unreserved slot after the reset leaves unmarked", r));
        marks_created[r]++;
        mark_edge[r] = edge_no;
        leave_marked = 1'b1;
      end else if (out_flit[BIT_MARKED] === 1'b1 && !leave_marked && out_flit[BIT_RESERVED] === 1'b0) begin
        if (tile_id != 6'd0) fail($sformatf("ring %0d: tile %0d marked an empty slot", r, tile_id));
        fail($sformatf("ring %0d: a second marked slot made since the reset", r));
      end
      if (out_flit[BIT_MARKED] !== leave_marked || out_flit[BIT_RESERVED] !== leave_reserved)
        fail($sformatf("ring %0d: empty slot leaves with marked %0b reserved %0b, expected %0b and %0b", r,
                       out_flit[BIT_MARKED], out_flit[BIT_RESERVED], leave_marked, leave_reserved));
      if (!reserved || own) begin
        for (int c = 1; c >= 0; c--) begin
          int q;
          q = injection_queue(c, r);
          if (inject_expect[q].size() > 0 && edge_no >= inject_since[q] + INJECT_LATENCY && (c == 1 || !marked))
            fail($sformatf("ring %0d: free output slot left empty while an injected %s waits since edge %0d", r,
                           c == 1 ? "response beat" : "request", inject_since[q]));
        end
      end
      if (keep_marks && leave_marked) return_slot(r, 1'b1, 1'b0);
    end
  endtask

  // a slot whose request took the buffer's last entry goes on with a parked request word, bit 14 set and the slot's
  // own bits, as a deflected flit would. Bits 351:128 of such a flit are not specified.
  task automatic check_exchange(int r, flit_t out_flit, flit_t leaving, logic [31:0] sunk_tag, bit own);
    logic [31:0] tag;
    flit_t word;
    tag = tag_of(out_flit);
    if (tag == sunk_tag)
      fail($sformatf("ring %0d: request %0h both taken and passed on (%s)", r, tag, describe(out_flit)));
    word = requests[tag].flit;
    word[14] = 1'b1;
    word[BIT_RESERVED] = leaving[BIT_RESERVED];
    word[BIT_MARKED] = leaving[BIT_MARKED];
    if (out_flit[127:0] !== word[127:0])
      fail($sformatf("ring %0d: parked request %0h leaves in the slot of request %0h as %s, expected %s", r, tag,
                     sunk_tag, describe(out_flit), describe(word)));
    requests[tag].state = REQ_ON_RING;
    requests[tag].deflections++;
    if (requests[tag].deflections > max_deflections) max_deflections = requests[tag].deflections;
    in_dut_total--;
    in_dut_ring[requests[tag].ring]--;
    deflect_count[r]++;
    exchanges[r]++;
    last_exchange = tag;
    if (own) begin
      own_reserve[r] = 1'b1;
      own_reserve_edge[r] = edge_no;
    end
    return_valid[r][wrap(edge_no + return_delay, 1024)] = 1'b1;
    return_flit[r][wrap(edge_no + return_delay, 1024)] = out_flit;
    returns_pending++;
  endtask

  task automatic record_ring_input(int r);
    int index;
    logic [31:0] tag;
    index = wrap(edge_no, 8);
    pipe_bits[r][index] = {in_flit[r][BIT_MARKED], in_flit[r][BIT_RESERVED]};
    if (!in_valid[r]) begin
      pipe_kind[r][index] = SLOT_EMPTY;
      return;
    end
    pipe_flit[r][index] = in_flit[r];
    if (dest_of(in_flit[r]) != tile_id) begin
      pipe_kind[r][index] = SLOT_PASS;
      return;
    end
    pipe_kind[r][index] = SLOT_HERE;
    if (class_of(in_flit[r]) != CLASS_REQ) return;
    tag = tag_of(in_flit[r]);
    if (!requests.exists(tag)) begin
      request_t record;
      record.flit = in_flit[r];
      record.ring = r;
      record.first_edge = edge_no;
      record.arrive_edge = edge_no;
      record.deliver_edge = -1;
      record.deflections = 0;
      record.state = REQ_ON_RING;
      requests[tag] = record;
    end else if (requests[tag].state != REQ_ON_RING) begin
      fail($sformatf("ring %0d: request arrives while the block holds it (%s)", r, describe(in_flit[r])));
    end
  endtask

  function automatic int trk_recent_min();
    int value;
    value = 64;
    for (int i = 0; i < CONFIG_SETTLE; i++) begin
      if (trk_history[wrap(edge_no - i, 512)] < value) value = trk_history[wrap(edge_no - i, 512)];
    end
    return value;
  endfunction

  function automatic int trk_recent_max();
    int value;
    value = 0;
    for (int i = 0; i < 512; i++) if (trk_history[i] > value) value = trk_history[i];
    return value;
  endfunction

  // a request sunk into an empty block with a free slot is on slc_req_* three cycles after it arrived
  task automatic check_idle_latency(logic [31:0] sunk [2]);
    longint arrival;
    int count;
    int free_bound;
    int recent_releases;
    logic [31:0] first;
    count = (sunk[0] != 0) + (sunk[1] != 0);
    if (count == 0) return;
    arrival = edge_no - PASS_LATENCY;
    if (in_dut_total != count) return;
    if (last_request_delivery > arrival) return;
    if (arrival <= clk_reset_end) return;
    recent_releases = 0;
    for (int i = 0; i <= PASS_LATENCY + 4; i++) recent_releases += released_history[wrap(edge_no - i, 32)];
    free_bound = trk_recent_min() - held - recent_releases;
    if (free_bound < 1) return;

    first = sunk[0] != 0 ? sunk[0] : sunk[1];
    if (count == 2 && older(stamp_of(requests[sunk[1]].flit), stamp_of(requests[sunk[0]].flit))) first = sunk[1];
    idle_checks++;
    if (slc_req_valid !== 1'b1 || slc_req_data !== request_word(requests[first].flit))
      fail($sformatf("request %0h sunk at edge %0d into an empty block is not on slc_req three cycles later", first,
                     arrival));
  endtask

  task automatic check_request_port();
    logic [31:0] tag;
    if (slc_req_valid === 1'b1 && !first_seen.exists(slc_req_data[95:64])) first_seen[slc_req_data[95:64]] = edge_no;
    if (req_stalled && (slc_req_valid !== 1'b1 || slc_req_data !== req_stalled_data))
      fail("slc_req: valid dropped or data changed before the slice took the word");
    req_stalled = slc_req_valid && !slc_req_ready;
    req_stalled_data = slc_req_data;
    if (!(slc_req_valid && slc_req_ready)) return;

    // a word of zeros is what the request port loads when its queue heads rank in a circle
    if (zero_words && slc_req_data === '0) begin
      zero_words_seen++;
      return;
    end
    tag = slc_req_data[95:64];
    if (!requests.exists(tag) || requests[tag].state != REQ_IN_DUT)
      fail($sformatf("slc_req: word with tag %0h is no request that the block holds", tag));
    foreach (guard_later[i]) begin
      if (guard_later[i] == tag) begin
        foreach (guard_first[k])
          if (requests[guard_first[k]].state != REQ_DELIVERED) fail($sformatf("%s (%0h)", guard_reason, tag));
      end
    end
    if (slc_req_data !== request_word(requests[tag].flit))
      fail($sformatf("slc_req: word of request %0h corrupted", tag));
    requests[tag].state = REQ_DELIVERED;
    requests[tag].deliver_edge = edge_no;
    in_dut_total--;
    in_dut_ring[requests[tag].ring]--;
    delivered_order.push_back(tag);
    grant_count++;
    last_request_delivery = edge_no;
    held++;
    if (release_mode == RELEASE_DELAY)
      release_due.push_back(edge_no + random_range(release_delay_low, release_delay_high));
    if (held > trk_recent_max() + held_excess)
      fail($sformatf("slice holds %0d trackers, more than TRK_SLOTS %0d", held, trk_recent_max()));
  endtask

  task automatic check_response_port();
    logic [319:0] beat;
    int from;
    int other;
    port_ring[wrap(edge_no, 64)] = -1;
    if (slc_rsp_valid === 1'b1) begin
      for (int r = 0; r < 2; r++)
        if (rsp_fifo[r].size() > 0 && {rsp_fifo[r][0].side, rsp_fifo[r][0].data} === {slc_rsp_side, slc_rsp_data})
          port_ring[wrap(edge_no, 64)] = r;
    end else begin
      for (int r = 0; r < 2; r++)
        if (rsp_fifo[r].size() > 0 && rsp_fifo[r][0].sink_edge <= edge_no - 7 &&
            rsp_fifo[r][0].sink_edge > clk_reset_end)
          fail($sformatf("slc_rsp: idle while beat %0h, sunk at edge %0d, waits in its buffer", rsp_fifo[r][0].tag,
                         rsp_fifo[r][0].sink_edge));
    end
    if (!rsp_was_valid && rsp_fifo[0].size() + rsp_fifo[1].size() == 1) begin
      beat_t only;
      only = rsp_fifo[0].size() > 0 ? rsp_fifo[0][0] : rsp_fifo[1][0];
      if (only.sink_edge == edge_no - 4 && only.sink_edge > clk_reset_end &&
          (slc_rsp_valid !== 1'b1 || {slc_rsp_side, slc_rsp_data} !== {only.side, only.data}))
        fail($sformatf("slc_rsp: beat %0h, sunk at edge %0d into empty buffers, is not on the port four cycles later",
                       only.tag, only.sink_edge));
    end
    rsp_was_valid = slc_rsp_valid;
    if (rsp_stalled && (slc_rsp_valid !== 1'b1 || {slc_rsp_side, slc_rsp_data} !== rsp_stalled_data))
      fail("slc_rsp: valid dropped or beat changed before the slice took it");
    rsp_stalled = slc_rsp_valid && !slc_rsp_ready;
    rsp_stalled_data = {slc_rsp_side, slc_rsp_data};
    if (!(slc_rsp_valid && slc_rsp_ready)) return;

    beat = {slc_rsp_side, slc_rsp_data};
    from = -1;
    for (int r = 0; r < 2; r++) begin
      if (from < 0 && rsp_fifo[r].size() > 0 && {rsp_fifo[r][0].side, rsp_fifo[r][0].data} === beat) from = r;
    end
    if (from < 0) begin
      string where;
      where = "no sunk beat";
      for (int r = 0; r < 2; r++) begin
        for (int i = 0; i < rsp_fifo[r].size(); i++) begin
          if ({rsp_fifo[r][i].side, rsp_fifo[r][i].data} === beat)
            where = $sformatf("entry %0d of ring %0d, not its head", i, r);
        end
      end
      fail($sformatf("slc_rsp: beat with tag %0h out of order or corrupt (it matches %s)", slc_rsp_data[31:0],
                     where));
    end

    other = 1 - from;
    if (rsp_fifo[other].size() > 0) begin
      beat_t mine;
      beat_t theirs;
      mine = rsp_fifo[from][0];
      theirs = rsp_fifo[other][0];
      if (response_first(theirs.side, other == 0, mine.side, from == 0) &&
          theirs.sink_edge + RSP_AVAILABLE < rsp_deliver_edges[1])
        fail($sformatf("slc_rsp: beat %0h (stamp %04h beat %0d) went ahead of beat %0h (stamp %04h beat %0d)",
                       mine.tag, mine.side[15:0], mine.side[29:28], theirs.tag, theirs.side[15:0],
                       theirs.side[29:28]));
    end
    rsp_order.push_back(rsp_fifo[from][0].tag);
    if (rsp_takes_left > 0) rsp_takes_left--;
    void'(rsp_fifo[from].pop_front());
    rsp_delivered[from]++;
    rsp_beats_total++;
    rsp_deliver_edges[1] = rsp_deliver_edges[0];
    rsp_deliver_edges[0] = edge_no;
  endtask

  // cycle model and AXI4-Lite observer

  function automatic int event_sum(events_t e, logic [11:0] address);
    case (address)
      REG_DROP_CW: return e.drop[0];
      REG_DROP_CCW: return e.drop[1];
      REG_DEFLECT_CW: return e.deflect[0];
      REG_DEFLECT_CCW: return e.deflect[1];
      REG_PARK_CW: return e.park[0];
      REG_PARK_CCW: return e.park[1];
      REG_GRANTS: return e.grants;
      REG_RSP_BEATS: return e.rsp_beats;
      default: return 0;
    endcase
  endfunction

  // the value a read returns when its address is taken at this edge
  function automatic logic [31:0] register_expected(logic [11:0] address);
    logic [11:0] word;
    status_t state;
    events_t counted;
    word = {address[11:2], 2'b00};
    state = model.status();
    counted = event_history[wrap(edge_no - 2, 16)];
    case (word)
      REG_ID: return id_value(tile_id);
      REG_ADMIT: return admit_now;
      REG_STATUS: return status_value(state.used, state.free_slots, state.as_valid, state.held, state.park_full[0],
                                      state.park_full[1]);
      REG_ERROR: begin
        foreach (error_cycles[i]) if (error_cycles[i] >= error_clear_edge && error_cycles[i] <= edge_no - 2) return 1;
        return 0;
      end
      REG_RETRY_LEVEL: return {8'd0, 8'(state.retry_level[1]), 8'd0, 8'(state.retry_level[0])};
      default: return event_sum(counted, word);
    endcase
  endfunction

  // the aclk domain is in reset at edge X when an edge E + 2 <= X follows a fall of aresetn just before E, and until
  // the edge A + 3 after a rise of aresetn just before A
  function automatic bit aclk_domain_in_reset(longint edge_at);
    while (areset_to.size() > 1 && areset_to[0] < edge_at - 16) begin
      void'(areset_from.pop_front());
      void'(areset_to.pop_front());
    end
    foreach (areset_from[i]) if (areset_from[i] <= edge_at && edge_at <= areset_to[i]) return 1'b1;
    return 1'b0;
  endfunction

  // responses, with the handshake at this edge
  task automatic check_axi_responses();
    if (s_axi_bvalid !== b_pending) fail($sformatf("AXI: bvalid %0b, expected %0b", s_axi_bvalid, b_pending));
    if (s_axi_rvalid !== r_pending) fail($sformatf("AXI: rvalid %0b, expected %0b", s_axi_rvalid, r_pending));
    if (b_pending && s_axi_bresp !== b_expected)
      fail($sformatf("AXI: bresp %0d, expected %0d", s_axi_bresp, b_expected));
    if (r_pending && level_pending) begin
      for (int r = 0; r < 2; r++) begin
        int count;
        int level;
        count = sunk_by_arrival[r][wrap(level_edge - 2, 64)] - rsp_delivered_history[r][wrap(level_edge, 32)] -
                (port_ring[wrap(level_edge, 64)] == r);
        level = int'(s_axi_rdata[16*r +: 7]);
        if (level != count && level != count - 1)
          fail($sformatf("AXI: RSP_LEVEL reads %08h, ring %0d holds %0d or %0d beats", s_axi_rdata, r, count - 1, count));
      end
      r_expected = s_axi_rdata & 32'h007F_007F;
    end
    if (r_pending && (s_axi_rdata !== r_expected || s_axi_rresp !== r_expected_resp))
      fail($sformatf("AXI: read of %03h returns %08h response %0d, expected %08h response %0d", r_address,
                     s_axi_rdata, s_axi_rresp, r_expected, r_expected_resp));
    if (b_pending && s_axi_bready) begin
      b_pending = 1'b0;
      axi_responses_taken++;
    end
    if (r_pending && s_axi_rready) begin
      r_pending = 1'b0;
      level_pending = 1'b0;
      axi_reads_checked++;
      axi_responses_taken++;
    end
  endtask

  task automatic observe_axi(bit clk_in_reset, bit in_reset);
    bit aw_taken;
    bit w_taken;
    if (!started) begin
      axi_reset_prev = in_reset;
      return;
    end
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      fail("AXI: unknown value on a valid or ready output");
    if (in_reset) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail("AXI: a ready is high at an aclk edge where the aclk domain is in reset");

      // the first edge in reset clears the responses, which the cycle before it still shows, and one taken at that
      // edge counts
      if (!axi_reset_prev) begin
        check_axi_responses();
        admit_next = ADMIT_RESET;
      end else if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
        fail("AXI: a response is still offered after the first aclk edge in reset");
      end
      observed_aw = 1'b0;
      observed_w = 1'b0;
      b_pending = 1'b0;
      r_pending = 1'b0;
      level_pending = 1'b0;
      axi_reset_prev = 1'b1;
      return;
    end
    axi_reset_prev = 1'b0;

    if (s_axi_awready !== !(observed_aw || b_pending) || s_axi_wready !== !(observed_w || b_pending))
      fail($sformatf("AXI: awready %0b and wready %0b, expected %0b and %0b", s_axi_awready, s_axi_wready,
                     !(observed_aw || b_pending), !(observed_w || b_pending)));
    if (s_axi_arready !== !r_pending) fail($sformatf("AXI: arready %0b, expected %0b", s_axi_arready, !r_pending));
    check_axi_responses();

    // a read samples its register at the edge that takes its address, before a write at that edge
    if (s_axi_arvalid && s_axi_arready) begin
      r_pending = 1'b1;
      r_address = s_axi_araddr;
      if (register_mapped(s_axi_araddr)) begin
        r_expected = register_expected(s_axi_araddr);
        r_expected_resp = RESP_OKAY;
        level_pending = {s_axi_araddr[11:2], 2'b00} == REG_RSP_LEVEL;
        level_edge = edge_no;
      end else begin
        r_expected = 32'd0;
        r_expected_resp = RESP_SLVERR;
      end
      if (clk_in_reset && {s_axi_araddr[11:2], 2'b00} != REG_ADMIT && {s_axi_araddr[11:2], 2'b00} != REG_ID)
        fail("bench: register read while the clk domain is in reset");
    end

    aw_taken = s_axi_awvalid && s_axi_awready;
    w_taken = s_axi_wvalid && s_axi_wready;
    if (aw_taken) begin
      observed_aw = 1'b1;
      observed_aw_address = s_axi_awaddr;
    end
    if (w_taken) begin
      observed_w = 1'b1;
      observed_w_data = s_axi_wdata;
      observed_w_strobe = s_axi_wstrb;
    end
    if (observed_aw && observed_w) begin
      logic [11:0] word;
      word = {observed_aw_address[11:2], 2'b00};
      b_pending = 1'b1;
      b_expected = register_mapped(observed_aw_address) ? RESP_OKAY : RESP_SLVERR;
      if (word == REG_ADMIT) admit_next = admit_write(admit_now, observed_w_data, observed_w_strobe);
      if (word == REG_ERROR && observed_w_strobe[0] && observed_w_data[0]) error_clear_edge = edge_no;
      observed_aw = 1'b0;
      observed_w = 1'b0;
    end
  endtask

  task automatic check_model_outputs(bit out_valid [2], flit_t out_flit [2], bit reset_now);
    for (int r = 0; r < 2; r++) begin
      // the rest of a flit that carries a parked request word is not specified
      bit word_only;
      word_only = model.out_word[r];
      if (out_valid[r] !== model.out_valid[r] ||
          (out_valid[r] && !word_only && out_flit[r] !== model.out_flit[r]) ||
          (out_valid[r] && word_only && out_flit[r][127:0] !== model.out_flit[r][127:0]))
        fail($sformatf("model: ring %0d output %s, the model has %s", r,
                       out_valid[r] ? describe(out_flit[r]) : "empty",
                       model.out_valid[r] ? describe(model.out_flit[r]) : "empty"));
      if (!out_valid[r] && model.out_known[r] &&
          {out_flit[r][BIT_MARKED], out_flit[r][BIT_RESERVED]} !== {model.out_flit[r][BIT_MARKED],
                                                                     model.out_flit[r][BIT_RESERVED]})
        fail($sformatf("model: ring %0d empty slot marked %0b reserved %0b, the model has %0b and %0b", r,
                       out_flit[r][BIT_MARKED], out_flit[r][BIT_RESERVED], model.out_flit[r][BIT_MARKED],
                       model.out_flit[r][BIT_RESERVED]));
    end
    if (slc_req_valid !== model.req_valid || (slc_req_valid && slc_req_data !== request_word(model.req_flit)))
      fail($sformatf("model: slc_req %s, the model has %s",
                     slc_req_valid ? $sformatf("tag %0h stamp %04h", slc_req_data[95:64], slc_req_data[31:16]) : "empty",
                     model.req_valid ? $sformatf("tag %0h stamp %04h", tag_of(model.req_flit), stamp_of(model.req_flit))
                                     : "empty"));
    if (slc_inj_ready !== (model.inject_ready(0) && !reset_now))
      fail($sformatf("model: slc_inj_ready %0b, the model has %0b", slc_inj_ready, model.inject_ready(0) && !reset_now));
    if (slc_inj_rsp_ready !== (model.inject_ready(1) && !reset_now))
      fail($sformatf("model: slc_inj_rsp_ready %0b, the model has %0b", slc_inj_rsp_ready,
                     model.inject_ready(1) && !reset_now));
    model_checks++;
  endtask

  // the model takes the cycle before this edge, with that cycle's inputs and this edge's ring outputs
  task automatic step_model(bit out_valid [2], flit_t out_flit [2]);
    events_t happened;
    model.cycle = edge_no - 1;
    if (last_reset) begin
      model.reset(int'(last_admit[5:0]), int'(last_admit[11:8]), last_flit);
      event_total = '{default: 0};
      for (int i = 0; i < 16; i++) event_history[i] = '{default: 0};
      error_cycles.delete();
      return;
    end
    model.step(last_valid, last_flit, last_req_ready, last_inj_valid, last_inj_flit, last_release,
               int'(last_admit[5:0]), int'(last_admit[11:8]), out_valid, out_flit);
    happened = model.events;
    for (int r = 0; r < 2; r++) begin
      event_total.drop[r] += happened.drop[r];
      event_total.deflect[r] += happened.deflect[r] + model.late_deflect[r];
      event_total.park[r] += happened.park[r];
      event_history[wrap(edge_no - 2, 16)].deflect[r] += model.late_deflect[r];
    end
    event_total.grants += happened.grants;
    event_total.rsp_beats += last_rsp_taken;
    if (happened.error) error_cycles.push_back(edge_no - 1);
    event_history[wrap(edge_no - 1, 16)] = event_total;
  endtask

  task automatic monitor_edge();
    bit axi_edge;
    bit axi_reset;
    bit reset_now;
    bit reset_first;
    bit out_valid [2];
    flit_t out_flit [2];
    logic [31:0] sunk [2];

    rstn_at[2] = rstn_at[1];
    rstn_at[1] = rstn_at[0];
    rstn_at[0] = rst_n;
    reset_now = !rstn_at[0] || !rstn_at[1] || !rstn_at[2];
    reset_first = reset_now && !clk_reset_prev;
    clk_reset_prev = reset_now;
    axi_edge = aclk === 1'b0;
    if (axi_edge) axi_reset = aclk_domain_in_reset(aclk_edges + 1);
    if (axi_edge && !started) observe_axi(reset_now, axi_reset);
    cfg_trk = int'(admit_now[5:0]);
    cfg_reserve = int'(admit_now[11:8]);
    trk_history[wrap(edge_no, 512)] = cfg_trk;
    released_history[wrap(edge_no, 32)] = 1'b0;
    for (int r = 0; r < 2; r++) rsp_delivered_history[r][wrap(edge_no, 32)] = rsp_delivered[r];

    out_valid[0] = ring_cw_out_valid;
    out_flit[0] = ring_cw_out_flit;
    out_valid[1] = ring_ccw_out_valid;
    out_flit[1] = ring_ccw_out_flit;

    // nothing is judged before the first reset has ended
    if (!started) begin
      for (int r = 0; r < 2; r++) pipe_kind[r][wrap(edge_no, 8)] = SLOT_DROPPED;
      if (reset_now && !rstn_at[2] && edge_no > 2 && (slc_inj_ready !== 1'b0 || slc_inj_rsp_ready !== 1'b0))
        fail("an injection ready high during the first reset");
      if (!reset_now) begin
        started = 1'b1;
        clk_reset_end = edge_no - 1;
      end else begin
        last_reset = 1'b1;
        last_admit = admit_now;
        admit_now = admit_next;
        return;
      end
    end

    if (reset_now && !reset_first) begin
      if (ring_cw_out_valid !== 1'b0 || ring_ccw_out_valid !== 1'b0)
        fail("ring output valid while the clk domain is in reset");
      if (slc_req_valid !== 1'b0 || slc_rsp_valid !== 1'b0)
        fail("slice port valid while the clk domain is in reset");
    end
    if (reset_now && (slc_inj_ready !== 1'b0 || slc_inj_rsp_ready !== 1'b0))
      fail("an injection ready high at an edge where the clk domain is in reset");
    if (!reset_now && $isunknown({ring_cw_out_valid, ring_ccw_out_valid, slc_req_valid, slc_rsp_valid, slc_inj_ready,
                                  slc_inj_rsp_ready}))
      fail("unknown value on a valid or ready output");

    // outputs
    if (!reset_now || reset_first) begin
      for (int r = 0; r < 2; r++) check_ring_output(r, out_valid[r], out_flit[r], sunk[r]);
      check_idle_latency(sunk);
      check_request_port();
      check_response_port();
    end
    step_model(out_valid, out_flit);
    check_model_outputs(out_valid, out_flit, reset_now);
    if (axi_edge) observe_axi(reset_now, axi_reset);

    // inputs
    for (int r = 0; r < 2; r++) begin
      if (reset_now) begin
        pipe_kind[r][wrap(edge_no, 8)] = SLOT_DROPPED;
        pipe_bits[r][wrap(edge_no, 8)] = {in_flit[r][BIT_MARKED], in_flit[r][BIT_RESERVED]};
        if (in_valid[r] && class_of(in_flit[r]) == CLASS_REQ && dest_of(in_flit[r]) == tile_id &&
            requests.exists(tag_of(in_flit[r])))
          requests[tag_of(in_flit[r])].state = REQ_LOST;
      end else begin
        record_ring_input(r);
      end
    end

    if (!reset_now) begin
      if (slc_inj_valid && (inject_class(slc_inj_flit) == 1 ? slc_inj_rsp_ready : slc_inj_ready)) begin
        injection_t accepted;
        int q;
        accepted.flit = slc_inj_flit;
        accepted.accept_edge = edge_no;
        q = injection_queue(inject_class(slc_inj_flit), inject_clockwise(tile_id, dest_of(slc_inj_flit)) ? 0 : 1);
        if (inject_expect[q].size() == 0) begin
          inject_since[q] = edge_no;
          hold_entry[q] = edge_no;
        end
        inject_expect[q].push_back(accepted);
        accepted_at[tag_of(slc_inj_flit)] = edge_no;
        inject_source.delete(inject_pick);
      end
      if (slc_trk_release) begin
        released_history[wrap(edge_no, 32)] = 1'b1;
        if (held > 0) held--;
      end
    end

    for (int r = 0; r < 2; r++) begin
      last_valid[r] = in_valid[r];
      last_flit[r] = in_flit[r];
    end
    last_req_ready = slc_req_ready;
    last_inj_valid = slc_inj_valid;
    last_inj_flit = slc_inj_flit;
    last_release = slc_trk_release;
    last_admit = admit_now;
    last_reset = reset_now;
    last_rsp_taken = slc_rsp_valid && slc_rsp_ready && !reset_now;
    if (reset_first) flush_clk_domain();
    if (reset_now) clk_reset_end = edge_no;
    admit_now = admit_next;
  endtask

  // a four-state simulator sees the initial value of clk as a falling edge at time 0, which is not a cycle. Each
  // test of a list starts again from its own time 0.
  always @(negedge clk) begin
    if ($realtime > time_zero) begin
      edge_no++;
      drive_inputs();
      monitor_edge();
      if (watchdog_edges > 0 && edge_no > watchdog_edges) fail("watchdog: the run did not finish in time");
    end
  end

  // waiting, directed flits and draining

  // the runs act at rising edges, so that the drivers and the monitor at the falling edges never race with them
  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_directed();
    while (directed.items.size() > 0) @(posedge clk);
  endtask

  function automatic void send_pair(flit_t cw, bit cw_valid, flit_t ccw, bit ccw_valid);
    directed.push(cw, cw_valid, ccw, ccw_valid);
  endfunction

  function automatic void send_idle(int count);
    directed.idle(count);
  endfunction

  function automatic void send_one(int r, flit_t f);
    directed.one(r, f);
  endfunction

  function automatic bit block_empty();
    return in_dut_total == 0 && scripted[0].size() == 0 && scripted[1].size() == 0 && scripted_inject.size() == 0 && rsp_fifo[0].size() == 0 && rsp_fifo[1].size() == 0 && injections_waiting() == 0 &&
           inject_source.size() == 0 && returns_pending == 0 && directed.items.size() == 0;
  endfunction

  // stop the traffic, take everything and release every tracker
  task automatic drain(int limit);
    int waited;
    generator_on = 1'b0;
    req_ready_permille = 1000;
    rsp_ready_permille = 1000;
    release_mode = RELEASE_DELAY;
    release_delay_low = 1;
    release_delay_high = 1;
    release_due.delete();
    for (int i = 0; i < held; i++) release_due.push_back(edge_no + 1);
    waited = 0;
    while (!(block_empty() && held == 0)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        status_t state;
        state = model.status();
        fail($sformatf("drain: block not empty after %0d cycles (requests %0d, beats %0d and %0d, injections %0d and %0d, returning %0d, trackers held %0d; model used %0d, buffer %0d, retry %0d and %0d, park %0b%0b)",
                       limit, in_dut_total, rsp_fifo[0].size(), rsp_fifo[1].size(), inject_source.size(),
                       injections_waiting(), returns_pending, held, state.used,
                       state.as_valid, state.retry_level[0], state.retry_level[1], state.park_full[0],
                       state.park_full[1]));
      end
    end
    wait_edges(8);
  endtask

  // AXI4-Lite master on aclk

  // inputs change at the clk falling edge just after an aclk rising edge, and outputs are sampled there. The
  // monitor looks at the port at the other falling edge, where neither side changes.
  task automatic aclk_point();
    @(negedge clk);
    while (aclk !== 1'b1) @(negedge clk);
  endtask

  // one engine runs every access, so that the access code exists once
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int aw_delay;
    int w_delay;
    int response_delay;
  } axi_access_t;
  axi_access_t axi_access;
  bit axi_pending = 1'b0;
  logic [31:0] axi_result;
  logic [1:0] axi_response;

  task automatic axi_engine_write();
    bit aw_done;
    bit w_done;
    bit b_seen;
    int cycles;
    logic [1:0] b_first;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_seen = 1'b0;
    cycles = 0;
    b_first = '0;
    forever begin
      aclk_point();
      s_axi_awvalid = !aw_done && cycles >= axi_access.aw_delay;
      s_axi_awaddr = axi_access.address;
      s_axi_wvalid = !w_done && cycles >= axi_access.w_delay;
      s_axi_wdata = axi_access.data;
      s_axi_wstrb = axi_access.strobe;
      s_axi_bready = aw_done && w_done && cycles >= axi_access.response_delay;
      if (!(aw_done && w_done) && s_axi_bvalid !== 1'b0) fail("AXI: bvalid before address and data were taken");
      if (b_seen && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_first))
        fail("AXI: bvalid dropped or bresp changed before bready");
      if (s_axi_bvalid === 1'b1 && !b_seen) begin
        b_seen = 1'b1;
        b_first = s_axi_bresp;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        axi_response = s_axi_bresp;
        aclk_point();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        return;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) w_done = 1'b1;
      cycles++;
      if (cycles > 64 + axi_access.aw_delay + axi_access.w_delay + axi_access.response_delay)
        fail($sformatf("AXI: write to %03h did not complete", axi_access.address));
    end
  endtask

  task automatic axi_engine_read();
    bit ar_done;
    bit r_seen;
    int cycles;
    logic [33:0] r_first;
    ar_done = 1'b0;
    r_seen = 1'b0;
    cycles = 0;
    r_first = '0;
    forever begin
      aclk_point();
      s_axi_arvalid = !ar_done;
      s_axi_araddr = axi_access.address;
      s_axi_rready = ar_done && cycles >= axi_access.response_delay;
      if (!ar_done && s_axi_rvalid !== 1'b0) fail("AXI: rvalid before the read address was taken");
      if (r_seen && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_first))
        fail("AXI: rvalid dropped or read data changed before rready");
      if (s_axi_rvalid === 1'b1 && !r_seen) begin
        r_seen = 1'b1;
        r_first = {s_axi_rresp, s_axi_rdata};
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        axi_result = s_axi_rdata;
        axi_response = s_axi_rresp;
        aclk_point();
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) ar_done = 1'b1;
      cycles++;
      if (cycles > 64 + axi_access.response_delay) fail($sformatf("AXI: read of %03h did not complete", axi_access.address));
    end
  endtask

  initial begin
    forever begin
      wait (axi_pending);
      if (axi_access.write) axi_engine_write();
      else axi_engine_read();
      axi_pending = 1'b0;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp, input int aw_delay = 0, input int w_delay = 0,
                           input int b_delay = 0);
    axi_access.write = 1'b1;
    axi_access.address = address;
    axi_access.data = data;
    axi_access.strobe = strobe;
    axi_access.aw_delay = aw_delay;
    axi_access.w_delay = w_delay;
    axi_access.response_delay = b_delay;
    axi_pending = 1'b1;
    wait (!axi_pending);
    @(posedge clk);
    resp = axi_response;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                          input int r_delay = 0);
    axi_access.write = 1'b0;
    axi_access.address = address;
    axi_access.data = '0;
    axi_access.strobe = '0;
    axi_access.aw_delay = 0;
    axi_access.w_delay = 0;
    axi_access.response_delay = r_delay;
    axi_pending = 1'b1;
    wait (!axi_pending);
    @(posedge clk);
    data = axi_result;
    resp = axi_response;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (resp !== RESP_OKAY) fail($sformatf("read of register %03h returned response %0d", address, resp));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] resp;
    axi_write(address, data, strobe, resp);
    if (resp !== RESP_OKAY) fail($sformatf("write of register %03h returned response %0d", address, resp));
  endtask

  task automatic set_admit(int trk, int reserve);
    write_register(REG_ADMIT, {20'd0, 4'(reserve), 2'd0, 6'(trk)});
    admission.trk_slots = trk;
    admission.reserve = reserve;
    wait_edges(CONFIG_SETTLE);
  endtask

  function automatic logic [31:0] admit_value();
    return {20'd0, 4'(cfg_reserve), 2'd0, 6'(cfg_trk)};
  endfunction

  // every register against the model with the block empty, a park count below 0 being only bounded
  task automatic check_quiet_registers(string what, int parks_cw = -1, int parks_ccw = -1);
    logic [11:0] address [12];
    logic [31:0] expected [12];
    logic [31:0] value;
    address = '{REG_STATUS, REG_ERROR, REG_RETRY_LEVEL, REG_RSP_LEVEL, REG_DROP_CW, REG_DROP_CCW, REG_DEFLECT_CW,
                REG_DEFLECT_CCW, REG_GRANTS, REG_RSP_BEATS, REG_ADMIT, REG_ID};
    expected = '{32'd0, 32'd0, 32'd0, 32'd0, drop_count[0], drop_count[1], deflect_count[0], deflect_count[1],
                 grant_count, rsp_beats_total, 32'd0, 32'd0};
    expected[0] = status_value(0, cfg_trk, 0, 1'b0, 1'b0, 1'b0);
    expected[10] = admit_value();
    expected[11] = id_value(tile_id);
    for (int i = 0; i < 12; i++) read_expect(address[i], expected[i], what);
    for (int r = 0; r < 2; r++) begin
      int parks;
      parks = r == 0 ? parks_cw : parks_ccw;
      read_register(r == 0 ? REG_PARK_CW : REG_PARK_CCW, value);
      if (parks >= 0 ? value != parks : value > park_possible[r])
        fail($sformatf("%s: park counter of ring %0d reads %0d, expected %0d or at most %0d", what, r, value, parks,
                       park_possible[r]));
    end
  endtask

  // helpers of the runs

  task automatic reset_both();
    if (edge_no > 0) begin
      @(posedge clk);
      #(period_ns * 0.2);
    end
    rst_n = 1'b0;
    aresetn = 1'b0;
    wait_edges(6);
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    aresetn = 1'b1;
    wait_edges(8);
  endtask

  task automatic quiet_traffic();
    generator_on = 1'b0;
    density[0] = 0;
    density[1] = 0;
    inject_permille = 0;
  endtask

  task automatic mixed_traffic(int load, int requests_weight, int responses_weight, int others_weight,
                               int reserved_weight);
    density[0] = load;
    density[1] = load;
    weight_request = requests_weight;
    weight_response = responses_weight;
    weight_other = others_weight;
    weight_reserved = reserved_weight;
    generator_on = 1'b1;
  endtask

  task automatic inject(logic [5:0] dest, bit request = 1'b0);
    inject_source.push_back(injection_flit(dest, request));
  endtask

  // requests that the slice keeps, so that F is known
  task automatic take_trackers(int count);
    int start;
    start = held;
    for (int i = 0; i < count; i++) begin
      send_one(i % 2, request_flit(stamp_now(), 1'b0));
      send_idle(6);
    end
    wait_directed();
    wait_edges(12);
    if (held != start + count) fail($sformatf("%0d trackers taken, expected %0d", held - start, count));
  endtask

  // one directed cycle, also fed to the admission model
  fate_t fates [logic [31:0]];

  task automatic send_modelled(bit cw_valid, flit_t cw, bit ccw_valid, flit_t ccw);
    bit valid [2];
    entry_t arrival [2];
    fate_t fate [2];
    entry_t granted [$];
    flit_t f [2];
    valid[0] = cw_valid;
    valid[1] = ccw_valid;
    f[0] = cw;
    f[1] = ccw;
    for (int r = 0; r < 2; r++) begin
      arrival[r].stamp = stamp_of(f[r]);
      arrival[r].tag = tag_of(f[r]);
      arrival[r].deflected = f[r][14];
      arrival[r].ring = r;
      arrival[r].order = 0;
    end
    admission.step(valid, arrival, fate, granted);
    if (granted.size() != 0) fail("admission model granted a pending request while loading");
    for (int r = 0; r < 2; r++) if (valid[r]) fates[tag_of(f[r])] = fate[r];
    send_pair(cw, cw_valid, ccw, ccw_valid);
    send_idle(2);
  endtask

  task automatic check_fates(string what);
    foreach (fates[tag]) begin
      if (!requests.exists(tag)) fail($sformatf("%s: request %0h never arrived", what, tag));
      if (fates[tag] == FATE_DEFLECT ? requests[tag].deflections == 0 : requests[tag].deflections != 0)
        fail($sformatf("%s: request %0h deflected %0d times, the model says %s", what, tag,
                       requests[tag].deflections, fates[tag].name()));
      if (fates[tag] == FATE_GRANT && requests[tag].state != REQ_DELIVERED)
        fail($sformatf("%s: request %0h should have been granted on arrival", what, tag));
      if ((fates[tag] == FATE_STARVE || fates[tag] == FATE_RETRY) && requests[tag].state != REQ_IN_DUT)
        fail($sformatf("%s: request %0h should wait in the block (state %s)", what, tag, requests[tag].state.name()));
    end
  endtask

  // expected order of the pending requests when slots free one at a time
  task automatic model_grant_order(output logic [31:0] order [$]);
    entry_t next;
    order.delete();
    forever begin
      admission.used = admission.trk_slots - 1;
      if (!admission.next_grant(next)) break;
      order.push_back(next.tag);
    end
  endtask

  // one release every spacing cycles, each of which must grant the oldest eligible request
  task automatic release_in_order(string what, logic [31:0] order [$], int spacing);
    int first;
    int waited;
    first = delivered_order.size();
    release_mode = RELEASE_HOLD;
    foreach (order[i]) begin
      force_release = 1'b1;
      wait_edges(spacing);
    end
    waited = 0;
    while (delivered_order.size() < first + order.size()) begin
      @(posedge clk);
      waited++;
      if (waited > 100)
        fail($sformatf("%s: %0d of %0d pending requests granted", what, delivered_order.size() - first,
                       order.size()));
    end
    wait_edges(20);
    if (delivered_order.size() != first + order.size())
      fail($sformatf("%s: more requests granted than slots were released", what));
    foreach (order[i]) begin
      if (delivered_order[first + i] != order[i])
        fail($sformatf("%s: grant %0d went to request %0h (stamp %04h), the oldest eligible is %0h (stamp %04h)", what,
                       i, delivered_order[first + i], stamp_of(requests[delivered_order[first + i]].flit), order[i],
                       stamp_of(requests[order[i]].flit)));
    end
  endtask

  task automatic expect_response_order(string what, logic [31:0] order [$]);
    int first;
    int waited;
    first = rsp_order.size();
    waited = 0;
    while (rsp_order.size() < first + order.size()) begin
      @(posedge clk);
      waited++;
      if (waited > 400) fail($sformatf("%s: response beats not delivered", what));
    end
    foreach (order[i]) begin
      if (rsp_order[first + i] != order[i])
        fail($sformatf("%s: response beat %0d is %0h, expected %0h", what, i, rsp_order[first + i], order[i]));
    end
  endtask

  task automatic finish_run();
    if (tile_id == 6'd0) begin
      for (int r = 0; r < 2; r++)
        if (marks_created[r] != 1)
          fail($sformatf("ring %0d: %0d marked slots made since the reset, expected exactly one", r, marks_created[r]));
    end
    if (!failed) $display("test %s passed at edge %0d", test_name, edge_no);
  endtask

  // runs

  task automatic run_smoke();
    logic [15:0] stamp;
    watchdog_edges = 6000;
    reset_both();
    read_expect(REG_ID, id_value(tile_id), "smoke, after reset");
    read_expect(REG_ADMIT, ADMIT_RESET, "smoke, after reset");
    read_expect(REG_STATUS, status_value(0, 16, 0, 1'b0, 1'b0, 1'b0), "smoke, after reset");
    release_delay_low = 6;
    release_delay_high = 12;

    // flits for other tiles on both rings
    repeat (24) begin
      first_flit = passing_flit();
      second_flit = passing_flit();
      send_pair(first_flit, 1'b1, second_flit, 1'b1);
    end
    send_idle(4);

    // requests into an empty block, one ring at a time and both together
    send_one(0, request_flit(stamp_now(), 1'b0));
    send_idle(8);
    send_one(1, request_flit(stamp_now(), 1'b0));
    send_idle(8);
    begin
      first_flit = request_flit(stamp_now() - 16'd5, 1'b0);
      second_flit = request_flit(stamp_now(), 1'b0);
      send_pair(first_flit, 1'b1, second_flit, 1'b1);
    end
    send_idle(8);
    begin
      first_flit = request_flit(stamp_now(), 1'b0);
      second_flit = request_flit(stamp_now() - 16'd5, 1'b0);
      send_pair(first_flit, 1'b1, second_flit, 1'b1);
    end
    send_idle(8);
    stamp = stamp_now();
    begin
      first_flit = request_flit(stamp, 1'b0);
      second_flit = request_flit(stamp, 1'b0);
      send_pair(first_flit, 1'b1, second_flit, 1'b1);
    end
    send_idle(8);
    wait_directed();
    wait_edges(30);
    if (idle_checks < 5) fail($sformatf("smoke: %0d requests into an empty block checked, expected 5", idle_checks));

    // one line on each ring and reserved-class flits on both
    stamp = stamp_now();
    for (int b = 0; b < 4; b++) send_one(0, response_flit(stamp, 12'h011, b));
    for (int b = 0; b < 4; b++) send_one(1, response_flit(stamp + 16'd1, 12'h022, b));
    begin
      first_flit = reserved_flit(tile_id);
      second_flit = reserved_flit(tile_id);
      send_pair(first_flit, 1'b1, second_flit, 1'b1);
    end
    begin
      first_flit = reserved_flit(other_tile());
      second_flit = reserved_flit(other_tile());
      send_pair(first_flit, 1'b1, second_flit, 1'b1);
    end
    wait_directed();
    wait_edges(40);
    if (rsp_beats_total != 8) fail($sformatf("smoke: %0d response beats delivered, expected 8", rsp_beats_total));

    // the slice injects on both rings, the 32-hop tie going clockwise
    inject(tile_id + 6'd1);
    inject(tile_id - 6'd1);
    inject(tile_id + 6'd32);
    inject(tile_id + 6'd33);
    wait_edges(40);
    if (inject_sent[0] != 2 || inject_sent[1] != 2)
      fail($sformatf("smoke: %0d and %0d injected flits left, expected 2 on each ring", inject_sent[0],
                     inject_sent[1]));

    drain(2000);
    check_quiet_registers("smoke", 0, 0);
    set_admit(12, 3);
    read_expect(REG_ADMIT, admit_value(), "smoke");
    set_admit(16, 2);
    finish_run();
  endtask

  task automatic run_workload();
    int start;
    int both;
    int clockwise;
    watchdog_edges = 20000;
    reset_both();
    release_delay_low = 8;
    release_delay_high = 24;
    age_spread = 200;
    inject_permille = 150;
    inject_burst = 2;
    inject_request_share = 200;
    mixed_traffic(1000, 6, 80, 10, 4);

    // both rings, measured once the response buffers are full
    wait_edges(400);
    start = rsp_beats_total;
    wait_edges(4000);
    both = (rsp_beats_total - start) * 1000 / 4000;
    $display("FIGURE rsp_beats_per_kcycle %0d", both);
    drain(4000);

    // the clockwise ring alone, measured while its buffer streams from the macros
    inject_permille = 0;
    mixed_traffic(0, 0, 100, 0, 0);
    density[0] = 1000;
    rsp_ready_permille = 0;
    wait_edges(120);
    rsp_ready_permille = 1000;
    wait_edges(50);
    start = rsp_beats_total;
    wait_edges(2000);
    clockwise = (rsp_beats_total - start) * 1000 / 2000;
    $display("FIGURE rsp_beats_per_kcycle_cw %0d", clockwise);
    drain(2000);

    check_quiet_registers("workload");
    if (both < 1000) fail($sformatf("workload: %0d beats per 1000 cycles from both rings, required 1000", both));
    if (clockwise < 1000)
      fail($sformatf("workload: %0d beats per 1000 cycles from the clockwise ring alone, required 1000", clockwise));
    finish_run();
  endtask

  task automatic run_oldest();
    logic [31:0] order [$];
    logic [31:0] status;
    logic [15:0] base;
    flit_t none;
    none = '0;
    watchdog_edges = 30000;
    reset_both();
    release_mode = RELEASE_HOLD;
    set_admit(4, 2);
    take_trackers(4);

    // DR-1, anti-starvation entries and retry heads with mixed stamps, across the stamp wrap
    fates.delete();
    admission.clear();
    admission.used = 4;
    base = 16'hFF80;
    send_modelled(1'b1, request_flit(base + 16'd100, 1'b0), 1'b0, none);
    send_modelled(1'b1, request_flit(base + 16'd300, 1'b0), 1'b0, none);
    send_modelled(1'b0, none, 1'b1, request_flit(base + 16'd200, 1'b0));
    send_modelled(1'b1, request_flit(base + 16'd50, 1'b0), 1'b0, none);
    send_modelled(1'b1, request_flit(base + 16'd120, 1'b0), 1'b0, none);
    send_modelled(1'b0, none, 1'b1, request_flit(base + 16'd400, 1'b1));
    begin
      first_flit = request_flit(base + 16'd250, 1'b0);
      second_flit = request_flit(base + 16'd30, 1'b0);
      send_modelled(1'b1, first_flit, 1'b1, second_flit);
    end
    begin
      first_flit = request_flit(base + 16'd500, 1'b1);
      second_flit = request_flit(base + 16'd450, 1'b1);
      send_modelled(1'b1, first_flit, 1'b1, second_flit);
    end
    send_modelled(1'b0, none, 1'b1, request_flit(base + 16'd210, 1'b0));
    wait_directed();
    wait_edges(20);
    check_fates("oldest, loading");
    read_expect(REG_STATUS, status_value(4, 0, admission.starve.size(), 1'b0, 1'b0, 1'b0), "oldest, loaded");
    read_expect(REG_RETRY_LEVEL, {8'd0, 8'(admission.retry[1].size()), 8'd0, 8'(admission.retry[0].size())},
                "oldest, loaded");
    model_grant_order(order);
    release_in_order("oldest, mixed stamps", order, 4);

    // DR-12, equal stamps in the buffer and both retry heads
    fates.delete();
    admission.clear();
    admission.used = 4;
    base = 16'h1234;
    send_modelled(1'b1, request_flit(base, 1'b0), 1'b0, none);
    send_modelled(1'b1, request_flit(base, 1'b0), 1'b0, none);
    send_modelled(1'b0, none, 1'b1, request_flit(base, 1'b0));
    send_modelled(1'b0, none, 1'b1, request_flit(base, 1'b1));
    wait_directed();
    wait_edges(20);
    check_fates("oldest, equal stamps");
    model_grant_order(order);
    release_in_order("oldest, equal stamps", order, 4);

    // DR-2, two arrivals in one cycle with one free slot, then a release
    fates.delete();
    admission.clear();
    admission.used = 4;
    set_admit(5, 2);
    base = 16'h2000;
    begin
      first_flit = request_flit(base + 16'd20, 1'b0);
      second_flit = request_flit(base + 16'd10, 1'b0);
      send_modelled(1'b1, first_flit, 1'b1, second_flit);
    end
    wait_directed();
    wait_edges(20);
    check_fates("oldest, two arrivals and one slot");
    model_grant_order(order);
    release_in_order("oldest, two arrivals and one slot", order, 4);

    // equal stamps arriving on both rings with one free slot, clockwise first
    fates.delete();
    admission.clear();
    admission.used = 5;
    set_admit(6, 2);
    base = 16'h3000;
    begin
      first_flit = request_flit(base, 1'b0);
      second_flit = request_flit(base, 1'b0);
      send_modelled(1'b1, first_flit, 1'b1, second_flit);
    end
    wait_directed();
    wait_edges(20);
    check_fates("oldest, equal arrivals and one slot");
    model_grant_order(order);
    release_in_order("oldest, equal arrivals and one slot", order, 4);

    // DR-12 for responses, equal stamps going by beat index and then clockwise first
    rsp_ready_permille = 0;
    base = 16'h4000;
    order.delete();
    for (int b = 0; b < 4; b++) begin
      flit_t cw;
      flit_t ccw;
      cw = response_flit(base, 12'h0A1, b);
      ccw = response_flit(base, 12'h0B2, b);
      order.push_back(tag_of(cw));
      order.push_back(tag_of(ccw));
      send_pair(cw, 1'b1, ccw, 1'b1);
    end
    wait_directed();
    wait_edges(20);
    rsp_ready_permille = 1000;
    expect_response_order("oldest, equal response stamps", order);

    rsp_ready_permille = 0;
    order.delete();
    begin
      logic [31:0] later [$];
      for (int b = 0; b < 4; b++) begin
        flit_t cw;
        flit_t ccw;
        cw = response_flit(base + 16'd10, 12'h0A3, b);
        ccw = response_flit(base + 16'd5, 12'h0B4, b);
        later.push_back(tag_of(cw));
        order.push_back(tag_of(ccw));
        send_pair(cw, 1'b1, ccw, 1'b1);
      end
      order = {order, later};
    end
    wait_directed();
    wait_edges(20);
    rsp_ready_permille = 1000;
    expect_response_order("oldest, older counterclockwise line", order);

    rsp_ready_permille = 0;
    order.delete();
    begin
      flit_t cw [2];
      flit_t ccw [2];
      for (int b = 0; b < 2; b++) begin
        cw[b] = response_flit(base + 16'd20, 12'h0A5, b + 2);
        ccw[b] = response_flit(base + 16'd20, 12'h0B6, b);
        send_pair(cw[b], 1'b1, ccw[b], 1'b1);
      end
      order = {tag_of(ccw[0]), tag_of(ccw[1]), tag_of(cw[0]), tag_of(cw[1])};
    end
    wait_directed();
    wait_edges(20);
    rsp_ready_permille = 1000;
    expect_response_order("oldest, lower beat index first", order);
    drain(2000);

    // the grant walk with several slots freed in one cycle. TRK_SLOTS is 0 while anti-starvation entries and retry
    // heads are loaded with stamps close to a base stamp, and is then raised while requests arrive on both rings
    // every cycle, so that one decision ranks up to five candidates against several free slots and the reserve
    for (int round = 0; round < WALK_ROUNDS; round++) begin
      int offsets [13];
      int slots;
      int reserve;
      logic [15:0] stamp;
      offsets = '{-20, -17, -6, -4, -1, 0, 0, 1, 2, 4, 6, 16, 17};
      slots = random_range(1, 5);
      reserve = random_range(0, 3);
      stamp = 16'h5A08 + 16'(64 * round + round % 2);
      release_mode = RELEASE_HOLD;
      set_admit(0, reserve);
      repeat (random_range(0, 3))
        send_one(random_range(0, 1), request_flit(stamp + 16'(offsets[random_range(0, 12)]), 1'b1));
      for (int r = 0; r < 2; r++)
        if (chance(700)) send_one(r, request_flit(stamp + 16'(offsets[random_range(0, 12)]), 1'b0));
      wait_directed();
      wait_edges(6);
      read_register(REG_STATUS, status);
      read_register(REG_RETRY_LEVEL, status);
      for (int i = 0; i < 16; i++) begin
        first_flit = request_flit(stamp + 16'(offsets[random_range(0, 12)]), chance(100));
        second_flit = request_flit(stamp + 16'(offsets[random_range(0, 12)]), chance(100));
        send_pair(first_flit, 1'b1, second_flit, 1'b1);
      end
      if (chance(300)) req_ready_permille = 0;
      write_register(REG_ADMIT, {20'd0, 4'(reserve), 2'd0, 6'(slots)});
      wait_directed();
      wait_edges(4);
      req_ready_permille = 1000;
      set_admit(63, reserve);
      drain(2000);
    end

    // adjacent stamps at the request port. For each ordered pair of sources one holds stamp s + 1 and the other
    // stamp s, so that the low bit alone decides between them. A filler word waits in the output register while an
    // old entry and the pair's buffer word are loaded into the buffer and one request into each retry bank, and
    // raising TRK_SLOTS then grants all five sources at once.
    for (int young_source = 0; young_source < 5; young_source++) begin
      for (int old_source = 0; old_source < 5; old_source++) begin
        logic [15:0] head [5];
        if (old_source == young_source) continue;
        base = 16'h6A08 + 16'(32 * (5 * young_source + old_source));
        foreach (head[q]) head[q] = base + 16'd6;
        head[young_source] = base + 16'd1;
        head[old_source] = base;
        release_mode = RELEASE_HOLD;
        req_ready_permille = 0;
        set_admit(1, 0);
        send_one(0, request_flit(base - 16'd100, 1'b0));
        send_idle(4);
        send_one(0, request_flit(base - 16'd64, 1'b1));
        send_one(0, request_flit(head[SOURCE_RETRY], 1'b0));
        send_one(1, request_flit(head[SOURCE_RETRY + 1], 1'b0));
        send_one(1, request_flit(head[SOURCE_AS], 1'b1));
        wait_directed();
        wait_edges(6);
        for (int i = 0; i < 12; i++) begin
          first_flit = request_flit(head[SOURCE_ARRIVAL], 1'b0);
          second_flit = request_flit(head[SOURCE_ARRIVAL + 1], 1'b0);
          send_pair(first_flit, 1'b1, second_flit, 1'b1);
        end
        write_register(REG_ADMIT, {20'd0, 4'd0, 2'd0, 6'd8});
        wait_directed();
        wait_edges(4);
        req_ready_permille = 1000;
        set_admit(63, 0);
        drain(2000);
      end
    end

    // stamps that differ only in the low four bits, the counterclockwise one older, for the one slot left
    for (int low = 0; low < 2; low++) begin
      logic [15:0] high;
      high = stamp_now() & 16'hFFF0;
      first_flit = request_flit(high | (low ? 16'h000F : 16'h0009), 1'b0);
      second_flit = request_flit(high | (low ? 16'h000E : 16'h0003), 1'b0);
      release_mode = RELEASE_HOLD;
      set_admit(1, 0);
      send_pair(first_flit, 1'b1, second_flit, 1'b1);
      wait_directed();
      wait_edges(12);
      if (!requests.exists(tag_of(second_flit)) || requests[tag_of(second_flit)].state != REQ_DELIVERED ||
          requests[tag_of(first_flit)].state == REQ_DELIVERED)
        fail($sformatf("oldest, low stamp bits: the one slot did not go to the ccw arrival (stamp %04h) %s",
                       stamp_of(second_flit), $sformatf("over the cw arrival (stamp %04h)", stamp_of(first_flit))));
      set_admit(63, 0);
      drain(2000);
    end

    // ccw next request against a cw arrival refused in the cycle that grants the ccw head
    // the stamps differ only in the low four bits. a release pair is swept across the arrival, so that at one offset
    // the head and the arrival meet the first slot and the two new heads meet the second in the cycle after.
    for (int offset = 0; offset < 3; offset++) begin
      flit_t entry;
      flit_t head;
      flit_t next;
      flit_t arrival;
      logic [15:0] low;
      release_mode = RELEASE_HOLD;
      set_admit(2, 0);
      take_trackers(2);
      low = (stamp_now() + 16'd64) & 16'hFFF0;
      entry = request_flit(low - 16'd40, 1'b0);
      head = request_flit(low - 16'd20, 1'b0);
      next = request_flit(low | 16'h0003, 1'b0);
      arrival = request_flit(low | 16'h0009, 1'b0);

      // buffer entry, then head and next in the ccw retry bank
      send_one(1, entry);
      send_idle(2);
      send_one(1, head);
      send_idle(2);
      send_one(1, next);
      wait_directed();
      wait_edges(8);
      plan_releases(1);
      wait_edges(12);
      if (requests[tag_of(entry)].state != REQ_DELIVERED)
        fail($sformatf("oldest, ccw next request at offset %0d: the buffer entry was not granted", offset));

      // two releases around the arrival
      guard_first = '{tag_of(next)};
      guard_later = '{tag_of(arrival)};
      guard_reason = $sformatf("oldest, ccw next request at offset %0d: the cw arrival (stamp %04h) went to %s",
                               offset, stamp_of(arrival),
                               $sformatf("the slice ahead of the older ccw request (stamp %04h)", stamp_of(next)));
      plan_releases(2);
      send_idle(offset);
      send_one(0, arrival);
      wait_directed();
      wait_edges(16);
      if (requests[tag_of(head)].state != REQ_DELIVERED || requests[tag_of(next)].state != REQ_DELIVERED ||
          requests[tag_of(arrival)].state == REQ_DELIVERED)
        fail($sformatf("oldest, ccw next request at offset %0d: the two slots did not go to the ccw head and %s",
                       offset, $sformatf("the ccw next request (stamp %04h) ahead of the cw arrival (stamp %04h)",
                                         stamp_of(next), stamp_of(arrival))));
      guard_first.delete();
      guard_later.delete();
      set_admit(63, 0);
      drain(2000);
    end

    // a buffer entry granted third, after two older arrivals, when TRK_SLOTS raises F from 0 to 3
    // the pair is swept across the first cycles of the new value, from offset 2 on, where it no longer meets F = 0.
    // a younger entry than the arrivals must still take the third slot ahead of the later, older arrival.
    for (int offset = 2; offset < 16; offset++) begin
      flit_t entry;
      flit_t late;
      logic [15:0] young;
      release_mode = RELEASE_HOLD;
      set_admit(2, 0);
      take_trackers(2);
      young = stamp_now() + 16'd64;
      entry = request_flit(young, 1'b1);
      send_one(0, entry);
      wait_directed();
      wait_edges(8);
      first_flit = request_flit(young - 16'd20, 1'b0);
      second_flit = request_flit(young - 16'd19, 1'b0);
      late = request_flit(young - 16'd10, 1'b0);
      send_idle(offset);
      send_pair(first_flit, 1'b1, second_flit, 1'b1);
      send_one(0, late);
      write_register(REG_ADMIT, {20'd0, 4'd0, 2'd0, 6'd5});
      wait_directed();
      wait_edges(16);
      if (requests[tag_of(entry)].state != REQ_DELIVERED || requests[tag_of(late)].state == REQ_DELIVERED)
        fail($sformatf("oldest, third grant at offset %0d: the buffer entry (stamp %04h) lost the third slot %s",
                       offset, stamp_of(entry), $sformatf("to a later arrival (stamp %04h)", stamp_of(late))));
      set_admit(63, 0);
      drain(2000);
    end

    set_admit(16, 2);
    check_quiet_registers("oldest", 0, 0);
    finish_run();
  endtask

  // stamps that differ only in bits 3:0, a cw candidate against a ccw one in both orders
  task automatic run_age_low_bits();
    logic [31:0] order [$];
    logic [31:0] expected [$];
    logic [15:0] high;
    flit_t none;
    flit_t cw;
    flit_t ccw;
    flit_t entry;
    flit_t older_flit;
    flit_t younger_flit;
    string what;
    none = '0;
    watchdog_edges = 20000;
    reset_both();

    // one free slot, which goes to the older arrival
    for (int older_ring = 0; older_ring < 2; older_ring++) begin
      what = $sformatf("age_low_bits, arrivals with the %s one older", older_ring == 0 ? "cw" : "ccw");
      high = stamp_now() & 16'hFFF0;
      cw = request_flit(high | (older_ring == 0 ? 16'h0007 : 16'h0008), 1'b0);
      ccw = request_flit(high | (older_ring == 0 ? 16'h0008 : 16'h0007), 1'b0);
      older_flit = older_ring == 0 ? cw : ccw;
      younger_flit = older_ring == 0 ? ccw : cw;
      release_mode = RELEASE_HOLD;
      set_admit(1, 0);
      fates.delete();
      admission.clear();
      admission.used = 0;
      send_modelled(1'b1, cw, 1'b1, ccw);
      wait_directed();
      wait_edges(12);
      if (requests[tag_of(older_flit)].state != REQ_DELIVERED || requests[tag_of(younger_flit)].state == REQ_DELIVERED)
        fail($sformatf("%s: the one slot did not go to the older arrival (stamp %04h) %s", what, stamp_of(older_flit),
                       $sformatf("over the younger (stamp %04h)", stamp_of(younger_flit))));
      check_fates(what);
      set_admit(63, 0);
      drain(2000);
    end

    // an older buffer entry and one head in each retry bank, granted one slot at a time
    for (int older_ring = 0; older_ring < 2; older_ring++) begin
      what = $sformatf("age_low_bits, retry heads with the %s one older", older_ring == 0 ? "cw" : "ccw");
      high = (stamp_now() + 16'h0040) & 16'hFFF0;
      entry = request_flit(high - 16'd40, 1'b0);
      cw = request_flit(high | (older_ring == 0 ? 16'h0002 : 16'h000D), 1'b0);
      ccw = request_flit(high | (older_ring == 0 ? 16'h000D : 16'h0002), 1'b0);
      older_flit = older_ring == 0 ? cw : ccw;
      younger_flit = older_ring == 0 ? ccw : cw;
      release_mode = RELEASE_HOLD;
      set_admit(2, 2);
      take_trackers(2);
      fates.delete();
      admission.clear();
      admission.used = 2;
      send_modelled(1'b1, entry, 1'b0, none);
      send_modelled(1'b1, cw, 1'b0, none);
      send_modelled(1'b0, none, 1'b1, ccw);
      wait_directed();
      wait_edges(20);
      check_fates(what);
      read_expect(REG_STATUS, status_value(2, 0, 1, 1'b0, 1'b0, 1'b0), what);
      read_expect(REG_RETRY_LEVEL, {8'd0, 8'd1, 8'd0, 8'd1}, what);
      expected = '{tag_of(entry), tag_of(older_flit), tag_of(younger_flit)};
      model_grant_order(order);
      if (order != expected) fail($sformatf("%s: the reference model's grant order differs from oldest first", what));
      release_in_order(what, expected, 4);
      set_admit(63, 2);
      drain(2000);
    end

    // no free slot and two deflected arrivals, the older taking the buffer's one write and the younger its retry bank
    for (int older_ring = 0; older_ring < 2; older_ring++) begin
      what = $sformatf("age_low_bits, buffer write with the %s arrival older", older_ring == 0 ? "cw" : "ccw");
      high = stamp_now() & 16'hFFF0;
      cw = request_flit(high | (older_ring == 0 ? 16'h0000 : 16'h000F), 1'b1);
      ccw = request_flit(high | (older_ring == 0 ? 16'h000F : 16'h0000), 1'b1);
      older_flit = older_ring == 0 ? cw : ccw;
      younger_flit = older_ring == 0 ? ccw : cw;
      release_mode = RELEASE_HOLD;
      // two trackers, because the bench counts a release only while the slice holds a tracker
      set_admit(2, 0);
      take_trackers(2);
      fates.delete();
      admission.clear();
      admission.used = 2;
      send_modelled(1'b1, cw, 1'b1, ccw);
      wait_directed();
      wait_edges(20);
      read_expect(REG_STATUS, status_value(2, 0, 1, 1'b0, 1'b0, 1'b0), what);
      read_expect(REG_RETRY_LEVEL, older_ring == 0 ? 32'h0001_0000 : 32'h0000_0001, what);
      check_fates(what);
      release_in_order(what, '{tag_of(older_flit), tag_of(younger_flit)}, 4);
      set_admit(63, 0);
      drain(2000);
    end

    // a buffer grant and a new entry in the cycle after the third entry was written, so the new entry is ranked
    // against the entry still in the write register. The release is swept across the two arrivals.
    for (int offset = 0; offset < 6; offset++) begin
      flit_t first_entry;
      flit_t second_entry;
      flit_t third_entry;
      flit_t new_entry;
      what = $sformatf("age_low_bits, new buffer entry at offset %0d", offset);
      high = (stamp_now() + 16'h0040) & 16'hFFF0;
      first_entry = request_flit(high - 16'd40, 1'b1);
      second_entry = request_flit(high - 16'd20, 1'b1);
      third_entry = request_flit(high | 16'h0003, 1'b1);
      new_entry = request_flit(high | 16'h000C, 1'b1);
      release_mode = RELEASE_HOLD;
      set_admit(2, 0);
      take_trackers(2);
      send_one(0, first_entry);
      send_idle(2);
      send_one(1, second_entry);
      wait_directed();
      wait_edges(8);
      plan_releases(1);
      send_idle(offset);
      send_one(0, third_entry);
      send_one(0, new_entry);
      wait_directed();
      wait_edges(16);
      if (requests[tag_of(first_entry)].state != REQ_DELIVERED)
        fail($sformatf("%s: the oldest buffer entry was not granted", what));
      read_expect(REG_STATUS, status_value(2, 0, 3, 1'b0, 1'b0, 1'b0), what);
      release_in_order(what, '{tag_of(second_entry), tag_of(third_entry), tag_of(new_entry)}, 4);
      set_admit(63, 0);
      drain(2000);
    end

    // the same with a parked request as the new entry. The buffer's last free entry goes to the third entry on the
    // ccw ring while a younger cw request that finds its retry bank full is parked, and the grant then frees an entry
    for (int offset = 0; offset < 8; offset++) begin
      flit_t first_entry;
      flit_t second_entry;
      flit_t third_entry;
      flit_t parked;
      what = $sformatf("age_low_bits, parked request at offset %0d", offset);
      reset_both();
      high = (stamp_now() + 16'h0400) & 16'hFFF0;
      first_entry = request_flit(high - 16'd40, 1'b1);
      second_entry = request_flit(high - 16'd20, 1'b1);
      third_entry = request_flit(high | 16'h0003, 1'b1);
      parked = request_flit(high | 16'h000C, 1'b0);
      release_mode = RELEASE_HOLD;
      set_admit(2, 0);
      take_trackers(2);
      send_one(1, first_entry);
      send_one(1, second_entry);
      for (int i = 0; i < AS_ENTRIES - 3; i++) send_one(1, request_flit(high + 16'd100, 1'b1));
      for (int i = 0; i < RETRY_DEPTH; i++) send_one(0, request_flit(high + 16'd200, 1'b0));
      wait_directed();
      wait_edges(8);
      read_expect(REG_STATUS, status_value(2, 0, AS_ENTRIES - 1, 1'b0, 1'b0, 1'b0), what);
      read_expect(REG_RETRY_LEVEL, RETRY_DEPTH, what);
      for (int i = 0; i < PARK_WAIT + 12; i++) send_one(0, passing_flit());
      send_pair(parked, 1'b1, third_entry, 1'b1);
      wait_edges(4);
      inject(tile_id + 6'd3, 1'b1);
      while (directed.items.size() > 0) begin
        if (directed.items.size() == offset + 1) plan_releases(1);
        @(posedge clk);
      end
      wait_edges(16);
      if (requests[tag_of(first_entry)].state != REQ_DELIVERED)
        fail($sformatf("%s: the oldest buffer entry was not granted", what));
      release_in_order(what, '{tag_of(second_entry), tag_of(third_entry), tag_of(parked)}, 4);
      set_admit(63, 0);
      drain(9000);
    end

    set_admit(16, 2);
    check_quiet_registers("age_low_bits", 1, 0);
    finish_run();
  endtask

  // the banks and the buffer after loading, from the cycle model
  task automatic expect_loaded(string what, int as_valid, int cw_level, int ccw_level);
    status_t state;
    state = model.status();
    if (state.as_valid != as_valid || state.retry_level[0] != cw_level || state.retry_level[1] != ccw_level)
      fail($sformatf("%s: buffer %0d and banks %0d and %0d after loading, expected %0d, %0d and %0d", what,
                     state.as_valid, state.retry_level[0], state.retry_level[1], as_valid, cw_level, ccw_level));
  endtask

  // the slot after the cw side's change must go to the older ccw head
  task automatic expect_ccw_head_first(string what, flit_t ccw_head, flit_t cw_young);
    if (requests[tag_of(ccw_head)].state != REQ_DELIVERED || requests[tag_of(cw_young)].state == REQ_DELIVERED)
      fail($sformatf("%s: the slot went to the cw request (stamp %04h) %s", what, stamp_of(cw_young),
                     $sformatf("ahead of the older ccw retry head (stamp %04h)", stamp_of(ccw_head))));
  endtask

  // the buffer full of younger deflected requests and the ccw bank full behind an older head
  task automatic fill_behind_ccw_head(string what, logic [15:0] low, flit_t ccw_head);
    release_mode = RELEASE_HOLD;
    set_admit(2, 0);
    take_trackers(2);
    for (int i = 0; i < AS_ENTRIES; i++) send_one(1, request_flit(low + 16'd100, 1'b1));
    send_idle(4);
    send_one(1, ccw_head);
    for (int i = 1; i < RETRY_DEPTH; i++) send_one(1, request_flit(low + 16'd200, 1'b0));
    wait_directed();
    wait_edges(8);
    expect_loaded(what, AS_ENTRIES, 0, RETRY_DEPTH);
  endtask

  // releases at consecutive edges from a given number of edges after a request arrives
  task automatic release_after_arrival(logic [31:0] tag, longint delay, int count);
    fork
      begin
        automatic logic [31:0] watched = tag;
        automatic longint first = delay;
        automatic int releases = count;
        while (!requests.exists(watched)) @(posedge clk);
        for (int i = 0; i < releases; i++) release_plan.push_back(requests[watched].arrive_edge + first + longint'(i));
      end
    join_none
  endtask

  // a ccw retry head stays pending while the cw bank takes a younger head, and the slot of the next cycle goes to
  // the ccw head. The stamps of the two differ only in the low four bits.
  task automatic run_retry_order();
    flit_t entry;
    flit_t ccw_head;
    flit_t cw_young;
    flit_t cw_older [$];
    flit_t parked;
    logic [15:0] low;
    string what;
    watchdog_edges = 20000;
    reset_both();

    // cw head granted and replaced by the next request, or granted twice and replaced by the returning row
    for (int older = 1; older <= 2; older++) begin
      what = "retry_order, cw head replaced by the returning row";
      if (older == 1) what = "retry_order, cw head replaced by the next request";
      release_mode = RELEASE_HOLD;
      set_admit(3, 0);
      take_trackers(3);
      low = (stamp_now() + 16'd64) & 16'hFFF0;
      entry = request_flit(low - 16'd40, 1'b0);
      cw_older = '{request_flit(low - 16'd30, 1'b0)};
      if (older == 2) cw_older.push_back(request_flit(low - 16'd20, 1'b0));
      ccw_head = request_flit(low | 16'h0003, 1'b0);
      cw_young = request_flit(low | 16'h0009, 1'b0);
      send_one(0, entry);
      send_idle(2);
      foreach (cw_older[i]) send_one(0, cw_older[i]);
      send_one(1, ccw_head);
      send_one(0, cw_young);
      wait_directed();
      wait_edges(8);
      expect_loaded(what, 1, older + 1, 1);

      // the entry first, then one slot per cycle for the cw heads and one more
      plan_releases(1);
      wait_edges(12);
      if (requests[tag_of(entry)].state != REQ_DELIVERED) fail($sformatf("%s: the buffer entry was not granted", what));
      guard_first = '{tag_of(ccw_head)};
      guard_later = '{tag_of(cw_young)};
      guard_reason = $sformatf("%s: the cw request (stamp %04h) reached the slice ahead of the ccw head", what,
                               stamp_of(cw_young));
      plan_releases(older + 1);
      wait_edges(16);
      foreach (cw_older[i])
        if (requests[tag_of(cw_older[i])].state != REQ_DELIVERED)
          fail($sformatf("%s: the older cw request (stamp %04h) was not granted", what, stamp_of(cw_older[i])));
      expect_ccw_head_first(what, ccw_head, cw_young);
      guard_first.delete();
      guard_later.delete();
      set_admit(63, 0);
      drain(2000);
    end

    // cw arrival refused into the empty cw bank, straight into its head, one cycle before a slot frees
    // the release is swept across the arrival
    for (int offset = 0; offset < 6; offset++) begin
      what = $sformatf("retry_order, cw arrival written straight at offset %0d", offset);
      release_mode = RELEASE_HOLD;
      set_admit(2, 0);
      take_trackers(2);
      low = (stamp_now() + 16'd64) & 16'hFFF0;
      entry = request_flit(low - 16'd40, 1'b0);
      ccw_head = request_flit(low | 16'h0003, 1'b0);
      cw_young = request_flit(low | 16'h0009, 1'b0);
      send_one(0, entry);
      send_idle(2);
      send_one(1, ccw_head);
      wait_directed();
      wait_edges(8);
      expect_loaded(what, 1, 0, 1);
      plan_releases(1);
      wait_edges(12);
      if (requests[tag_of(entry)].state != REQ_DELIVERED) fail($sformatf("%s: the buffer entry was not granted", what));

      guard_first = '{tag_of(ccw_head)};
      guard_later = '{tag_of(cw_young)};
      guard_reason = $sformatf("%s: the cw request (stamp %04h) reached the slice ahead of the ccw head", what,
                               stamp_of(cw_young));
      plan_releases(1);
      send_idle(offset);
      send_one(0, cw_young);
      wait_directed();
      wait_edges(16);
      expect_ccw_head_first(what, ccw_head, cw_young);
      guard_first.delete();
      guard_later.delete();
      set_admit(63, 0);
      drain(2000);
    end

    // ccw request parked with the buffer and the ccw bank full, which goes straight into the empty cw bank
    // the release follows the parked request's arrival, at three offsets
    for (int offset = 0; offset < 3; offset++) begin
      what = $sformatf("retry_order, parked ccw request written straight into the cw bank at offset %0d", offset);
      reset_both();
      low = (stamp_now() + 16'h0400) & 16'hFFF0;
      ccw_head = request_flit(low | 16'h0003, 1'b0);
      parked = request_flit(low | 16'h0009, 1'b0);
      fill_behind_ccw_head(what, low, ccw_head);
      guard_first = '{tag_of(ccw_head)};
      guard_later = '{tag_of(parked)};
      guard_reason = $sformatf("%s: the parked request (stamp %04h) reached the slice ahead of the ccw head", what,
                               stamp_of(parked));
      release_after_arrival(tag_of(parked), longint'(offset) + 1, 1);
      park_request(what, 1, parked);
      wait_edges(16);
      expect_ccw_head_first(what, ccw_head, parked);
      guard_first.delete();
      guard_later.delete();
      set_admit(63, 0);
      drain(9000);
    end

    // both rings park in consecutive cycles. A ccw request older than the ccw head goes straight into the empty cw
    // bank, which refuses the cw arrival of that cycle, so that request is parked too. It follows straight into
    // the bank when the older one is granted.
    for (int offset = 0; offset < 3; offset++) begin
      flit_t parked_ccw;
      flit_t held_request [2];
      what = $sformatf("retry_order, parked cw request written straight into the cw bank at offset %0d", offset);
      reset_both();
      low = (stamp_now() + 16'h0400) & 16'hFFF0;
      ccw_head = request_flit(low | 16'h0003, 1'b0);
      parked_ccw = request_flit(low - 16'd16, 1'b0);
      parked = request_flit(low | 16'h0009, 1'b0);
      fill_behind_ccw_head(what, low, ccw_head);
      guard_first = '{tag_of(ccw_head)};
      guard_later = '{tag_of(parked)};
      guard_reason = $sformatf("%s: the parked cw request (stamp %04h) reached the slice ahead of the ccw head", what,
                               stamp_of(parked));
      release_after_arrival(tag_of(parked_ccw), longint'(offset) + 1, 2);
      for (int i = 0; i < PARK_WAIT + 16; i++) send_pair(passing_flit(), 1'b1, passing_flit(), 1'b1);
      send_pair(passing_flit(), 1'b1, parked_ccw, 1'b1);
      send_pair(parked, 1'b1, passing_flit(), 1'b1);
      for (int i = 0; i < 8; i++) send_pair(passing_flit(), 1'b1, passing_flit(), 1'b1);
      wait_edges(4);
      held_request[0] = injection_flit(tile_id + 6'd3, 1'b1);
      held_request[1] = injection_flit(tile_id - 6'd3, 1'b1);
      inject_source.push_back(held_request[0]);
      inject_source.push_back(held_request[1]);
      wait_directed();
      wait_edges(16);
      if (!departed.exists(tag_of(held_request[0])) || !departed.exists(tag_of(held_request[1])) ||
          departed[tag_of(held_request[0])] != requests[tag_of(parked)].arrive_edge + PASS_LATENCY ||
          departed[tag_of(held_request[1])] != requests[tag_of(parked_ccw)].arrive_edge + PASS_LATENCY)
        fail($sformatf("%s: the held requests did not leave in the slots of the parked requests", what));
      if (requests[tag_of(parked_ccw)].state != REQ_DELIVERED)
        fail($sformatf("%s: the parked ccw request (stamp %04h) was not granted", what, stamp_of(parked_ccw)));
      expect_ccw_head_first(what, ccw_head, parked);
      guard_first.delete();
      guard_later.delete();
      set_admit(63, 0);
      drain(9000);
    end

    set_admit(16, 2);
    check_quiet_registers("retry_order", 1, 1);
    finish_run();
  endtask

  task automatic run_starve();
    logic [31:0] order [$];
    logic [31:0] status;
    flit_t none;
    flit_t oldest;
    logic [31:0] oldest_tag;
    none = '0;
    watchdog_edges = 14000;
    reset_both();
    release_mode = RELEASE_HOLD;
    set_admit(2, 1);
    take_trackers(2);

    // DR-15, two deflected requests in one cycle with the older going to the buffer and the other to its retry bank
    fates.delete();
    admission.clear();
    admission.used = 2;
    begin
      first_flit = request_flit(stamp_now() - 16'd100, 1'b1);
      second_flit = request_flit(stamp_now() - 16'd200, 1'b1);
      send_modelled(1'b1, first_flit, 1'b1, second_flit);
    end
    wait_directed();
    wait_edges(20);
    check_fates("starve, two deflected arrivals");
    read_expect(REG_STATUS, status_value(2, 0, 1, 1'b0, 1'b0, 1'b0), "starve, two deflected arrivals");
    read_expect(REG_RETRY_LEVEL, 32'h0000_0001, "starve, two deflected arrivals");
    model_grant_order(order);
    release_in_order("starve, two deflected arrivals", order, 4);

    // DR-3, the buffer filled with escalated requests and both retry banks full, with no slot free
    for (int i = 0; i < AS_ENTRIES; i++) send_one(1, request_flit(stamp_now() - 16'd2000, 1'b1));
    for (int i = 0; i < RETRY_DEPTH; i++) begin
      first_flit = request_flit(stamp_now() - 16'd1000, 1'b0);
      second_flit = request_flit(stamp_now() - 16'd1000, 1'b0);
      send_pair(first_flit, 1'b1, second_flit, 1'b1);
    end
    wait_directed();
    wait_edges(10);
    read_expect(REG_RETRY_LEVEL, {8'd0, 8'(RETRY_DEPTH), 8'd0, 8'(RETRY_DEPTH)}, "starve, banks full");

    // the oldest request of all finds nothing free, is deflected and recorded, and must find its held entry
    oldest = request_flit(stamp_now() - 16'd9000, 1'b0);
    oldest_tag = tag_of(oldest);
    send_one(0, oldest);
    wait_directed();
    wait_edges(10);

    // saturated requests for this tile with a slow release
    set_admit(4, 2);
    release_mode = RELEASE_EVERY;
    release_every = 16;
    age_spread = 3000;
    mixed_traffic(1000, 100, 0, 0, 0);
    wait_edges(700);
    read_register(REG_STATUS, status);
    if (status[5:0] > 4 || status[21:16] > AS_ENTRIES_MAX)
      fail($sformatf("starve: STATUS %08h out of range while saturated", status));
    wait_edges(800);
    $display("starve: the oldest request deflected %0d times, any request at most %0d times",
             requests[oldest_tag].deflections, max_deflections);
    if (requests[oldest_tag].deflections == 0)
      fail("starve: the oldest request was not deflected, so the held entry was not exercised");
    if (requests[oldest_tag].deflections > OLDEST_DEFLECT_BOUND)
      fail($sformatf("starve: the oldest request was deflected %0d times, bound %0d",
                     requests[oldest_tag].deflections, OLDEST_DEFLECT_BOUND));

    generator_on = 1'b0;
    set_admit(16, 2);
    drain(6000);
    if (requests[oldest_tag].state != REQ_DELIVERED) fail("starve: the oldest request was never delivered");
    check_quiet_registers("starve");
    finish_run();
  endtask

  task automatic run_fullring();
    logic [31:0] status;
    int waited;
    watchdog_edges = 16000;
    reset_both();
    release_mode = RELEASE_HOLD;
    set_admit(2, 1);
    take_trackers(2);

    // every slot of both rings carries a request for this tile
    age_spread = 100;
    mixed_traffic(1000, 100, 0, 0, 0);
    wait_edges(500);
    read_expect(REG_RETRY_LEVEL, {8'd0, 8'(RETRY_DEPTH), 8'd0, 8'(RETRY_DEPTH)}, "fullring, banks full");
    read_register(REG_STATUS, status);
    if (status[5:0] != 2 || status[13:8] != 0 || int'(status[21:16]) + int'(status[24]) != AS_ENTRIES)
      fail($sformatf("fullring: STATUS %08h, expected 2 used, none free and %0d buffer entries taken or held", status,
                     AS_ENTRIES));

    // the slice sends requests on both rings until each ring has used its park path, which only the request holding
    // registers start. A request can also leave in the slot of the recorded request when that comes back for its
    // held entry.
    for (int round = 0; round < 6; round++) begin
      if (event_total.park[0] == 0) inject(tile_id + 6'd3, 1'b1);
      if (event_total.park[1] == 0) inject(tile_id - 6'd3, 1'b1);
      waited = 0;
      while (inject_source.size() > 0 || injections_waiting() > 0) begin
        @(posedge clk);
        waited++;
        if (waited > 400) fail("fullring: an injected flit did not leave the full ring");
      end
      wait_edges(4);
      $display("fullring: injected flits left after %0d and %0d cycles, parks %0d and %0d", inject_last_wait[0],
               inject_last_wait[1], event_total.park[0], event_total.park[1]);
      if (event_total.park[0] > 0 && event_total.park[1] > 0) break;
    end
    if (event_total.park[0] == 0 || event_total.park[1] == 0) fail("fullring: the park path was not taken on both rings");
    read_register(REG_PARK_CW, status);
    read_register(REG_PARK_CCW, status);
    read_register(REG_STATUS, status);

    // another request, then releases, after which the parked requests take the next free buffer entries
    inject(tile_id + 6'd4, 1'b1);
    wait_edges(100);
    release_mode = RELEASE_EVERY;
    release_every = 8;
    waited = 0;
    while (injections_waiting() > 0 || inject_source.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) fail("fullring: the last injected flit never left");
    end

    // both rings send again and again, so that both park registers are often full together and their requests
    // compete for the buffer's write port, until the clockwise park counter has passed 32
    release_every = 40;
    waited = 0;
    while (event_total.park[0] <= 33) begin
      if (inject_source.size() == 0 && injections_waiting() == 0) begin
        inject(tile_id + 6'd4, 1'b1);
        inject(tile_id - 6'd4, 1'b1);
      end
      @(posedge clk);
      waited++;
      if (waited > 8000) fail($sformatf("fullring: %0d parks on the clockwise ring in %0d cycles", event_total.park[0],
                                         waited));
    end
    read_register(REG_PARK_CW, status);
    read_register(REG_PARK_CCW, status);
    $display("fullring: %0d and %0d parks after %0d more cycles", event_total.park[0], event_total.park[1], waited);

    generator_on = 1'b0;
    set_admit(16, 2);
    drain(9000);
    check_quiet_registers("fullring");
    finish_run();
  endtask

  task automatic run_clk_reset();
    flit_t pair [2];
    longint first_edge;
    watchdog_edges = 9000;
    reset_both();
    set_admit(6, 2);
    release_delay_low = 4;
    release_delay_high = 30;
    req_ready_permille = 800;
    rsp_ready_permille = 700;
    age_spread = 300;
    inject_permille = 100;
    inject_burst = 3;
    mixed_traffic(700, 30, 30, 30, 10);
    wait_edges(400);

    for (int round = 0; round < 2; round++) begin
      logic [31:0] held_tags [$];

      // injection valid held across the edge where the reset takes effect
      repeat (3) inject(injection_dest());
      held_tags.push_back(tag_of(inject_source[$ - 2]));
      held_tags.push_back(tag_of(inject_source[$ - 1]));
      held_tags.push_back(tag_of(inject_source[$]));
      density[0] = 1000;
      density[1] = 1000;
      @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b0;
      if (round == 0) read_expect(REG_ADMIT, admit_value(), "clk_reset, during the reset");
      else wait_edges(1);
      repeat (3) begin
        inject(injection_dest());
        held_tags.push_back(tag_of(inject_source[$]));
      end

      // a request on each ring at the first edge after the reset ends
      pair[0] = request_flit(stamp_now(), 1'b0);
      pair[1] = request_flit(stamp_now(), 1'b0);
      @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b1;
      send_idle(2);
      send_pair(pair[0], 1'b1, pair[1], 1'b1);
      wait_edges(30);
      first_edge = clk_reset_end + 1;
      for (int r = 0; r < 2; r++) begin
        if (!requests.exists(tag_of(pair[r])) || requests[tag_of(pair[r])].arrive_edge != first_edge)
          fail("clk_reset: the requests did not arrive at the first edge after the reset");
        if (requests[tag_of(pair[r])].state != REQ_DELIVERED)
          fail("clk_reset: a request arriving at the first edge after the reset was not delivered");
      end
      foreach (held_tags[i])
        if (!accepted_at.exists(held_tags[i])) fail("clk_reset: injection held across the reset was not taken afterwards");
      density[0] = 700;
      density[1] = 700;
      read_expect(REG_ADMIT, admit_value(), "clk_reset, control registers keep their values");
      wait_edges(400);
    end

    drain(4000);
    check_quiet_registers("clk_reset");
    finish_run();
  endtask

  function automatic string edge_after(longint at, longint from, string name);
    return at < 0 ? "no edge" : $sformatf("%s + %0d", name, at - from);
  endfunction

  // inputs of the AXI4-Lite port change just after an aclk edge, for the next one
  task automatic aclk_drive_point();
    @(posedge aclk);
    #(period_ns * 0.2);
  endtask

  task automatic run_aclk_reset();
    logic [31:0] admit_held;
    longint fall;
    longint rise;
    longint clear_clk_edge;
    longint read_at [2];
    longint data_at [2];
    logic [31:0] data [2];
    longint b_last;
    longint aw_at;
    longint w_at;
    longint b_at;
    int reads;
    int first;
    int edges;
    watchdog_edges = 8000;
    reset_both();
    set_admit(10, 3);
    release_delay_low = 4;
    release_delay_high = 30;
    age_spread = 300;
    inject_permille = 60;
    inject_burst = 2;
    mixed_traffic(600, 30, 30, 30, 10);
    wait_edges(300);

    // TRK_SLOTS 0, so that requests wait, written with its response held back
    admit_held = 32'h0000_0100;
    aclk_drive_point();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = REG_ADMIT;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = admit_held;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b0;
    edges = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      bit aw_taken;
      bit w_taken;
      aw_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      w_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      aclk_drive_point();
      if (aw_taken) s_axi_awvalid = 1'b0;
      if (w_taken) s_axi_wvalid = 1'b0;
      edges++;
      if (edges > 20) fail("aclk_reset: write not taken");
    end
    wait_edges(40);
    if (s_axi_bvalid !== 1'b1) fail("aclk_reset: no write response");

    // aresetn alone in mid-traffic. A read offered before the first edge after the fall (E) is taken there and
    // answered at E + 1, the held write response is offered until E + 2, and a second read held valid from E + 1 is
    // taken in the first cycle after the reset.
    aclk_drive_point();
    aresetn = 1'b0;
    fall = aclk_edges + 1;
    first = delivered_order.size();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = REG_ADMIT;
    s_axi_rready = 1'b1;
    reads = 0;
    read_at = '{-1, -1};
    data_at = '{-1, -1};
    b_last = -1;
    rise = -1;
    clear_clk_edge = -1;
    for (int k = 0; k < 16; k++) begin
      longint x;
      bit taken;
      x = aclk_edges + 1;
      if (s_axi_bvalid === 1'b1) b_last = x;
      if (reads > 0 && data_at[reads - 1] < 0 && s_axi_rvalid === 1'b1) begin
        data_at[reads - 1] = x;
        data[reads - 1] = s_axi_rdata;
      end
      taken = s_axi_arvalid && s_axi_arready === 1'b1 && reads < 2;
      if (taken) read_at[reads++] = x;
      @(posedge aclk);
      if (x == fall + 2) clear_clk_edge = edge_no;
      #(period_ns * 0.2);
      if (taken && reads == 2) s_axi_arvalid = 1'b0;
      if (x == fall + 3) begin
        aresetn = 1'b1;
        rise = aclk_edges + 1;
      end
    end
    s_axi_rready = 1'b0;
    if (read_at[0] != fall || data_at[0] != fall + 1 || data[0] !== admit_held)
      fail($sformatf("aclk_reset: a read offered before the first edge E after the fall was taken at %s and answered at %s with %08h, expected E and E + 1 with %08h",
                     edge_after(read_at[0], fall, "E"), edge_after(data_at[0], fall, "E"), data[0], admit_held));
    if (b_last != fall + 2)
      fail($sformatf("aclk_reset: the held write response was last offered at %s, expected E + 2",
                     edge_after(b_last, fall, "E")));
    if (read_at[1] != rise + 4)
      fail($sformatf("aclk_reset: a read held valid across the reset was taken at aclk edge %s after the rise, the first cycle after the reset ends at A + 4",
                     edge_after(read_at[1], rise, "A")));
    if (data_at[1] != rise + 5 || data[1] !== ADMIT_RESET)
      fail($sformatf("aclk_reset: ADMIT reads %08h at %s after the reset, expected %08h at A + 5", data[1],
                     edge_after(data_at[1], rise, "A"), ADMIT_RESET));

    // the reset value of TRK_SLOTS grants from the second clk cycle after E + 2, and the word is on slc_req two
    // cycles later
    if (delivered_order.size() == first) fail("aclk_reset: no request granted after the reset");
    else if (requests[delivered_order[first]].deliver_edge != clear_clk_edge + 4)
      fail($sformatf("aclk_reset: the first word after the reset was on slc_req at clk edge %0d, expected %0d",
                     requests[delivered_order[first]].deliver_edge, clear_clk_edge + 4));

    // a short pulse between two edges, with a read taken at E and a write offered for E + 1, whose response is taken
    // at E + 2. The write is lost to the reset, which lasts until A + 3 = E + 3.
    set_admit(10, 3);
    admit_held = admit_value();
    aclk_drive_point();
    aresetn = 1'b0;
    fall = aclk_edges + 1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = REG_ADMIT;
    s_axi_rready = 1'b1;
    s_axi_bready = 1'b1;
    #(period_ns * 0.5);
    aresetn = 1'b1;
    rise = aclk_edges + 1;
    reads = 0;
    read_at = '{-1, -1};
    data_at = '{-1, -1};
    aw_at = -1;
    w_at = -1;
    b_at = -1;
    for (int k = 0; k < 10; k++) begin
      longint x;
      bit ar_taken;
      bit aw_taken;
      bit w_taken;
      x = aclk_edges + 1;
      if (reads > 0 && data_at[reads - 1] < 0 && s_axi_rvalid === 1'b1) begin
        data_at[reads - 1] = x;
        data[reads - 1] = s_axi_rdata;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        if (b_at >= 0 || s_axi_bresp !== RESP_OKAY)
          fail("aclk_reset: a second or failed write response in the short pulse");
        b_at = x;
      end
      ar_taken = s_axi_arvalid && s_axi_arready === 1'b1 && reads < 2;
      aw_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      w_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      if (ar_taken) read_at[reads++] = x;
      if (aw_taken) aw_at = x;
      if (w_taken) w_at = x;
      aclk_drive_point();
      if (x == fall) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = REG_ADMIT;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = 32'h0000_0105;
        s_axi_wstrb = 4'hF;
      end
      if (aw_taken) s_axi_awvalid = 1'b0;
      if (w_taken) s_axi_wvalid = 1'b0;
      if (ar_taken && reads == 2) s_axi_arvalid = 1'b0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    if (read_at[0] != fall || data_at[0] != fall + 1 || data[0] !== admit_held)
      fail($sformatf("aclk_reset, short pulse: a read offered for E was taken at %s and answered at %s with %08h, expected E and E + 1 with %08h",
                     edge_after(read_at[0], fall, "E"), edge_after(data_at[0], fall, "E"), data[0], admit_held));
    if (aw_at != fall + 1 || w_at != fall + 1 || b_at != fall + 2)
      fail($sformatf("aclk_reset, short pulse: a write offered for E + 1 was taken at %s and %s and answered at %s, expected E + 1 and E + 2",
                     edge_after(aw_at, fall, "E"), edge_after(w_at, fall, "E"), edge_after(b_at, fall, "E")));
    if (read_at[1] != rise + 4 || data[1] !== ADMIT_RESET)
      fail($sformatf("aclk_reset, short pulse: the second read was taken at %s and read %08h, expected A + 4 and %08h",
                     edge_after(read_at[1], rise, "A"), data[1], ADMIT_RESET));

    // a write whose address is taken at E + 1 and whose data comes later ends without a response, and the master
    // gives its data up with the reset
    set_admit(9, 2);
    aclk_drive_point();
    aresetn = 1'b0;
    fall = aclk_edges + 1;
    s_axi_bready = 1'b1;
    aw_at = -1;
    w_at = -1;
    b_at = -1;
    rise = -1;
    for (int k = 0; k < 12; k++) begin
      longint x;
      bit aw_taken;
      bit w_taken;
      x = aclk_edges + 1;
      if (s_axi_bvalid === 1'b1) b_at = x;
      aw_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      w_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      if (aw_taken) aw_at = x;
      if (w_taken) w_at = x;
      aclk_drive_point();
      if (x == fall) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = REG_ADMIT;
      end
      if (aw_taken) s_axi_awvalid = 1'b0;
      if (x == fall + 1) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = 32'h0000_0104;
        s_axi_wstrb = 4'hF;
      end
      if (x == fall + 4) begin
        s_axi_wvalid = 1'b0;
        aresetn = 1'b1;
        rise = aclk_edges + 1;
      end
    end
    s_axi_bready = 1'b0;
    if (aw_at != fall + 1 || w_at >= 0 || b_at >= 0)
      fail($sformatf("aclk_reset: a write with its address taken at %s, data taken at %s and response at %s, expected the address at E + 1 and neither data nor response",
                     edge_after(aw_at, fall, "E"), edge_after(w_at, fall, "E"), edge_after(b_at, fall, "E")));
    read_expect(REG_ADMIT, ADMIT_RESET, "aclk_reset, write lost to the reset");

    // a write straight after, and the counters untouched by the resets
    set_admit(9, 2);
    read_expect(REG_ADMIT, admit_value(), "aclk_reset, write after the reset");
    wait_edges(300);
    drain(4000);
    check_quiet_registers("aclk_reset");
    finish_run();
  endtask

  task automatic run_backpressure();
    int levels [5];
    watchdog_edges = 12000;
    reset_both();
    release_delay_low = 2;
    release_delay_high = 40;
    age_spread = 500;
    inject_permille = 40;
    inject_burst = 16;
    inject_request_share = 300;
    mixed_traffic(800, 30, 50, 15, 5);
    levels = '{0, 200, 500, 800, 1000};
    for (int phase = 0; phase < 12; phase++) begin
      int pick;
      pick = random_range(0, 4);
      req_ready_permille = levels[pick];
      pick = random_range(0, 4);
      rsp_ready_permille = levels[pick];
      if (phase == 3) begin
        req_ready_permille = 0;
        rsp_ready_permille = 0;
      end
      wait_edges(400);
    end
    drain(6000);
    check_quiet_registers("backpressure");
    finish_run();
  endtask

  task automatic run_csr();
    logic [11:0] unmapped [7];
    logic [31:0] data;
    logic [31:0] admit;
    logic [1:0] resp;
    flit_t none;
    none = '0;
    watchdog_edges = 9000;
    reset_both();

    // reset values
    read_expect(REG_ID, id_value(tile_id), "csr, reset");
    read_expect(REG_ADMIT, ADMIT_RESET, "csr, reset");
    read_expect(REG_STATUS, 32'h0000_1000, "csr, reset");
    read_expect(REG_ERROR, 32'd0, "csr, reset");
    read_expect(REG_RETRY_LEVEL, 32'd0, "csr, reset");
    read_expect(REG_RSP_LEVEL, 32'd0, "csr, reset");
    for (logic [11:0] a = REG_DROP_CW; a <= REG_RSP_BEATS; a += 12'd4) read_expect(a, 32'd0, "csr, reset");

    // read-only registers take writes with OKAY and keep their values
    for (logic [11:0] a = REG_ID; a <= REG_RSP_BEATS; a += 12'd4) begin
      if (a == REG_ADMIT || a == REG_ERROR || !register_mapped(a)) continue;
      write_register(a, 32'hFFFF_FFFF);
    end
    read_expect(REG_ID, id_value(tile_id), "csr, write to ID");
    read_expect(REG_STATUS, 32'h0000_1000, "csr, write to STATUS");
    read_expect(REG_RETRY_LEVEL, 32'd0, "csr, write to RETRY_LEVEL");
    for (logic [11:0] a = REG_DROP_CW; a <= REG_RSP_BEATS; a += 12'd4) read_expect(a, 32'd0, "csr, write to a counter");

    // fields and byte strobes of ADMIT
    admit = ADMIT_RESET;
    write_register(REG_ADMIT, 32'hFFFF_FFFF);
    admit = admit_write(admit, 32'hFFFF_FFFF, 4'hF);
    read_expect(REG_ADMIT, admit, "csr, ADMIT all ones");
    write_register(REG_ADMIT, 32'h0000_0000, 4'b0001);
    admit = admit_write(admit, 32'h0000_0000, 4'b0001);
    read_expect(REG_ADMIT, admit, "csr, ADMIT byte 0");
    write_register(REG_ADMIT, 32'h1234_5A05, 4'b0010);
    admit = admit_write(admit, 32'h1234_5A05, 4'b0010);
    read_expect(REG_ADMIT, admit, "csr, ADMIT byte 1");
    write_register(REG_ADMIT, 32'hFFFF_FF00, 4'b1100);
    admit = admit_write(admit, 32'hFFFF_FF00, 4'b1100);
    read_expect(REG_ADMIT, admit, "csr, ADMIT bytes 2 and 3");
    write_register(REG_ADMIT, 32'h0000_0000, 4'b0000);
    read_expect(REG_ADMIT, admit, "csr, ADMIT without strobes");

    // address bits 1:0 are ignored
    axi_write(REG_ADMIT + 12'd2, 32'h0000_0311, 4'hF, resp);
    if (resp !== RESP_OKAY) fail("csr: write with address bits 1:0 set refused");
    admit = admit_write(admit, 32'h0000_0311, 4'hF);
    for (int low = 0; low < 4; low++) read_expect(REG_ADMIT + 12'(low), admit, "csr, address bits 1:0");

    // addresses outside the map answer SLVERR and change nothing
    unmapped = '{12'h018, 12'h01C, 12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, resp);
      if (resp !== RESP_SLVERR) fail($sformatf("csr: read of unmapped %03h answered %0d", unmapped[i], resp));
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, resp);
      if (resp !== RESP_SLVERR) fail($sformatf("csr: write to unmapped %03h answered %0d", unmapped[i], resp));
    end
    read_expect(REG_ADMIT, admit, "csr, after unmapped writes");

    // address and data in either order, responses held back
    axi_write(REG_ADMIT, 32'h0000_0208, 4'hF, resp, 3, 0, 2);
    admit = admit_write(admit, 32'h0000_0208, 4'hF);
    axi_read(REG_ADMIT, data, resp, 3);
    if (data !== admit || resp !== RESP_OKAY) fail("csr: write with address after data read back wrong");
    axi_write(REG_ADMIT, 32'h0000_0210, 4'hF, resp, 0, 4, 10);
    admit = admit_write(admit, 32'h0000_0210, 4'hF);
    axi_read(REG_ADMIT, data, resp, 5);
    if (data !== admit || resp !== RESP_OKAY) fail("csr: write with data after address read back wrong");
    wait_edges(CONFIG_SETTLE);

    // a release with no slot in use, and ERROR cleared by writing one
    force_release = 1'b1;
    wait_edges(12);
    read_expect(REG_ERROR, 32'd1, "csr, release with nothing in use");
    read_expect(REG_STATUS, status_value(0, cfg_trk, 0, 1'b0, 1'b0, 1'b0), "csr, used stays at zero");
    write_register(REG_ERROR, 32'd0);
    read_expect(REG_ERROR, 32'd1, "csr, ERROR after writing zero");
    write_register(REG_ERROR, 32'd1, 4'b0000);
    read_expect(REG_ERROR, 32'd1, "csr, ERROR after a write without strobes");
    write_register(REG_ERROR, 32'hFFFF_FFFF);
    read_expect(REG_ERROR, 32'd0, "csr, ERROR cleared");

    // levels with beats held back and requests refused
    release_mode = RELEASE_HOLD;
    set_admit(2, 1);
    take_trackers(2);
    rsp_ready_permille = 0;
    for (int b = 0; b < 5; b++) send_one(0, response_flit(stamp_now(), 12'h0C1, b % 4));
    for (int b = 0; b < 3; b++) send_one(1, response_flit(stamp_now(), 12'h0C2, b));
    send_one(0, request_flit(stamp_now() - 16'd50, 1'b0));
    send_idle(2);
    send_one(0, request_flit(stamp_now(), 1'b0));
    send_idle(2);
    send_one(0, request_flit(stamp_now(), 1'b0));
    send_idle(2);
    send_one(1, request_flit(stamp_now(), 1'b0));
    wait_directed();
    wait_edges(20);
    read_expect(REG_RETRY_LEVEL, 32'h0001_0002, "csr, retry levels");
    read_expect(REG_STATUS, status_value(2, 0, 1, 1'b0, 1'b0, 1'b0), "csr, one buffer entry");
    read_register(REG_RSP_LEVEL, data);
    if (data[6:0] < 3 || data[6:0] > 5 || data[22:16] < 1 || data[22:16] > 3 || data[15:7] != 0 || data[31:23] != 0)
      fail($sformatf("csr: RSP_LEVEL %08h, expected 3 to 5 clockwise and 1 to 3 counterclockwise beats", data));

    // DR-14, drops on both rings in one cycle and in consecutive cycles
    begin
      first_flit = reserved_flit(tile_id);
      second_flit = reserved_flit(tile_id);
      send_pair(first_flit, 1'b1, second_flit, 1'b1);
    end
    begin
      first_flit = reserved_flit(tile_id);
      second_flit = reserved_flit(tile_id);
      send_pair(first_flit, 1'b1, second_flit, 1'b1);
    end
    send_pair(reserved_flit(tile_id), 1'b1, none, 1'b0);
    send_idle(1);
    send_one(1, reserved_flit(tile_id));
    wait_directed();
    wait_edges(10);
    read_expect(REG_DROP_CW, 32'd3, "csr, drops");
    read_expect(REG_DROP_CCW, 32'd3, "csr, drops");

    // deflections while the clockwise response buffer overflows and the slice takes nothing
    for (int b = 0; b < 80; b++) send_one(0, response_flit(stamp_now(), 12'h0C3, b % 4));
    wait_directed();
    wait_edges(10);
    if (deflect_count[0] == 0) fail("csr: no response beat was deflected");
    read_expect(REG_DEFLECT_CW, deflect_count[0], "csr, deflections");
    read_expect(REG_DEFLECT_CCW, 32'd0, "csr, deflections");
    read_register(REG_RSP_LEVEL, data);
    if (data[6:0] < RSP_DEPTH - 2 || data[6:0] > RSP_DEPTH + 3)
      fail($sformatf("csr: RSP_LEVEL %08h with the clockwise buffer full", data));

    rsp_ready_permille = 1000;
    drain(3000);
    check_quiet_registers("csr", 0, 0);
    finish_run();
  endtask

  task automatic run_random();
    int phases;
    logic [31:0] status;
    watchdog_edges = 30000;

    // at tile 0 the marked slot that the block makes goes round until the drain
    keep_marks = tile_id == 6'd0;
    marked_injections = 0;
    reset_both();
    phases = 9;
    for (int phase = 0; phase < phases; phase++) begin
      bit contended;
      contended = phase >= 6;
      age_spread = random_range(0, 2000);
      deflected_share = random_range(0, 150);
      req_ready_permille = random_range(300, 1000);
      rsp_ready_permille = random_range(300, 1000);
      inject_permille = random_range(0, 200);
      inject_burst = random_range(1, 8);
      inject_request_share = random_range(0, 500);
      release_delay_low = random_range(1, 10);
      release_delay_high = release_delay_low + random_range(0, 60);
      density[0] = random_range(200, 1000);
      density[1] = random_range(200, 1000);
      weight_request = random_range(0, 40);
      weight_response = random_range(0, 40);
      weight_other = random_range(0, 40);
      weight_reserved = random_range(0, 10) + 1;

      // few free slots and stamps a few ticks apart, so that grants and the request port decide between close and
      // equal stamps
      if (contended) begin
        age_spread = random_range(0, 12);
        req_ready_permille = random_range(100, 1000);
        release_delay_low = random_range(10, 40);
        release_delay_high = release_delay_low + random_range(0, 80);
        weight_request = random_range(40, 80);
      end
      generator_on = 1'b1;
      if (seed == 2) begin
        int trk;
        trk = contended ? random_range(1, 4) : random_range(1, 20);
        set_admit(trk, random_range(0, contended ? 2 : 6));
      end
      wait_edges(1500);
      read_register(REG_STATUS, status);
      if (int'(status[5:0]) > trk_recent_max() || int'(status[21:16]) > AS_ENTRIES_MAX)
        fail($sformatf("random: STATUS %08h out of range", status));

      // counters and levels in mid-traffic, each against the cycle it samples
      for (logic [11:0] a = REG_RETRY_LEVEL; a <= REG_RSP_BEATS; a += 12'd4)
        if (register_mapped(a)) read_register(a, status);
    end
    set_admit(16, 2);
    if (keep_marks) begin
      if (marked_injections == 0) fail("random: no flit left in a marked slot");
      $display("random: one marked slot made on each ring, %0d beats left in marked slots", marked_injections);
    end
    keep_marks = 1'b0;
    drain(8000);
    check_quiet_registers("random");
    finish_run();
  endtask

  // an empty slot that the ring brings to the input after the given number of edges
  function automatic void send_empty_slot(int r, int delay, bit marked, bit reserved);
    int slot;
    slot = wrap(edge_no + delay, 1024);
    if (return_valid[r][slot] || return_empty[r][slot]) fail("bench: an empty slot scheduled onto a busy one");
    return_empty[r][slot] = 1'b1;
    return_bits[r][slot] = {marked, reserved};
    returns_pending++;
  endfunction

  // one release at each of the next free edges
  function automatic void plan_releases(int count);
    longint at;
    at = edge_no + 1;
    if (release_plan.size() > 0 && release_plan[$] >= at) at = release_plan[$] + 1;
    for (int i = 0; i < count; i++) release_plan.push_back(at + i);
  endfunction

  function automatic flit_t answer_beat(logic [5:0] dest, logic [15:0] stamp, logic [11:0] txn, int beat, int beats);
    flit_t f;
    f = injection_flit(dest, 1'b0);
    f[31:16] = stamp;
    f[43:32] = txn;
    f[45:44] = 2'(beat);
    f[46] = beat == beats - 1;
    return f;
  endfunction

  task automatic run_rsp_hold();
    logic [15:0] base;
    logic [31:0] level;
    logic [31:0] sent [$];
    int seen [logic [31:0]];
    flit_t line [2];
    watchdog_edges = 8000;
    reset_both();
    base = stamp_now();

    // the clockwise buffer filled, and the port's output register and skid entry behind it, with the slice stalled
    rsp_takes_left = 0;
    for (int i = 0; i < RSP_DEPTH + 2; i++) begin
      flit_t f;
      f = response_flit(base - 16'd100, 12'(i / 4), i % 4);
      sent.push_back(tag_of(f));
      send_one(0, f);
    end
    wait_directed();
    wait_edges(12);
    read_register(REG_RSP_LEVEL, level);
    if (level[6:0] != RSP_DEPTH) fail($sformatf("rsp_hold: RSP_LEVEL %08h, expected a full clockwise buffer", level));

    // beat 0 of a line finds no room, is deflected and becomes the recorded beat
    line[0] = response_flit(base, 12'h5A0, 0);
    line[1] = response_flit(base, 12'h5A0, 1);
    sent.push_back(tag_of(line[0]));
    sent.push_back(tag_of(line[1]));
    send_one(0, line[0]);
    wait_directed();
    wait_edges(6);
    if (!beat_deflections.exists(tag_of(line[0]))) fail("rsp_hold: beat 0 was not deflected by the full buffer");

    // two rows free, one of them held for beat 0, so beat 1 is stored in the other
    rsp_takes_left = 2;
    while (rsp_takes_left > 0) @(posedge clk);
    wait_edges(8);
    read_register(REG_RSP_LEVEL, level);
    if (level[6:0] != RSP_DEPTH - 2)
      fail($sformatf("rsp_hold: RSP_LEVEL %08h after two beats were taken, expected %0d clockwise", level,
                     RSP_DEPTH - 2));
    send_one(0, line[1]);
    wait_directed();
    wait_edges(6);
    if (beat_deflections.exists(tag_of(line[1])))
      fail("rsp_hold: beat 1 was deflected although a row was free beside the held one");

    // both rings bring a beat every cycle while the slice takes one per cycle. The counterclockwise beats are the
    // older, so the port takes them and the clockwise buffer stays full until beat 0 comes back.
    rsp_takes_left = -1;
    rsp_ready_permille = 1000;
    for (int i = 0; i < 240; i++) begin
      flit_t cw;
      flit_t ccw;
      cw = response_flit(base + 16'd100, 12'h600 + 12'(i / 4), i % 4);
      ccw = response_flit(base - 16'd5000, 12'h800 + 12'(i / 4), i % 4);
      sent.push_back(tag_of(cw));
      sent.push_back(tag_of(ccw));
      send_pair(cw, 1'b1, ccw, 1'b1);
    end
    wait_directed();
    drain(4000);
    if (beat_deflections[tag_of(line[0])] != 1)
      fail($sformatf("rsp_hold: beat 0 was deflected %0d times, expected it sunk on its first return",
                     beat_deflections[tag_of(line[0])]));

    foreach (rsp_order[i]) seen[rsp_order[i]] = seen.exists(rsp_order[i]) ? seen[rsp_order[i]] + 1 : 1;
    foreach (sent[i]) begin
      if (!seen.exists(sent[i]) || seen[sent[i]] != 1)
        fail($sformatf("rsp_hold: beat %0h reached the slice %0d times", sent[i], seen.exists(sent[i]) ? seen[sent[i]] : 0));
    end
    if (rsp_order.size() != sent.size())
      fail($sformatf("rsp_hold: %0d beats reached the slice, %0d were sent", rsp_order.size(), sent.size()));
    $display("rsp_hold: beat 0 deflected once, %0d beats delivered once each", sent.size());
    check_quiet_registers("rsp_hold", 0, 0);
    finish_run();
  endtask

  task automatic run_retry_mask();
    logic [15:0] base;
    logic [31:0] old [$];
    logic [31:0] young [$];
    logic [31:0] status;
    int first;
    int young_seen;
    watchdog_edges = 8000;
    reset_both();
    release_mode = RELEASE_HOLD;
    set_admit(6, 1);
    take_trackers(6);
    base = stamp_now() - 16'd3000;

    // the first refused request is older than all that is pending and takes the buffer, the rest wait in the
    // clockwise retry bank, and one release then sends the buffer's entry to the slice
    send_one(0, request_flit(base, 1'b0));
    send_idle(2);
    for (int i = 0; i < 30; i++) begin
      flit_t f;
      f = request_flit(base + 16'd1 + 16'(i), 1'b0);
      old.push_back(tag_of(f));
      send_one(0, f);
    end
    wait_directed();
    wait_edges(10);
    plan_releases(1);
    wait_edges(20);
    read_expect(REG_STATUS, status_value(6, 0, 0, 1'b0, 1'b0, 1'b0), "retry_mask, bank loaded");
    read_expect(REG_RETRY_LEVEL, 32'd30, "retry_mask, bank loaded");

    // one release per cycle grants the bank's head in every cycle, while younger requests arrive on the same ring
    first = delivered_order.size();
    for (int i = 0; i < 16; i++) begin
      flit_t f;
      f = request_flit(base + 16'd1000 + 16'(i), 1'b0);
      young.push_back(tag_of(f));
      send_one(0, f);
    end
    guard_first = old;
    guard_later = young;
    guard_reason = "retry_mask: a younger arrival reached the slice while older requests wait in the retry bank";
    plan_releases(12);
    wait_directed();
    wait_edges(30);
    foreach (young[i]) begin
      if (requests[young[i]].state == REQ_DELIVERED)
        fail($sformatf("retry_mask: arrival %0h granted with F <= RESERVE while older requests wait in the retry bank",
                       young[i]));
    end
    if (delivered_order.size() != first + 12)
      fail($sformatf("retry_mask: %0d grants for 12 releases", delivered_order.size() - first));
    for (int i = 0; i < 12; i++) begin
      if (delivered_order[first + i] != old[i])
        fail($sformatf("retry_mask: grant %0d went to %0h, the bank's head is %0h", i, delivered_order[first + i],
                       old[i]));
    end
    read_register(REG_STATUS, status);
    if (status[21:16] != 0)
      fail($sformatf("retry_mask: STATUS %08h, a refused younger arrival went to the anti-starvation buffer", status));
    read_expect(REG_RETRY_LEVEL, 32'd34, "retry_mask, younger arrivals behind the bank's requests");

    // all of the bank's old requests go to the slice ahead of every younger one
    drain(4000);
    young_seen = 0;
    for (int i = first; i < delivered_order.size(); i++) begin
      bit is_young;
      is_young = 1'b0;
      foreach (young[k]) if (young[k] == delivered_order[i]) is_young = 1'b1;
      if (is_young) young_seen++;
      else if (young_seen > 0)
        fail($sformatf("retry_mask: old request %0h granted after a younger arrival", delivered_order[i]));
    end
    check_quiet_registers("retry_mask", 0, 0);
    finish_run();
  endtask

  task automatic run_overtake();
    logic [15:0] base;
    flit_t write;
    flit_t read;
    logic [31:0] status;
    watchdog_edges = 8000;
    reset_both();
    release_mode = RELEASE_HOLD;
    set_admit(5, 1);
    take_trackers(5);
    base = stamp_now() - 16'd2000;

    // a buffer entry, then 22 requests and the write waiting in the clockwise retry bank
    send_one(0, request_flit(base, 1'b0));
    send_idle(2);
    for (int i = 0; i < 22; i++) send_one(0, request_flit(base + 16'd1 + 16'(i), 1'b0));
    write = request_flit(base + 16'd30, 1'b0);
    write[63:48] = 16'h0002;
    write[127:96] = 32'h0004_0C40;
    send_one(0, write);
    wait_directed();
    wait_edges(10);
    read_expect(REG_RETRY_LEVEL, 32'd23, "overtake, write in the retry bank");

    // with the slice stalled, five releases grant the buffer's entry and two retry heads, which fill the retry
    // queue, and leave two slots free
    req_ready_permille = 0;
    plan_releases(5);
    wait_edges(24);
    read_expect(REG_STATUS, status_value(3, 2, 0, 1'b0, 1'b0, 1'b0), "overtake, two slots free");
    read_expect(REG_RETRY_LEVEL, 32'd21, "overtake, write behind 20 others");

    // a younger read of the same line arrives on the other ring and is granted on arrival
    read = request_flit(base + 16'd40, 1'b0);
    read[63:48] = 16'h0001;
    read[127:96] = 32'h0004_0C40;
    guard_first = '{tag_of(read)};
    guard_later = '{tag_of(write)};
    guard_reason = "overtake: the write reached the slice before the younger read granted on arrival";
    send_one(1, read);
    wait_directed();
    wait_edges(8);
    read_register(REG_STATUS, status);
    if (status[5:0] != 4) fail($sformatf("overtake: STATUS %08h, the read was not granted on arrival", status));

    req_ready_permille = 1000;
    wait_edges(40);
    if (requests[tag_of(read)].state != REQ_DELIVERED)
      fail("overtake: the read granted on arrival has not reached the slice");
    if (requests[tag_of(write)].state == REQ_DELIVERED)
      fail("overtake: the write reached the slice before the younger read");
    drain(4000);
    if (requests[tag_of(write)].deliver_edge <= requests[tag_of(read)].deliver_edge)
      fail("overtake: the write reached the slice before the younger read");
    $display("overtake: read on slc_req at edge %0d, write at edge %0d", requests[tag_of(read)].deliver_edge,
             requests[tag_of(write)].deliver_edge);
    check_quiet_registers("overtake", 0, 0);
    finish_run();
  endtask

  // the reservation of a held flit, which must leave in its own returning slot. For a flit that has already waited,
  // since gives the edge after which its next reservation is looked for.
  task automatic expect_reserved_departure(string what, logic [31:0] tag, int r, int first_reservation,
                                           bit marked_allowed, longint since = -1);
    longint reserved_at;
    longint from;
    reserved_at = -1;
    from = since >= 0 ? since : accepted_at[tag];
    for (int i = first_reservation; i < reservations.size(); i++) begin
      if (reservations[i].ring == r && reservations[i].edge_at > from &&
          reservations[i].edge_at < departed[tag]) begin
        if (reserved_at >= 0)
          fail($sformatf("%s: ring %0d reserved more than one slot for flit %0h", what, r, tag));
        reserved_at = reservations[i].edge_at;
        if (reservations[i].marked && !marked_allowed)
          fail($sformatf("%s: a marked slot was reserved for a request on ring %0d", what, r));
      end
    end
    if (reserved_at < 0) fail($sformatf("%s: flit %0h left on ring %0d without a reservation", what, tag, r));
    if (since < 0 && reserved_at - accepted_at[tag] < RESERVE_WAIT)
      fail($sformatf("%s: ring %0d reserved a slot %0d cycles after flit %0h was taken", what, r,
                     reserved_at - accepted_at[tag], tag));
    if (departed[tag] != reserved_at + CIRCUIT)
      fail($sformatf("%s: flit %0h left %0d cycles after its slot was reserved, not in that slot %0d cycles later",
                     what, tag, departed[tag] - reserved_at, CIRCUIT));
    if (since < 0 && departed[tag] - accepted_at[tag] > CIRCUIT + 40)
      fail($sformatf("%s: flit %0h left %0d cycles after it was taken", what, tag, departed[tag] - accepted_at[tag]));
  endtask

  task automatic wait_departures(string what, logic [31:0] tags [$], int limit);
    int waited;
    bit all;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      all = 1'b1;
      foreach (tags[i]) if (!departed.exists(tags[i])) all = 1'b0;
      if (waited > limit) fail($sformatf("%s: held flits not sent within %0d cycles", what, limit));
    end while (!all);
  endtask

  task automatic run_reserve();
    flit_t held_flit [3];
    logic [31:0] tags [$];
    int first;
    watchdog_edges = 8000;
    reset_both();

    // every slot carries a flit for another tile, and some are reserved or marked by other stops
    mixed_traffic(1000, 0, 0, 100, 0);
    special_share = 150;
    special_empty_marks = 1'b1;
    wait_edges(20);

    // a request held on each ring reserves an unmarked slot
    first = reservations.size();
    held_flit[0] = injection_flit(tile_id + 6'd2, 1'b1);
    held_flit[1] = injection_flit(tile_id - 6'd2, 1'b1);
    inject_source.push_back(held_flit[0]);
    inject_source.push_back(held_flit[1]);
    tags = '{tag_of(held_flit[0]), tag_of(held_flit[1])};
    wait_departures("reserve, requests", tags, 2 * CIRCUIT);
    expect_reserved_departure("reserve, requests", tags[0], 0, first, 1'b0);
    expect_reserved_departure("reserve, requests", tags[1], 1, first, 1'b0);

    // a response beat held on each ring, with no empty marked slot that it could take instead
    special_empty_marks = 1'b0;
    wait_edges(10);
    first = reservations.size();
    held_flit[0] = injection_flit(tile_id + 6'd2, 1'b0);
    held_flit[1] = injection_flit(tile_id - 6'd2, 1'b0);
    inject_source.push_back(held_flit[0]);
    inject_source.push_back(held_flit[1]);
    tags = '{tag_of(held_flit[0]), tag_of(held_flit[1])};
    wait_departures("reserve, response beats", tags, 2 * CIRCUIT);
    expect_reserved_departure("reserve, response beats", tags[0], 0, first, 1'b1);
    expect_reserved_departure("reserve, response beats", tags[1], 1, first, 1'b1);

    // a request and a response beat held on one ring. The request asks alone at first, so the unmarked reservation
    // is its own and it takes the returning slot ahead of the beat, which needs a second one.
    first = reservations.size();
    held_flit[0] = injection_flit(tile_id + 6'd2, 1'b1);
    held_flit[1] = injection_flit(tile_id + 6'd3, 1'b0);
    inject_source.push_back(held_flit[0]);
    wait_edges(16);
    inject_source.push_back(held_flit[1]);
    tags = '{tag_of(held_flit[0]), tag_of(held_flit[1])};
    wait_departures("reserve, both classes", tags, 3 * CIRCUIT);
    if (departed[tags[0]] >= departed[tags[1]])
      fail("reserve: the response beat took the returning slot ahead of the request that owns it");
    expect_reserved_departure("reserve, both classes", tags[0], 0, first, 1'b0);
    expect_reserved_departure("reserve, both classes", tags[1], 0, first, 1'b1, departed[tags[0]]);
    $display("reserve: %0d slots reserved and used, %0d requests and %0d beats taken by the slice", reservations.size(),
             grant_count, rsp_beats_total);

    special_share = 0;
    quiet_traffic();
    drain(2000);
    check_quiet_registers("reserve", 0, 0);
    finish_run();
  endtask

  function automatic int requests_offered();
    int count;
    count = 0;
    foreach (inject_source[i]) if (inject_class(inject_source[i]) == 0) count++;
    return count;
  endfunction

  // the slice keeps two requests for the clockwise ring on offer
  task automatic offer_requests(int edges);
    repeat (edges) begin
      while (requests_offered() < 2) inject_source.push_back(injection_flit(tile_id + 6'd2, 1'b1));
      @(posedge clk);
    end
  endtask

  task automatic run_reserve_owner();
    int longest;
    watchdog_edges = 12000;
    reset_both();

    // every slot reserved by another stop, so that the stop reserves only the one unreserved flit sent in each
    // round, when both holding registers of the clockwise ring have waited
    special_share = 1000;
    special_reserved_only = 1'b1;
    generator_on = 1'b1;
    for (int i = 0; i < OWNER_ROUNDS / 2 + 2; i++) begin
      inject_source.push_back(injection_flit(tile_id + 6'd2, 1'b1));
      inject_source.push_back(injection_flit(tile_id + 6'd3, 1'b0));
    end
    for (int round = 0; round < OWNER_ROUNDS; round++) begin
      int index;
      int waited;
      logic [31:0] heads [2];
      bit owner;
      wait_edges(RESERVE_WAIT + 8);
      for (int c = 0; c < 2; c++) begin
        if (inject_expect[injection_queue(c, 0)].size() == 0)
          fail($sformatf("reserve_owner: no flit in the %s register before round %0d", register_name(c == 1), round));
        heads[c] = tag_of(inject_expect[injection_queue(c, 0)][0].flit);
      end
      index = reservations.size();
      send_one(0, passing_flit());
      waited = 0;
      while (reservations.size() == index) begin
        @(posedge clk);
        if (++waited > 16) fail($sformatf("reserve_owner: round %0d, the unreserved flit was not reserved", round));
      end

      // request first after reset, then each register in turn
      owner = reservations[index].response;
      if (!reservations[index].both_asked)
        fail($sformatf("reserve_owner: round %0d, the slot reserved at edge %0d while only one register asked", round,
                       reservations[index].edge_at));
      if (owner != round[0])
        fail($sformatf("reserve_owner: round %0d, the slot reserved at edge %0d belongs to the %s register", round,
                       reservations[index].edge_at, register_name(owner)));
      while (!departed.exists(heads[owner])) begin
        @(posedge clk);
        if (edge_no > reservations[index].edge_at + CIRCUIT + 4)
          fail($sformatf("reserve_owner: round %0d, flit %0h did not take the slot reserved for it at edge %0d", round,
                         heads[owner], reservations[index].edge_at));
      end
      if (departed[heads[owner]] != reservations[index].edge_at + CIRCUIT)
        fail($sformatf("reserve_owner: round %0d, flit %0h left at edge %0d, its reserved slot was back at edge %0d",
                       round, heads[owner], departed[heads[owner]], reservations[index].edge_at + CIRCUIT));
      if (departed.exists(heads[!owner]))
        fail($sformatf("reserve_owner: round %0d, flit %0h of the other register left too", round, heads[!owner]));
    end

    // free slots let the held flits out
    special_share = 0;
    special_reserved_only = 1'b0;
    quiet_traffic();
    drain(2 * CIRCUIT);

    // a beat at a time behind passing flits, while the slice keeps sending requests that take their own reservations
    mixed_traffic(1000, 0, 0, 100, 0);
    longest = 0;
    for (int beat = 0; beat < OWNER_BEATS; beat++) begin
      flit_t f;
      logic [31:0] tag;
      offer_requests(random_range(1, CIRCUIT));
      f = injection_flit(tile_id + 6'd3, 1'b0);
      tag = tag_of(f);
      inject_source.push_back(f);
      while (!departed.exists(tag)) begin
        offer_requests(1);
        if (accepted_at.exists(tag) && edge_no - accepted_at[tag] > OWNER_BEAT_BOUND)
          fail($sformatf("reserve_owner: response beat %0h still held %0d cycles after it was taken", tag,
                         OWNER_BEAT_BOUND));
      end
      if (departed[tag] - accepted_at[tag] > longest) longest = int'(departed[tag] - accepted_at[tag]);
    end
    $display("reserve_owner: %0d rounds with owners in turn, %0d beats behind requests, the longest held %0d cycles",
             OWNER_ROUNDS, OWNER_BEATS, longest);

    drain(4 * CIRCUIT);
    check_quiet_registers("reserve_owner", 0, 0);
    finish_run();
  endtask

  task automatic wait_request_first(string what, logic [31:0] tag, int limit);
    while (!departed.exists(tag)) begin
      @(posedge clk);
      if (accepted_at.exists(tag) && edge_no - accepted_at[tag] > limit)
        fail($sformatf("%s: request %0h has waited %0d cycles behind response beats", what, tag,
                       edge_no - accepted_at[tag]));
    end
  endtask

  // a request on the clockwise ring while the slice offers a response beat for that ring in every cycle
  task automatic run_request_first();
    logic [31:0] beats [$];
    flit_t request;
    logic [31:0] tag;
    longint marks_end;
    longint wait_free;
    longint wait_marked;
    int overtaken;
    watchdog_edges = 4000;
    reset_both();

    for (int i = 0; i < 300; i++) begin
      flit_t f;
      f = injection_flit(tile_id + 6'd2, 1'b0);
      beats.push_back(tag_of(f));
      inject_source.push_back(f);
    end
    wait_edges(8);

    // the request is taken while the slots are marked, so that the cycle without a new beat does not let it out. The
    // beats then go first in the free unmarked slots until the request has waited 32 cycles.
    for (int delay = 1; delay <= 16; delay++) send_empty_slot(0, delay, 1'b1, 1'b0);
    marks_end = edge_no + 16 + PASS_LATENCY;
    wait_edges(2);
    request = injection_flit(tile_id + 6'd3, 1'b1);
    tag = tag_of(request);
    inject_source.push_front(request);
    wait_request_first("request_first, free slots", tag, REQUEST_FIRST_WAIT + 2);
    wait_free = departed[tag] - accepted_at[tag];
    if (wait_free < REQUEST_FIRST_WAIT)
      fail($sformatf("request_first: the request left %0d cycles after it was taken, ahead of the response beats",
                     wait_free));
    overtaken = 0;
    foreach (beats[i]) begin
      if (departed.exists(beats[i]) && departed[beats[i]] > marks_end && departed[beats[i]] < departed[tag])
        overtaken++;
    end
    if (overtaken != departed[tag] - marks_end - 1)
      fail($sformatf("request_first: %0d beats left in the %0d unmarked slots ahead of the request", overtaken,
                     departed[tag] - marks_end - 1));

    // a second request reaches its 32 cycles while every slot is marked, and takes the first unmarked one
    for (int delay = 1; delay <= 64; delay++) send_empty_slot(0, delay, 1'b1, 1'b0);
    marks_end = edge_no + 64 + PASS_LATENCY;
    wait_edges(2);
    request = injection_flit(tile_id + 6'd3, 1'b1);
    tag = tag_of(request);
    inject_source.push_front(request);
    wait_request_first("request_first, marked slots", tag, int'(marks_end - edge_no) + 4);
    wait_marked = departed[tag] - accepted_at[tag];
    if (departed[tag] != marks_end + 1)
      fail($sformatf("request_first: the request left at edge %0d, the first unmarked slot was at edge %0d",
                     departed[tag], marks_end + 1));
    if (inject_source.size() == 0) fail("request_first: the slice ran out of response beats");
    $display("request_first: requests left %0d and %0d cycles after they were taken, %0d beats left ahead of the first",
             wait_free, wait_marked, overtaken);

    drain(2000);
    check_quiet_registers("request_first", 0, 0);
    finish_run();
  endtask

  task automatic run_line_escape();
    logic [31:0] status;
    logic [31:0] beat_tags [ESCAPE_LINES][2];
    bit released [ESCAPE_LINES];
    int started;
    int answered;
    int done;
    int last_done;
    longint progress_edge;
    watchdog_edges = 20000;
    reset_both();
    release_mode = RELEASE_HOLD;
    set_admit(2, 1);

    // both rings full of requests for this tile, with one marked empty slot on each that the bench keeps going round
    keep_marks = 1'b1;
    send_empty_slot(0, 3, 1'b1, 1'b0);
    send_empty_slot(1, 40, 1'b1, 1'b0);
    age_spread = 100;
    mixed_traffic(1000, 100, 0, 0, 0);
    wait_edges(600);
    read_expect(REG_RETRY_LEVEL, {8'd0, 8'(RETRY_DEPTH), 8'd0, 8'(RETRY_DEPTH)}, "line_escape, banks full");
    read_register(REG_STATUS, status);
    if (status[5:0] != 2 || status[13:8] != 0 || int'(status[21:16]) + int'(status[24]) != AS_ENTRIES)
      fail($sformatf("line_escape: STATUS %08h, expected trackers and anti-starvation buffer full", status));

    // the slice answers each request with a line of two beats and frees its tracker once both beats were taken,
    // now and then sending a request of its own
    started = 0;
    answered = 0;
    done = 0;
    last_done = 0;
    marked_injections = 0;
    progress_edge = edge_no;
    foreach (released[i]) released[i] = 1'b0;
    while (done < ESCAPE_LINES) begin
      @(posedge clk);
      while (answered < delivered_order.size() && started < ESCAPE_LINES) begin
        logic [5:0] dest;
        logic [15:0] stamp;
        dest = started % 2 == 0 ? tile_id + 6'd3 : tile_id - 6'd3;
        stamp = stamp_now();
        for (int b = 0; b < 2; b++) begin
          flit_t f;
          f = answer_beat(dest, stamp, 12'h700 + 12'(started), b, 2);
          beat_tags[started][b] = tag_of(f);
          inject_source.push_back(f);
        end
        if (started % 4 == 3) inject(started % 8 == 3 ? tile_id + 6'd4 : tile_id - 6'd4, 1'b1);
        answered++;
        started++;
      end
      for (int i = 0; i < started; i++) begin
        if (!released[i] && accepted_at.exists(beat_tags[i][0]) && accepted_at.exists(beat_tags[i][1])) begin
          released[i] = 1'b1;
          plan_releases(1);
        end
      end
      done = 0;
      for (int i = 0; i < started; i++)
        if (departed.exists(beat_tags[i][0]) && departed.exists(beat_tags[i][1])) done++;
      if (done > last_done) begin
        last_done = done;
        progress_edge = edge_no;
      end
      if (edge_no - progress_edge > 3 * CIRCUIT)
        fail($sformatf("line_escape: no line left the block for %0d cycles after %0d lines (%0d started)",
                       3 * CIRCUIT, done, started));
    end
    foreach (released[i]) if (!released[i]) fail($sformatf("line_escape: the tracker of line %0d was not released", i));
    $display("line_escape: %0d lines left by edge %0d, every tracker released, %0d beats in marked slots", done, edge_no,
             marked_injections);

    keep_marks = 1'b0;
    generator_on = 1'b0;
    set_admit(16, 2);
    drain(9000);
    check_quiet_registers("line_escape");
    finish_run();
  endtask

  // counterexamples of the protocol models, replayed at the pins
  typedef struct {
    int cycle;
    string keyword;
    int a;
    int b;
    int c;
    int d;
    int e;
  } case_line_t;

  task automatic read_case(string path, output case_line_t lines [$], output bit found);
    int file;
    case_line_t line;
    lines.delete();
    file = $fopen(path, "r");
    found = file != 0;
    if (!found) return;
    while (!$feof(file)) begin
      int fields;
      fields = $fscanf(file, "%d %s %d %d %d %d %d", line.cycle, line.keyword, line.a, line.b, line.c, line.d, line.e);
      if (fields == 7) lines.push_back(line);
      else if (fields > 0) fail($sformatf("model_cex: %s has a line with %0d fields", path, fields));
      else if (fields < 0) break;
      else void'($fgetc(file));
    end
    $fclose(file);
  endtask

  logic [31:0] txn_tags [logic [11:0]];
  logic [31:0] response_tags [logic [11:0]];
  string failed_cases;

  function automatic logic [31:0] response_tag(logic [11:0] txn);
    if (!response_tags.exists(txn)) response_tags[txn] = gen.new_tag();
    return response_tags[txn];
  endfunction

  function automatic logic [31:0] case_tag(logic [11:0] txn);
    logic [31:0] tag;
    if (txn_tags.exists(txn)) return txn_tags[txn];
    tag = gen.new_tag();
    txn_tags[txn] = tag;
    return tag;
  endfunction

  function automatic void clear_ring();
    for (int r = 0; r < 2; r++)
      for (int i = 0; i < 1024; i++) return_valid[r][i] = 1'b0;
    returns_pending = 0;
  endfunction

  // one case, its stimulus scheduled by edge and every expectation checked after its end
  task automatic run_case(string name, case_line_t lines [$]);
    longint base;
    longint end_edge;
    string problem;
    quiet_traffic();
    case_mode = 1'b1;
    release_mode = RELEASE_HOLD;
    case_ready = 1'b1;
    txn_tags.delete();
    response_tags.delete();
    release_after_delay.delete();
    for (int r = 0; r < 2; r++) scripted[r].delete();
    scripted_inject.delete();
    inject_source.delete();
    ready_edges.delete();
    ready_levels.delete();
    release_edges.delete();
    return_delay = RETURN_DELAY;

    // the previous case's flits are taken off the ring before the reset and again after it, for those that left
    // while it took effect, so that none returns into this case
    clear_ring();
    reset_both();
    clear_ring();
    foreach (lines[i]) begin
      if (lines[i].keyword == "admit") set_admit(lines[i].a, lines[i].b);
      if (lines[i].keyword == "circuit") begin
        if (lines[i].a < 1 || lines[i].a > 1000) fail($sformatf("model_cex: %s has circuit %0d", name, lines[i].a));
        return_delay = lines[i].a;
      end
    end
    read_expect(REG_STATUS, status_value(0, cfg_trk, 0, 1'b0, 1'b0, 1'b0), {"model_cex, start of ", name});
    read_expect(REG_RETRY_LEVEL, 32'd0, {"model_cex, start of ", name});
    wait_edges(2);

    // cycle 0 is the next edge but one, so that everything below is queued before the drivers look
    base = edge_no + 2;
    end_edge = base;
    foreach (lines[i]) begin
      case_line_t line;
      longint at;
      line = lines[i];
      at = base + line.cycle;
      case (line.keyword)
        "admit", "circuit": ;
        "ready": begin
          ready_edges.push_back(at);
          ready_levels.push_back(line.a != 0);
        end
        // the block names the recorded request by stamp and source tile, so a scripted flit takes a source tile
        // that no burst flit has
        "flit": begin
          timed_flit_t item;
          item.edge_at = at;
          item.flit = gen.request(16'(line.b), line.d != 0);
          item.flit[11:6] = 6'(32 + line.c % 32);
          item.flit[43:32] = 12'(line.c);
          item.flit[95:64] = case_tag(12'(line.c));
          scripted[line.a].push_back(item);
        end
        "burst": begin
          int count;
          count = line.d == -1 ? AS_ENTRIES : line.d == -2 ? RETRY_DEPTH : line.d;
          for (int k = 0; k < count; k++) begin
            timed_flit_t item;
            item.edge_at = at + k;
            item.flit = gen.request(16'(line.b), line.e != 0);
            item.flit[11:6] = 6'((line.c + k) % 32);
            item.flit[43:32] = 12'(line.c + k);
            item.flit[95:64] = case_tag(12'(line.c + k));
            scripted[line.a].push_back(item);
          end
        end
        "release": for (int k = 0; k < line.a; k++) release_edges.push_back(at + k);
        // the third field is the class, and a request is what starts the park path
        "inject": begin
          timed_flit_t item;
          item.edge_at = at;
          item.flit = gen.injection(line.a == 0 ? tile_id + 6'd1 : tile_id - 6'd1, line.c != 1, 16'(line.cycle));
          item.flit[43:32] = 12'(line.b);
          item.flit[95:64] = response_tag(12'(line.b));
          scripted_inject.push_back(item);
        end
        "release_after": release_after_delay[response_tag(12'(line.a))] = line.b;
        "end": end_edge = at;
        default: if (line.keyword.substr(0, 6) != "expect_")
          fail($sformatf("model_cex: %s has an unknown keyword %s", name, line.keyword));
      endcase
    end
    while (edge_no < end_edge) @(posedge clk);

    problem = "";
    foreach (lines[i]) begin
      case_line_t line;
      logic [31:0] first;
      logic [31:0] second;
      line = lines[i];
      first = case_tag(12'(line.a));
      second = case_tag(12'(line.b));
      case (line.keyword)
        "expect_order":
          if (!requests.exists(first) || !requests.exists(second) || requests[first].state != REQ_DELIVERED ||
              (requests[second].state == REQ_DELIVERED && requests[second].deliver_edge < requests[first].deliver_edge))
            problem = $sformatf("txn %0d is not on slc_req before txn %0d", line.a, line.b);
        "expect_delivered":
          if (!requests.exists(first) || requests[first].state != REQ_DELIVERED ||
              requests[first].deliver_edge > base + line.cycle)
            problem = $sformatf("txn %0d not delivered by cycle %0d", line.a, line.cycle);
        "expect_latency":
          if (!requests.exists(first) || !first_seen.exists(first) ||
              first_seen[first] - requests[first].first_edge > line.b)
            problem = $sformatf("txn %0d not on slc_req within %0d cycles of its arrival", line.a, line.b);
        "expect_deflect_max":
          if (!requests.exists(first) || requests[first].deflections > line.b)
            problem = $sformatf("txn %0d deflected %0d times, at most %0d expected", line.a,
                                requests.exists(first) ? requests[first].deflections : -1, line.b);
        "expect_injected":
          if (!departed.exists(response_tag(12'(line.a))) || departed[response_tag(12'(line.a))] > base + line.cycle)
            problem = $sformatf("response txn %0d did not leave by cycle %0d", line.a, line.cycle);
        default: ;
      endcase
      if (problem != "") break;
    end
    if (problem != "") begin
      $display("model_cex: %s fails: %s", name, problem);
      failed_cases = {failed_cases, " ", name};
    end else begin
      $display("model_cex: %s passes", name);
    end
    case_mode = 1'b0;
  endtask

  task automatic run_model_cex();
    string names [8];
    string directory;
    case_line_t lines [$];
    bit found;
    int replayed;
    string missing;
    watchdog_edges = 60000;
    if (!$value$plusargs("cases=%s", directory)) directory = "tests/cases";
    names = '{"cex_dr1_source_order", "cex_dr2_stale_oldest", "cex_dr3_first_come", "cex_dr4_no_park",
              "cex_dr6_no_mask", "cex_write_bypass", "cex_hold_same_cycle", "cex_park_full_deadlock"};
    replayed = 0;
    missing = "";
    failed_cases = "";
    foreach (names[i]) begin
      read_case({directory, "/", names[i], ".txt"}, lines, found);
      if (!found) begin
        missing = {missing, " ", names[i]};
        continue;
      end
      if (lines.size() == 0) fail($sformatf("model_cex: %s is empty", names[i]));
      run_case(names[i], lines);
      replayed++;
    end
    if (replayed == 0) fail("model_cex: no cases in tests/cases");
    if (missing != "") fail($sformatf("model_cex: cases missing:%s", missing));
    if (failed_cases != "") fail($sformatf("model_cex: expectations not met in%s", failed_cases));
    finish_run();
  endtask

  // what init_state leaves to the start of the simulation, cleared for each test of a list
  task automatic clear_records();
    release_due.delete();
    release_plan.delete();
    guard_first.delete();
    guard_later.delete();
    guard_reason = "";
    for (int r = 0; r < 2; r++) begin
      scripted[r].delete();
      rsp_fifo[r].delete();
      last_valid[r] = 1'b0;
      last_flit[r] = '0;
      for (int i = 0; i < 8; i++) begin
        pipe_flit[r][i] = '0;
        pipe_bits[r][i] = '0;
      end
      for (int i = 0; i < 1024; i++) begin
        return_flit[r][i] = '0;
        return_bits[r][i] = '0;
      end
    end
    scripted_inject.delete();
    ready_edges.delete();
    ready_levels.delete();
    release_edges.delete();
    first_seen.delete();
    departed.delete();
    release_after_delay.delete();
    reservations.delete();
    requests.delete();
    delivered_order.delete();
    rsp_order.delete();
    beat_deflections.delete();
    marked_injections = 0;
    inject_source.delete();
    for (int q = 0; q < 4; q++) inject_expect[q].delete();
    accepted_at.delete();
    error_cycles.delete();
    fates.delete();
    txn_tags.delete();
    response_tags.delete();
    last_req_ready = 1'b0;
    last_inj_valid = 1'b0;
    last_inj_flit = '0;
    last_release = 1'b0;
    last_rsp_taken = 1'b0;
  endtask

  // hold both domains in reset with every input back at its initial value, then start the clock pattern again
  // from a falling clk edge with aclk low, which is where time 0 stands in it
  task automatic restart_bench();
    time_zero = 1.0e30;
    rst_n = 1'b0;
    aresetn = 1'b0;
    for (int r = 0; r < 2; r++) begin
      in_valid[r] = 1'b0;
      in_flit[r] = '0;
    end
    slc_req_ready = 1'b0;
    slc_rsp_ready = 1'b0;
    slc_inj_valid = 1'b0;
    slc_inj_flit = '0;
    slc_trk_release = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    wait_edges(8);
    do @(negedge clk); while (aclk !== 1'b0);
    time_zero = $realtime;
  endtask

  // requests delivered since a given count, against the tags expected, in any order
  task automatic expect_delivered(string what, int from, logic [31:0] tags [$]);
    if (delivered_order.size() - from != tags.size())
      fail($sformatf("%s: %0d requests reached the slice, expected %0d", what, delivered_order.size() - from,
                     tags.size()));
    foreach (tags[i])
      if (!requests.exists(tags[i]) || requests[tags[i]].state != REQ_DELIVERED)
        fail($sformatf("%s: request %0h (stamp %04h) did not reach the slice", what, tags[i],
                       stamp_of(requests[tags[i]].flit)));
  endtask

  // an anti-starvation entry and both retry heads whose stamps rank in a circle, x before y before z before x.
  // A helper entry of stamp y lets y and z into the retry banks and is granted before x arrives.
  task automatic load_pending_circle(logic [15:0] x, output flit_t oldest, output flit_t middle, output flit_t young);
    flit_t helper;
    helper = request_flit(x + 16'h5000, 1'b0);
    middle = request_flit(x + 16'h5000, 1'b0);
    young = request_flit(x + 16'hA000, 1'b0);
    oldest = request_flit(x, 1'b1);
    send_one(0, helper);
    send_idle(3);
    send_one(0, middle);
    send_idle(3);
    send_one(1, young);
    wait_directed();
    wait_edges(8);
    plan_releases(1);
    wait_edges(12);
    if (requests[tag_of(helper)].state != REQ_DELIVERED) fail("age_circle: the helper entry was not granted");
    send_one(0, oldest);
    wait_directed();
    wait_edges(8);
    read_expect(REG_STATUS, status_value(4, 0, 1, 1'b0, 1'b0, 1'b0), "age_circle, pending circle loaded");
    read_expect(REG_RETRY_LEVEL, {8'd0, 8'd1, 8'd0, 8'd1}, "age_circle, pending circle loaded");
  endtask

  task automatic run_age_circle();
    flit_t oldest;
    flit_t middle;
    flit_t young;
    flit_t late;
    flit_t filler;
    logic [15:0] x;
    logic [31:0] nothing [$];
    int from;
    watchdog_edges = 6000;
    reset_both();
    release_mode = RELEASE_HOLD;
    set_admit(4, 2);
    take_trackers(4);
    x = stamp_now() + 16'h0100;
    load_pending_circle(x, oldest, middle, young);

    // no source is the registered oldest, and each candidate counts one other ahead of it, so F = 1 grants nothing
    from = delivered_order.size();
    plan_releases(1);
    wait_edges(16);
    expect_delivered("age_circle, F = 1", from, nothing);

    // with no oldest source an arrival counts as older than every pending transaction, so a refused one enters
    // the buffer rather than its retry bank. Stamp x + 1 keeps x the buffer's oldest entry.
    late = request_flit(x + 16'd1, 1'b0);
    send_one(1, late);
    wait_directed();
    wait_edges(8);
    read_expect(REG_STATUS, status_value(3, 1, 2, 1'b0, 1'b0, 1'b0), "age_circle, arrival with no oldest source");
    read_expect(REG_RETRY_LEVEL, {8'd0, 8'd1, 8'd0, 8'd1}, "age_circle, arrival with no oldest source");

    // F = 2 grants all three in one cycle, one more than the free slots
    from = delivered_order.size();
    held_excess = 1;
    plan_releases(1);
    wait_edges(16);
    expect_delivered("age_circle, F = 2", from, '{tag_of(oldest), tag_of(middle), tag_of(young)});
    if (held != 5) fail($sformatf("age_circle: the slice holds %0d trackers after F = 2, expected 5", held));
    drain(2000);
    held_excess = 0;
    if (requests[tag_of(late)].state != REQ_DELIVERED) fail("age_circle: the late arrival was not granted");

    // three queue heads that rank in a circle. A filler word waits in the output register while x and y are
    // granted on arrival and z through the buffer, and the heads then leave no pick.
    reset_both();
    release_mode = RELEASE_HOLD;
    req_ready_permille = 0;
    set_admit(1, 0);
    x = stamp_now() + 16'h0100;
    filler = request_flit(x - 16'd50, 1'b0);
    oldest = request_flit(x, 1'b0);
    middle = request_flit(x + 16'h5000, 1'b0);
    young = request_flit(x + 16'hA000, 1'b0);
    send_one(0, filler);
    wait_directed();
    wait_edges(8);
    set_admit(2, 0);
    send_one(0, oldest);
    wait_directed();
    wait_edges(8);
    set_admit(3, 0);
    send_one(1, middle);
    wait_directed();
    wait_edges(8);
    send_one(0, young);
    wait_directed();
    wait_edges(8);
    read_expect(REG_STATUS, status_value(3, 0, 1, 1'b0, 1'b0, 1'b0), "age_circle, z in the buffer");
    set_admit(4, 0);
    read_expect(REG_STATUS, status_value(4, 0, 0, 1'b0, 1'b0, 1'b0), "age_circle, three queue heads");

    // the slice takes the filler and then a word of zeros in every cycle, and the three heads stay
    from = delivered_order.size();
    zero_words = 1'b1;
    zero_words_seen = 0;
    req_ready_permille = 1000;
    wait_edges(40);
    expect_delivered("age_circle, queue heads in a circle", from, '{tag_of(filler)});
    if (zero_words_seen < 30)
      fail($sformatf("age_circle: %0d words of zeros at the request port, expected one in every cycle", zero_words_seen));
    $display("age_circle: %0d words of zeros at the request port in 40 cycles", zero_words_seen);

    // only a reset clears the queues
    reset_both();
    zero_words = 1'b0;
    set_admit(16, 2);
    check_quiet_registers("age_circle", 0, 0);
    finish_run();
  endtask

  // directed cases of the slot marks, the reservations and the injection port against a reset and the slice

  // slots that leave with bit 47 or bit 15 set, counted at the ring outputs over the next edges
  task automatic count_slot_bits(int edges);
    for (int r = 0; r < 2; r++) begin
      seen_marked[r] = 0;
      seen_reserved[r] = 0;
    end
    repeat (edges) begin
      @(negedge clk);
      if (ring_cw_out_flit[BIT_MARKED] === 1'b1) seen_marked[0]++;
      if (ring_ccw_out_flit[BIT_MARKED] === 1'b1) seen_marked[1]++;
      if (ring_cw_out_flit[BIT_RESERVED] === 1'b1) seen_reserved[0]++;
      if (ring_ccw_out_flit[BIT_RESERVED] === 1'b1) seen_reserved[1]++;
    end
  endtask

  // rst_n low for four edges, taken after a rising edge
  task automatic pulse_clk_reset();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    wait_edges(3);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic wait_reservation(string what, int index);
    int waited;
    waited = 0;
    while (reservations.size() <= index) begin
      @(posedge clk);
      if (++waited > 100) fail($sformatf("%s: no slot was reserved", what));
    end
  endtask

  task automatic wait_until_edge(longint target);
    while (edge_no < target) @(posedge clk);
  endtask

  function automatic flit_t marked_beat();
    flit_t f;
    f = passing_flit();
    f[13:12] = CLASS_RSP;
    f[BIT_MARKED] = 1'b1;
    return f;
  endfunction

  // a marked slot reserved for the response holding register comes back when only a request waits, and when both
  // registers ask with the turn the request's
  task automatic run_marked_reserve();
    flit_t beat;
    flit_t request;
    logic [31:0] beat_tag;
    logic [31:0] request_tag;
    int index;
    longint back;
    watchdog_edges = 4000;
    reset_both();

    // every slot reserved by another stop, so that only the directed flits can be reserved
    special_share = 1000;
    special_reserved_only = 1'b1;
    generator_on = 1'b1;
    wait_edges(8);
    beat = injection_flit(tile_id + 6'd2, 1'b0);
    beat_tag = tag_of(beat);
    inject_source.push_back(beat);
    wait_edges(RESERVE_WAIT + 8);
    if (departed.exists(beat_tag)) fail("marked_reserve: the beat left with every slot reserved by another stop");
    index = reservations.size();
    send_one(0, marked_beat());
    wait_reservation("marked_reserve, marked slot", index);
    if (!reservations[index].marked || reservations[index].ring != 0)
      fail("marked_reserve: the marked slot was not the one reserved");

    // the beat leaves in an unmarked empty slot before the reservation is back, and a request waits in its place
    send_empty_slot(0, 1, 1'b0, 1'b0);
    wait_edges(8);
    if (!departed.exists(beat_tag)) fail("marked_reserve: the beat did not take the free unmarked slot");
    request = injection_flit(tile_id + 6'd3, 1'b1);
    request_tag = tag_of(request);
    inject_source.push_back(request);
    back = reservations[index].edge_at + CIRCUIT;
    wait_until_edge(back + 4);
    if (departed.exists(request_tag))
      fail($sformatf("marked_reserve: the request left at edge %0d, in the marked slot reserved for a beat and back at edge %0d",
                     departed[request_tag], back));

    // both registers ask and the turn is the request's, and the next slot that can be reserved is marked
    beat = injection_flit(tile_id + 6'd2, 1'b0);
    beat_tag = tag_of(beat);
    inject_source.push_back(beat);
    wait_edges(RESERVE_WAIT + 8);
    index = reservations.size();
    send_one(0, marked_beat());
    wait_reservation("marked_reserve, both asking", index);
    back = reservations[index].edge_at + CIRCUIT;
    wait_until_edge(back + 4);
    if (departed.exists(request_tag))
      fail($sformatf("marked_reserve: the request left at edge %0d with both registers asking, the marked slot was back at edge %0d",
                     departed[request_tag], back));
    if (!departed.exists(beat_tag) || departed[beat_tag] != back)
      fail($sformatf("marked_reserve: the beat did not leave in the marked slot reserved for it, back at edge %0d", back));
    $display("marked_reserve: a request waited through two returns of a reserved marked slot, and the beat took the second");

    special_share = 0;
    special_reserved_only = 1'b0;
    quiet_traffic();
    drain(2000);
    check_quiet_registers("marked_reserve", 0, 0);
    finish_run();
  endtask

  // the marked slot passes the stop while it is in reset
  task automatic run_reset_mark_pass();
    watchdog_edges = 3000;
    reset_both();
    wait_edges(20);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    send_empty_slot(0, 2, 1'b1, 1'b0);
    send_empty_slot(1, 2, 1'b1, 1'b0);
    fork
      count_slot_bits(12);
      begin
        wait_edges(3);
        @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b1;
      end
    join
    if (seen_marked[0] != 1 || seen_marked[1] != 1)
      fail($sformatf("reset_mark_pass: the marked slots that passed the stop in reset left %0d and %0d times with bit 47, so a ring keeps no marked slot",
                     seen_marked[0], seen_marked[1]));
    drain(1000);
    check_quiet_registers("reset_mark_pass", 0, 0);
    finish_run();
  endtask

  // the stop reserves a slot and is reset before the slot comes back
  task automatic run_reset_reserve_orphan();
    flit_t request;
    longint back;
    watchdog_edges = 3000;
    reset_both();
    mixed_traffic(1000, 0, 0, 100, 0);
    wait_edges(8);
    request = injection_flit(tile_id + 6'd2, 1'b1);
    inject_source.push_back(request);
    wait_reservation("reset_reserve_orphan", 0);
    back = reservations[0].edge_at + CIRCUIT;

    // the chip stops the flits through the tile, and empty slots keep coming
    quiet_traffic();
    wait_edges(30);
    pulse_clk_reset();
    wait_until_edge(back - 8);
    count_slot_bits(16);
    if (seen_reserved[0] != 0)
      fail($sformatf("reset_reserve_orphan: the slot reserved at edge %0d came back after the reset and left with bit 15, which no stop clears",
                     reservations[0].edge_at));
    drain(1000);
    check_quiet_registers("reset_reserve_orphan");
    finish_run();
  endtask

  // the stop's reserved slot comes back occupied and without bit 15, lost at a stop in reset and filled after it
  task automatic run_reset_reserve_lost();
    flit_t request;
    longint back;
    int slot;
    watchdog_edges = 3000;
    reset_both();
    mixed_traffic(1000, 0, 0, 100, 0);
    wait_edges(8);
    request = injection_flit(tile_id + 6'd2, 1'b1);
    inject_source.push_back(request);
    wait_reservation("reset_reserve_lost", 0);
    back = reservations[0].edge_at + CIRCUIT;
    slot = wrap(back - PASS_LATENCY, 1024);
    return_empty[0][slot] = 1'b0;
    return_valid[0][slot] = 1'b1;
    return_flit[0][slot] = passing_flit();
    wait_until_edge(back - 4);
    count_slot_bits(8);
    if (seen_reserved[0] != 1)
      fail($sformatf("reset_reserve_lost: the stop's reserved slot came back occupied without bit 15 at edge %0d and left with it clear, so any stop may fill it on every circuit",
                     back));
    quiet_traffic();
    drain(2000);
    check_quiet_registers("reset_reserve_lost", 0, 0);
    finish_run();
  endtask

  // tile 0 is reset alone while its marked slots are elsewhere on the rings
  task automatic run_reset_mark_twice();
    longint after;
    watchdog_edges = 4000;
    if (tile_id != 6'd0) fail("reset_mark_twice: the case needs +tile=0");
    keep_marks = 1'b1;
    reset_both();
    wait_edges(40);
    if (marks_created[0] != 1 || marks_created[1] != 1) fail("reset_mark_twice: tile 0 did not mark a slot on each ring");
    pulse_clk_reset();
    wait_edges(2 * CIRCUIT);
    count_slot_bits(CIRCUIT);
    if (seen_marked[0] != 1 || seen_marked[1] != 1)
      fail($sformatf("reset_mark_twice: %0d and %0d marked slots pass tile 0 in one circuit after its reset, expected one on each ring",
                     seen_marked[0], seen_marked[1]));
    keep_marks = 1'b0;
    drain(2000);
    check_quiet_registers("reset_mark_twice", 0, 0);
    finish_run();
  endtask

  // ring outputs as the monitor sees them at the given edge, sampled at the falling edge before it
  bit sampled_valid [2];
  flit_t sampled_flit [2];

  task automatic sample_slots(longint target);
    if (edge_no >= target) fail($sformatf("bench: slots of edge %0d sampled at edge %0d", target, edge_no));
    wait_until_edge(target - 1);
    @(negedge clk);
    sampled_valid[0] = ring_cw_out_valid === 1'b1;
    sampled_flit[0] = ring_cw_out_flit;
    sampled_valid[1] = ring_ccw_out_valid === 1'b1;
    sampled_flit[1] = ring_ccw_out_flit;
    @(posedge clk);
  endtask

  function automatic longint last_mark_edge();
    return mark_edge[0] > mark_edge[1] ? mark_edge[0] : mark_edge[1];
  endfunction

  task automatic wait_marks(string what);
    int waited;
    waited = 0;
    while (marks_created[0] == 0 || marks_created[1] == 0) begin
      @(posedge clk);
      if (++waited > 20) fail($sformatf("%s: tile 0 did not mark a slot on each ring after its reset", what));
    end
  endtask

  // rst_n low for four edges while a marked slot reaches the stop on each ring. The bench sees no output in reset,
  // so it sends that mark round again itself.
  task automatic reset_mark_passing(string what);
    longint pulse_edge;
    @(posedge clk);
    pulse_edge = edge_no;
    #(period_ns * 0.3);
    rst_n = 1'b0;
    send_empty_slot(0, 2, 1'b1, 1'b0);
    send_empty_slot(1, 2, 1'b1, 1'b0);
    fork
      count_slot_bits(6);
      begin
        wait_edges(3);
        @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b1;
      end
    join
    @(posedge clk);
    if (seen_marked[0] != 1 || seen_marked[1] != 1)
      fail($sformatf("%s: the marked slots that reached tile 0 in reset left %0d and %0d times with bit 47", what,
                     seen_marked[0], seen_marked[1]));
    for (int r = 0; r < 2; r++)
      send_empty_slot(r, int'(pulse_edge + 2 + CIRCUIT - edge_no), 1'b1, 1'b0);
  endtask

  // tile 0 is reset half way through the window after its mark, and again before that first mark is back, so that
  // three marks and two that passed it in reset go round each ring
  task automatic run_reset_mark_window();
    longint first_mark;
    longint last_mark;
    watchdog_edges = 4000;
    if (tile_id != 6'd0) fail("reset_mark_window: the case needs +tile=0");
    keep_marks = 1'b1;
    reset_both();
    if (marks_created[0] != 1 || marks_created[1] != 1) fail("reset_mark_window: tile 0 did not mark a slot on each ring");
    first_mark = last_mark_edge();

    wait_until_edge(first_mark + 96);
    reset_mark_passing("reset_mark_window, first reset");
    wait_marks("reset_mark_window, first reset");
    last_mark = last_mark_edge();
    wait_until_edge(last_mark + 40);
    reset_mark_passing("reset_mark_window, second reset");
    wait_marks("reset_mark_window, second reset");
    last_mark = last_mark_edge();
    if (last_mark + 8 > first_mark + CIRCUIT)
      fail($sformatf("bench: tile 0 marked again at edge %0d, after its first mark of edge %0d was back", last_mark,
                     first_mark));

    // the window after the last mark takes every other mark off, so each circuit from it on carries one
    wait_until_edge(last_mark);
    for (int circuit = 1; circuit <= 4; circuit++) begin
      count_slot_bits(CIRCUIT);
      if (seen_marked[0] != 1 || seen_marked[1] != 1)
        fail($sformatf("reset_mark_window: %0d and %0d marked slots passed tile 0 in circuit %0d after its mark of edge %0d, expected one on each ring",
                       seen_marked[0], seen_marked[1], circuit, last_mark));
    end
    @(posedge clk);
    keep_marks = 1'b0;
    drain(2000);
    check_quiet_registers("reset_mark_window", 0, 0);
    finish_run();
  endtask

  // tile 0 reserves in the circuit after its reset, which is also the window after its mark. A beat asks on the
  // clockwise ring while marked slots pass, and a request asks on the counterclockwise ring while slots with another
  // stop's bit 15 and then marked slots pass.
  task automatic run_reset_reserve_window();
    int items = 48;
    int cw_marked_first = 27;
    int cw_marked_last = 34;
    int ccw_foreign_first = 29;
    int ccw_foreign_last = 35;
    int ccw_marked_first = 36;
    int ccw_marked_last = 41;
    flit_t beat;
    flit_t request;
    logic [31:0] beat_tag;
    logic [31:0] request_tag;
    longint start;
    longint asks [2];
    longint reserved_at [2];
    int found [2];
    bit valid_at [2][64];
    flit_t flit_at [2][64];
    string kind;
    watchdog_edges = 4000;
    if (tile_id != 6'd0) fail("reset_reserve_window: the case needs +tile=0");
    reset_both();
    if (marks_created[0] != 1 || marks_created[1] != 1)
      fail("reset_reserve_window: tile 0 did not mark a slot on each ring");
    mixed_traffic(1000, 0, 0, 100, 0);
    wait_edges(4);

    // item k of the list reaches the output at edge start + 4 + k. The beat asks from item 31 and the request from
    // item 32.
    start = edge_no;
    beat = injection_flit(tile_id + 6'd2, 1'b0);
    request = injection_flit(tile_id - 6'd3, 1'b1);
    beat_tag = tag_of(beat);
    request_tag = tag_of(request);
    inject_source.push_back(beat);
    inject_source.push_back(request);
    for (int i = 0; i < items; i++) begin
      flit_t cw;
      flit_t ccw;
      cw = i >= cw_marked_first && i <= cw_marked_last ? marked_beat() : passing_flit();
      ccw = i >= ccw_marked_first && i <= ccw_marked_last ? marked_beat() : passing_flit();
      if (i >= ccw_foreign_first && i <= ccw_foreign_last) ccw[BIT_RESERVED] = 1'b1;
      send_pair(cw, 1'b1, ccw, 1'b1);
    end
    for (longint e = start + 1; e <= start + 4 + items; e++) begin
      sample_slots(e);
      for (int r = 0; r < 2; r++) begin
        valid_at[r][e - start] = sampled_valid[r];
        flit_at[r][e - start] = sampled_flit[r];
      end
    end

    if (!accepted_at.exists(beat_tag) || !accepted_at.exists(request_tag))
      fail("reset_reserve_window: the beat and the request were not both taken");
    asks[0] = accepted_at[beat_tag] + RESERVE_WAIT + 2;
    asks[1] = accepted_at[request_tag] + RESERVE_WAIT + 2;
    if (asks[0] < start + 4 + cw_marked_first || asks[0] > start + 4 + cw_marked_last ||
        asks[1] < start + 4 + ccw_foreign_first || asks[1] > start + 4 + ccw_foreign_last)
      fail($sformatf("bench: the beat asks from edge %0d and the request from edge %0d, outside the slots sent for them",
                     asks[0], asks[1]));
    if (start + 4 + ccw_marked_last - clk_reset_end > CIRCUIT ||
        start + 4 + ccw_marked_last >= last_mark_edge() + CIRCUIT)
      fail("bench: the slots sent for the held flits leave after the circuit of the reset or the mark");
    found = '{0, 0};
    foreach (reservations[i]) begin
      found[reservations[i].ring]++;
      reserved_at[reservations[i].ring] = reservations[i].edge_at;
    end
    if (found[0] != 1 || found[1] != 1)
      fail($sformatf("reset_reserve_window: %0d and %0d slots reserved, expected one on each ring", found[0],
                     found[1]));

    // clockwise: the first passed slot with bit 15 clear while the beat asks is marked, and the reservation keeps bit
    // 15 in the circuit after the reset while the window after the mark takes bit 47 off
    if (reserved_at[0] != asks[0])
      fail($sformatf("reset_reserve_window: the beat asks from edge %0d, where a marked slot passes, but the clockwise reservation was made at edge %0d",
                     asks[0], reserved_at[0]));
    for (int i = cw_marked_first; i <= cw_marked_last; i++) begin
      longint e;
      e = start + 4 + i;
      if (!valid_at[0][e - start] || flit_at[0][e - start][BIT_MARKED] !== 1'b0 ||
          flit_at[0][e - start][BIT_RESERVED] !== (e == reserved_at[0]))
        fail($sformatf("reset_reserve_window: the marked slot of edge %0d on the clockwise ring left with valid %0b, bit 47 %0b and bit 15 %0b, expected 1, 0 and %0b",
                       e, valid_at[0][e - start], flit_at[0][e - start][BIT_MARKED],
                       flit_at[0][e - start][BIT_RESERVED], e == reserved_at[0]));
    end

    // counterclockwise: the window clears bit 15 and bit 47 on every slot but the stop's own reservation, which keeps
    // bit 15. The reservation is made on one of the slots that pass while the request asks, at the latest on the first
    // one that arrives with both bits clear.
    if (reserved_at[1] < asks[1] || reserved_at[1] > start + 4 + ccw_marked_last + 1)
      fail($sformatf("reset_reserve_window: the request asks from edge %0d, but the counterclockwise reservation was made at edge %0d",
                     asks[1], reserved_at[1]));
    for (int i = ccw_foreign_first; i <= ccw_marked_last + 1; i++) begin
      longint e;
      e = start + 4 + i;
      if (!valid_at[1][e - start] || flit_at[1][e - start][BIT_MARKED] !== 1'b0 ||
          flit_at[1][e - start][BIT_RESERVED] !== (e == reserved_at[1]))
        fail($sformatf("reset_reserve_window: the counterclockwise slot of edge %0d left with valid %0b, bit 47 %0b and bit 15 %0b, expected 1, 0 and %0b",
                       e, valid_at[1][e - start], flit_at[1][e - start][BIT_MARKED],
                       flit_at[1][e - start][BIT_RESERVED], e == reserved_at[1]));
    end
    if (reserved_at[1] <= start + 4 + ccw_foreign_last) kind = "with another stop's bit 15";
    else if (reserved_at[1] <= start + 4 + ccw_marked_last) kind = "marked";
    else kind = "with bits 15 and 47 clear";
    $display("reset_reserve_window: the request asked from edge %0d and reserved the slot of edge %0d, which arrived %s",
             asks[1], reserved_at[1], kind);

    // both reservations come back empty and unmarked, and each held flit leaves in its own
    wait_until_edge((reserved_at[0] > reserved_at[1] ? reserved_at[0] : reserved_at[1]) + CIRCUIT + 2);
    if (!departed.exists(beat_tag) || departed[beat_tag] != reserved_at[0] + CIRCUIT)
      fail($sformatf("reset_reserve_window: the beat did not leave in its reservation, back at edge %0d",
                     reserved_at[0] + CIRCUIT));
    if (!departed.exists(request_tag) || departed[request_tag] != reserved_at[1] + CIRCUIT)
      fail($sformatf("reset_reserve_window: the request did not leave in its reservation, back at edge %0d",
                     reserved_at[1] + CIRCUIT));

    quiet_traffic();
    drain(2000);
    check_quiet_registers("reset_reserve_window", 0, 0);
    finish_run();
  endtask

  // a request for this tile in a slot that another stop reserved, while the park path is armed in the circuit after a
  // reset of this tile, and a request in an unreserved slot after it
  task automatic run_reset_park_window();
    flit_t held_request;
    flit_t reserved_request;
    flit_t open_request;
    logic [31:0] held_tag;
    logic [31:0] reserved_tag;
    logic [31:0] open_tag;
    longint reset_end;
    longint reserved_out;
    longint open_out;
    status_t state;
    int slot;
    watchdog_edges = 12000;
    reset_both();
    release_mode = RELEASE_HOLD;
    set_admit(0, 0);
    pulse_clk_reset();
    do @(posedge clk); while (edge_no <= clk_reset_end);
    reset_end = clk_reset_end;

    // within the circuit after the reset, the clockwise retry bank and the anti-starvation buffer filled with no
    // tracker free, and the clockwise ring then kept full while the held request waits. Item k of the list arrives at
    // edge reset_end + 2 + k.
    for (int i = 0; i < RETRY_DEPTH; i++)
      send_pair(request_flit(stamp_now() - 16'd1000, 1'b0), 1'b1,
                i < AS_ENTRIES ? request_flit(stamp_now() - 16'd2000, 1'b1) : flit_t'('0), i < AS_ENTRIES);
    for (int i = 0; i < 36; i++) send_one(0, passing_flit());
    reserved_request = request_flit(stamp_now() - 16'd500, 1'b0);
    reserved_request[BIT_RESERVED] = 1'b1;
    reserved_tag = tag_of(reserved_request);
    send_one(0, reserved_request);
    for (int i = 0; i < 13; i++) send_one(0, passing_flit());
    open_request = request_flit(stamp_now() - 16'd500, 1'b0);
    open_tag = tag_of(open_request);
    send_one(0, open_request);
    for (int i = 0; i < 4; i++) send_one(0, passing_flit());
    reserved_out = reset_end + 2 + RETRY_DEPTH + 36 + PASS_LATENCY;
    open_out = reserved_out + 14;

    // the held request is taken when the last request of the fill has arrived, so that it finds no empty slot
    wait_until_edge(reset_end + RETRY_DEPTH + 2);
    held_request = injection_flit(tile_id + 6'd3, 1'b1);
    held_tag = tag_of(held_request);
    inject_source.push_back(held_request);
    wait_until_edge(reserved_out - 8);
    state = model.status();
    if (state.retry_level[0] != RETRY_DEPTH || state.as_valid != AS_ENTRIES || state.used != 0 || state.park_full[0])
      fail($sformatf("reset_park_window: clockwise retry bank %0d, buffer %0d, trackers %0d and park register %0b before the reserved slot, expected full, full, none and empty",
                     state.retry_level[0], state.as_valid, state.used, state.park_full[0]));
    if (open_out - reset_end > CIRCUIT) fail("bench: the requests for this tile arrive after the circuit of the reset");

    // the park rule reads bit 15 as the slot arrived, so the request is passed on with bit 14 set, and the window
    // clears bit 15 on it
    wait_until_edge(reserved_out - 1);
    if (!asking(0, 0))
      fail($sformatf("reset_park_window: the held request had not waited %0d cycles when the reserved slot came", PARK_WAIT));
    sample_slots(reserved_out);
    if (!sampled_valid[0] || tag_of(sampled_flit[0]) != reserved_tag || sampled_flit[0][14] !== 1'b1 ||
        sampled_flit[0][BIT_RESERVED] !== 1'b0)
      fail($sformatf("reset_park_window: the request in another stop's reserved slot left at edge %0d as %s, expected passed on with bit 14 set and bit 15 clear",
                     reserved_out, sampled_valid[0] ? describe(sampled_flit[0]) : "an empty slot"));
    if (requests[reserved_tag].deflections != 1 || departed.exists(held_tag))
      fail("reset_park_window: the request in the reserved slot was not passed on, or the held request left in its slot");

    // the slot comes back to its owner occupied without bit 15, and the owner sets it again
    slot = wrap(reserved_out + return_delay, 1024);
    if (!return_valid[0][slot] || tag_of(return_flit[0][slot]) != reserved_tag)
      fail("bench: the passed request is not on its way round the ring");
    return_flit[0][slot][BIT_RESERVED] = 1'b1;

    // a request in a slot with bit 15 clear is parked and the held request leaves in its slot
    sample_slots(open_out);
    if (requests[open_tag].state != REQ_IN_DUT || requests[open_tag].deflections != 0)
      fail($sformatf("reset_park_window: the request in the unreserved slot was not parked (state %s, %0d deflections)",
                     requests[open_tag].state.name(), requests[open_tag].deflections));
    if (!departed.exists(held_tag) || departed[held_tag] != open_out)
      fail("reset_park_window: the held request did not leave in the parked request's slot");

    // after the window the stop keeps the owner's bit 15 on the request, which finds the park register full
    sample_slots(reserved_out + CIRCUIT);
    if (!sampled_valid[0] || tag_of(sampled_flit[0]) != reserved_tag || sampled_flit[0][14] !== 1'b1 ||
        sampled_flit[0][BIT_RESERVED] !== 1'b1)
      fail($sformatf("reset_park_window: the request back with its owner's bit 15 left at edge %0d as %s, expected passed on with bits 14 and 15 set",
                     reserved_out + CIRCUIT, sampled_valid[0] ? describe(sampled_flit[0]) : "an empty slot"));

    set_admit(16, 2);
    drain(9000);
    check_quiet_registers("reset_park_window", 1, 0);
    finish_run();
  endtask

  // a slot at the ring input at the given edge, as the rest of the ring brings it
  function automatic void schedule_slot(int r, longint at, bit valid, flit_t f);
    int slot;
    slot = wrap(at, 1024);
    if (at <= edge_no || return_valid[r][slot] || return_empty[r][slot])
      fail($sformatf("bench: slot of edge %0d on ring %0d cannot be scheduled at edge %0d", at, r, edge_no));
    if (valid) begin
      return_valid[r][slot] = 1'b1;
      return_flit[r][slot] = f;
    end else begin
      return_empty[r][slot] = 1'b1;
      return_bits[r][slot] = {f[BIT_MARKED], f[BIT_RESERVED]};
    end
    returns_pending++;
  endfunction

  // rst_n of tile 0 alone, after edge pulse_edge, while the slots of the three edges up to it bring a mark on the
  // clockwise ring and another stop's bit 15 on the counterclockwise one. Bits 47 and 15 of the slots that leave at
  // the edge before the reset and at the first two edges in it are compared with the expected ones.
  task automatic reset_at_slots(string what, longint pulse_edge, bit expect_marked [3], bit expect_reserved [3]);
    flit_t marked;
    flit_t foreign;
    marked = '0;
    marked[BIT_MARKED] = 1'b1;
    foreign = '0;
    foreign[BIT_RESERVED] = 1'b1;
    wait_until_edge(pulse_edge - 8);
    for (int k = 0; k < 3; k++) begin
      schedule_slot(0, pulse_edge - 2 + k, 1'b0, marked);
      schedule_slot(1, pulse_edge - 2 + k, 1'b0, foreign);
    end
    wait_until_edge(pulse_edge - 1);
    fork
      pulse_clk_reset();
      for (int k = 0; k < 3; k++) begin
        sample_slots(pulse_edge + 1 + k);
        if (k > 0 && (sampled_valid[0] || sampled_valid[1])) fail($sformatf("%s: a ring output valid in reset", what));
        if (sampled_flit[0][BIT_MARKED] !== expect_marked[k])
          fail($sformatf("%s: the mark that reached tile 0 %0d edges before the reset left with bit 47 %0b, expected %0b",
                         what, 2 - k, sampled_flit[0][BIT_MARKED], expect_marked[k]));
        if (sampled_flit[1][BIT_RESERVED] !== expect_reserved[k])
          fail($sformatf("%s: the slot with another stop's bit 15 that reached tile 0 %0d edges before the reset left with bit 15 %0b, expected %0b",
                         what, 2 - k, sampled_flit[1][BIT_RESERVED], expect_reserved[k]));
      end
    join
    wait_marks(what);
  endtask

  // tile 0 is reset inside the window after its mark, which is also the circuit after its previous reset, and again
  // after both. On its first edge in reset it sends bit 15 clear and, only while the window is open, bit 47 clear.
  // From the second edge it passes bit 47 on.
  task automatic run_reset_mark_edge();
    longint pulse_edge;
    watchdog_edges = 4000;
    if (tile_id != 6'd0) fail("reset_mark_edge: the case needs +tile=0");
    reset_both();
    wait_marks("reset_mark_edge");

    pulse_edge = last_mark_edge() + 100;
    reset_at_slots("reset_mark_edge, inside the window", pulse_edge, '{1'b0, 1'b0, 1'b1}, '{1'b0, 1'b0, 1'b0});
    pulse_edge = last_mark_edge() + CIRCUIT + 40;
    reset_at_slots("reset_mark_edge, after the window", pulse_edge, '{1'b1, 1'b1, 1'b1}, '{1'b1, 1'b0, 1'b0});
    $display("reset_mark_edge: tile 0 cleared bit 15 on its first edge in reset, and bit 47 there only inside the window after its mark");

    drain(2000);
    check_quiet_registers("reset_mark_edge", 0, 0);
    finish_run();
  endtask

  // both holding registers of tile 0 ask inside the window after its mark, and the first slot that they can reserve is
  // a stray marked one. It is reserved for the response holding register, leaves unmarked and does not pass the turn
  // on, so the next reservation with both asking is the request's.
  task automatic run_reset_reserve_both();
    flit_t beat [2];
    flit_t request;
    logic [31:0] beat_tag [2];
    logic [31:0] request_tag;
    longint asks;
    longint back;
    int index;
    watchdog_edges = 5000;
    if (tile_id != 6'd0) fail("reset_reserve_both: the case needs +tile=0");
    special_share = 1000;
    special_reserved_only = 1'b1;
    generator_on = 1'b1;
    reset_both();
    wait_marks("reset_reserve_both");

    beat[0] = injection_flit(tile_id + 6'd2, 1'b0);
    beat[1] = injection_flit(tile_id + 6'd2, 1'b0);
    request = injection_flit(tile_id + 6'd3, 1'b1);
    for (int i = 0; i < 2; i++) beat_tag[i] = tag_of(beat[i]);
    request_tag = tag_of(request);
    inject_source.push_back(beat[0]);
    inject_source.push_back(request);
    inject_source.push_back(beat[1]);
    wait_edges(RESERVE_WAIT + 8);
    if (!asking(0, 0) || !asking(1, 0)) fail("reset_reserve_both: the two holding registers do not both ask");
    if (reservations.size() != 0) fail("reset_reserve_both: a slot reserved by another stop was reserved again");

    // the stray mark, inside the window after the mark
    index = reservations.size();
    asks = edge_no;
    send_one(0, marked_beat());
    wait_reservation("reset_reserve_both, marked slot", index);
    if (!reservations[index].marked || reservations[index].edge_at >= last_mark_edge() + CIRCUIT)
      fail("bench: the slot reserved was not the marked one, or was reserved after the window of the mark");
    back = reservations[index].edge_at + CIRCUIT;
    wait_until_edge(back + 2);
    if (!departed.exists(beat_tag[0]) || departed[beat_tag[0]] != back)
      fail($sformatf("reset_reserve_both: the beat did not leave in the slot reserved for it, back unmarked at edge %0d", back));
    if (departed.exists(request_tag)) fail("reset_reserve_both: the request left in the slot reserved for the beat");

    // the second beat asks, and the next slot that both can reserve is unmarked
    wait_edges(RESERVE_WAIT + 8);
    if (!asking(0, 0) || !asking(1, 0)) fail("reset_reserve_both: the two holding registers do not both ask again");
    index = reservations.size();
    send_one(0, passing_flit());
    wait_reservation("reset_reserve_both, unmarked slot", index);
    back = reservations[index].edge_at + CIRCUIT;
    wait_until_edge(back + 2);
    if (!departed.exists(request_tag) || departed[request_tag] != back)
      fail($sformatf("reset_reserve_both: the request did not leave in the next reservation made with both asking, back at edge %0d, so the marked slot passed the turn on",
                     back));
    $display("reset_reserve_both: the stray marked slot went to the beat, and the turn stayed with the request");

    special_share = 0;
    special_reserved_only = 1'b0;
    quiet_traffic();
    drain(2000);
    check_quiet_registers("reset_reserve_both", 0, 0);
    finish_run();
  endtask

  // in the circuit after rst_n alone, a held request and a held beat meet an empty slot that arrives with another
  // stop's bit 15, which the window clears. Neither takes it, and both take the empty slot after it.
  task automatic run_reset_foreign_empty();
    flit_t request;
    flit_t beat;
    flit_t foreign;
    flit_t open;
    longint from;
    watchdog_edges = 4000;
    reset_both();
    pulse_clk_reset();
    do @(posedge clk); while (edge_no <= clk_reset_end);
    from = edge_no + 4;
    for (int k = 0; k < 24; k++) begin
      schedule_slot(0, from + k, 1'b1, passing_flit());
      schedule_slot(1, from + k, 1'b1, passing_flit());
    end
    foreign = '0;
    foreign[BIT_RESERVED] = 1'b1;
    open = '0;
    for (int r = 0; r < 2; r++) begin
      schedule_slot(r, from + 24, 1'b0, foreign);
      schedule_slot(r, from + 25, 1'b0, open);
    end
    request = injection_flit(tile_id + 6'd3, 1'b1);
    beat = injection_flit(tile_id - 6'd3, 1'b0);
    wait_until_edge(from);
    inject_source.push_back(request);
    inject_source.push_back(beat);

    sample_slots(from + 24 + PASS_LATENCY);
    if (!accepted_at.exists(tag_of(request)) || !accepted_at.exists(tag_of(beat)) ||
        from + 24 - accepted_at[tag_of(request)] >= RESERVE_WAIT || from + 24 - clk_reset_end >= CIRCUIT)
      fail("bench: the held flits were not taken in time, or waited long enough to reserve");
    for (int r = 0; r < 2; r++)
      if (sampled_valid[r] || sampled_flit[r][BIT_RESERVED] !== 1'b0)
        fail($sformatf("reset_foreign_empty: the empty slot with another stop's bit 15 left ring %0d %s with bit 15 %0b, expected empty with bit 15 clear",
                       r, sampled_valid[r] ? "occupied" : "empty", sampled_flit[r][BIT_RESERVED]));
    sample_slots(from + 25 + PASS_LATENCY);
    if (!departed.exists(tag_of(request)) || departed[tag_of(request)] != from + 25 + PASS_LATENCY ||
        !departed.exists(tag_of(beat)) || departed[tag_of(beat)] != from + 25 + PASS_LATENCY)
      fail("reset_foreign_empty: the held request and beat did not take the first empty slot with bit 15 clear");
    $display("reset_foreign_empty: the held flits passed over an empty slot whose foreign bit 15 the window cleared");

    drain(2000);
    check_quiet_registers("reset_foreign_empty", 0, 0);
    finish_run();
  endtask

  // both rings full of requests for this tile, every store full and a park register full, and the slice owing two
  // lines behind requests of its own that cannot leave. A slice that keeps its offer never offers the lines.
  task automatic run_offer(string what, bit keep);
    logic [31:0] status;
    logic [31:0] beat_tags [2][2];
    bit released [2];
    int done;
    longint start;
    watchdog_edges = 20000;
    reset_both();
    release_mode = RELEASE_HOLD;
    set_admit(2, 1);
    keep_marks = 1'b1;
    send_empty_slot(0, 3, 1'b1, 1'b0);
    send_empty_slot(1, 40, 1'b1, 1'b0);
    age_spread = 100;
    mixed_traffic(1000, 100, 0, 0, 0);
    wait_edges(600);
    read_expect(REG_RETRY_LEVEL, {8'd0, 8'(RETRY_DEPTH), 8'd0, 8'(RETRY_DEPTH)}, {what, ", banks full"});
    read_register(REG_STATUS, status);
    if (status[5:0] != 2 || status[13:8] != 0 || int'(status[21:16]) + int'(status[24]) != AS_ENTRIES)
      fail($sformatf("%s: STATUS %08h, expected trackers and anti-starvation buffer full", what, status));
    if (delivered_order.size() != 2) fail($sformatf("%s: %0d requests delivered, expected 2", what, delivered_order.size()));

    // four requests for the clockwise ring. The first parks a request and leaves, the second waits in the holding
    // register with the park register full, the third in the skid register and the fourth on the port.
    slice_keeps_offer = keep;
    for (int i = 0; i < 4; i++) inject(tile_id + 6'd3, 1'b1);
    wait_edges(200);
    if (event_total.park[0] == 0) fail($sformatf("%s: the clockwise ring did not park", what));
    if (inject_source.size() != 1 || slc_inj_ready !== 1'b0)
      fail($sformatf("%s: %0d flits on offer and ready %0b, expected one request waiting on the port", what,
                     inject_source.size(), slc_inj_ready));

    // the slice answers its two requests with lines of two beats and releases each tracker after both beats
    for (int line = 0; line < 2; line++) begin
      for (int b = 0; b < 2; b++) begin
        flit_t f;
        f = answer_beat(line == 0 ? tile_id + 6'd3 : tile_id - 6'd3, stamp_now(), 12'h700 + 12'(line), b, 2);
        beat_tags[line][b] = tag_of(f);
        inject_source.push_back(f);
      end
      released[line] = 1'b0;
    end
    start = edge_no;
    done = 0;
    while (done < 2) begin
      @(posedge clk);
      done = 0;
      for (int line = 0; line < 2; line++) begin
        if (!released[line] && accepted_at.exists(beat_tags[line][0]) && accepted_at.exists(beat_tags[line][1])) begin
          released[line] = 1'b1;
          plan_releases(1);
        end
        if (departed.exists(beat_tags[line][0]) && departed.exists(beat_tags[line][1])) done++;
      end
      if (edge_no - start > 6 * CIRCUIT)
        fail($sformatf("%s: %0d of 2 lines left in %0d cycles while the slice %s", what, done, 6 * CIRCUIT,
                       keep ? "kept a request on the port" : "withdrew its request"));
    end
    $display("%s: both lines left within %0d cycles", what, edge_no - start);

    slice_keeps_offer = 1'b0;
    keep_marks = 1'b0;
    generator_on = 1'b0;
    set_admit(16, 2);
    drain(9000);
    check_quiet_registers(what);
    finish_run();
  endtask

  // the slice keeps a request for the clockwise ring on offer, so that the ring parks after each drain
  task automatic offer_parking_edge();
    @(posedge clk);
    if (inject_source.size() == 0) inject(tile_id + 6'd3, 1'b1);
  endtask

  // the trackers, both retry banks and every buffer entry taken
  task automatic wait_stores_full(string what, int limit);
    status_t state;
    int waited;
    waited = 0;
    forever begin
      state = model.status();
      if (state.retry_level[0] == RETRY_DEPTH && state.retry_level[1] == RETRY_DEPTH && state.as_valid == AS_ENTRIES &&
          state.used == cfg_trk)
        break;
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: stores not full after %0d cycles (used %0d, retry %0d and %0d, buffer %0d)", what, limit,
                       state.used, state.retry_level[0], state.retry_level[1], state.as_valid));
    end
  endtask

  task automatic start_parking(string what);
    int waited;
    waited = 0;
    while (event_total.park[0] == 0) begin
      offer_parking_edge();
      waited++;
      if (waited > 2 * PARK_WAIT + 100) fail($sformatf("%s: the clockwise ring did not park", what));
    end
    release_mode = RELEASE_EVERY;
    release_every = PARK_RELEASE_EVERY;
  endtask

  task automatic stop_parking(string what);
    generator_on = 1'b0;
    set_admit(16, 2);
    drain(9000);
    check_quiet_registers(what);
    finish_run();
  endtask

  // the oldest request is deflected while each release frees an entry that a parked request takes
  task automatic run_park_takes_held();
    flit_t oldest;
    logic [31:0] tag;
    longint grants_at [8];
    longint grants_before;
    longint grants_first;
    int parks_first;
    int seen;
    int misses;
    longint start;
    watchdog_edges = 16000;
    reset_both();
    release_mode = RELEASE_HOLD;
    set_admit(2, 1);
    take_trackers(2);
    for (int i = 0; i < AS_ENTRIES; i++) send_one(1, request_flit(stamp_now() - 16'd2000, 1'b1));
    for (int i = 0; i < RETRY_DEPTH; i++) begin
      first_flit = request_flit(stamp_now() - 16'd1000, 1'b0);
      second_flit = request_flit(stamp_now() - 16'd1000, 1'b0);
      send_pair(first_flit, 1'b1, second_flit, 1'b1);
    end
    wait_directed();
    wait_stores_full("park_takes_held", 20);

    // the counterclockwise ring never parks, so only its held entry can take this request
    oldest = request_flit(stamp_now() - 16'd9000, 1'b0);
    tag = tag_of(oldest);
    send_one(1, oldest);
    start = edge_no;
    while (!requests.exists(tag) || requests[tag].deflections == 0) begin
      @(posedge clk);
      if (edge_no - start > 20) fail("park_takes_held: the oldest request was not deflected");
    end

    // every slot of both rings then carries a request for this tile
    age_spread = 100;
    mixed_traffic(1000, 100, 0, 0, 0);
    start_parking("park_takes_held");
    for (int i = 0; i < 8; i++) grants_at[i] = model.starve_grants;
    grants_before = model.starve_grants;
    grants_first = grants_before;
    parks_first = event_total.park[0];
    seen = requests[tag].deflections;
    misses = 0;
    start = edge_no;
    while (requests[tag].state == REQ_ON_RING && edge_no - start < 4 * CIRCUIT) begin
      offer_parking_edge();
      grants_at[wrap(edge_no, 8)] = model.starve_grants;
      if (requests[tag].deflections > seen) begin
        longint grants_then;
        grants_then = grants_at[wrap(edge_no - 2, 8)];
        if (grants_then > grants_before) misses++;
        grants_before = grants_then;
        seen = requests[tag].deflections;
        if (misses > FREED_DEFLECT_BOUND)
          fail($sformatf("park_takes_held: the oldest request (stamp %04h) deflected %0d times with an anti-starvation entry freed since its previous deflection, bound %0d, while %0d entries freed and the clockwise ring parked %0d times",
                         stamp_of(oldest), misses, FREED_DEFLECT_BOUND, grants_then - grants_first,
                         event_total.park[0] - parks_first));
      end
    end
    if (requests[tag].state == REQ_ON_RING)
      fail($sformatf("park_takes_held: the oldest request still on the ring after %0d cycles", 4 * CIRCUIT));
    $display("park_takes_held: the oldest request deflected %0d times", requests[tag].deflections);
    stop_parking("park_takes_held");
  endtask

  // a retry head that is the oldest pending transaction while the clockwise ring parks at every release
  task automatic run_park_starves_retry();
    logic [15:0] base;
    flit_t first_entry;
    flit_t head;
    logic [31:0] head_tag;
    logic [15:0] oldest_stamp;
    status_t state;
    longint oldest_from;
    longint last_release;
    int releases;
    int parks;
    longint grants;
    watchdog_edges = 16000;
    reset_both();
    release_mode = RELEASE_HOLD;
    set_admit(2, 1);
    take_trackers(2);

    // an older buffer entry ahead of the counterclockwise retry head, then younger entries that fill the buffer
    base = stamp_now() - 16'd1000;
    first_entry = request_flit(base - 16'd10, 1'b1);
    head = request_flit(base, 1'b0);
    head_tag = tag_of(head);
    send_one(0, first_entry);
    send_idle(4);
    send_one(1, head);
    send_idle(4);
    for (int i = 1; i < AS_ENTRIES; i++) send_one(0, request_flit(base + 16'd10, 1'b1));
    wait_directed();
    wait_edges(10);
    state = model.status();
    if (state.as_valid != AS_ENTRIES || state.retry_level[1] != 1)
      fail($sformatf("park_starves_retry: buffer %0d and counterclockwise retry bank %0d after loading", state.as_valid,
                     state.retry_level[1]));
    age_spread = 100;
    mixed_traffic(1000, 100, 0, 0, 0);
    wait_stores_full("park_starves_retry", 1000);

    // the first release grants the older entry, and the retry head is then the oldest pending transaction
    start_parking("park_starves_retry");
    oldest_from = edge_no;
    while (requests[tag_of(first_entry)].state != REQ_DELIVERED) begin
      offer_parking_edge();
      if (edge_no - oldest_from > 2 * PARK_RELEASE_EVERY) fail("park_starves_retry: the older buffer entry not granted");
    end
    if (!model.oldest_pending(oldest_stamp) || oldest_stamp != base)
      fail($sformatf("park_starves_retry: the oldest pending stamp is %04h, not the retry head's %04h", oldest_stamp,
                     base));
    oldest_from = edge_no;
    parks = event_total.park[0];
    grants = model.starve_grants;
    releases = 0;
    last_release = edge_no;
    while (requests[head_tag].state != REQ_DELIVERED) begin
      offer_parking_edge();
      if (slc_trk_release) begin
        releases++;
        last_release = edge_no;
      end
      if (releases >= OLDEST_RELEASE_BOUND && edge_no - last_release > RELEASE_LATENCY + PASS_LATENCY + 4)
        fail($sformatf("park_starves_retry: the counterclockwise retry head (stamp %04h), the oldest pending transaction since edge %0d, not granted in %0d releases, bound %0d, which granted %0d anti-starvation entries while the clockwise ring parked %0d times",
                       base, oldest_from, releases, OLDEST_RELEASE_BOUND, model.starve_grants - grants,
                       event_total.park[0] - parks));
    end
    $display("park_starves_retry: the retry head granted after %0d releases", releases);
    stop_parking("park_starves_retry");
  endtask

  // a refused request in a slot that another stop reserved is passed on, and one in an unreserved slot is parked
  task automatic run_park_reserved();
    flit_t held_request;
    flit_t reserved_request;
    flit_t open_request;
    logic [31:0] value;
    longint start;
    watchdog_edges = 12000;
    reset_both();
    release_mode = RELEASE_HOLD;
    set_admit(2, 1);
    take_trackers(2);
    for (int i = 0; i < AS_ENTRIES; i++) send_one(1, request_flit(stamp_now() - 16'd2000, 1'b1));
    for (int i = 0; i < RETRY_DEPTH; i++) send_one(0, request_flit(stamp_now() - 16'd1000, 1'b0));
    wait_directed();
    wait_edges(8);
    read_expect(REG_STATUS, status_value(2, 0, AS_ENTRIES, 1'b0, 1'b0, 1'b0), "park_reserved, stores full");
    read_expect(REG_RETRY_LEVEL, RETRY_DEPTH, "park_reserved, stores full");

    // the clockwise ring stays full while the held request waits, then brings a request for this tile in a
    // reserved slot, and later one in an unreserved slot
    reserved_request = request_flit(stamp_now() - 16'd500, 1'b0);
    reserved_request[BIT_RESERVED] = 1'b1;
    open_request = request_flit(stamp_now() - 16'd500, 1'b0);
    for (int i = 0; i < PARK_WAIT + 16; i++) send_one(0, passing_flit());
    send_one(0, reserved_request);
    for (int i = 0; i < 64; i++) send_one(0, passing_flit());
    send_one(0, open_request);
    for (int i = 0; i < 8; i++) send_one(0, passing_flit());
    wait_edges(4);
    held_request = injection_flit(tile_id + 6'd3, 1'b1);
    inject_source.push_back(held_request);

    // reserved slot
    start = edge_no;
    while (!requests.exists(tag_of(reserved_request))) begin
      @(posedge clk);
      if (edge_no - start > 200) fail("park_reserved: the request in the reserved slot did not arrive");
    end
    if (!asking(0, 0))
      fail($sformatf("park_reserved: the held request had not waited %0d cycles when the reserved slot came",
                     PARK_WAIT));
    wait_edges(PASS_LATENCY + 2);
    if (requests[tag_of(reserved_request)].deflections != 1)
      fail($sformatf("park_reserved: the request in the reserved slot was deflected %0d times, expected once with bits 14 and 15 set",
                     requests[tag_of(reserved_request)].deflections));
    read_register(REG_PARK_CW, value);
    if (value != 0) fail($sformatf("park_reserved: park counter %0d after the request in the reserved slot", value));
    read_register(REG_STATUS, value);
    if (value[25] !== 1'b0)
      fail("park_reserved: the clockwise park register full after the request in the reserved slot");
    if (departed.exists(tag_of(held_request))) fail("park_reserved: the held request left before a slot was free");

    // unreserved slot
    wait_directed();
    wait_edges(PASS_LATENCY + 2);
    if (requests[tag_of(open_request)].state != REQ_IN_DUT || requests[tag_of(open_request)].deflections != 0)
      fail($sformatf("park_reserved: the request in the unreserved slot was not parked (state %s, %0d deflections)",
                     requests[tag_of(open_request)].state.name(), requests[tag_of(open_request)].deflections));
    if (!departed.exists(tag_of(held_request)) ||
        departed[tag_of(held_request)] != requests[tag_of(open_request)].arrive_edge + PASS_LATENCY)
      fail("park_reserved: the held request did not leave in the parked request's slot");
    read_register(REG_PARK_CW, value);
    if (value != 1) fail($sformatf("park_reserved: park counter %0d after the request in the unreserved slot", value));

    // the counterclockwise bank is empty, so the parked request goes there in the next cycle
    read_register(REG_STATUS, value);
    if (value[25] !== 1'b0)
      fail("park_reserved: the parked request stays in the clockwise park register while the other bank has room");
    read_expect(REG_RETRY_LEVEL, {8'd0, 8'd1, 8'd0, 8'(RETRY_DEPTH)}, "park_reserved, parked request in the other bank");

    set_admit(16, 2);
    drain(9000);
    check_quiet_registers("park_reserved", 1, 0);
    finish_run();
  endtask

  // the stop's reserved slot comes back with bit 15 and a request for this tile, as after a stop in reset cleared
  // bit 15, another stop filled the slot and the owner set bit 15 again on it. The stop finds the slot in cycle 2,
  // after the request was granted in cycle 1, and the held request leaves in it on this circuit.
  task automatic run_reserve_stage();
    flit_t held_request;
    flit_t returning;
    logic [31:0] held_tag;
    longint back;
    int slot;
    watchdog_edges = 3000;
    reset_both();
    mixed_traffic(1000, 0, 0, 100, 0);
    wait_edges(8);
    held_request = injection_flit(tile_id + 6'd2, 1'b1);
    held_tag = tag_of(held_request);
    inject_source.push_back(held_request);
    wait_reservation("reserve_stage", 0);
    back = reservations[0].edge_at + CIRCUIT;
    slot = wrap(back - PASS_LATENCY, 1024);
    returning = request_flit(stamp_now(), 1'b0);
    returning[BIT_RESERVED] = 1'b1;
    return_empty[0][slot] = 1'b0;
    return_valid[0][slot] = 1'b1;
    return_flit[0][slot] = returning;
    wait_until_edge(back + 4);
    if (!requests.exists(tag_of(returning)) || requests[tag_of(returning)].state == REQ_ON_RING ||
        requests[tag_of(returning)].deflections != 0)
      fail("reserve_stage: the request for this tile in the returning slot was not taken");
    if (!departed.exists(held_tag) || departed[held_tag] != back)
      fail($sformatf("reserve_stage: the held request did not leave in its reserved slot at edge %0d, after the request in it was taken",
                     back));
    if (reservations.size() != 1) fail("reserve_stage: the stop reserved its returning slot again");
    $display("reserve_stage: the reserved slot came back with a request for this tile, which was taken, and the held request left in it at edge %0d",
             back);

    quiet_traffic();
    drain(2000);
    check_quiet_registers("reserve_stage", 0, 0);
    finish_run();
  endtask

  // no tracker free, the buffer and the clockwise retry bank full, and passing flits on both rings
  task automatic fill_for_park(string what);
    status_t state;
    release_mode = RELEASE_HOLD;
    set_admit(2, 1);
    take_trackers(2);
    for (int i = 0; i < AS_ENTRIES; i++) send_one(1, request_flit(stamp_now() - 16'd2000, 1'b1));
    for (int i = 0; i < RETRY_DEPTH; i++) send_one(0, request_flit(stamp_now() - 16'd1000, 1'b0));
    wait_directed();
    wait_edges(8);
    state = model.status();
    if (state.as_valid != AS_ENTRIES || state.retry_level[0] != RETRY_DEPTH || state.used != 2)
      fail($sformatf("%s: buffer %0d, clockwise retry bank %0d and trackers %0d after loading", what, state.as_valid,
                     state.retry_level[0], state.used));
    mixed_traffic(1000, 0, 0, 100, 0);
    wait_edges(8);
  endtask

  // a request of the slice, taken at edge A, on a clockwise ring full of passing flits
  task automatic hold_request(string what, output flit_t held_request, output longint taken);
    held_request = injection_flit(tile_id + 6'd3, 1'b1);
    inject_source.push_back(held_request);
    wait_edges(3);
    if (!accepted_at.exists(tag_of(held_request))) fail($sformatf("%s: the held request was not taken", what));
    taken = accepted_at[tag_of(held_request)];
  endtask

  // the park path reads the wait of the request holding register in cycle 1 of the arriving request. With the held
  // request taken at edge A, the request for this tile that arrives at edge A + 32 is the first that is parked.
  task automatic run_park_wait_stage();
    flit_t held_request;
    flit_t arriving [4];
    longint taken;
    logic [31:0] value;
    watchdog_edges = 12000;
    reset_both();
    fill_for_park("park_wait_stage");
    hold_request("park_wait_stage", held_request, taken);
    for (int k = 0; k < 4; k++) begin
      arriving[k] = request_flit(stamp_now() - 16'd500, 1'b0);
      schedule_slot(0, taken + PARK_WAIT - 2 + k, 1'b1, arriving[k]);
    end
    wait_until_edge(taken + PARK_WAIT + 8);
    for (int k = 0; k < 4; k++) begin
      bit parked;
      parked = requests[tag_of(arriving[k])].state == REQ_IN_DUT;
      if (parked != (k == 2) || requests[tag_of(arriving[k])].deflections != (k == 2 ? 0 : 1))
        fail($sformatf("park_wait_stage: the request that arrived %0d edges after the held request was taken was %s, expected %s",
                       PARK_WAIT - 2 + k, parked ? "parked" : "passed on", k == 2 ? "parked" : "passed on"));
    end
    if (!departed.exists(tag_of(held_request)) || departed[tag_of(held_request)] != taken + PARK_WAIT + PASS_LATENCY)
      fail($sformatf("park_wait_stage: the held request did not leave at edge %0d in the parked request's slot",
                     taken + PARK_WAIT + PASS_LATENCY));
    read_register(REG_PARK_CW, value);
    if (value != 1) fail($sformatf("park_wait_stage: park counter %0d, expected 1", value));
    $display("park_wait_stage: taken at edge %0d, the held request parked the request that arrived at edge %0d and left in its slot",
             taken, taken + PARK_WAIT);

    quiet_traffic();
    set_admit(16, 2);
    drain(9000);
    check_quiet_registers("park_wait_stage", 1, 0);
    finish_run();
  endtask

  // the held request leaves in an empty slot in the first cycle of its park path, and the request for this tile in
  // the slot behind is parked in that cycle. With no other request waiting its slot leaves empty, and with one in the
  // skid register that one takes it. Each parked request enters the other ring's retry bank in the next cycle.
  task automatic run_park_on_leave();
    flit_t held_request [2];
    flit_t arriving [2];
    flit_t behind [2];
    flit_t empty_slot;
    longint taken;
    logic [31:0] value;
    watchdog_edges = 12000;
    reset_both();
    fill_for_park("park_on_leave");
    empty_slot = '0;
    for (int phase = 0; phase < 2; phase++) begin
      hold_request("park_on_leave", held_request[0], taken);
      if (phase == 1) begin
        held_request[1] = injection_flit(tile_id + 6'd4, 1'b1);
        inject_source.push_back(held_request[1]);
      end
      arriving[phase] = request_flit(stamp_now() - 16'd500, 1'b0);
      behind[phase] = request_flit(stamp_now() - 16'd500, 1'b0);
      schedule_slot(0, taken + PARK_WAIT - 1, 1'b0, empty_slot);
      schedule_slot(0, taken + PARK_WAIT, 1'b1, arriving[phase]);
      schedule_slot(0, taken + PARK_WAIT + 1, 1'b1, behind[phase]);
      sample_slots(taken + PARK_WAIT - 1 + PASS_LATENCY);
      if (!departed.exists(tag_of(held_request[0])) || departed[tag_of(held_request[0])] != edge_no)
        fail($sformatf("park_on_leave: the held request did not leave in the empty slot at edge %0d", edge_no));
      sample_slots(taken + PARK_WAIT + PASS_LATENCY);
      if (requests[tag_of(arriving[phase])].state != REQ_IN_DUT || requests[tag_of(arriving[phase])].deflections != 0)
        fail("park_on_leave: the request for this tile behind the empty slot was not parked");
      if (phase == 0 && sampled_valid[0])
        fail($sformatf("park_on_leave: the parked request's slot left with %s, expected empty", describe(sampled_flit[0])));
      if (phase == 1 && (!departed.exists(tag_of(held_request[1])) || departed[tag_of(held_request[1])] != edge_no))
        fail("park_on_leave: the request from the skid register did not take the parked request's slot");
      wait_edges(PASS_LATENCY + 2);
      if (requests[tag_of(behind[phase])].deflections != 1)
        fail("park_on_leave: the request after the parked one was not passed on");
      read_register(REG_STATUS, value);
      if (value[25] !== 1'b0) fail("park_on_leave: the parked request stays in the clockwise park register");
      read_expect(REG_RETRY_LEVEL, {8'd0, 8'(phase + 1), 8'd0, 8'(RETRY_DEPTH)}, "park_on_leave, parked request in the other bank");
      read_expect(REG_PARK_CW, phase + 1, "park_on_leave, park counter");
      wait_edges(20);
    end
    $display("park_on_leave: a held request that left in an empty slot parked the request behind it, whose slot left empty and then went to the next request");

    quiet_traffic();
    set_admit(16, 2);
    drain(9000);
    check_quiet_registers("park_on_leave", 2, 0);
    finish_run();
  endtask

  // no free slot, the buffer full of deflected counterclockwise requests and each bank filled with its own count
  task automatic load_stores(string what, logic [15:0] buffer_stamp, int cw_count, logic [15:0] cw_stamp, int ccw_count,
                             logic [15:0] ccw_stamp, output logic [31:0] cw_head, output logic [31:0] ccw_head);
    status_t state;
    int start [2];
    state = model.status();
    start = '{state.retry_level[0], state.retry_level[1]};
    for (int i = state.as_valid; i < AS_ENTRIES; i++) send_one(1, request_flit(buffer_stamp, 1'b1));
    send_idle(4);
    for (int i = 0; i < cw_count || i < ccw_count; i++) begin
      first_flit = request_flit(cw_stamp, 1'b0);
      second_flit = request_flit(ccw_stamp, 1'b0);
      if (i == 0) begin
        cw_head = tag_of(first_flit);
        ccw_head = tag_of(second_flit);
      end
      send_pair(first_flit, i < cw_count, second_flit, i < ccw_count);
    end
    wait_directed();
    wait_edges(8);
    state = model.status();
    if (state.as_valid != AS_ENTRIES || state.retry_level[0] != start[0] + cw_count ||
        state.retry_level[1] != start[1] + ccw_count)
      fail($sformatf("%s: buffer %0d and banks %0d and %0d after loading", what, state.as_valid, state.retry_level[0],
                     state.retry_level[1]));
  endtask

  // a request of the slice waits 32 cycles behind a full ring, and the request for this tile that comes next there is
  // parked and leaves its slot to it
  task automatic park_request(string what, int r, flit_t request);
    flit_t held_request;
    for (int i = 0; i < PARK_WAIT + 16; i++) send_one(r, passing_flit());
    send_one(r, request);
    for (int i = 0; i < 8; i++) send_one(r, passing_flit());
    wait_edges(4);
    held_request = injection_flit(r == 0 ? tile_id + 6'd3 : tile_id - 6'd3, 1'b1);
    inject_source.push_back(held_request);
    wait_directed();
    wait_edges(PASS_LATENCY + 2);
    if (!departed.exists(tag_of(held_request)) ||
        departed[tag_of(held_request)] != requests[tag_of(request)].arrive_edge + PASS_LATENCY)
      fail($sformatf("%s: the held request did not leave in the slot of the request for this tile", what));
  endtask

  // the slot reservation of a held request has come back, so that its slot cannot delay a directed flit
  task automatic wait_own_reservation(string what, int r);
    int waited;
    waited = 0;
    while (own_reserve[r]) begin
      @(posedge clk);
      waited++;
      if (waited > CIRCUIT + 8) fail($sformatf("%s: the reservation on ring %0d did not come back", what, r));
    end
  endtask

  // a parked request enters the other ring's retry bank at once when only that one has room, its own bank when that
  // bank's head is granted, and the other ring's bank when only that bank's head is granted, which then refuses its
  // own arrival of that cycle
  task automatic run_park_to_retry();
    logic [15:0] base;
    logic [31:0] cw_head;
    logic [31:0] ccw_head;
    logic [31:0] status;
    flit_t parked;
    flit_t arrival;
    int delivered;
    longint arrive_at;
    watchdog_edges = 12000;
    reset_both();
    release_mode = RELEASE_HOLD;
    set_admit(2, 1);
    take_trackers(2);

    // the counterclockwise bank has one row free, which the parked request takes in the next cycle
    base = stamp_now();
    load_stores("park_to_retry", base - 16'd1000, RETRY_DEPTH, base - 16'd3000, RETRY_DEPTH - 1, base - 16'd2000,
                cw_head, ccw_head);
    parked = request_flit(base - 16'd500, 1'b0);
    park_request("park_to_retry, other bank at once", 0, parked);
    read_expect(REG_PARK_CW, 1, "park_to_retry, other bank at once");
    read_expect(REG_STATUS, status_value(2, 0, AS_ENTRIES, 1'b0, 1'b0, 1'b0), "park_to_retry, other bank at once");
    read_expect(REG_RETRY_LEVEL, {8'd0, 8'(RETRY_DEPTH), 8'd0, 8'(RETRY_DEPTH)},
                "park_to_retry, parked request in the other bank at once");

    // both banks full, and the clockwise head, older than every other request, takes the slot freed
    wait_own_reservation("park_to_retry", 0);
    parked = request_flit(base - 16'd400, 1'b0);
    park_request("park_to_retry, own bank", 0, parked);
    read_expect(REG_STATUS, status_value(2, 0, AS_ENTRIES, 1'b0, 1'b1, 1'b0), "park_to_retry, both banks full");
    delivered = delivered_order.size();
    plan_releases(1);
    wait_edges(12);
    if (delivered_order.size() != delivered + 1 || delivered_order[delivered] != cw_head)
      fail($sformatf("park_to_retry, own bank: %0d requests granted, expected the clockwise head %0h alone",
                     delivered_order.size() - delivered, cw_head));
    read_register(REG_STATUS, status);
    if (status !== status_value(2, 0, AS_ENTRIES, 1'b0, 1'b0, 1'b0))
      fail($sformatf("park_to_retry, own bank: STATUS %08h, expected the park register empty and the buffer full", status));
    read_expect(REG_RETRY_LEVEL, {8'd0, 8'(RETRY_DEPTH), 8'd0, 8'(RETRY_DEPTH)},
                "park_to_retry, parked request in its own bank");

    // a counterclockwise request parked with both banks full goes to the clockwise bank when its head is granted,
    // and the clockwise arrival of that cycle is deflected
    parked = request_flit(base - 16'd300, 1'b0);
    park_request("park_to_retry, other bank", 1, parked);
    read_expect(REG_STATUS, status_value(2, 0, AS_ENTRIES, 1'b0, 1'b0, 1'b1), "park_to_retry, both banks full again");
    wait_own_reservation("park_to_retry", 0);
    arrival = request_flit(base - 16'd200, 1'b0);
    delivered = delivered_order.size();
    plan_releases(1);
    arrive_at = edge_no + 2;
    send_idle(1);
    send_one(0, arrival);
    wait_directed();
    wait_edges(12);
    if (!requests.exists(tag_of(arrival)) || requests[tag_of(arrival)].first_edge != arrive_at)
      fail("bench: park_to_retry, the clockwise arrival missed the cycle of the grant");
    if (requests[tag_of(arrival)].deflections != 1)
      fail($sformatf("park_to_retry: the clockwise arrival of the cycle in which its bank took the parked request was deflected %0d times, expected once",
                     requests[tag_of(arrival)].deflections));
    if (delivered_order.size() != delivered + 1 || stamp_of(requests[delivered_order[delivered]].flit) != base - 16'd3000)
      fail($sformatf("park_to_retry, other bank: %0d requests granted, expected the clockwise head alone",
                     delivered_order.size() - delivered));
    read_register(REG_STATUS, status);
    if (status !== status_value(2, 0, AS_ENTRIES, 1'b0, 1'b0, 1'b0))
      fail($sformatf("park_to_retry, other bank: STATUS %08h, expected the park register empty and the buffer full",
                     status));
    read_expect(REG_RETRY_LEVEL, {8'd0, 8'(RETRY_DEPTH), 8'd0, 8'(RETRY_DEPTH)},
                "park_to_retry, parked request in the other bank");

    set_admit(16, 2);
    drain(9000);
    check_quiet_registers("park_to_retry", 2, 1);
    finish_run();
  endtask

  // the recorded request takes the buffer's last entry while a younger parked request finds both banks full, and the
  // parked request leaves in its slot
  task automatic run_park_exchange();
    logic [15:0] base;
    logic [31:0] unused [2];
    logic [31:0] value;
    flit_t parked;
    flit_t oldest;
    flit_t word;
    longint back_at;
    watchdog_edges = 12000;
    reset_both();
    release_mode = RELEASE_HOLD;
    set_admit(2, 1);
    take_trackers(2);
    base = stamp_now();
    load_stores("park_exchange", base - 16'd2000, RETRY_DEPTH, base - 16'd1000, RETRY_DEPTH, base - 16'd1000,
                unused[0], unused[1]);
    parked = request_flit(base - 16'd500, 1'b0);
    park_request("park_exchange", 0, parked);
    read_expect(REG_STATUS, status_value(2, 0, AS_ENTRIES, 1'b0, 1'b1, 1'b0), "park_exchange, parked");

    // the oldest request is deflected and recorded, and the release frees an entry that the parked request leaves
    oldest = request_flit(base - 16'd9000, 1'b0);
    send_one(1, oldest);
    wait_directed();
    wait_edges(PASS_LATENCY + 2);
    if (requests[tag_of(oldest)].deflections != 1) fail("park_exchange: the oldest request was not deflected");
    plan_releases(1);
    wait_edges(12);
    read_register(REG_STATUS, value);
    if (value !== status_value(2, 0, AS_ENTRIES - 1, 1'b1, 1'b1, 1'b0))
      fail($sformatf("park_exchange: STATUS %08h after the release, expected one entry free and held and the clockwise park register full",
                     value));

    // the oldest request comes back and takes the entry, and the parked word leaves in its slot with bit 14 set
    back_at = requests[tag_of(oldest)].arrive_edge + CIRCUIT;
    sample_slots(back_at + PASS_LATENCY);
    if (requests[tag_of(oldest)].state != REQ_IN_DUT || requests[tag_of(oldest)].arrive_edge != back_at)
      fail($sformatf("park_exchange: the oldest request did not enter the block at edge %0d", back_at));
    word = parked;
    word[14] = 1'b1;
    if (!sampled_valid[1] || sampled_flit[1][127:0] !== word[127:0])
      fail($sformatf("park_exchange: the slot of the oldest request left as %s, expected the parked request %s",
                     sampled_valid[1] ? describe(sampled_flit[1]) : "an empty slot", describe(word)));
    if (exchanges[1] != 1 || last_exchange != tag_of(parked))
      fail($sformatf("park_exchange: %0d parked requests sent on the counterclockwise ring", exchanges[1]));
    wait_edges(4);
    read_register(REG_STATUS, value);
    if (value !== status_value(2, 0, AS_ENTRIES, 1'b0, 1'b0, 1'b0))
      fail($sformatf("park_exchange: STATUS %08h after the exchange, expected the buffer full and no park register full",
                     value));
    read_expect(REG_DEFLECT_CCW, 2, "park_exchange, the oldest request and the parked one deflected");
    read_expect(REG_PARK_CW, 1, "park_exchange");

    set_admit(16, 2);
    drain(9000);
    check_quiet_registers("park_exchange", 1, 0);
    finish_run();
  endtask

  // a park register filled on each ring, the clockwise one first, with the buffer and both banks full
  task automatic park_both(string what, flit_t cw_request, flit_t ccw_request, int used);
    wait_own_reservation(what, 0);
    wait_own_reservation(what, 1);
    park_request({what, ", clockwise"}, 0, cw_request);
    park_request({what, ", counterclockwise"}, 1, ccw_request);
    read_expect(REG_STATUS, status_value(used, 0, AS_ENTRIES, 1'b0, 1'b1, 1'b1), {what, ", both parked"});
    read_expect(REG_RETRY_LEVEL, {8'd0, 8'(RETRY_DEPTH), 8'd0, 8'(RETRY_DEPTH)}, {what, ", both parked"});
  endtask

  // one release grants the given retry head, and the park registers left full are those given
  task automatic release_to_bank(string what, logic [31:0] head, bit park_cw, bit park_ccw);
    int delivered;
    logic [31:0] status;
    delivered = delivered_order.size();
    plan_releases(1);
    wait_edges(12);
    if (delivered_order.size() != delivered + 1 || delivered_order[delivered] != head)
      fail($sformatf("%s: %0d requests granted, expected the retry head %0h alone", what,
                     delivered_order.size() - delivered, head));
    read_register(REG_STATUS, status);
    if (status !== status_value(2, 0, AS_ENTRIES, 1'b0, park_cw, park_ccw))
      fail($sformatf("%s: STATUS %08h, expected the clockwise park register %s and the counterclockwise one %s", what,
                     status, park_cw ? "full" : "empty", park_ccw ? "full" : "empty"));
    read_expect(REG_RETRY_LEVEL, {8'd0, 8'(RETRY_DEPTH), 8'd0, 8'(RETRY_DEPTH)}, what);
  endtask

  // both park registers full, and the retry banks free one row at a time or both in one cycle. The older parked
  // request chooses first, clockwise on equal stamps, its own bank before the other one, and a bank takes one.
  task automatic run_park_bank_choice();
    logic [15:0] base;
    logic [31:0] unused [2];
    logic [31:0] cw_heads [4];
    logic [31:0] ccw_heads [4];
    logic [15:0] cw_stamps [4];
    logic [15:0] ccw_stamps [4];
    int delivered;
    watchdog_edges = 16000;
    reset_both();
    release_mode = RELEASE_HOLD;
    set_admit(2, 1);
    take_trackers(2);

    // the first four heads of each bank set the order in which the banks free a row: counterclockwise,
    // clockwise, clockwise, counterclockwise, counterclockwise, clockwise, then both at once
    base = stamp_now();
    cw_stamps = '{base - 16'd2900, base - 16'd2800, base - 16'd2500, base - 16'd2400};
    ccw_stamps = '{base - 16'd3000, base - 16'd2700, base - 16'd2600, base - 16'd2400};
    load_stores("park_bank_choice", base - 16'd1000, 0, base, 0, base, unused[0], unused[1]);
    for (int i = 0; i < 4; i++) begin
      first_flit = request_flit(cw_stamps[i], 1'b0);
      second_flit = request_flit(ccw_stamps[i], 1'b0);
      cw_heads[i] = tag_of(first_flit);
      ccw_heads[i] = tag_of(second_flit);
      send_pair(first_flit, 1'b1, second_flit, 1'b1);
    end
    wait_directed();
    wait_edges(8);
    load_stores("park_bank_choice", base - 16'd1000, RETRY_DEPTH - 4, base - 16'd2000, RETRY_DEPTH - 4,
                base - 16'd2000, unused[0], unused[1]);

    // older clockwise request, and only the counterclockwise bank frees. It takes that bank ahead of the
    // counterclockwise request, whose own bank it is, and the counterclockwise request then takes the clockwise bank.
    park_both("park_bank_choice, clockwise older", request_flit(base - 16'd600, 1'b0),
              request_flit(base - 16'd500, 1'b0), 2);
    release_to_bank("park_bank_choice, clockwise older, counterclockwise bank frees", ccw_heads[0], 1'b0, 1'b1);
    release_to_bank("park_bank_choice, clockwise older, clockwise bank frees", cw_heads[0], 1'b0, 1'b0);

    // older counterclockwise request, and only the clockwise bank frees
    park_both("park_bank_choice, counterclockwise older", request_flit(base - 16'd400, 1'b0),
              request_flit(base - 16'd450, 1'b0), 2);
    release_to_bank("park_bank_choice, counterclockwise older, clockwise bank frees", cw_heads[1], 1'b1, 1'b0);
    release_to_bank("park_bank_choice, counterclockwise older, counterclockwise bank frees", ccw_heads[1], 1'b0,
                    1'b0);

    // equal stamps, and only the counterclockwise bank frees. The clockwise request chooses first.
    park_both("park_bank_choice, equal stamps", request_flit(base - 16'd300, 1'b0), request_flit(base - 16'd300, 1'b0),
              2);
    release_to_bank("park_bank_choice, equal stamps, counterclockwise bank frees", ccw_heads[2], 1'b0, 1'b1);
    release_to_bank("park_bank_choice, equal stamps, clockwise bank frees", cw_heads[2], 1'b0, 1'b0);

    // two more slots, so both heads are granted in one cycle and each parked request takes its own bank
    park_both("park_bank_choice, both banks", request_flit(base - 16'd200, 1'b0),
              request_flit(base - 16'd250, 1'b0), 2);
    delivered = delivered_order.size();
    set_admit(4, 1);
    wait_edges(12);
    if (delivered_order.size() != delivered + 2 || requests[cw_heads[3]].state != REQ_DELIVERED ||
        requests[ccw_heads[3]].state != REQ_DELIVERED)
      fail($sformatf("park_bank_choice, both banks: %0d requests granted, expected both retry heads",
                     delivered_order.size() - delivered));
    read_expect(REG_STATUS, status_value(4, 0, AS_ENTRIES, 1'b0, 1'b0, 1'b0), "park_bank_choice, both banks");
    read_expect(REG_RETRY_LEVEL, {8'd0, 8'(RETRY_DEPTH), 8'd0, 8'(RETRY_DEPTH)}, "park_bank_choice, both banks");

    set_admit(16, 2);
    drain(9000);
    check_quiet_registers("park_bank_choice", 4, 4);
    finish_run();
  endtask

  // the recorded request arrives on the ring of the parked request, takes the buffer's last entry with both banks
  // full, and the parked request leaves in its slot on that ring
  task automatic run_park_exchange_own(string what, int r);
    logic [15:0] base;
    logic [31:0] unused [2];
    logic [31:0] value;
    flit_t parked;
    flit_t oldest;
    flit_t word;
    longint back_at;
    watchdog_edges = 12000;
    reset_both();
    release_mode = RELEASE_HOLD;
    set_admit(2, 1);
    take_trackers(2);
    base = stamp_now();
    load_stores(what, base - 16'd2000, RETRY_DEPTH, base - 16'd1000, RETRY_DEPTH, base - 16'd1000, unused[0],
                unused[1]);
    parked = request_flit(base - 16'd500, 1'b0);
    park_request(what, r, parked);
    read_expect(REG_STATUS, status_value(2, 0, AS_ENTRIES, 1'b0, r == 0, r == 1), {what, ", parked"});

    // the oldest request, deflected on the same ring while the park register is full, is recorded
    wait_own_reservation(what, r);
    oldest = request_flit(base - 16'd9000, 1'b0);
    send_one(r, oldest);
    wait_directed();
    wait_edges(PASS_LATENCY + 2);
    if (requests[tag_of(oldest)].deflections != 1) fail($sformatf("%s: the oldest request was not deflected", what));
    plan_releases(1);
    wait_edges(12);
    read_register(REG_STATUS, value);
    if (value !== status_value(2, 0, AS_ENTRIES - 1, 1'b1, r == 0, r == 1))
      fail($sformatf("%s: STATUS %08h after the release, expected one entry free and held and the park register full",
                     what, value));

    // it comes back and takes the entry, and the parked word leaves in its slot on the same ring
    back_at = requests[tag_of(oldest)].arrive_edge + CIRCUIT;
    sample_slots(back_at + PASS_LATENCY);
    if (requests[tag_of(oldest)].state != REQ_IN_DUT || requests[tag_of(oldest)].arrive_edge != back_at)
      fail($sformatf("%s: the oldest request did not enter the block at edge %0d", what, back_at));
    word = parked;
    word[14] = 1'b1;
    if (!sampled_valid[r] || sampled_flit[r][127:0] !== word[127:0])
      fail($sformatf("%s: the slot of the oldest request left as %s, expected the parked request %s", what,
                     sampled_valid[r] ? describe(sampled_flit[r]) : "an empty slot", describe(word)));
    if (exchanges[r] != 1 || exchanges[1 - r] != 0 || last_exchange != tag_of(parked))
      fail($sformatf("%s: %0d parked requests sent on the ring of the oldest request and %0d on the other", what,
                     exchanges[r], exchanges[1 - r]));
    wait_edges(4);
    read_register(REG_STATUS, value);
    if (value !== status_value(2, 0, AS_ENTRIES, 1'b0, 1'b0, 1'b0))
      fail($sformatf("%s: STATUS %08h after the exchange, expected the buffer full and no park register full", what,
                     value));
    read_expect(r == 0 ? REG_DEFLECT_CW : REG_DEFLECT_CCW, 2,
                {what, ", the oldest request and the parked one deflected"});
    read_expect(r == 0 ? REG_DEFLECT_CCW : REG_DEFLECT_CW, 0, {what, ", nothing deflected on the other ring"});

    set_admit(16, 2);
    drain(9000);
    check_quiet_registers(what, 1 - r, r);
    finish_run();
  endtask

  // both park registers stay full when the recorded request takes the last entry, and the older parked request,
  // the counterclockwise one, leaves in its slot on the clockwise ring
  task automatic run_park_exchange_older();
    logic [15:0] base;
    logic [31:0] unused [2];
    logic [31:0] value;
    flit_t parked [2];
    flit_t oldest;
    flit_t word;
    longint back_at;
    watchdog_edges = 12000;
    reset_both();
    release_mode = RELEASE_HOLD;
    set_admit(2, 1);
    take_trackers(2);
    base = stamp_now();
    load_stores("park_exchange_older", base - 16'd2000, RETRY_DEPTH, base - 16'd1000, RETRY_DEPTH, base - 16'd1000,
                unused[0], unused[1]);
    parked[0] = request_flit(base - 16'd500, 1'b0);
    parked[1] = request_flit(base - 16'd600, 1'b0);
    park_both("park_exchange_older", parked[0], parked[1], 2);

    // the oldest request is recorded, and the release frees an entry that neither parked request may take
    wait_own_reservation("park_exchange_older", 0);
    oldest = request_flit(base - 16'd9000, 1'b0);
    send_one(0, oldest);
    wait_directed();
    wait_edges(PASS_LATENCY + 2);
    if (requests[tag_of(oldest)].deflections != 1) fail("park_exchange_older: the oldest request was not deflected");
    plan_releases(1);
    wait_edges(12);
    read_register(REG_STATUS, value);
    if (value !== status_value(2, 0, AS_ENTRIES - 1, 1'b1, 1'b1, 1'b1))
      fail($sformatf("park_exchange_older: STATUS %08h after the release, expected one entry free and held and both park registers full",
                     value));

    // exchange
    back_at = requests[tag_of(oldest)].arrive_edge + CIRCUIT;
    sample_slots(back_at + PASS_LATENCY);
    if (requests[tag_of(oldest)].state != REQ_IN_DUT || requests[tag_of(oldest)].arrive_edge != back_at)
      fail($sformatf("park_exchange_older: the oldest request did not enter the block at edge %0d", back_at));
    word = parked[1];
    word[14] = 1'b1;
    if (!sampled_valid[0] || sampled_flit[0][127:0] !== word[127:0])
      fail($sformatf("park_exchange_older: the slot of the oldest request left as %s, expected the older parked request %s",
                     sampled_valid[0] ? describe(sampled_flit[0]) : "an empty slot", describe(word)));
    if (exchanges[0] != 1 || exchanges[1] != 0 || last_exchange != tag_of(parked[1]))
      fail($sformatf("park_exchange_older: %0d parked requests sent on the clockwise ring and %0d on the other",
                     exchanges[0], exchanges[1]));
    wait_edges(4);
    read_register(REG_STATUS, value);
    if (value !== status_value(2, 0, AS_ENTRIES, 1'b0, 1'b1, 1'b0))
      fail($sformatf("park_exchange_older: STATUS %08h after the exchange, expected the buffer full and the clockwise park register alone full",
                     value));
    read_expect(REG_DEFLECT_CW, 2, "park_exchange_older, the oldest request and the parked one deflected");
    read_expect(REG_DEFLECT_CCW, 0, "park_exchange_older, nothing deflected on the counterclockwise ring");

    set_admit(16, 2);
    drain(9000);
    check_quiet_registers("park_exchange_older", 1, 1);
    finish_run();
  endtask

  task automatic run_test(string name);
    case (name)
      "smoke": run_smoke();
      "workload": run_workload();
      "oldest": run_oldest();
      "starve": run_starve();
      "fullring": run_fullring();
      "clk_reset": run_clk_reset();
      "aclk_reset": run_aclk_reset();
      "backpressure": run_backpressure();
      "csr": run_csr();
      "random": run_random();
      "model_cex": run_model_cex();
      "rsp_hold": run_rsp_hold();
      "retry_mask": run_retry_mask();
      "overtake": run_overtake();
      "age_low_bits": run_age_low_bits();
      "age_circle": run_age_circle();
      "line_escape": run_line_escape();
      "reserve": run_reserve();
      "request_first": run_request_first();
      "reserve_owner": run_reserve_owner();
      "marked_reserve": run_marked_reserve();
      "reset_mark_pass": run_reset_mark_pass();
      "reset_reserve_orphan": run_reset_reserve_orphan();
      "reset_reserve_lost": run_reset_reserve_lost();
      "reset_mark_twice": run_reset_mark_twice();
      "reset_mark_window": run_reset_mark_window();
      "reset_reserve_window": run_reset_reserve_window();
      "reset_park_window": run_reset_park_window();
      "reset_mark_edge": run_reset_mark_edge();
      "reset_reserve_both": run_reset_reserve_both();
      "reset_foreign_empty": run_reset_foreign_empty();
      "reserve_stage": run_reserve_stage();
      "park_wait_stage": run_park_wait_stage();
      "park_on_leave": run_park_on_leave();
      "withdraw_offer": run_offer("withdraw_offer", 1'b0);
      "keep_offer": run_offer("keep_offer", 1'b1);
      "park_takes_held": run_park_takes_held();
      "park_starves_retry": run_park_starves_retry();
      "park_reserved": run_park_reserved();
      "park_to_retry": run_park_to_retry();
      "park_exchange": run_park_exchange();
      "park_bank_choice": run_park_bank_choice();
      "park_exchange_own": run_park_exchange_own("park_exchange_own", 0);
      "park_exchange_own_ccw": run_park_exchange_own("park_exchange_own_ccw", 1);
      "park_exchange_older": run_park_exchange_older();
      "retry_order": run_retry_order();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test takes one test or a comma-separated list, each run from a reset as if it were alone
  initial begin
    int tile_number;
    string list;
    int from;
    tile_number = 5;
    void'($value$plusargs("tile=%d", tile_number));
    tile_id = 6'(tile_number);
    if (!$value$plusargs("test=%s", list)) list = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        test_list.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end

    foreach (test_list[k]) begin
      if (k > 0) restart_bench();
      test_name = test_list[k];
      init_state();
      clear_records();
      if (tile_number < 0 || tile_number >= TILES) fail($sformatf("tile %0d out of range", tile_number));
      gen.seed(test_name, seed);
      stamp_base = random_range(0, 65535);
      #1;
      run_test(test_name);
      if (failed) break;
    end
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
