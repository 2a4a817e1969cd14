--- a/model/bam_model.sv
+++ b/model/bam_model.sv
@@ -80,6 +80,10 @@
     return (ones > 127) ? 127 : ones;
   endfunction
 
+  function automatic bit outside12(int value);
+    return value > 2047 || value < -2048;
+  endfunction
+
   function automatic int saturate12(int value);
     if (value > 2047)
       return 2047;
@@ -171,6 +175,7 @@
     int avg_turns;
     bit sticky_turn_error;
     bit sticky_overrun;
+    bit sticky_saturated;
     int missed [CHANNELS];
     int skipped;
     int frames;
@@ -225,6 +230,7 @@
     bit step_swap;
     bit step_skipped;
     bit step_paused;
+    bit step_saturated;
 
     function new(int frac_bits_value);
       frac_bits = frac_bits_value;
@@ -257,6 +263,7 @@
       avg_turns = 7;
       sticky_turn_error = 0;
       sticky_overrun = 0;
+      sticky_saturated = 0;
       skipped = 0;
       frames = 0;
       synchronized = 0;
@@ -328,8 +335,12 @@
         ADDR_AVG_TURNS:
           avg_turns = data;
         ADDR_STATUS: begin
-          sticky_turn_error = 0;
-          sticky_overrun = 0;
+          if (data[0])
+            sticky_turn_error = 0;
+          if (data[2])
+            sticky_overrun = 0;
+          if (data[5])
+            sticky_saturated = 0;
         end
         ADDR_SKIPPED:
           skipped = 0;
@@ -350,7 +361,7 @@
     endfunction
 
     function bit [15:0] status_word();
-      return {11'd0, paused, !synchronized, sticky_overrun, drain_busy(), sticky_turn_error};
+      return {10'd0, sticky_saturated, paused, !synchronized, sticky_overrun, drain_busy(), sticky_turn_error};
     endfunction
 
     // Core and clk_reg registers that the model owns; CLK_STATUS and RATE belong to the bench
@@ -490,6 +501,7 @@
       step_swap = 0;
       step_skipped = 0;
       step_paused = 0;
+      step_saturated = 0;
 
       // Slot counter and pause at the turn boundary
       run = 0;
@@ -586,6 +598,10 @@
           int step_value;
           drift = track_sum >>> 9;
           step_value = track_enable ? (drift >>> (4 + track_gain)) : 0;
+          if (outside12(correction + step_value)) begin
+            sticky_saturated = 1;
+            step_saturated = 1;
+          end
           correction = saturate12(correction + step_value);
           drift_early = sign_extend(drift, 16);
           drift_late = sign_extend(drift - 16 * step_value, 16);
@@ -639,6 +655,7 @@
     int samples[4];
     int expected_q [8:12];
     logic [127:0] code;
+    bam_model status;
     errors = 0;
 
     // Example of the constant fraction section: f 8, d 1, T 200
@@ -701,9 +718,26 @@
     if (code_to_entry(code) != 1)
       errors++;
 
-    // Correction saturates at twelve bits
+    // Correction saturates at twelve bits, and only a sum past either limit counts as saturated
     if (saturate12(2047 + 1) != 2047 || saturate12(-2048 - 1) != -2048)
       errors++;
+    if (outside12(2047) || outside12(-2048) || !outside12(2048) || !outside12(-2049))
+      errors++;
+
+    // STATUS clears only the sticky bits written as one
+    status = new(8);
+    status.sticky_turn_error = 1;
+    status.sticky_overrun = 1;
+    status.sticky_saturated = 1;
+    status.write_register(ADDR_STATUS, 16'hFFDA);
+    if (status.status_word() != 16'h002D)
+      errors++;
+    status.write_register(ADDR_STATUS, 16'h0004);
+    if (status.status_word() != 16'h0029)
+      errors++;
+    status.write_register(ADDR_STATUS, 16'h0021);
+    if (status.status_word() != 16'h0008)
+      errors++;
     return errors;
   endfunction
 
