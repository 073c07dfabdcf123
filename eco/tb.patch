--- a/design.json
+++ b/design.json
@@ -63,7 +63,7 @@
     "plusargs": [
       "+test=smoke",
       "+test=workload",
-      "+test=oldest,rsp_hold,retry_mask,overtake,age_low_bits,retry_order",
+      "+test=oldest,rsp_hold,retry_mask,overtake,pacing,age_low_bits,retry_order",
       "+test=starve,park_takes_held,park_starves_retry",
       "+test=clk_reset,aclk_reset,reset_mark_pass,reset_reserve_orphan,reset_reserve_lost,reset_park_window",
       "+test=backpressure",
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -4,7 +4,7 @@
 BENCH_SOURCES := $(BENCH_TOP) tb/kratie_ni_model.sv
 BENCH_DESIGN := $(sort $(wildcard rtl/*.v)) $(sort $(wildcard tb/models/*.v))
 # a run is a test or a comma-separated list of tests, with :seed or :seed:tile after it
-BENCH_RUNS := smoke workload oldest,rsp_hold,retry_mask,overtake,age_low_bits,retry_order starve,park_takes_held,park_starves_retry clk_reset,aclk_reset,reset_mark_pass,reset_reserve_orphan,reset_reserve_lost,reset_park_window backpressure csr \
+BENCH_RUNS := smoke workload oldest,rsp_hold,retry_mask,overtake,pacing,age_low_bits,retry_order starve,park_takes_held,park_starves_retry clk_reset,aclk_reset,reset_mark_pass,reset_reserve_orphan,reset_reserve_lost,reset_park_window backpressure csr \
   random,reserve_stage,reset_foreign_empty,park_wait_stage,park_on_leave:1 random,reset_mark_twice,reset_mark_window,reset_reserve_window,reset_mark_edge,reset_reserve_both:2:0 model_cex fullring,line_escape,reserve,reserve_owner,request_first,marked_reserve,withdraw_offer,age_circle,park_reserved,park_to_retry,park_exchange,park_bank_choice,park_exchange_own,park_exchange_own_ccw,park_exchange_older
 # listed misses: directed cases that fail on the RTL, each entered in the design review, kept out of BENCH_RUNS and
 # the sign-off list until the RTL is fixed
--- a/tb/kratie_ni_model.sv
+++ b/tb/kratie_ni_model.sv
@@ -38,8 +38,8 @@
   localparam logic [11:0] REG_GRANTS = 12'h038;
   localparam logic [11:0] REG_RSP_BEATS = 12'h03C;
 
-  localparam logic [31:0] ADMIT_RESET = 32'h0000_0210;
-  localparam logic [31:0] ADMIT_MASK = 32'h0000_0F3F;
+  localparam logic [31:0] ADMIT_RESET = 32'h0000_2210;
+  localparam logic [31:0] ADMIT_MASK = 32'h0000_3F3F;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
@@ -108,6 +108,11 @@
     return distance != 16'd0 && distance < 16'h8000;
   endfunction
 
+  // retry head at free count f, a threshold below 2 being the base rule
+  function automatic bit retry_eligible(int free, int threshold, bit head_oldest);
+    return free >= 1 && (threshold < 2 || free >= threshold || head_oldest);
+  endfunction
+
   // candidate a ranks ahead of candidate b, a stamp that is not strictly older going by source order
   function automatic bit ranks_ahead(logic [15:0] stamp_a, int source_a, logic [15:0] stamp_b, int source_b);
     return older(stamp_a, stamp_b) || (!older(stamp_b, stamp_a) && source_a < source_b);
@@ -136,7 +141,7 @@
   endfunction
 
   function automatic logic [31:0] id_value(logic [5:0] tile);
-    return {16'h4B4E, 8'h01, 2'b00, tile};
+    return {16'h4B4E, 8'h02, 2'b00, tile};
   endfunction
 
   function automatic logic [31:0] admit_write(logic [31:0] current, logic [31:0] data, logic [3:0] strobe);
@@ -199,6 +204,7 @@
   class admission_model;
     int trk_slots;
     int reserve;
+    int threshold;
     int used;
     int as_capacity;
     entry_t starve[$];
@@ -208,6 +214,7 @@
     function new();
       trk_slots = 16;
       reserve = 2;
+      threshold = 2;
       used = 0;
       as_capacity = AS_ENTRIES;
       arrival_count = 0;
@@ -245,6 +252,23 @@
       return 1'b1;
     endfunction
 
+    // source of the oldest pending transaction, equal stamps going to the buffer and then the clockwise head
+    function int oldest_source();
+      int best;
+      int source;
+      logic [15:0] stamp;
+      best = starve_oldest();
+      source = best >= 0 ? 0 : -1;
+      if (best >= 0) stamp = starve[best].stamp;
+      for (int d = 0; d < 2; d++) begin
+        if (retry[d].size() > 0 && (source < 0 || older(retry[d].front().stamp, stamp))) begin
+          source = 1 + d;
+          stamp = retry[d].front().stamp;
+        end
+      end
+      return source;
+    endfunction
+
     // candidate a ahead of candidate b, sources in the tie order AS, cw head, ccw head, cw arrival, ccw arrival
     function bit ahead(logic [15:0] stamp_a, int source_a, logic [15:0] stamp_b, int source_b);
       return older(stamp_a, stamp_b) || (stamp_a == stamp_b && source_a < source_b);
@@ -261,10 +285,12 @@
       bit sunk[2];
       int free;
       int oldest_entry;
+      int oldest;
       int first;
       bit starve_written;
 
       granted.delete();
+      oldest = oldest_source();
       for (int s = 0; s < 5; s++) begin
         valid[s] = 1'b0;
         grant[s] = 1'b0;
@@ -300,9 +326,14 @@
         end
         if (pick >= 0) begin
           visited[pick] = 1'b1;
-          if (free > 0 && (pick < 3 || free > reserve || older_than_pending(candidate[pick].stamp))) begin
+          if (pick == 0 ? free > 0 :
+              pick < 3 ? retry_eligible(free, threshold, oldest == pick) :
+              free > 0 && (free > reserve || older_than_pending(candidate[pick].stamp))) begin
             grant[pick] = 1'b1;
             free--;
+          end else if (pick > 0 && pick < 3 && free > 0) begin
+            // a paced head keeps its slot
+            free--;
           end
         end
       end
@@ -460,6 +491,7 @@
     int used;
     int trk_before;
     int reserve_before;
+    int threshold_before;
     stored_t starve [$];
     longint starve_count;
     longint starve_grants;
@@ -482,6 +514,11 @@
 
     events_t events;
     longint cycle;
+
+    // the last walk, for coverage
+    int walk_candidates;
+    int walk_free;
+    int walk_paced;
     int release_latency;
     bit release_registered;
 
@@ -498,6 +535,7 @@
       end
       trk_before = 16;
       reserve_before = 2;
+      threshold_before = 2;
       for (int r = 0; r < 2; r++) begin
         in_flit[r] = '0;
         middle_flit[r] = '0;
@@ -551,7 +589,7 @@
 
     // one edge of a clk reset, which clears the state and keeps ADMIT. The stops drop the flits that reach them,
     // but their slots go on with bit 47 and without bit 15.
-    function void reset(int trk, int reserve, flit_t ring_flit [2]);
+    function void reset(int trk, int reserve, int threshold, flit_t ring_flit [2]);
       for (int r = 0; r < 2; r++) begin
         out_flit[r] = middle_flit[r];
         out_flit[r][BIT_RESERVED] = 1'b0;
@@ -566,6 +604,7 @@
       clear();
       trk_before = trk;
       reserve_before = reserve;
+      threshold_before = threshold;
     endfunction
 
     // tile 0 clears bit 47 on every slot that reaches it in the 191 cycles after its own mark
@@ -606,13 +645,14 @@
       return best;
     endfunction
 
-    // registered oldest pending transaction, from the state at the start of the cycle
+    // registered oldest pending transaction and its source, from the state at the start of the cycle
     // it is the source that ranks ahead of each other pending source, and three that rank in a circle name none
-    function bit oldest_pending(output logic [15:0] stamp);
+    function bit oldest_pending(output logic [15:0] stamp, output int source);
       int best;
       bit present [3];
       logic [15:0] head [3];
       stamp = '0;
+      source = -1;
       best = starve_oldest();
       present[SOURCE_AS] = best >= 0;
       head[SOURCE_AS] = best >= 0 ? stamp_of(starve[best].flit) : '0;
@@ -627,6 +667,7 @@
           if (t != s && present[t] && !ranks_ahead(head[s], s, head[t], t)) first = 1'b0;
         if (first) begin
           stamp = head[s];
+          source = s;
           return 1'b1;
         end
       end
@@ -654,7 +695,8 @@
     // the block's ring outputs at the end of this cycle settle the response beats whose sink or deflection
     // depends on the response buffers, which the scoreboard checks against the beat counts
     function void step(bit ring_valid [2], flit_t ring_flit [2], bit req_ready, bit inj_valid, flit_t inj_flit,
-                       bit release_slot, int trk_now, int reserve_now, bit seen_valid [2], flit_t seen_flit [2]);
+                       bit release_slot, int trk_now, int reserve_now, int threshold_now, bit seen_valid [2],
+                       flit_t seen_flit [2]);
       flit_t candidate [5];
       bit valid [5];
       bit grant [5];
@@ -669,6 +711,7 @@
       int oldest_entry;
       bit pending_found;
       logic [15:0] pending_stamp;
+      int pending_source;
       bit is_request [2];
       bit wants [2];
       bit sunk [2];
@@ -698,7 +741,9 @@
 
       // candidates and the free count
       free = trk_before > used ? trk_before - used : 0;
-      pending_found = oldest_pending(pending_stamp);
+      pending_found = oldest_pending(pending_stamp, pending_source);
+      walk_free = free;
+      walk_paced = 0;
       for (int s = 0; s < 5; s++) begin
         valid[s] = 1'b0;
         grant[s] = 1'b0;
@@ -722,6 +767,9 @@
         end
       end
 
+      walk_candidates = 0;
+      for (int s = 0; s < 5; s++) walk_candidates += valid[s];
+
       // grants, oldest first, each lowering the free count for the later ones. While a park register is full arrivals
       // are not granted, and the pending candidates compete as usual.
       // a candidate's place in the walk counts the candidates ranked ahead of it pair by pair, pending ones while
@@ -752,6 +800,13 @@
             if (ranks_ahead(stamp_of(candidate[t]), t, stamp_of(candidate[s]), s)) ahead[s]++;
         end
         grant[s] = able[s] && free >= 1 + ahead[s];
+
+        // from T = 2 on a retry head that is not the registered oldest needs T free slots at its place. A head
+        // refused only by the threshold still counts as ahead of the later candidates, so its slot stays free.
+        if (s != SOURCE_AS && threshold_before >= 2 && pending_source != s && grant[s]) begin
+          grant[s] = free >= threshold_before + ahead[s];
+          if (!grant[s]) walk_paced++;
+        end
       end
 
       // refused arrivals decide what they want from the state at the start of the cycle
@@ -1104,6 +1159,7 @@
       end
       trk_before = trk_now;
       reserve_before = reserve_now;
+      threshold_before = threshold_now;
       if (steps_after_reset < CIRCUIT) steps_after_reset++;
       cycle++;
     endfunction
--- a/tb/kratie_ni_tb.sv
+++ b/tb/kratie_ni_tb.sv
@@ -24,6 +24,7 @@
   localparam int OWNER_ROUNDS = 6;
   localparam int OWNER_BEATS = 6;
   localparam int OWNER_BEAT_BOUND = 3 * CIRCUIT + 100;
+  localparam int PACING_GRANT_WAIT = 8;
 
   // ports
   logic clk = 1'b0;
@@ -142,8 +143,13 @@
   // configuration the core works with
   int cfg_trk;
   int cfg_reserve;
+  int cfg_threshold;
   int trk_history [512];
 
+  // pacing coverage, walks with five candidates by free count and heads paced
+  bit five_seen [64];
+  int paced_total;
+
   // traffic knobs
   int density [2];
   int weight_request;
@@ -175,6 +181,10 @@
   logic [31:0] guard_later [$];
   string guard_reason;
 
+  // requests that must reach the slice in exactly this order, with the complaint when one does not
+  logic [31:0] order_due [$];
+  string order_reason;
+
   // response lines under way, one per ring
   bit line_active [2];
   logic [11:0] line_txn [2];
@@ -433,7 +443,10 @@
     clk_reset_end = 0;
     cfg_trk = 16;
     cfg_reserve = 2;
+    cfg_threshold = 2;
     for (int i = 0; i < 512; i++) trk_history[i] = 16;
+    for (int i = 0; i < 64; i++) five_seen[i] = 1'b0;
+    paced_total = 0;
     weight_request = 0;
     weight_response = 0;
     weight_other = 0;
@@ -1220,6 +1233,12 @@
           if (requests[guard_first[k]].state != REQ_DELIVERED) fail($sformatf("%s (%0h)", guard_reason, tag));
       end
     end
+    if (order_due.size() > 0) begin
+      if (tag != order_due[0])
+        fail($sformatf("%s: request %0h (stamp %04h) reached the slice where %0h (stamp %04h) was due", order_reason,
+                       tag, stamp_of(requests[tag].flit), order_due[0], stamp_of(requests[order_due[0]].flit)));
+      void'(order_due.pop_front());
+    end
     if (slc_req_data !== request_word(requests[tag].flit))
       fail($sformatf("slc_req: word of request %0h corrupted", tag));
     requests[tag].state = REQ_DELIVERED;
@@ -1501,15 +1520,17 @@
     events_t happened;
     model.cycle = edge_no - 1;
     if (last_reset) begin
-      model.reset(int'(last_admit[5:0]), int'(last_admit[11:8]), last_flit);
+      model.reset(int'(last_admit[5:0]), int'(last_admit[11:8]), int'(last_admit[13:12]), last_flit);
       event_total = '{default: 0};
       for (int i = 0; i < 16; i++) event_history[i] = '{default: 0};
       error_cycles.delete();
       return;
     end
     model.step(last_valid, last_flit, last_req_ready, last_inj_valid, last_inj_flit, last_release,
-               int'(last_admit[5:0]), int'(last_admit[11:8]), out_valid, out_flit);
+               int'(last_admit[5:0]), int'(last_admit[11:8]), int'(last_admit[13:12]), out_valid, out_flit);
     happened = model.events;
+    if (model.walk_candidates == 5) five_seen[model.walk_free] = 1'b1;
+    paced_total += model.walk_paced;
     for (int r = 0; r < 2; r++) begin
       event_total.drop[r] += happened.drop[r];
       event_total.deflect[r] += happened.deflect[r] + model.late_deflect[r];
@@ -1542,6 +1563,7 @@
     if (axi_edge && !started) observe_axi(reset_now, axi_reset);
     cfg_trk = int'(admit_now[5:0]);
     cfg_reserve = int'(admit_now[11:8]);
+    cfg_threshold = int'(admit_now[13:12]);
     trk_history[wrap(edge_no, 512)] = cfg_trk;
     released_history[wrap(edge_no, 32)] = 1'b0;
     for (int r = 0; r < 2; r++) rsp_delivered_history[r][wrap(edge_no, 32)] = rsp_delivered[r];
@@ -1868,15 +1890,21 @@
     if (resp !== RESP_OKAY) fail($sformatf("write of register %03h returned response %0d", address, resp));
   endtask
 
-  task automatic set_admit(int trk, int reserve);
-    write_register(REG_ADMIT, {20'd0, 4'(reserve), 2'd0, 6'(trk)});
+  // the threshold defaults to 0, the base rule, so that the runs written for the base keep their expectations
+  task automatic set_admit(int trk, int reserve, int threshold = 0);
+    write_register(REG_ADMIT, admit_word(trk, reserve, threshold));
     admission.trk_slots = trk;
     admission.reserve = reserve;
+    admission.threshold = threshold;
     wait_edges(CONFIG_SETTLE);
   endtask
 
+  function automatic logic [31:0] admit_word(int trk, int reserve, int threshold);
+    return {18'd0, 2'(threshold), 4'(reserve), 2'd0, 6'(trk)};
+  endfunction
+
   function automatic logic [31:0] admit_value();
-    return {20'd0, 4'(cfg_reserve), 2'd0, 6'(cfg_trk)};
+    return admit_word(cfg_trk, cfg_reserve, cfg_threshold);
   endfunction
 
   // every register against the model with the block empty, a park count below 0 being only bounded
@@ -3240,8 +3268,8 @@
     read_expect(REG_ADMIT, admit, "csr, after unmapped writes");
 
     // address and data in either order, responses held back
-    axi_write(REG_ADMIT, 32'h0000_0208, 4'hF, resp, 3, 0, 2);
-    admit = admit_write(admit, 32'h0000_0208, 4'hF);
+    axi_write(REG_ADMIT, 32'h0000_3208, 4'hF, resp, 3, 0, 2);
+    admit = admit_write(admit, 32'h0000_3208, 4'hF);
     axi_read(REG_ADMIT, data, resp, 3);
     if (data !== admit || resp !== RESP_OKAY) fail("csr: write with address after data read back wrong");
     axi_write(REG_ADMIT, 32'h0000_0210, 4'hF, resp, 0, 4, 10);
@@ -3567,6 +3595,451 @@
     finish_run();
   endtask
 
+  // retry pacing
+
+  task automatic pacing_expect(string what, int used, int as_valid, int cw_level, int ccw_level);
+    read_expect(REG_STATUS, status_value(used, cfg_trk > used ? cfg_trk - used : 0, as_valid, 1'b0, 1'b0, 1'b0), what);
+    read_expect(REG_RETRY_LEVEL, {8'd0, 8'(ccw_level), 8'd0, 8'(cw_level)}, what);
+  endtask
+
+  task automatic pacing_send(int r, flit_t f);
+    send_one(r, f);
+    send_idle(3);
+  endtask
+
+  task automatic pacing_settle();
+    wait_directed();
+    wait_edges(12);
+  endtask
+
+  // ADMIT written with address and data in one aclk cycle at edge W, so that the new value acts from the cycle after
+  // W + 1. The arrivals given are decided in that cycle, and STATUS is read at W + 2, so it shows the cycle before.
+  task automatic admit_at_edge(logic [31:0] value, bit cw_valid, flit_t cw, bit ccw_valid, flit_t ccw,
+                               output logic [31:0] status);
+    bit got_b;
+    bit got_r;
+    int edges;
+    aclk_point();
+    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1 || s_axi_arready !== 1'b1)
+      fail("pacing: AXI port busy before a timed write of ADMIT");
+    s_axi_awvalid = 1'b1;
+    s_axi_awaddr = REG_ADMIT;
+    s_axi_wvalid = 1'b1;
+    s_axi_wdata = value;
+    s_axi_wstrb = 4'hF;
+    s_axi_bready = 1'b1;
+    @(posedge clk);
+    @(posedge clk);
+    if (cw_valid || ccw_valid) send_pair(cw, cw_valid, ccw, ccw_valid);
+    aclk_point();
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_arvalid = 1'b1;
+    s_axi_araddr = REG_STATUS;
+    s_axi_rready = 1'b1;
+    got_b = s_axi_bvalid === 1'b1;
+    got_r = 1'b0;
+    aclk_point();
+    s_axi_arvalid = 1'b0;
+    edges = 0;
+    while (!(got_b && got_r)) begin
+      if (s_axi_bvalid === 1'b1) got_b = 1'b1;
+      if (s_axi_rvalid === 1'b1 && !got_r) begin
+        got_r = 1'b1;
+        status = s_axi_rdata;
+      end
+      aclk_point();
+      edges++;
+      if (edges > 12) fail("pacing: timed write of ADMIT did not complete");
+    end
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+    @(posedge clk);
+  endtask
+
+  task automatic aclk_reset_alone();
+    @(posedge aclk);
+    #(period_ns * 0.2);
+    aresetn = 1'b0;
+    wait_edges(8);
+    @(posedge aclk);
+    #(period_ns * 0.2);
+    aresetn = 1'b1;
+    wait_edges(16);
+  endtask
+
+  task automatic pacing_covered(string what, int earlier);
+    if (paced_total == earlier) fail($sformatf("pacing: %s paced no head", what));
+  endtask
+
+  // grants when only the oldest pending transaction can take a slot: the anchor, then the older of the two bank
+  // heads each time, the clockwise one on equal stamps
+  task automatic pacing_oldest_first(flit_t anchor, flit_t bank [2][$], output logic [31:0] order [$]);
+    int next [2];
+    order.delete();
+    order.push_back(tag_of(anchor));
+    next = '{0, 0};
+    while (next[0] < bank[0].size() || next[1] < bank[1].size()) begin
+      int r;
+      r = next[0] == bank[0].size() ? 1 :
+          next[1] == bank[1].size() ? 0 :
+          older(stamp_of(bank[1][next[1]]), stamp_of(bank[0][next[0]])) ? 1 : 0;
+      order.push_back(tag_of(bank[r][next[r]]));
+      next[r]++;
+    end
+  endtask
+
+  function automatic int due_on_ring(int r);
+    int count;
+    count = 0;
+    foreach (order_due[i]) count += requests[order_due[i]].ring == r;
+    return count;
+  endfunction
+
+  function automatic int delivered_at(logic [31:0] tag, int first);
+    for (int i = first; i < delivered_order.size(); i++) if (delivered_order[i] == tag) return i;
+    return -1;
+  endfunction
+
+  // a bank request waits at its head only for older requests
+  task automatic pacing_waits_older(string what, flit_t bank [2][$], int first);
+    for (int r = 0; r < 2; r++) begin
+      int from;
+      from = first;
+      foreach (bank[r][i]) begin
+        int at;
+        at = delivered_at(tag_of(bank[r][i]), first);
+        if (at < 0) fail($sformatf("%s: request %0h never reached the slice", what, tag_of(bank[r][i])));
+        for (int k = from; k < at; k++)
+          if (!older(stamp_of(requests[delivered_order[k]].flit), stamp_of(bank[r][i])))
+            fail($sformatf("%s: request %0h (stamp %04h) waited at its bank head for younger request %0h (stamp %04h)",
+                           what, tag_of(bank[r][i]), stamp_of(bank[r][i]), delivered_order[k],
+                           stamp_of(requests[delivered_order[k]].flit)));
+        from = at + 1;
+      end
+    end
+  endtask
+
+  // F never reaches T, so a head is granted only as the oldest pending transaction. The clockwise bank holds a
+  // young head with the oldest request behind it, and the young head must wait for every counterclockwise request
+  // older than itself. Two slots are given in short phases that each start at F = 2, so that the head after the
+  // oldest is paced at f = 1. One slot is given back one release at a time.
+  task automatic pacing_below(int trk, int threshold);
+    string what;
+    logic [15:0] base;
+    flit_t anchor;
+    flit_t bank [2][$];
+    logic [31:0] order [$];
+    int first;
+    int paced_before;
+    int contested;
+    int left;
+    longint start;
+
+    what = $sformatf("pacing, TRK_SLOTS %0d below T = %0d", trk, threshold);
+    release_mode = RELEASE_HOLD;
+    set_admit(0, 0, threshold);
+    base = stamp_now() - 16'd3000;
+    anchor = request_flit(base, 1'b1);
+    bank[0] = '{request_flit(base + 16'd150, 1'b0), request_flit(base + 16'd250, 1'b0),
+                request_flit(base + 16'd1000, 1'b0), request_flit(base + 16'd20, 1'b0),
+                request_flit(base + 16'd700, 1'b0)};
+    bank[1] = '{request_flit(base + 16'd100, 1'b0), request_flit(base + 16'd200, 1'b0),
+                request_flit(base + 16'd300, 1'b0), request_flit(base + 16'd400, 1'b0),
+                request_flit(base + 16'd500, 1'b0), request_flit(base + 16'd600, 1'b0),
+                request_flit(base + 16'd800, 1'b0)};
+    pacing_send(0, anchor);
+    for (int i = 0; i < bank[1].size(); i++) begin
+      if (i < bank[0].size()) pacing_send(0, bank[0][i]);
+      pacing_send(1, bank[1][i]);
+    end
+    pacing_settle();
+    pacing_expect({what, ", loaded"}, 0, 1, bank[0].size(), bank[1].size());
+
+    pacing_oldest_first(anchor, bank, order);
+    order_due = order;
+    order_reason = {what, ", a head granted while not the oldest pending transaction"};
+    first = delivered_order.size();
+    paced_before = paced_total;
+    contested = 0;
+
+    if (trk > 1) begin
+      // phases from F = trk, each of which must grant
+      release_mode = RELEASE_DELAY;
+      release_delay_low = 1;
+      release_delay_high = 1;
+      while (order_due.size() > 0) begin
+        if (due_on_ring(0) > 0 && due_on_ring(1) > 0) contested++;
+        left = order_due.size();
+        write_register(REG_ADMIT, admit_word(trk, 0, threshold));
+        start = edge_no;
+        while (order_due.size() == left) begin
+          @(posedge clk);
+          if (edge_no - start > longint'(PACING_GRANT_WAIT))
+            fail($sformatf("%s: no grant within %0d cycles of F = %0d, %0d requests left", what, PACING_GRANT_WAIT,
+                           trk, left));
+        end
+        write_register(REG_ADMIT, admit_word(0, 0, threshold));
+        wait_edges(CONFIG_SETTLE);
+      end
+      if (paced_total - paced_before < contested)
+        fail($sformatf("%s: %0d walks paced a head at f = 1, expected %0d", what, paced_total - paced_before,
+                       contested));
+      pacing_expect({what, ", drained"}, 0, 0, 0, 0);
+    end else begin
+      // each release grants the oldest head at f = 1
+      set_admit(trk, 0, threshold);
+      pacing_expect({what, ", anchor granted"}, 1, 0, bank[0].size(), bank[1].size());
+      while (order_due.size() > 0) begin
+        left = order_due.size();
+        force_release = 1'b1;
+        start = edge_no;
+        while (order_due.size() == left) begin
+          @(posedge clk);
+          if (edge_no - start > longint'(PACING_GRANT_WAIT))
+            fail($sformatf("%s: the oldest head %0h not granted within %0d cycles of a release", what, order_due[0],
+                           PACING_GRANT_WAIT));
+        end
+        pacing_expect({what, ", one head per release"}, 1, 0, due_on_ring(0), due_on_ring(1));
+      end
+      wait_edges(CONFIG_SETTLE);
+      pacing_expect({what, ", drained"}, 1, 0, 0, 0);
+    end
+    pacing_waits_older(what, bank, first);
+
+    set_admit(63, 0);
+    drain(3000);
+  endtask
+
+  task automatic run_pacing();
+    logic [15:0] base;
+    logic [31:0] status;
+    logic [1:0] resp;
+    flit_t none;
+    flit_t anchor;
+    flit_t entry [4];
+    flit_t cw_bank [4];
+    flit_t ccw_bank [2];
+    flit_t late;
+    flit_t arrival [2];
+    flit_t wait_head;
+    flit_t wait_oldest;
+    logic [31:0] wait_ccw [$];
+    int paced_before;
+    int grants;
+    longint start;
+    none = '0;
+    watchdog_edges = 40000;
+    reset_both();
+
+    // oldest transaction without room in a stalled port: four buffer entries, one clockwise and two
+    // counterclockwise requests, three entries granted with T = 3 so that the heads stay paced
+    release_mode = RELEASE_HOLD;
+    set_admit(63, 0);
+    take_trackers(12);
+    set_admit(12, 0);
+    base = stamp_now() - 16'd2000;
+    for (int i = 0; i < 4; i++) begin
+      entry[i] = request_flit(base + 16'(i), 1'b1);
+      pacing_send(i % 2, entry[i]);
+    end
+    cw_bank[0] = request_flit(base + 16'd20, 1'b0);
+    ccw_bank[0] = request_flit(base + 16'd30, 1'b0);
+    ccw_bank[1] = request_flit(base + 16'd31, 1'b0);
+    pacing_send(0, cw_bank[0]);
+    pacing_send(1, ccw_bank[0]);
+    pacing_send(1, ccw_bank[1]);
+    pacing_settle();
+    pacing_expect("pacing, first set loaded", 12, 4, 1, 2);
+    req_ready_permille = 0;
+    paced_before = paced_total;
+    set_admit(15, 0, 3);
+    pacing_expect("pacing, three entries granted into a stalled port", 15, 1, 1, 2);
+    pacing_covered("T = 3 behind granted entries", paced_before);
+
+    // f = 1 with the oldest transaction's queue full, T = 2 and 3
+    paced_before = paced_total;
+    set_admit(16, 0, 2);
+    pacing_expect("pacing, T = 2 at f = 1 behind the oldest without room", 15, 1, 1, 2);
+    set_admit(16, 0, 3);
+    pacing_expect("pacing, T = 3 at f = 1 behind the oldest without room", 15, 1, 1, 2);
+    pacing_covered("f = 1 behind the oldest without room", paced_before);
+
+    // aresetn alone brings back T = 2 with TRK_SLOTS 16, so f = 1 again
+    set_admit(15, 0, 0);
+    aclk_reset_alone();
+    read_expect(REG_ADMIT, ADMIT_RESET, "pacing, ADMIT after aresetn alone");
+    pacing_expect("pacing, T back to 2 after aresetn alone", 15, 1, 1, 2);
+
+    // T = 1 written at a known edge, the head granted in the second cycle after it
+    admit_at_edge(admit_word(16, 2, 1), 1'b0, none, 1'b0, none, status);
+    if (status[5:0] != 6'd15)
+      fail($sformatf("pacing: used reads %0d in the first cycle after the write of T = 1, expected 15", status[5:0]));
+    wait_edges(CONFIG_SETTLE);
+    pacing_expect("pacing, T = 1 at f = 1", 16, 1, 0, 2);
+
+    // T = 0, the counterclockwise head at f = 1, its bank then holding one request
+    set_admit(17, 0, 0);
+    pacing_expect("pacing, T = 0 at f = 1", 17, 1, 0, 1);
+    set_admit(63, 0);
+    drain(3000);
+
+    // exempt head and a head at f = 1 behind the oldest granted ahead. The anchor, oldest of all, keeps the
+    // older requests out of the buffer while they are loaded and then takes the one slot.
+    release_mode = RELEASE_HOLD;
+    set_admit(0, 0);
+    base = stamp_now() - 16'd2000;
+    anchor = request_flit(base, 1'b1);
+    cw_bank[0] = request_flit(base + 16'd100, 1'b0);
+    cw_bank[1] = request_flit(base + 16'd125, 1'b0);
+    ccw_bank[0] = request_flit(base + 16'd120, 1'b0);
+    late = request_flit(base + 16'd130, 1'b1);
+    pacing_send(0, anchor);
+    pacing_send(0, cw_bank[0]);
+    pacing_send(1, ccw_bank[0]);
+    pacing_send(0, cw_bank[1]);
+    pacing_send(1, late);
+    pacing_settle();
+    pacing_expect("pacing, second set loaded", 0, 2, 2, 1);
+    set_admit(1, 0, 2);
+    pacing_expect("pacing, anchor granted", 1, 1, 2, 1);
+    set_admit(2, 0, 3);
+    pacing_expect("pacing, exempt head at f = 1 with T = 3", 2, 1, 1, 1);
+    paced_before = paced_total;
+    set_admit(4, 0, 2);
+    pacing_expect("pacing, buffer entry behind a head paced behind the oldest", 4, 1, 0, 0);
+    pacing_covered("f = 2 with the oldest granted ahead", paced_before);
+    if (requests[tag_of(late)].state == REQ_DELIVERED)
+      fail("pacing: the buffer entry behind a paced head took its slot");
+    set_admit(63, 0);
+    drain(3000);
+
+    // DR-29: a younger arrival and a younger buffer entry pass a head paced at f = 2 with T = 3 while the oldest
+    // transaction, the last of four clockwise requests, has no room
+    release_mode = RELEASE_HOLD;
+    set_admit(0, 0);
+    base = stamp_now() - 16'd2000;
+    anchor = request_flit(base, 1'b1);
+    pacing_send(0, anchor);
+    for (int i = 0; i < 4; i++) begin
+      cw_bank[i] = request_flit(base + 16'd100 + 16'(i), 1'b0);
+      pacing_send(0, cw_bank[i]);
+    end
+    ccw_bank[0] = request_flit(base + 16'd120, 1'b0);
+    late = request_flit(base + 16'd150, 1'b1);
+    pacing_send(1, ccw_bank[0]);
+    pacing_send(1, late);
+    pacing_settle();
+    pacing_expect("pacing, third set loaded", 0, 2, 4, 1);
+    set_admit(1, 0, 2);
+    req_ready_permille = 0;
+    for (int i = 0; i < 3; i++) set_admit(2 + i, 0, 2);
+    pacing_expect("pacing, oldest heads granted at f = 1 into a stalled port", 4, 1, 1, 1);
+    arrival[0] = request_flit(base + 16'd140, 1'b0);
+    paced_before = paced_total;
+    admit_at_edge(admit_word(6, 0, 3), 1'b1, arrival[0], 1'b0, none, status);
+    if (status[5:0] != 6'd4)
+      fail($sformatf("pacing: used reads %0d in the first cycle after the write of T = 3, expected 4", status[5:0]));
+    wait_edges(CONFIG_SETTLE);
+    pacing_expect("pacing, younger arrival passes a head paced at f = 2", 5, 1, 1, 1);
+    wait_edges(40);
+    pacing_expect("pacing, buffer entry refused behind a head paced at f = 1", 5, 1, 1, 1);
+    pacing_covered("the arrival case", paced_before);
+
+    // data before address
+    axi_write(REG_ADMIT, admit_word(7, 0, 3), 4'hF, resp, 3, 0, 0);
+    if (resp !== RESP_OKAY) fail("pacing: ADMIT write with data before address refused");
+    wait_edges(CONFIG_SETTLE);
+    read_expect(REG_ADMIT, admit_word(7, 0, 3), "pacing, ADMIT written with data before address");
+    pacing_expect("pacing, younger buffer entry passes a head paced at f = 2", 6, 0, 1, 1);
+    set_admit(8, 0, 2);
+    pacing_expect("pacing, T = 2 at f = 2", 7, 0, 1, 0);
+    set_admit(63, 0);
+    drain(3000);
+
+    // F from 3 to 8 with five candidates and T = 3, TRK_SLOTS from 10 to 15: two older arrivals, the oldest
+    // buffer entry and both heads. The new value and the arrivals meet in one cycle, and T was 0 before.
+    for (int free = 3; free <= 8; free++) begin
+      release_mode = RELEASE_HOLD;
+      set_admit(63, 0);
+      take_trackers(6);
+      set_admit(6, 0);
+      base = stamp_now() - 16'd2000;
+      anchor = request_flit(base, 1'b1);
+      late = request_flit(base + 16'd110, 1'b1);
+      cw_bank[0] = request_flit(base + 16'd120, 1'b0);
+      ccw_bank[0] = request_flit(base + 16'd130, 1'b0);
+      pacing_send(0, anchor);
+      pacing_send(1, late);
+      pacing_send(0, cw_bank[0]);
+      pacing_send(1, ccw_bank[0]);
+      pacing_settle();
+      set_admit(7, 0);
+      pacing_expect($sformatf("pacing, F = %0d loaded", free), 7, 1, 1, 1);
+      arrival[0] = request_flit(base + 16'd100, 1'b0);
+      arrival[1] = request_flit(base + 16'd105, 1'b0);
+      admit_at_edge(admit_word(7 + free, 0, 3), 1'b1, arrival[0], 1'b1, arrival[1], status);
+      wait_edges(CONFIG_SETTLE);
+      if (!five_seen[free]) fail($sformatf("pacing: no walk with five candidates at F = %0d", free));
+      grants = free == 3 ? 3 : free == 4 ? 4 : 5;
+      pacing_expect($sformatf("pacing, five candidates at F = %0d", free), 7 + grants, 0, free == 3 ? 1 : 0,
+                    free <= 4 ? 1 : 0);
+      set_admit(63, 0);
+      drain(3000);
+    end
+
+    // DR-28: the oldest request waits behind a head with a younger stamp while 128 counterclockwise requests are
+    // granted one per cycle at f = 2, with one release per cycle and 14 slots used
+    release_mode = RELEASE_HOLD;
+    set_admit(63, 0);
+    take_trackers(14);
+    set_admit(14, 0);
+    base = stamp_now() - 16'd4000;
+    anchor = request_flit(base + 16'd5, 1'b1);
+    wait_head = request_flit(base + 16'd1000, 1'b0);
+    wait_oldest = request_flit(base + 16'd10, 1'b0);
+    pacing_send(0, anchor);
+    pacing_send(0, wait_head);
+    pacing_send(0, wait_oldest);
+    wait_ccw.delete();
+    for (int i = 0; i < 128; i++) begin
+      flit_t f;
+      f = request_flit(base + 16'd100 + 16'(i), 1'b0);
+      wait_ccw.push_back(tag_of(f));
+      send_one(1, f);
+      send_idle(1);
+    end
+    pacing_settle();
+    pacing_expect("pacing, wait case loaded", 14, 1, 2, 128);
+    set_admit(15, 0, 2);
+    pacing_expect("pacing, wait case anchor granted", 15, 0, 2, 128);
+    paced_before = paced_total;
+    release_every = 1;
+    last_release_edge = edge_no;
+    release_mode = RELEASE_EVERY;
+    start = edge_no;
+    write_register(REG_ADMIT, admit_word(16, 0, 2));
+    while (requests[tag_of(wait_oldest)].state != REQ_DELIVERED) begin
+      @(posedge clk);
+      if (edge_no - start > 200) fail("pacing: the oldest request waited more than 200 cycles behind a paced head");
+    end
+    foreach (wait_ccw[i])
+      if (requests[wait_ccw[i]].state != REQ_DELIVERED || requests[wait_ccw[i]].deliver_edge >
+          requests[tag_of(wait_head)].deliver_edge)
+        fail($sformatf("pacing: the paced head was granted before counterclockwise request %0d", i));
+    if (paced_total - paced_before < 64) fail("pacing: the head behind the counterclockwise requests was not paced");
+    set_admit(63, 0);
+    drain(3000);
+
+    // TRK_SLOTS below T, so that f never reaches T
+    pacing_below(2, 3);
+    pacing_below(1, 2);
+
+    set_admit(16, 2, 2);
+    check_quiet_registers("pacing", 0, 0);
+    finish_run();
+  endtask
+
   task automatic run_overtake();
     logic [15:0] base;
     flit_t write;
@@ -4206,6 +4679,8 @@
     guard_first.delete();
     guard_later.delete();
     guard_reason = "";
+    order_due.delete();
+    order_reason = "";
     for (int r = 0; r < 2; r++) begin
       scripted[r].delete();
       rsp_fifo[r].delete();
@@ -4357,6 +4832,28 @@
     held_excess = 0;
     if (requests[tag_of(late)].state != REQ_DELIVERED) fail("age_circle: the late arrival was not granted");
 
+    // T = 2. With no oldest source no retry head is exempt, so F = 2 grants only the buffer's entry, and the
+    // clockwise head, then the oldest, takes the second slot in the next cycle.
+    reset_both();
+    release_mode = RELEASE_HOLD;
+    set_admit(4, 2, 2);
+    take_trackers(4);
+    x = stamp_now() + 16'h0100;
+    load_pending_circle(x, oldest, middle, young);
+    from = delivered_order.size();
+    plan_releases(1);
+    wait_edges(16);
+    expect_delivered("age_circle, T = 2 and F = 1", from, nothing);
+    from = delivered_order.size();
+    plan_releases(1);
+    wait_edges(16);
+    expect_delivered("age_circle, T = 2 and F = 2", from, '{tag_of(oldest), tag_of(middle)});
+    from = delivered_order.size();
+    plan_releases(1);
+    wait_edges(16);
+    expect_delivered("age_circle, T = 2, the last head", from, '{tag_of(young)});
+    drain(2000);
+
     // three queue heads that rank in a circle. A filler word waits in the output register while x and y are
     // granted on arrival and z through the buffer, and the heads then leave no pick.
     reset_both();
@@ -5125,6 +5622,7 @@
     flit_t head;
     logic [31:0] head_tag;
     logic [15:0] oldest_stamp;
+    int oldest_source;
     status_t state;
     longint oldest_from;
     longint last_release;
@@ -5164,7 +5662,7 @@
       offer_parking_edge();
       if (edge_no - oldest_from > 2 * PARK_RELEASE_EVERY) fail("park_starves_retry: the older buffer entry not granted");
     end
-    if (!model.oldest_pending(oldest_stamp) || oldest_stamp != base)
+    if (!model.oldest_pending(oldest_stamp, oldest_source) || oldest_stamp != base)
       fail($sformatf("park_starves_retry: the oldest pending stamp is %04h, not the retry head's %04h", oldest_stamp,
                      base));
     oldest_from = edge_no;
@@ -5477,6 +5975,7 @@
       "rsp_hold": run_rsp_hold();
       "retry_mask": run_retry_mask();
       "overtake": run_overtake();
+      "pacing": run_pacing();
       "age_low_bits": run_age_low_bits();
       "age_circle": run_age_circle();
       "line_escape": run_line_escape();
