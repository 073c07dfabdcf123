--- a/rtl/admission.v
+++ b/rtl/admission.v
@@ -3,6 +3,7 @@
   input  wire        rst,
   input  wire [5:0]  cfg_trk_slots,
   input  wire [3:0]  cfg_reserve,
+  input  wire [1:0]  cfg_retry_threshold,
   input  wire        slc_trk_release,
   input  wire        cw_request,
   input  wire        cw_deflected,
@@ -164,7 +165,8 @@
 
   reg        release_q;
   reg [5:0]  used_count;
-  reg [5:1]  free_ge;
+  reg [1:0]  retry_threshold;
+  reg [7:1]  free_ge;
   reg [5:1]  spare_ge;
   reg [2:0]  oldest_source;
   reg        as_before_cw;
@@ -264,8 +266,8 @@
   wire [2:0] cw_pending_ahead = count_of({eligible_as & ~cw_over_as, eligible_retry_cw & ~cw_over_retry_cw, eligible_retry_ccw & ~cw_over_retry_ccw});
   wire [2:0] ccw_pending_ahead = count_of({eligible_as & ~ccw_over_as, eligible_retry_cw & ~ccw_over_retry_cw, eligible_retry_ccw & ~ccw_over_retry_ccw});
 
-  wire [5:1] cw_flags = cw_oldest ? free_ge : spare_ge;
-  wire [5:1] ccw_flags = ccw_oldest ? free_ge : spare_ge;
+  wire [5:1] cw_flags = cw_oldest ? free_ge[5:1] : spare_ge;
+  wire [5:1] ccw_flags = ccw_oldest ? free_ge[5:1] : spare_ge;
 
   wire cw_first_grant = eligible_cw & flag_at(cw_flags[4:1], cw_pending_ahead);
   wire ccw_first_grant = eligible_ccw & flag_at(ccw_flags[4:1], ccw_pending_ahead);
