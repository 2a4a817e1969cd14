--- a/tb/isere_bam_tb.sv
+++ b/tb/isere_bam_tb.sv
@@ -145,6 +145,13 @@
   bit clk_reg_hold;
   bit scan_clock_on;
 
+  // Accesses aligned to a core edge
+  bit clk_reg_align;
+  bit clk_reg_held;
+  longint marker_edge;
+  longint status_clear_edge;
+  bit [15:0] status_clear_data;
+
   initial begin
     period_a_ns = 13.3333;
     void'($value$plusargs("period_ns=%f", period_a_ns));
@@ -166,13 +173,20 @@
     end
   end
 
+  // For an aligned access clk_reg is held low and restarted by the sequence at a time of its choice.
   initial begin
     clk_reg = 0;
     #7.7;
     forever begin
       #25.0;
-      if (!(clk_reg_hold && clk_reg == 0))
+      if (clk_reg_align && clk_reg == 0) begin
+        clk_reg_held = 1;
+        wait (!clk_reg_align);
+        clk_reg_held = 0;
+        clk_reg = 1;
+      end else if (!(clk_reg_hold && clk_reg == 0)) begin
         clk_reg = !clk_reg;
+      end
     end
   end
 
@@ -397,6 +411,10 @@
     record_live_registers();
 
     marker = 0;
+    if (marker_edge == at_edge + 1) begin
+      marker_edge = -1;
+      inject_marker = 1;
+    end
     if (inject_marker) begin
       inject_marker = 0;
       marker = 1;
@@ -437,6 +455,10 @@
       model.core_reset();
       model.edge_index = at_edge + 1;
     end else begin
+      if (status_clear_edge == at_edge + 1) begin
+        model.write_register(ADDR_STATUS, status_clear_data);
+        status_clear_edge = -1;
+      end
       model.step(data, marker, code);
       if (first_capture_edge < 0 && model.arrivals.exists(model.edge_index + model.latency_edges))
         first_capture_edge = model.edge_index;
@@ -714,6 +736,110 @@
     markers_on = 1;
   endtask
 
