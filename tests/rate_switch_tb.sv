// Rate switches between clk_a and clk_b at random phases, with clk_core pulses and drained frames checked
`timescale 1ns/1ps
module rate_switch_tb;
  import bam_model_pkg::*;

  `include "bam_dut.svh"

  localparam int FRAC_BITS = 10;
  localparam realtime PERIOD_A = 13.3333;
  localparam realtime PERIOD_B = 20.0;
  localparam realtime PERIOD_REG = 50.0;
  localparam realtime SHORTEST_PHASE = PERIOD_A / 2.0;
  localparam int ENTRY_LOW = 56;
  localparam int ENTRY_COUNT = 16;

  // Glitch-free mux output, ahead of the test mux
  wire mux_out;

  mux_probe u_mux_probe (
    .clk(mux_out)
  );

  // Clocks
  // A source that does not drive clk_core can have one low phase stretched, which moves its phase against the
  // other source before a switch.
  realtime stretch_a = 0.0;
  realtime stretch_b = 0.0;
  realtime stretch_reg = 0.0;

  initial forever begin
    #(PERIOD_A / 2.0) clk_a = 1'b1;
    #(PERIOD_A / 2.0) clk_a = 1'b0;
    if (stretch_a > 0.0) begin
      #(stretch_a);
      stretch_a = 0.0;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(PERIOD_B / 2.0) clk_b = 1'b1;
      #(PERIOD_B / 2.0) clk_b = 1'b0;
      if (stretch_b > 0.0) begin
        #(stretch_b);
        stretch_b = 0.0;
      end
    end
  end

  initial begin
    #7.7;
    forever begin
      #(PERIOD_REG / 2.0) clk_reg = 1'b1;
      #(PERIOD_REG / 2.0) clk_reg = 1'b0;
      if (stretch_reg > 0.0) begin
        #(stretch_reg);
        stretch_reg = 0.0;
      end
    end
  end

  // Pulses at the mux output
  bit measuring = 1'b0;
  logic mux_level;
  realtime mux_edge_time = -1.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime shortest_gap = 1.0e9;
  realtime longest_gap = 0.0;
  longint pulses = 0;

  always @(mux_out) begin
    realtime phase;
    if (measuring) begin
      phase = $realtime - mux_edge_time;
      if ($isunknown(mux_out)) begin
        fail("mux output unknown");
      end else if (mux_out === mux_level) begin
        fail("mux output glitched within one time step");
      end else if (mux_edge_time >= 0.0) begin
        if (mux_out === 1'b0) begin
          pulses++;
          if (phase < shortest_high)
            shortest_high = phase;
        end else begin
          if (phase < shortest_low)
            shortest_low = phase;

          // A low phase longer than any source period is the gap of a switch.
          if (phase > PERIOD_B) begin
            if (phase < shortest_gap)
              shortest_gap = phase;
            if (phase > longest_gap)
              longest_gap = phase;
          end
        end
        if (phase < SHORTEST_PHASE)
          fail($sformatf("%s phase of %0.4f ns at the mux output", mux_out ? "low" : "high", phase));
      end
      mux_edge_time = $realtime;
    end
    mux_level = mux_out;
  end

  // Core edges follow the source that the bench believes drives clk_core.
  bam_model model;
  bit running = 1'b0;
  bit source_b = 1'b0;
  longint core_edge = 0;

  always @(posedge clk_a)
    if (!source_b)
      core_edge++;

  always @(posedge clk_b)
    if (source_b)
      core_edge++;

  always @(negedge clk_a)
    if (!source_b)
      core_tick();

  always @(negedge clk_b)
    if (source_b)
      core_tick();

  // Workload
  bit traffic_on = 1'b0;
  bit markers_on = 1'b0;
  int stimulus_slot = 0;
  int frames_compared = 0;
  int switch_frames = 0;
  int words_compared = 0;
  int frame_word = 0;
  int swaps = 0;
  event tick_done;

  function automatic void check_outputs(longint at_edge);
    arrival_t expected;
    bit strobe;
    expected = model.expected_arrival(at_edge);
    strobe = model.expected_strobe(at_edge);
    if (at_valid !== expected.valid || at_slot !== expected.slot)
      fail($sformatf("at_valid %b at_slot %0d, expected %b slot %0d", at_valid, at_slot, expected.valid,
                     expected.slot));
    for (int channel = 0; channel < 4; channel++)
      if (at_time[16*channel +: 16] !== expected.arrival[channel])
        fail($sformatf("at_time of channel %0d is %h, expected %h", channel, at_time[16*channel +: 16],
                       expected.arrival[channel]));
    if (tdc_corr_valid !== strobe || tdc_corr !== 12'(model.port_correction))
      fail($sformatf("tdc_corr_valid %b tdc_corr %h, expected %b %h", tdc_corr_valid, tdc_corr, strobe,
                     12'(model.port_correction)));
  endfunction

  // Readout consumer
  // The last word of a frame moves only well inside a turn, so that the swap at the next turn boundary is decided
  // alike in the model and in the design.
  function automatic void readout(longint at_edge);
    bit ready;
    ready = ($urandom_range(3) != 0);
    if (model.drain_words.size() == 1
        && !(model.synchronized && !model.paused && model.slot >= 64 && model.slot < 448))
      ready = 1'b0;
    if ($isunknown({rd_valid, rd_last, rd_data}))
      fail($sformatf("unknown readout: rd_valid %b rd_last %b rd_data %h", rd_valid, rd_last, rd_data));
    if (rd_valid === 1'b1 && ready) begin
      if (model.drain_words.size() == 0) begin
        fail($sformatf("word %h offered with no frame in the model", rd_data));
      end else begin
        if (rd_data !== model.drain_words[0] || rd_last !== model.drain_last[0])
          fail($sformatf("frame word %0d is %h last %b, expected %h last %b", frame_word, rd_data, rd_last,
                         model.drain_words[0], model.drain_last[0]));
        if (frame_word == 0 && model.drain_words[0][26])
          switch_frames++;
        words_compared++;
        frame_word++;
        if (model.drain_last[0]) begin
          frames_compared++;
          frame_word = 0;
        end
        model.word_moved(at_edge + 1);
      end
    end
    rd_ready = ready;
  endfunction

  function automatic void core_tick();
    logic [191:0] data;
    logic [511:0] code;
    int amplitude;
    int entry;
    bit marker;
    if (!running)
      return;
    check_outputs(core_edge);
    readout(core_edge);

    // One bunch a slot with its crossing in interval 3, and a slot left out now and then
    data = '0;
    code = '0;
    for (int channel = 0; channel < 4; channel++) begin
      amplitude = 400 + $urandom_range(1400);
      if (traffic_on && $urandom_range(31) != 0)
        data[48*channel +: 48] = {12'd2, 12'(-amplitude), 12'(amplitude), 12'd0};
      entry = ENTRY_LOW + $urandom_range(ENTRY_COUNT - 1);
      code[128*channel +: 128] = (128'd1 << entry) - 1;
    end
    marker = markers_on && stimulus_slot == 0;
    stimulus_slot = (stimulus_slot + 1) % 512;
    adc_data = data;
    adc_turn = marker;
    tdc_code = code;

    model.edge_index = core_edge;
    model.step(data, marker, code);
    if (model.step_swap)
      swaps++;
    ->tick_done;
  endfunction

  // Host
  task automatic write(input bit [7:0] addr, input bit [15:0] data);
    reg_write(addr, data);
    if (addr != ADDR_RATE)
      model.write_register(addr, data);
  endtask

  task automatic wait_ticks(int count);
    repeat (count) @(tick_done);
  endtask

  task automatic poll_status(input bit [15:0] mask, input bit [15:0] value, input string what);
    bit [15:0] data;
    for (int attempt = 0; attempt < 400; attempt++) begin
      reg_read(ADDR_CLK_STATUS, data);
      if ((data & mask) == value)
        return;
    end
    fail($sformatf("CLK_STATUS never showed %s (last %h)", what, data));
  endtask

  task automatic rate_switch(input bit select);
    int start_slot;
    int swaps_before;
    int ticks;
    bit [15:0] gate_on;

    // A random point in a turn that is not the last of its period, and random phases of the new source and of
    // clk_reg. A pause at the end of a period, or while the swap waits for the drain, is left out, because the
    // specification does not say whether that period's frame shows the switch.
    start_slot = 64 + $urandom_range(336);
    ticks = 0;
    do begin
      @(tick_done);
      ticks++;
    end while (!(model.synchronized && !model.paused && model.slot == start_slot && model.turn_accumulating
                 && model.turns_done + 1 < model.period_turns) && ticks < 8000);
    if (ticks >= 8000)
      fail("no turn to switch in");
    if (select)
      stretch_b = $urandom_range(19999) / 1000.0;
    else
      stretch_a = $urandom_range(13332) / 1000.0;
    stretch_reg = $urandom_range(49999) / 1000.0;

    write(ADDR_RATE, 16'(select));
    model.switch_pending = 1'b1;
    ticks = 0;
    while (!model.paused && ticks < 2000) begin
      @(tick_done);
      ticks++;
    end
    if (!model.paused)
      fail("the model never paused");
    traffic_on = 1'b0;
    markers_on = 1'b0;
    swaps_before = swaps;

    gate_on = select ? 16'h0002 : 16'h0001;
    poll_status(16'h000F, gate_on | 16'h0008, "the new gate on, nothing pending and the core paused");
    source_b = select;
    model.switch_pending = 1'b0;
    wait_ticks(4);

    write(ADDR_CTRL, 16'h013F);
    stimulus_slot = 512 - 40 - $urandom_range(100);
    traffic_on = 1'b1;
    markers_on = 1'b1;

    // The next frame holds sums accumulated after the switch.
    ticks = 0;
    while (swaps == swaps_before && ticks < 20000) begin
      @(tick_done);
      ticks++;
    end
    if (swaps == swaps_before)
      fail("no frame was made after the switch");
  endtask

  // Sequence
  initial begin
    int switches;
    int ticks;
    $timeformat(-9, 3, " ns", 14);
    switches = 50;
    void'($value$plusargs("switches=%d", switches));
    model = new(FRAC_BITS);

    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    rd_ready = 1'b0;
    adc_data = '0;
    adc_turn = 1'b0;
    tdc_code = '0;

    // Chip reset
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6) @(negedge clk_reg);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    running = 1'b1;
    measuring = 1'b1;

    // Tables, averaging over two turns, every channel and the tracking loop
    for (int channel = 0; channel < 4; channel++) begin
      write(ADDR_CAL_ADDR, 16'(128 * channel + ENTRY_LOW));
      for (int entry = 0; entry < ENTRY_COUNT; entry++)
        write(ADDR_CAL_DATA, 16'(900 * channel + 41 * entry - 500 + $urandom_range(40)));
    end
    write(ADDR_AVG_TURNS, 16'd1);
    write(ADDR_CTRL, 16'h003F);
    traffic_on = 1'b1;
    stimulus_slot = 512 - 20;
    markers_on = 1'b1;
    wait_ticks(3000);

    for (int switch_count = 1; switch_count <= switches; switch_count++) begin
      rate_switch(!source_b);
      if (failures > 0)
        break;
    end

    // Every frame made is drained and compared
    ticks = 0;
    while ((model.drain_words.size() != 0 || frames_compared < swaps) && ticks < 20000) begin
      @(tick_done);
      ticks++;
    end
    if (model.drain_words.size() != 0)
      fail($sformatf("%0d words of made frames never drained", model.drain_words.size()));
    measuring = 1'b0;

    $display("rate switch: %0d switches, %0d clk_core pulses, shortest high %0.4f ns, shortest low %0.4f ns",
             switches, pulses, shortest_high, shortest_low);
    $display("rate switch: clk_core low for %0.3f to %0.3f ns across a switch", shortest_gap, longest_gap);
    $display("rate switch: %0d frames compared (%0d flagged with a switch), %0d words", frames_compared,
             switch_frames, words_compared);
    if (failures == 0 && frames_compared >= switches) begin
      $display("RATE_SWITCH PASS: %0d switches, shortest pulse %0.4f ns, %0d frames compared", switches,
               (shortest_high < shortest_low) ? shortest_high : shortest_low, frames_compared);
    end else begin
      $display("RATE_SWITCH FAIL: %0d failures, %0d frames compared", failures, frames_compared);
      $error("rate switch failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("watchdog: the switches did not finish");
    $finish;
  end

endmodule
