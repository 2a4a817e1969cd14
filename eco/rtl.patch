--- a/rtl/bam_regs.sv
+++ b/rtl/bam_regs.sv
@@ -36,6 +36,7 @@
   input  logic [15:0]      track_drift,
   input  logic [11:0]      track_corr,
   input  logic             turn_error_event,
+  input  logic             corr_saturated,
   input  logic             drain_busy,
   input  logic             turn_skipped,
   input  logic             waiting_marker,
@@ -65,6 +66,8 @@
   logic cal_access;
   logic turn_error_sticky;
   logic overrun_sticky;
+  logic saturated_sticky;
+  logic status_write;
   logic [3:0][15:0] missed_count;
   logic [15:0] skipped_count;
   logic [15:0] frame_count;
@@ -200,23 +203,32 @@
     end
   end
 
-  // Sticky status, a new event wins over a clear
+  // Sticky status, write one to clear, a new event wins over a clear
+  assign status_write = write_strobe && (cmd_addr == ADDR_STATUS);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       turn_error_sticky <= 1'b0;
       overrun_sticky <= 1'b0;
+      saturated_sticky <= 1'b0;
     end else begin
       if (turn_error_event) begin
         turn_error_sticky <= 1'b1;
-      end else if (write_strobe && (cmd_addr == ADDR_STATUS)) begin
+      end else if (status_write && cmd_wdata[0]) begin
         turn_error_sticky <= 1'b0;
       end
 
       if (turn_skipped) begin
         overrun_sticky <= 1'b1;
-      end else if (write_strobe && (cmd_addr == ADDR_STATUS)) begin
+      end else if (status_write && cmd_wdata[2]) begin
         overrun_sticky <= 1'b0;
       end
+
+      if (corr_saturated) begin
+        saturated_sticky <= 1'b1;
+      end else if (status_write && cmd_wdata[5]) begin
+        saturated_sticky <= 1'b0;
+      end
     end
   end
 
@@ -261,7 +273,7 @@
       ADDR_TRACK_DRIFT: read_value = track_drift;
       ADDR_TRACK_CORR: read_value = {{4{track_corr[11]}}, track_corr};
       ADDR_AVG_TURNS: read_value = avg_turns;
-      ADDR_STATUS: read_value = {11'd0, paused, waiting_marker, overrun_sticky, drain_busy, turn_error_sticky};
+      ADDR_STATUS: read_value = {10'd0, saturated_sticky, paused, waiting_marker, overrun_sticky, drain_busy, turn_error_sticky};
       ADDR_SKIPPED: read_value = skipped_count;
       ADDR_FRAMES: read_value = frame_count;
       default: ;
--- a/rtl/bam_tracking.sv
+++ b/rtl/bam_tracking.sv
@@ -20,7 +20,8 @@
   output logic [15:0] drift_early,
   output logic [15:0] drift_late,
   output logic [15:0] track_drift,
-  output logic [11:0] track_corr
+  output logic [11:0] track_corr,
+  output logic        corr_saturated
 );
 
   localparam int STAGES = (FRAC_BITS + 1) / 2;
@@ -70,6 +71,7 @@
   logic signed [12:0] corr_sum;
   logic [11:0]        corr_next;
   logic [15:0]        late_next;
+  logic               corr_clipped;
 
   assign drift = $signed(turn_sum[24:9]);
   assign shifted = drift >>> (5'(gain) + 5'd4);
@@ -77,6 +79,9 @@
   assign corr_sum = 13'($signed(tdc_corr)) + 13'(step);
   assign late_next = drift - (step <<< 4);
 
+  assign corr_clipped = (corr_sum > 13'sd2047) || (corr_sum < -13'sd2048);
+  assign corr_saturated = last_stage[4] && corr_clipped;
+
   always_comb begin
     if (corr_sum > 13'sd2047) begin
       corr_next = 12'h7FF;
--- a/rtl/isere_bam.sv
+++ b/rtl/isere_bam.sv
@@ -94,6 +94,7 @@
   logic [15:0] drift_late;
   logic [15:0] track_drift;
   logic [11:0] track_corr;
+  logic corr_saturated;
 
   // Averaging and drain
   logic read_request;
@@ -193,6 +194,7 @@
     .track_drift     (track_drift),
     .track_corr      (track_corr),
     .turn_error_event(turn_error_event),
+    .corr_saturated  (corr_saturated),
     .drain_busy      (drain_busy),
     .turn_skipped    (turn_skipped),
     .waiting_marker  (waiting_marker),
@@ -294,7 +296,8 @@
     .drift_early   (drift_early),
     .drift_late    (drift_late),
     .track_drift   (track_drift),
-    .track_corr    (track_corr)
+    .track_corr    (track_corr),
+    .corr_saturated(corr_saturated)
   );
 
   // Averaging period and drain