+  // Aligned STATUS access. clk_reg is held low and restarted a sixteenth of a core period after core edge
+  // start_edge, so that every clk_reg edge of the access keeps the same phase to the core edges and the access
+  // executes a fixed number of core edges after start_edge. Rate A only: at 50 ns against 13.33 ns each clk_reg
+  // edge then lies at least 0.8 ns from every core edge.
+  task automatic aligned_access(bit write, bit [15:0] wdata, longint start_edge, output bit [15:0] rdata);
+    rdata = 0;
+    if (source_b)
+      fail("aligned access in rate B");
+    clk_reg_align = 1;
+    wait (clk_reg_held);
+    if (core_edge >= start_edge) begin
+      fail($sformatf("aligned access set up after its start edge %0d", start_edge));
+      clk_reg_align = 0;
+      return;
+    end
+    wait (core_edge == start_edge);
+    #(period_a_ns / 16.0);
+    clk_reg_align = 0;
+    @(negedge clk_reg);
+    reg_req = 1;
+    reg_we = write;
+    reg_addr = ADDR_STATUS;
+    reg_wdata = wdata;
+    wait_ack(1);
+    rdata = reg_rdata;
+    reg_req = 0;
+    reg_we = 0;
+    reg_addr = 0;
+    reg_wdata = 0;
+    wait_ack(0);
+  endtask
+
+  // Sticky events for the aligned trials
+  localparam int EVENT_MARKER = 0;
+  localparam int EVENT_TURN_END = 1;
+
+  // One trial: the sticky bit is cleared, its event comes at model edge start + offset (a turn error, or the end of
+  // a turn whose update saturates), and an aligned access starts at core edge start. A write takes effect in the
+  // model at edge start + coincident. Returns the bit as read after the event for a write, or as the access read it.
+  task automatic clear_trial(int event_kind, bit [15:0] mask, int offset, bit write, int coincident, output bit seen);
+    longint start_edge;
+    bit [15:0] data;
+    wait_slot(100);
+    reg_write(ADDR_STATUS, mask);
+    if ((model.status_word() & mask) != 0)
+      fail("bench expected the sticky bit clear before a trial");
+    if (event_kind == EVENT_MARKER) begin
+      start_edge = core_edge + 8;
+      marker_edge = start_edge + offset;
+    end else begin
+      wait_slot(460);
+      start_edge = model.edge_index + (SLOTS - 1 - model.slot) - offset;
+    end
+    if (write) begin
+      status_clear_edge = start_edge + coincident;
+      status_clear_data = mask;
+    end
+    aligned_access(write, write ? mask : 16'h0000, start_edge, data);
+    while (core_edge < start_edge + offset + 40)
+      @(tick_done);
+    if (marker_edge >= 0 || status_clear_edge >= 0)
+      fail("bench: a trial's marker or clear never came");
+    if (write) begin
+      expect_read(ADDR_STATUS, mask, model.status_word() & mask,
+                  $sformatf("STATUS after a clear at offset %0d, coincident %0d", offset, coincident));
+      seen = (model.status_word() & mask) != 0;
+    end else begin
+      seen = (data & mask) != 0;
+    end
+  endtask
+
+  // A clear and its event in the same core cycle. The bench can't see the edge at which an access executes, so
+  // reads find it: a read shows the bit set when the event came at an earlier edge, so the first offset at which an
+  // aligned read misses the event is the one where access and event meet. Writes at that offset and one either
+  // side must then agree with the model, which applies the clear at the same edge and lets the event win.
+  task automatic coincident_clear(int event_kind, bit [15:0] mask, string name);
+    int early;
+    int late;
+    int middle;
+    bit seen;
+    early = -4;
+    late = 28;
+    clear_trial(event_kind, mask, early, 0, 0, seen);
+    if (!seen)
+      fail($sformatf("%s: an aligned read missed an event %0d edges after its start", name, early));
+    clear_trial(event_kind, mask, late, 0, 0, seen);
+    if (seen)
+      fail($sformatf("%s: an aligned read saw an event %0d edges after its start", name, late));
+    while (late - early > 1) begin
+      middle = (early + late) / 2;
+      clear_trial(event_kind, mask, middle, 0, 0, seen);
+      if (seen)
+        early = middle;
+      else
+        late = middle;
+    end
+    $display("%s: an aligned access meets its event at offset %0d", name, late);
+    for (int offset = late - 1; offset <= late + 1; offset++) begin
+      clear_trial(event_kind, mask, offset, 1, late, seen);
+      if (seen != (offset >= late))
+        fail($sformatf("%s: the bit is %0d after a clear at offset %0d", name, seen, offset));
+    end
+  endtask
+
   task automatic finish_run();
     bit [15:0] unused;
     quiet();
@@ -748,9 +874,12 @@
     wait_slot(100);
     reg_write(ADDR_CTRL, 16'h003F);
     window_open = 1;
-    wait_frames(3);
+    for (int frame = 1; frame <= 3; frame++) begin
+      wait_frames(frame);
+      reg_check(ADDR_STATUS);
+    end
     window_open = 0;
-    expect_read(ADDR_STATUS, 16'h0005, 16'h0000, "no turn error or overrun");
+    expect_read(ADDR_STATUS, 16'h0025, 16'h0000, "no turn error, overrun or saturation");
     for (int c = 0; c < 4; c++)
       reg_check(8'(ADDR_MISSED0 + c));
     reg_check(ADDR_FRAMES);
@@ -799,6 +928,13 @@
     expect_read(ADDR_CLK_STATUS, 16'h000C, 16'h0000, "nothing pending after a same-source RATE write");
     wait_frames(3);
     expect_read(ADDR_RATE, 16'hFFFF, 16'h0001, "RATE");
+
+    // Back to rate A, with an ignored resume as the last core write before the switch
+    wait_slot(200);
+    reg_write(ADDR_CTRL, 16'h013F);
+    rate_switch(0, 16'h003F);
+    traffic(KIND_BUNCH);
+    wait_frames(frames_checked + 1);
   endtask
 
   task automatic start_in_rate_b();
@@ -816,9 +952,12 @@
   task automatic run_reset_core();
     bit [15:0] data;
     start_in_rate_b();
+    reg_write(ADDR_TRACK_GAIN, 0);
+    change_setpoint(-24000);
     while (model.frames == 0)
       @(tick_done);
     wait_slot(300);
+    expect_read(ADDR_STATUS, 16'h0020, 16'h0020, "correction saturated before the core reset");
     miss_percent = 40;
     wait_ticks(30);
     pulse_core_reset(6);
@@ -1135,11 +1274,20 @@
     ready_percent = 90;
     wait_frames(2);
     wait_accumulating(100);
-    reg_write(ADDR_STATUS, 0);
+    inject_marker = 1;
+    wait_ticks(4);
+    expect_read(ADDR_STATUS, 16'h0025, 16'h0005, "overrun and turn error");
+
+    // Only the sticky bits written as one are cleared
+    reg_write(ADDR_STATUS, 16'h0000);
+    expect_read(ADDR_STATUS, 16'h0025, 16'h0005, "STATUS after a write of zero");
+    reg_write(ADDR_STATUS, 16'h0004);
+    expect_read(ADDR_STATUS, 16'h0025, 16'h0001, "STATUS after clearing overrun alone");
     reg_write(ADDR_SKIPPED, 0);
-    reg_check(ADDR_STATUS);
     reg_check(ADDR_SKIPPED);
     reg_check(ADDR_FRAMES);
+    reg_write(ADDR_STATUS, 16'h0001);
+    expect_read(ADDR_STATUS, 16'h0025, 16'h0000, "STATUS after clearing the turn error alone");
     ready_percent = 100;
     wait_frames(4);
     wait_accumulating(100);
@@ -1176,7 +1324,11 @@
     inject_marker = 1;
     wait_ticks(2);
     expect_read(ADDR_STATUS, 16'h0001, 16'h0001, "turn error");
-    reg_write(ADDR_STATUS, 0);
+    reg_write(ADDR_STATUS, 16'h0000);
+    expect_read(ADDR_STATUS, 16'h0001, 16'h0001, "turn error after a write of zero");
+    reg_write(ADDR_STATUS, 16'hFFDE);
+    expect_read(ADDR_STATUS, 16'h0001, 16'h0001, "turn error after a write of every other bit");
+    reg_write(ADDR_STATUS, 16'h0001);
     expect_read(ADDR_STATUS, 16'h0001, 16'h0000, "turn error cleared");
 
     // Markers one, two and three slots after slot 0 in later turns, so slot 0 meets its own sum in flight
@@ -1210,6 +1362,7 @@
       @(tick_done);
     inject_marker = 1;
     wait_frames(3);
+    coincident_clear(EVENT_MARKER, 16'h0001, "turn error");
   endtask
 
   task automatic run_missed();
@@ -1308,8 +1461,50 @@
     repeat (3) wait_slot(0);
     reg_check(ADDR_TRACK_DRIFT);
     reg_check(ADDR_TRACK_CORR);
+    expect_read(ADDR_STATUS, 16'h0020, 16'h0000, "no saturation in the closed loop");
+
+    // Each channel in turn as a disabled reference, with a table read of it as the last core access. The read
+    // borrows the channel's lookup, so a turn error discards the turn that holds it, and the next turn must track
+    // the code again. A write to an entry that the codes never select must then leave a whole turn's lookups alone.
+    // The channel is quiet while its enable changes, since the bench can't tell the edge of the write, and its
+    // MISSED counter is cleared once it gives bunches again.
+    closed_loop = 0;
+    for (int c = 0; c < 4; c++) begin
+      reg_write(ADDR_CAL_ADDR, 16'(c * 128 + ENTRY_HIGH));
+      reg_write(ADDR_CAL_DATA, 16'h4000);
+      kind[c] = KIND_QUIET;
+      wait_ticks(LATENCY_CYCLES);
+      reg_write(ADDR_CTRL, 16'h002F & ~(16'd1 << c));
+      kind[c] = KIND_BUNCH;
+      reg_write(ADDR_TRACK_CH, 16'(c));
+      reg_write(ADDR_CAL_ADDR, 16'(c * 128 + ((c == 2) ? 40 : ENTRY_LOW)));
+      reg_check(ADDR_CAL_DATA);
+      wait_ticks(2);
+      inject_marker = 1;
+      wait_ticks(4);
+      wait_slot(511);
+      wait_slot(100);
+      reg_check(ADDR_TRACK_DRIFT);
+      reg_write(ADDR_CAL_ADDR, 16'(c * 128 + ENTRY_HIGH));
+      reg_write(ADDR_CAL_DATA, 16'h4000);
+      wait_slot(511);
+      wait_slot(100);
+      reg_check(ADDR_TRACK_DRIFT);
+      kind[c] = KIND_QUIET;
+      wait_ticks(LATENCY_CYCLES);
+      reg_write(ADDR_CTRL, 16'h002F);
+      kind[c] = KIND_BUNCH;
+      wait_ticks(LATENCY_CYCLES);
+      reg_write(8'(ADDR_MISSED0 + c), 0);
+      reg_check(8'(ADDR_MISSED0 + c));
+    end
+    reg_write(ADDR_TRACK_CH, 2);
+    wait_ticks(2);
+    inject_marker = 1;
+    wait_ticks(4);
 
-    // Open loop far from the setpoint, so the correction saturates both ways
+    // Open loop far from the setpoint, so the correction saturates both ways. Entry n of channel 2 reads
+    // 64 * (n - 64).
     closed_loop = 0;
     fixed_entry[2] = 36;
     reg_write(ADDR_TRACK_GAIN, 0);
@@ -1317,16 +1512,57 @@
     repeat (3) wait_slot(0);
     wait_slot(100);
     expect_read(ADDR_TRACK_CORR, 16'hFFFF, 16'hF800, "correction saturated low");
+    expect_read(ADDR_STATUS, 16'h0021, 16'h0021, "negative saturation and the setpoint's turn error");
+
+    // Write one to clear, while every turn end saturates
+    reg_write(ADDR_STATUS, 16'h0000);
+    expect_read(ADDR_STATUS, 16'h0021, 16'h0021, "STATUS after a write of zero");
+    reg_write(ADDR_STATUS, 16'h0020);
+    expect_read(ADDR_STATUS, 16'h0021, 16'h0001, "STATUS after clearing saturation alone");
+    wait_slot(0);
+    wait_slot(100);
+    expect_read(ADDR_STATUS, 16'h0021, 16'h0021, "saturation set again at the turn end");
+    reg_write(ADDR_STATUS, 16'h0001);
+    expect_read(ADDR_STATUS, 16'h0021, 16'h0020, "STATUS after clearing the turn error alone");
+
+    // A turn error ends the turn without an update
+    reg_write(ADDR_STATUS, 16'h0020);
+    wait_slot(400);
+    inject_marker = 1;
+    wait_slot(300);
+    expect_read(ADDR_STATUS, 16'h0021, 16'h0001, "STATUS after a turn cut short by a turn error");
+
+    // Zero steps at the lower limit: D is 5, so corr + s stays at -2048
+    change_setpoint(-1797);
+    reg_write(ADDR_STATUS, 16'h0021);
+    repeat (2) wait_slot(0);
+    wait_slot(100);
+    expect_read(ADDR_TRACK_CORR, 16'hFFFF, 16'hF800, "correction held at -2048");
+    expect_read(ADDR_STATUS, 16'h0021, 16'h0000, "no saturation from zero steps at -2048");
+
+    // Positive saturation, then zero steps at the upper limit
     fixed_entry[2] = 92;
     change_setpoint(-20000);
-    repeat (4) wait_slot(0);
+    repeat (2) wait_slot(0);
+    wait_slot(100);
+    expect_read(ADDR_STATUS, 16'h0020, 16'h0000, "no saturation while the correction climbs");
+    repeat (2) wait_slot(0);
     wait_slot(100);
     expect_read(ADDR_TRACK_CORR, 16'hFFFF, 16'h07FF, "correction saturated high");
+    expect_read(ADDR_STATUS, 16'h0021, 16'h0021, "positive saturation");
+    change_setpoint(1787);
+    reg_write(ADDR_STATUS, 16'h0021);
+    repeat (2) wait_slot(0);
+    wait_slot(100);
+    expect_read(ADDR_TRACK_CORR, 16'hFFFF, 16'h07FF, "correction held at 2047");
+    expect_read(ADDR_STATUS, 16'h0021, 16'h0000, "no saturation from zero steps at 2047");
+
     change_setpoint(-32000);
     repeat (2) wait_slot(0);
     fixed_entry[2] = -1;
     change_setpoint(32000);
     repeat (2) wait_slot(0);
+    coincident_clear(EVENT_TURN_END, 16'h0020, "saturation");
     if (strobes_seen < 10)
       fail($sformatf("only %0d correction strobes", strobes_seen));
   endtask
@@ -1544,6 +1780,11 @@
     clk_b_hold_level = 0;
     clk_reg_hold = 0;
     scan_clock_on = 0;
+    clk_reg_align = 0;
+    clk_reg_held = 0;
+    marker_edge = -1;
+    status_clear_edge = -1;
+    status_clear_data = 0;
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
--- a/tests/reset_x_tb.sv
+++ b/tests/reset_x_tb.sv
@@ -8,6 +8,8 @@
   localparam bit [7:0] ADDR_CAL_ADDR = 8'h03;
   localparam bit [7:0] ADDR_CTRL = 8'h10;
   localparam bit [7:0] ADDR_CAL_DATA = 8'h19;
+  localparam bit [7:0] ADDR_TRACK_SETPOINT = 8'h1B;
+  localparam bit [7:0] ADDR_TRACK_GAIN = 8'h1C;
   localparam bit [7:0] ADDR_AVG_TURNS = 8'h20;
   localparam bit [7:0] ADDR_STATUS = 8'h21;
   localparam int ENTRY_LOW = 56;
@@ -106,11 +108,25 @@
       fail($sformatf("%s: register %h read %h, expected %h under mask %h", what, addr, data, value, mask));
   endtask
 
+  // Read data as the port gave it with the acknowledge, unknown bits included
+  logic [15:0] acknowledged_rdata;
+
+  always @(negedge clk_reg)
+    if (reg_ack === 1'b1)
+      acknowledged_rdata = reg_rdata;
+
+  task automatic expect_status(input bit [15:0] mask, input bit [15:0] value, input string what);
+    acknowledged_rdata = 'x;
+    expect_read(ADDR_STATUS, mask, value, what);
+    if ($isunknown(acknowledged_rdata))
+      fail($sformatf("%s: STATUS read %b", what, acknowledged_rdata));
+  endtask
+
   // Sequence
   initial begin
     longint phase_start;
     int timeout;
-    bit [15:0] unused;
+    bit [15:0] status;
     $timeformat(-9, 1, " ns", 12);
     scan_stitched = $test$plusargs("scan_stitched");
     test_mode = 1'b0;
@@ -145,10 +161,11 @@
     markers_on = 1'b1;
     wait_core(600);
     expect_read(ADDR_ID, 16'hFFFF, 16'hBA30, "ID after the chip reset");
-    expect_read(ADDR_STATUS, 16'h001F, 16'h0000, "STATUS after the chip reset and a marker");
+    expect_status(16'h003F, 16'h0000, "STATUS after the chip reset and a marker");
     $display("chip reset: %0d samples of every output, %0d failures", samples, failures);
 
-    // Traffic through every unit, with one-turn periods and the tracking loop on
+    // Traffic through every unit, with one-turn periods and the tracking loop on. The setpoint lies about 32,000
+    // below the phases at gain 0, so the correction saturates at the second update.
     phase_start = samples;
     for (int channel = 0; channel < 4; channel++) begin
       reg_write(ADDR_CAL_ADDR, 16'(128 * channel + ENTRY_LOW));
@@ -160,6 +177,8 @@
     // The drift of a turn that looked up entries never loaded is unknown, so channels start two turns later.
     wait_core(1100);
     reg_write(ADDR_AVG_TURNS, 16'd0);
+    reg_write(ADDR_TRACK_GAIN, 16'd0);
+    reg_write(ADDR_TRACK_SETPOINT, 16'h8AD0);
     reg_write(ADDR_CTRL, 16'h001F);
     wait_core(1100);
     reg_write(ADDR_CTRL, 16'h003F);
@@ -171,6 +190,14 @@
     if (rd_valid !== 1'b1)
       fail("no frame was drained under traffic");
     wait_core(300);
+    timeout = 0;
+    do begin
+      reg_read(ADDR_STATUS, status);
+      wait_core(256);
+      timeout++;
+    end while (!status[5] && timeout < 16);
+    if (!status[5])
+      fail("the correction never saturated before the core reset");
 
     // Core reset alone, in mid-frame and mid-turn, then a core access at once
     core_rst_n = 1'b0;
@@ -179,7 +206,7 @@
     wait_core(20);
     core_rst_n = 1'b1;
     core_reset_on = 1'b0;
-    expect_read(ADDR_STATUS, 16'h0008, 16'h0008, "STATUS waiting for a marker after the core reset");
+    expect_status(16'h0028, 16'h0008, "STATUS waiting for a marker after the core reset");
     reg_write(ADDR_CTRL, 16'h001F);
     wait_core(1200);
     $display("core reset alone: %0d samples, %0d failures", samples - phase_start, failures);
@@ -201,7 +228,7 @@
     reg_reset_on = 1'b0;
     expect_read(ADDR_ID, 16'hFFFF, 16'hBA30, "ID after the register port reset");
     expect_read(ADDR_CAL_ADDR, 16'hFFFF, 16'h0000, "CAL_ADDR after the register port reset");
-    reg_read(ADDR_STATUS, unused);
+    expect_status(16'h0020, 16'h0000, "STATUS after the register port reset");
     wait_core(300);
     $display("register port reset alone: %0d samples, %0d failures", samples - phase_start, failures);
 
