// Rate switches between clk_a and clk_b at random phases, with clk_core pulses and drained frames checked
`timescale 1ns/1ps
module rate_switch_tb;
  import bam_model_pkg::*;

  `include "bam_dut.svh"

  localparam int FRAC_BITS = 8;
  localparam realtime PERIOD_B = 20.0;
  localparam realtime PERIOD_REG = 50.0;

  // clk_a runs at the period of the grade under test (+clk_a_period_ns=11.1111 for 90 MHz), read before any
  // initial block starts.
  function automatic realtime grade_period();
    realtime period = 13.3333;
    void'($value$plusargs("clk_a_period_ns=%f", period));
    return period;
  endfunction

  realtime period_a = grade_period();
  realtime shortest_phase = period_a / 2.0;
  localparam int ENTRY_LOW = 56;
  localparam int ENTRY_COUNT = 16;

  // Glitch-free mux output, ahead of the test mux, and the clock pin of a far leaf flop
  wire mux_out;
  wire leaf_clock;

  mux_probe u_mux_probe (
    .clk (mux_out),
    .leaf(leaf_clock)
  );

  // Clocks
  // A source that does not drive clk_core can have one low phase stretched, which moves its phase against the
  // other source before a switch.
  realtime stretch_a = 0.0;
  realtime stretch_b = 0.0;
  realtime stretch_reg = 0.0;

  initial forever begin
    #(period_a / 2.0) clk_a = 1'b1;
    #(period_a / 2.0) clk_a = 1'b0;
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

  // Pulses at the mux output and at the leaf
  // With cell delays (+timed) every pulse loses part of one phase in the mux and the tree, which the specification
  // leaves to static timing. A phase then fails only when it is shorter than any phase that clk_a gave alone before
  // the first switch.
  localparam int MUX = 0;
  localparam int LEAF = 1;
  localparam realtime ROUNDING = 0.001;

  bit timed = 1'b0;
  bit switched = 1'b0;
  realtime shortest_alone [2] = '{1.0e9, 1.0e9};

  bit measuring = 1'b0;
  wire probe [2];
  string probe_name [2] = '{"mux output", "far leaf"};
  logic probe_level [2];
  realtime edge_time [2] = '{-1.0, -1.0};
  realtime shortest_high [2] = '{1.0e9, 1.0e9};
  realtime shortest_low [2] = '{1.0e9, 1.0e9};
  realtime shortest_gap [2] = '{1.0e9, 1.0e9};
  realtime longest_gap [2] = '{0.0, 0.0};
  longint pulses [2] = '{0, 0};
  realtime shortest_near_switch [2] = '{1.0e9, 1.0e9};
  realtime last_high [2] = '{1.0e9, 1.0e9};
  int phases_since_gap [2] = '{1000, 1000};
  realtime mux_rise_time = -1.0;
  realtime shortest_lag = 1.0e9;
  realtime longest_lag = 0.0;

  assign probe[MUX] = mux_out;
  assign probe[LEAF] = leaf_clock;

  for (genvar index = 0; index < 2; index++) begin : g_probe
    always @(probe[index]) begin
      realtime phase;
      if (measuring) begin
        phase = $realtime - edge_time[index];
        if ($isunknown(probe[index])) begin
          fail($sformatf("%s unknown", probe_name[index]));
        end else if (probe[index] === probe_level[index]) begin
          fail($sformatf("%s glitched within one time step", probe_name[index]));
        end else if (edge_time[index] >= 0.0) begin
          if (probe[index] === 1'b0) begin
            pulses[index]++;
            if (phase < shortest_high[index])
              shortest_high[index] = phase;
            last_high[index] = phase;
            if (phases_since_gap[index] < 4 && phase < shortest_near_switch[index])
              shortest_near_switch[index] = phase;
            phases_since_gap[index]++;
          end else begin
            if (phase < shortest_low[index])
              shortest_low[index] = phase;

            // A low phase longer than any source period is the gap of a switch. The last high phase before it
            // and the first four phases after it count as next to the switch.
            if (phase > PERIOD_B) begin
              if (phase < shortest_gap[index])
                shortest_gap[index] = phase;
              if (phase > longest_gap[index])
                longest_gap[index] = phase;
              if (last_high[index] < shortest_near_switch[index])
                shortest_near_switch[index] = last_high[index];
              phases_since_gap[index] = 0;
            end else begin
              if (phases_since_gap[index] < 4 && phase < shortest_near_switch[index])
                shortest_near_switch[index] = phase;
              phases_since_gap[index]++;
            end
          end
          if (timed && !switched) begin
            if (phase < shortest_alone[index])
              shortest_alone[index] = phase;
          end else if (timed) begin
            if (phase < shortest_alone[index] - ROUNDING)
              fail($sformatf("%s phase of %0.4f ns at the %s, shorter than clk_a alone gave", probe[index] ? "low"
                             : "high", phase, probe_name[index]));
          end else if (phase < shortest_phase) begin
            fail($sformatf("%s phase of %0.4f ns at the %s", probe[index] ? "low" : "high", phase,
                           probe_name[index]));
          end
        end
        edge_time[index] = $realtime;

        // Delay of each rising edge from the mux output to the leaf
        if (probe[index] === 1'b1 && index == MUX)
          mux_rise_time = $realtime;
        if (probe[index] === 1'b1 && index == LEAF && mux_rise_time >= 0.0) begin
          if ($realtime - mux_rise_time < shortest_lag)
            shortest_lag = $realtime - mux_rise_time;
          if ($realtime - mux_rise_time > longest_lag)
            longest_lag = $realtime - mux_rise_time;
        end
      end
      probe_level[index] = probe[index];
    end
  end

  // Core edges follow the source that the bench believes drives clk_core.
  bam_model model;
  bit running = 1'b0;
  bit source_b = 1'b0;
  longint core_edge = 0;

  // Outputs as one core edge left them
  typedef struct {
    logic [63:0] at_time;
    logic [3:0]  at_valid;
    logic [8:0]  at_slot;
    logic [11:0] tdc_corr;
    logic        tdc_corr_valid;
    logic [31:0] rd_data;
    logic        rd_last;
    logic        rd_valid;
  } outputs_t;

  function automatic outputs_t outputs_now();
    outputs_t seen;
    seen.at_time = at_time;
    seen.at_valid = at_valid;
    seen.at_slot = at_slot;
    seen.tdc_corr = tdc_corr;
    seen.tdc_corr_valid = tdc_corr_valid;
    seen.rd_data = rd_data;
    seen.rd_last = rd_last;
    seen.rd_valid = rd_valid;
    return seen;
  endfunction

  // With cell delays, outputs in rate A settle up to 7.8 ns after the source edge at the slow corner, after the
  // falling edge. A timed run therefore takes them at the next rising edge of the source, before the tree has
  // carried that edge, and checks them at the falling edge after it, one tick later than a zero-delay run.
  outputs_t held;

  always @(posedge clk_a)
    if (!source_b) begin
      held = outputs_now();
      core_edge++;
    end

  always @(posedge clk_b)
    if (source_b) begin
      held = outputs_now();
      core_edge++;
    end

  always @(negedge clk_a)
    if (!source_b)
      core_tick();

  always @(negedge clk_b)
    if (source_b)
      core_tick();

  // Workload
  bit traffic_on = 1'b0;
  bit markers_on = 1'b0;
  bit inputs_held = 1'b0;
  int stimulus_slot = 0;
  int frames_compared = 0;
  int switch_frames = 0;
  int words_compared = 0;
  int frame_word = 0;
  int swaps = 0;
  event tick_done;

  function automatic void check_outputs(longint at_edge, outputs_t seen);
    arrival_t expected;
    bit strobe;
    expected = model.expected_arrival(at_edge);
    strobe = model.expected_strobe(at_edge);
    if (seen.at_valid !== expected.valid || seen.at_slot !== expected.slot)
      fail($sformatf("at_valid %b at_slot %0d, expected %b slot %0d", seen.at_valid, seen.at_slot, expected.valid,
                     expected.slot));
    for (int channel = 0; channel < 4; channel++)
      if (seen.at_time[16*channel +: 16] !== expected.arrival[channel])
        fail($sformatf("at_time of channel %0d is %h, expected %h", channel, seen.at_time[16*channel +: 16],
                       expected.arrival[channel]));
    if (seen.tdc_corr_valid !== strobe || seen.tdc_corr !== 12'(model.port_correction))
      fail($sformatf("tdc_corr_valid %b tdc_corr %h, expected %b %h", seen.tdc_corr_valid, seen.tdc_corr, strobe,
                     12'(model.port_correction)));
  endfunction

  // Readout consumer
  // The last word of a frame moves only well inside a turn, so that the swap at the next turn boundary is decided
  // alike in the model and in the design.
  function automatic bit choose_ready();
    bit ready;
    ready = ($urandom_range(3) != 0);
    if (model.drain_words.size() == 1
        && !(model.synchronized && !model.paused && model.slot >= 64 && model.slot < 448))
      ready = 1'b0;
    return ready;
  endfunction

  // A word that moved at a core edge
  function automatic void take_word(longint at_edge, outputs_t seen);
    if (model.drain_words.size() == 0) begin
      fail($sformatf("word %h offered with no frame in the model", seen.rd_data));
    end else begin
      if (seen.rd_data !== model.drain_words[0] || seen.rd_last !== model.drain_last[0])
        fail($sformatf("frame word %0d is %h last %b, expected %h last %b", frame_word, seen.rd_data, seen.rd_last,
                       model.drain_words[0], model.drain_last[0]));
      if (frame_word == 0 && model.drain_words[0][26])
        switch_frames++;
      words_compared++;
      frame_word++;
      if (model.drain_last[0]) begin
        frames_compared++;
        frame_word = 0;
      end
      model.word_moved(at_edge);
    end
  endfunction

  // A zero-delay run sees the word on offer for the next edge, and a timed run the one that the last edge took.
  function automatic void readout(longint at_edge, outputs_t seen);
    bit ready;
    if ($isunknown({seen.rd_valid, seen.rd_last, seen.rd_data}))
      fail($sformatf("unknown readout: rd_valid %b rd_last %b rd_data %h", seen.rd_valid, seen.rd_last,
                     seen.rd_data));
    if (timed) begin
      if (seen.rd_valid === 1'b1 && rd_ready === 1'b1)
        take_word(at_edge, seen);
      if (!inputs_held)
        rd_ready = choose_ready();
    end else begin
      ready = choose_ready();
      if (seen.rd_valid === 1'b1 && ready)
        take_word(at_edge + 1, seen);
      rd_ready = ready;
    end
  endfunction

  function automatic void core_tick();
    logic [191:0] data;
    logic [511:0] code;
    int amplitude;
    int entry;
    bit marker;
    if (!running)
      return;
    if (timed) begin
      check_outputs(core_edge - 1, held);
      readout(core_edge, held);
    end else begin
      check_outputs(core_edge, outputs_now());
      readout(core_edge, outputs_now());
    end

    // In a timed run the inputs stay still while the core changes source. The bench follows the new source only
    // once CLK_STATUS shows it, and inputs that moved on the old source's edges meanwhile would break setup at the
    // core's input flops, a fault of the bench and not of the design.
    if (timed && inputs_held) begin
      model.edge_index = core_edge;
      model.step(adc_data, adc_turn, tdc_code);
      if (model.step_swap)
        swaps++;
      ->tick_done;
      return;
    end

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
      stretch_a = $urandom_range(int'(period_a * 1000.0) - 1) / 1000.0;
    stretch_reg = $urandom_range(49999) / 1000.0;

    switched = 1'b1;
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
    inputs_held = 1'b1;
    swaps_before = swaps;

    gate_on = select ? 16'h0002 : 16'h0001;
    poll_status(16'h000F, gate_on | 16'h0008, "the new gate on, nothing pending and the core paused");
    source_b = select;
    inputs_held = 1'b0;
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

  function automatic realtime shortest_pulse();
    realtime shortest = 1.0e9;
    for (int index = 0; index < 2; index++) begin
      if (shortest_high[index] < shortest)
        shortest = shortest_high[index];
      if (shortest_low[index] < shortest)
        shortest = shortest_low[index];
    end
    return shortest;
  endfunction

  // Sequence
  initial begin
    int switches;
    bit all_switches;
    int ticks;
    $timeformat(-9, 3, " ns", 14);
    switches = 50;
    void'($value$plusargs("switches=%d", switches));
    all_switches = $test$plusargs("all_switches");
    timed = $test$plusargs("timed");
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

    // A failure ends the switches early, unless +all_switches asks for the figures of every switch.
    for (int switch_count = 1; switch_count <= switches; switch_count++) begin
      rate_switch(!source_b);
      if (failures > 0 && !all_switches)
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

    $display("rate switch: clk_a period %0.4f ns, zero-delay phases of at least %0.4f ns allowed", period_a,
             shortest_phase);
    for (int index = 0; index < 2; index++) begin
      $display("rate switch: %0d clk_core pulses at the %s, shortest high %0.4f ns, shortest low %0.4f ns",
               pulses[index], probe_name[index], shortest_high[index], shortest_low[index]);
      $display("rate switch: clk_core low at the %s for %0.3f to %0.3f ns across a switch", probe_name[index],
               shortest_gap[index], longest_gap[index]);
      $display("rate switch: shortest phase at the %s next to a switch %0.4f ns", probe_name[index],
               shortest_near_switch[index]);
    end
    if (timed)
      $display("rate switch: clk_a alone gave phases of at least %0.4f ns at the mux output, %0.4f ns at the far leaf",
               shortest_alone[MUX], shortest_alone[LEAF]);
    $display("rate switch: rising edges reach the far leaf %0.4f to %0.4f ns after the mux output", shortest_lag,
             longest_lag);
    $display("rate switch: %0d frames compared (%0d flagged with a switch), %0d words", frames_compared,
             switch_frames, words_compared);
    if (failures == 0 && frames_compared >= switches) begin
      $display("RATE_SWITCH PASS: %0d switches, shortest pulse %0.4f ns, %0d frames compared", switches,
               shortest_pulse(), frames_compared);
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