@@ -285,6 +287,18 @@
   (* keep *) wire [2:0] retry_cw_slots = {flag_at({1'b0, free_ge[5:3]}, retry_cw_pending_ahead), flag_at(free_ge[5:2], retry_cw_pending_ahead), flag_at(free_ge[4:1], retry_cw_pending_ahead)};
   (* keep *) wire [2:0] retry_ccw_slots = {flag_at({1'b0, free_ge[5:3]}, retry_ccw_pending_ahead), flag_at(free_ge[5:2], retry_ccw_pending_ahead), flag_at(free_ge[4:1], retry_ccw_pending_ahead)};
 
+  // retry pacing
+  // from T = 2 on, a head that is not the oldest needs T free slots. a paced head still counts as ahead in
+  // the other walks, so its slot stays free. the select uses flops only and is made on the slot flags, ahead
+  // of the late count of arrivals granted ahead.
+  wire       retry_paced = retry_threshold[1];
+  wire [2:0] retry_cw_two_free = {flag_at(free_ge[7:4], retry_cw_pending_ahead), retry_cw_slots[2:1]};
+  wire [2:0] retry_cw_three_free = {flag_at({1'b0, free_ge[7:5]}, retry_cw_pending_ahead), retry_cw_two_free[2:1]};
+  wire [2:0] retry_ccw_two_free = {flag_at(free_ge[7:4], retry_ccw_pending_ahead), retry_ccw_slots[2:1]};
+  wire [2:0] retry_ccw_three_free = {flag_at({1'b0, free_ge[7:5]}, retry_ccw_pending_ahead), retry_ccw_two_free[2:1]};
+  wire [2:0] retry_cw_paced_slots = (~retry_paced | oldest_source[1]) ? retry_cw_slots : retry_threshold[0] ? retry_cw_three_free : retry_cw_two_free;
+  wire [2:0] retry_ccw_paced_slots = (~retry_paced | oldest_source[2]) ? retry_ccw_slots : retry_threshold[0] ? retry_ccw_three_free : retry_ccw_two_free;
+
   wire [2:0] as_arrivals_ahead = count_of({1'b0, grant_cw & cw_over_as, grant_ccw & ccw_over_as});
   wire [2:0] retry_cw_arrivals_ahead = count_of({1'b0, grant_cw & cw_over_retry_cw, grant_ccw & ccw_over_retry_cw});
   wire [2:0] retry_ccw_arrivals_ahead = count_of({1'b0, grant_cw & cw_over_retry_ccw, grant_ccw & ccw_over_retry_ccw});
@@ -293,14 +307,14 @@
 
   retry_grant u_retry_cw_grant (
     .eligible       (eligible_retry_cw),
-    .slots          (retry_cw_slots),
+    .slots          (retry_cw_paced_slots),
     .arrivals_ahead (retry_cw_arrivals_ahead),
     .grant          (grant_retry_cw)
   );
 
   retry_grant u_retry_ccw_grant (
     .eligible       (eligible_retry_ccw),
-    .slots          (retry_ccw_slots),
+    .slots          (retry_ccw_paced_slots),
     .arrivals_ahead (retry_ccw_arrivals_ahead),
     .grant          (grant_retry_ccw)
   );
@@ -528,9 +542,9 @@
   wire signed [7:0] free_base = $signed({2'b00, cfg_trk_slots}) - $signed({2'b00, used_count});
   wire signed [7:0] spare_base = $signed({2'b00, cfg_trk_slots}) - $signed({4'b0000, cfg_reserve}) - $signed({2'b00, used_count});
 
-  (* keep *) reg [10:1] free_at;
+  (* keep *) reg [12:1] free_at;
   reg [10:1] spare_at;
-  reg [5:1]  free_next;
+  reg [7:1]  free_next;
   reg [5:1]  spare_next;
 
   always @(*) begin : flag_select
@@ -550,11 +564,23 @@
         spare_next[k] = spare_next[k] | (grants_count[g] & spare_at[k + g]);
       end
     end
+
+    // six and seven free slots, for retry pacing
+    for (k = 11; k <= 12; k = k + 1) begin
+      step = k[7:0] - {7'd0, release_taken};
+      free_at[k] = (free_base >= step);
+    end
+    for (k = 6; k <= 7; k = k + 1) begin
+      free_next[k] = 1'b0;
+      for (g = 0; g <= 5; g = g + 1) begin
+        free_next[k] = free_next[k] | (grants_count[g] & free_at[k + g]);
+      end
+    end
   end
 
   always @(posedge clk) begin
     if (rst) begin
-      free_ge <= 5'd0;
+      free_ge <= 7'd0;
       spare_ge <= 5'd0;
     end else begin
       free_ge <= free_next;
@@ -562,4 +588,11 @@
     end
   end
 
+  // retry threshold copy
+  // the copy delays a new threshold by one clk cycle, so it acts in the same cycle as a new TRK_SLOTS or
+  // RESERVE, which reach the grants through the registered flags
+  always @(posedge clk) begin
+    retry_threshold <= cfg_retry_threshold;
+  end
+
 endmodule

--- a/rtl/csr.v
+++ b/rtl/csr.v
@@ -22,6 +22,7 @@
   output wire [1:0]  s_axi_rresp,
   output wire [5:0]  cfg_trk_slots,
   output wire [3:0]  cfg_reserve,
+  output wire [1:0]  cfg_retry_threshold,
   input  wire [5:0]  sts_used,
   input  wire [5:0]  sts_free,
   input  wire [5:0]  sts_as_valid,
@@ -69,7 +70,7 @@
   reg        held_mapped;
   reg        held_admit;
   reg        held_error;
-  reg  [9:0] held_data;
+  reg [11:0] held_data;
   reg  [1:0] held_strobe;
   reg        bvalid;
   reg  [1:0] bresp;
@@ -79,6 +80,7 @@
   reg [31:0] rdata;
   reg  [5:0] trk_slots;
   reg  [3:0] reserve;
+  reg  [1:0] retry_threshold;
   reg        error_clear;
   reg        error_clear_seen;
   reg        release_error;
@@ -146,7 +148,7 @@
   wire       write_mapped = address_held ? held_mapped : address_mapped;
   wire       write_admit = address_held ? held_admit : (write_address == ADDR_ADMIT);
   wire       write_error = address_held ? held_error : (write_address == ADDR_ERROR);
-  wire [9:0] write_data = data_held ? held_data : {s_axi_wdata[11:8], s_axi_wdata[5:0]};
+  wire [11:0] write_data = data_held ? held_data : {s_axi_wdata[13:8], s_axi_wdata[5:0]};
   wire [1:0] write_strobe = data_held ? held_strobe : s_axi_wstrb[1:0];
 
   always @(posedge aclk) begin
@@ -189,7 +191,7 @@
       held_error <= (write_address == ADDR_ERROR);
     end
     if (data_taken) begin
-      held_data <= {s_axi_wdata[11:8], s_axi_wdata[5:0]};
+      held_data <= {s_axi_wdata[13:8], s_axi_wdata[5:0]};
       held_strobe <= s_axi_wstrb[1:0];
     end
   end
@@ -199,18 +201,21 @@
     if (arst) begin
       trk_slots <= 6'd16;
       reserve <= 4'd2;
+      retry_threshold <= 2'd2;
     end else if (write_now & write_admit) begin
       if (write_strobe[0]) begin
         trk_slots <= write_data[5:0];
       end
       if (write_strobe[1]) begin
         reserve <= write_data[9:6];
+        retry_threshold <= write_data[11:10];
       end
     end
   end
 
   assign cfg_trk_slots = trk_slots;
   assign cfg_reserve = reserve;
+  assign cfg_retry_threshold = retry_threshold;
 
   // ERROR clear request
   always @(posedge aclk) begin
@@ -228,8 +233,8 @@
   always @(*) begin
     read_mapped = 1'b1;
     case (read_address)
-      ADDR_ID: read_word = {16'h4B4E, 8'h01, 2'b00, tile_id};
-      ADDR_ADMIT: read_word = {20'd0, reserve, 2'b00, trk_slots};
+      ADDR_ID: read_word = {16'h4B4E, 8'h02, 2'b00, tile_id};
+      ADDR_ADMIT: read_word = {18'd0, retry_threshold, reserve, 2'b00, trk_slots};
       ADDR_STATUS: read_word = {5'd0, sts_park_ccw, sts_park_cw, sts_as_held, 2'b00, sts_as_valid, 2'b00, sts_free, 2'b00, sts_used};
       ADDR_ERROR: read_word = {31'd0, release_error};
       ADDR_RETRY_LEVEL: read_word = {8'd0, sts_retry_ccw, 8'd0, sts_retry_cw};

--- a/rtl/kratie_ni.v
+++ b/rtl/kratie_ni.v
@@ -177,6 +177,7 @@
 
   wire [5:0]   cfg_trk_slots;
   wire [3:0]   cfg_reserve;
+  wire [1:0]   cfg_retry_threshold;
   wire [5:0]   used;
   wire [5:0]   free;
   wire [2:0]   grants;
@@ -281,6 +282,7 @@
     .rst                   (rst),
     .cfg_trk_slots         (cfg_trk_slots),
     .cfg_reserve           (cfg_reserve),
+    .cfg_retry_threshold   (cfg_retry_threshold),
     .slc_trk_release       (slc_trk_release),
     .cw_request            (cw_request),
     .cw_deflected          (cw_deflected),
@@ -580,6 +582,7 @@
     .s_axi_rresp       (s_axi_rresp),
     .cfg_trk_slots     (cfg_trk_slots),
     .cfg_reserve       (cfg_reserve),
+    .cfg_retry_threshold (cfg_retry_threshold),
     .sts_used          (used),
     .sts_free          (free),
     .sts_as_valid      (as_count),
