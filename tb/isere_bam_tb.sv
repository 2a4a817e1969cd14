// Self-checking top-level testbench of isere_bam
`timescale 1ns/1ps
module isere_bam_tb;
  import bam_model_pkg::*;

  localparam int FRAC_BITS = 8;
  localparam int LATENCY_CYCLES = 4 + stages_of(FRAC_BITS);
  localparam int ENTRY_LOW = 56;
  localparam int ENTRY_HIGH = 71;
  localparam int NOMINAL_TIME = 24576;
  localparam int FULL_RANGE = -2;
  localparam bit [15:0] SWEEP_ENTRY = 16'h01E4;

  // Stimulus kinds of one channel
  localparam int KIND_QUIET = 0;
  localparam int KIND_BUNCH = 1;
  localparam int KIND_EXAMPLE = 2;
  localparam int KIND_INTERVALS = 3;
  localparam int KIND_JITTER = 4;
  localparam int KIND_RAW = 5;

  // Ports
  logic         clk_a;
  logic         clk_b;
  logic         clk_reg;
  logic         clk_scan;
  logic         core_rst_n;
  logic         reg_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [191:0] adc_data;
  logic         adc_turn;
  logic [511:0] tdc_code;
  logic [11:0]  tdc_corr;
  logic         tdc_corr_valid;
  logic [63:0]  at_time;
  logic [3:0]   at_valid;
  logic [8:0]   at_slot;
  logic [31:0]  rd_data;
  logic         rd_last;
  logic         rd_valid;
  logic         rd_ready;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [15:0]  reg_wdata;
  logic         reg_ack;
  logic [15:0]  reg_rdata;

  isere_bam dut (
    .clk_a         (clk_a),
    .clk_b         (clk_b),
    .clk_reg       (clk_reg),
    .clk_scan      (clk_scan),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .adc_data      (adc_data),
    .adc_turn      (adc_turn),
    .tdc_code      (tdc_code),
    .tdc_corr      (tdc_corr),
    .tdc_corr_valid(tdc_corr_valid),
    .at_time       (at_time),
    .at_valid      (at_valid),
    .at_slot       (at_slot),
    .rd_data       (rd_data),
    .rd_last       (rd_last),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  bam_model model;
  string test_name;
  int errors;
  int printed_errors;

  // Run state shared by the sequence and the cycle process
  bit source_b;
  bit checking;
  bit core_reset_active;
  bit allow_drain_drop;
  longint core_edge;
  int stim_slot;
  bit markers_on;
  bit inject_marker;
  int kind [4];
  int miss_percent;
  int ready_percent;
  bit park_last_word;
  event tick_done;

  // Neighbour of the tracking loop
  bit closed_loop;
  int true_phase;
  int applied_correction;
  int pending_correction;
  bit correction_waiting;
  int fixed_entry [4];

  // Measurements
  longint first_capture_edge;
  longint first_valid_edge;
  int measured_latency;
  longint valid_count [4];
  longint window_cycles;
  bit window_open;
  int frames_checked;
  int words_checked;
  int strobes_seen;
  bit offer_pending;
  logic [31:0] offered_word;
  logic offered_last;

  // Register access bookkeeping
  bit read_window;
  bit drive_now;
  bit request_valid;
  bit request_write;
  bit request_check;
  bit [7:0] request_addr;
  bit [15:0] request_wdata;
  bit [15:0] response_data;
  bit [7:0] read_window_addr;
  bit [15:0] read_candidates[$];
  bit [15:0] live_history [32][10];
  int history_position;
  bit rate_select;

  // Clocks
  real period_a_ns;
  bit clk_a_hold;
  bit clk_a_hold_level;
  bit clk_b_hold;
  bit clk_b_hold_level;
  bit clk_reg_hold;
  bit scan_clock_on;

  // Accesses aligned to a core edge
  bit clk_reg_align;
  bit clk_reg_held;
  longint marker_edge;
  longint status_clear_edge;
  bit [15:0] status_clear_data;

  initial begin
    period_a_ns = 13.3333;
    void'($value$plusargs("period_ns=%f", period_a_ns));
    clk_a = 0;
    forever begin
      #(period_a_ns / 2.0);
      if (!(clk_a_hold && clk_a == clk_a_hold_level))
        clk_a = !clk_a;
    end
  end

  initial begin
    clk_b = 0;
    #3.1;
    forever begin
      #10.0;
      if (!(clk_b_hold && clk_b == clk_b_hold_level))
        clk_b = !clk_b;
    end
  end

  // For an aligned access clk_reg is held low and restarted by the sequence at a time of its choice.
  initial begin
    clk_reg = 0;
    #7.7;
    forever begin
      #25.0;
      if (clk_reg_align && clk_reg == 0) begin
        clk_reg_held = 1;
        wait (!clk_reg_align);
        clk_reg_held = 0;
        clk_reg = 1;
      end else if (!(clk_reg_hold && clk_reg == 0)) begin
        clk_reg = !clk_reg;
      end
    end
  end

  // Scan clock, 25 MHz, only while a run asks for it
  initial begin
    clk_scan = 0;
    forever begin
      wait (scan_clock_on);
      #20.0 clk_scan = 1;
      #20.0 clk_scan = 0;
    end
  end

  // Reporting
  function automatic void fail(string message);
    errors++;
    if (printed_errors < 30) begin
      printed_errors++;
      $display("ERROR %0t ns edge %0d: %s", $realtime, core_edge, message);
    end
  endfunction

  // Core edges follow the source that the bench believes drives clk_core.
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

  // Output checks for the values launched at the last core edge
  function automatic void check_outputs(longint at_edge);
    arrival_t expected;
    bit strobe;
    expected = model.expected_arrival(at_edge);
    strobe = model.expected_strobe(at_edge);
    if (!checking)
      return;
    if (at_valid !== expected.valid || at_slot !== expected.slot)
      fail($sformatf("at_valid %b at_slot %0d, expected %b slot %0d", at_valid, at_slot, expected.valid, expected.slot));
    for (int c = 0; c < 4; c++)
      if (at_time[16*c +: 16] !== expected.arrival[c])
        fail($sformatf("at_time channel %0d is %0d, expected %0d (slot %0d)", c, $signed(at_time[16*c +: 16]),
                       $signed(expected.arrival[c]), expected.slot));
    if (tdc_corr_valid !== strobe)
      fail($sformatf("tdc_corr_valid %b, expected %b", tdc_corr_valid, strobe));
    if (tdc_corr !== 12'(model.port_correction))
      fail($sformatf("tdc_corr %0d, expected %0d", $signed(tdc_corr), model.port_correction));
    if (strobe)
      strobes_seen++;
    if (!rd_valid && (rd_data !== 0 || rd_last !== 0))
      fail("rd_data or rd_last not zero while rd_valid is low");
    if (core_reset_active && (at_valid !== 0 || rd_valid !== 0 || tdc_corr_valid !== 0))
      fail("a valid output is high during the core reset");

    // Measurements
    if (at_valid !== 0 && first_valid_edge < 0) begin
      first_valid_edge = at_edge;
      measured_latency = int'(at_edge - first_capture_edge) + 1;
    end
    if (window_open) begin
      window_cycles++;
      for (int c = 0; c < 4; c++)
        if (at_valid[c] === 1'b1)
          valid_count[c]++;
    end
  endfunction

  // Readout consumer
  function automatic void drain_tick(longint at_edge);
    bit ready;
    if (!checking) begin
      rd_ready = 0;
      offer_pending = 0;
      return;
    end
    if (offer_pending) begin
      if (rd_valid !== 1'b1 && !allow_drain_drop && !core_reset_active)
        fail("rd_valid fell before its word moved");
      else if (rd_valid === 1'b1 && (rd_data !== offered_word || rd_last !== offered_last))
        fail($sformatf("offered word changed from %h to %h before it moved", offered_word, rd_data));
    end

    ready = ($urandom_range(99) < ready_percent);
    if (park_last_word && model.drain_words.size() == 1 && !(model.slot >= 100 && model.slot < 400))
      ready = 0;
    rd_ready = ready;

    offer_pending = 0;
    if (rd_valid === 1'b1) begin
      if (model.drain_words.size() == 0) begin
        fail($sformatf("word %h offered with no frame expected", rd_data));
      end else if (ready) begin
        if (rd_data !== model.drain_words[0] || rd_last !== model.drain_last[0])
          fail($sformatf("frame word %0d is %h last %b, expected %h last %b", FRAME_WORDS - model.drain_words.size(),
                         rd_data, rd_last, model.drain_words[0], model.drain_last[0]));
        if (model.drain_last[0])
          frames_checked++;
        words_checked++;
        model.word_moved(at_edge + 1);
      end else begin
        offer_pending = 1;
        offered_word = rd_data;
        offered_last = rd_last;
      end
    end
  endfunction

  // One bunch of channel c with an armed crossing, tried against the model's arming state
  function automatic void bunch_samples(int c, output int samples[4]);
    crossing_t trial;
    int position;
    for (int attempt = 0; attempt < 40; attempt++) begin
      foreach (samples[s])
        samples[s] = $urandom_range(30);
      position = $urandom_range(2);
      samples[position] = model.threshold[c] + 40 + int'($urandom_range(1700 - clamp(model.threshold[c], 0, 1600)));
      samples[position + 1] = -30 - int'($urandom_range(1900));
      trial = model.cfd[c].evaluate(samples, model.scale[c], model.delay[c], model.threshold[c], FRAC_BITS, 0);
      if (trial.taken)
        return;
    end
  endfunction

  function automatic void channel_samples(int c, output int samples[4]);
    int amplitude;
    int phase;
    foreach (samples[s])
      samples[s] = 0;
    case (kind[c])
      KIND_BUNCH:
        if ($urandom_range(99) >= miss_percent)
          bunch_samples(c, samples);
      KIND_EXAMPLE:
        samples = '{0, 1000, -1000, 2};
      KIND_INTERVALS: begin
        amplitude = 300 + $urandom_range(1500);
        phase = stim_slot % 8;
        case (phase)
          0: samples = '{0, amplitude, int'($urandom_range(200)), int'($urandom_range(200))};
          1: samples = '{-amplitude, 0, 0, 0};
          2: samples = '{amplitude, -1 - int'($urandom_range(2000)), 0, 0};
          3: samples = '{0, amplitude, -amplitude / 3 - 1, 0};
          4: samples = '{0, 600 + amplitude / 2, 300, -900};
          5: samples = '{0, 0, 0, 0};
          6: samples = '{0, amplitude, 0, 0};
          default: samples = '{0, -amplitude, amplitude, amplitude};
        endcase
      end
      KIND_JITTER: begin
        amplitude = 1000 + $urandom_range(60);
        samples = '{amplitude, -1060 + int'($urandom_range(60)), 0, 0};
      end
      KIND_RAW:
        foreach (samples[s])
          samples[s] = ($urandom_range(3) == 0) ? int'($urandom_range(4095)) - 2048 : int'($urandom_range(100)) - 50;
      default: ;
    endcase
  endfunction

  // Thermometer code for an entry, with a bubble or two near its edge
  function automatic logic [127:0] thermometer(int entry);
    logic [127:0] code;
    logic [127:0] bubbled;
    int position;
    code = (entry >= 128) ? '1 : ((128'd1 << entry) - 1);
    bubbled = code;
    if ($urandom_range(1) == 1) begin
      position = entry - 4 + $urandom_range(8);
      if (position > 0 && position < 127)
        bubbled[position] = !bubbled[position];
    end
    return (code_to_entry(bubbled) == code_to_entry(code)) ? bubbled : code;
  endfunction

  function automatic int clamp(int value, int low, int high);
    return (value < low) ? low : ((value > high) ? high : value);
  endfunction

  // Counters, status and drift change a few cycles later in the design than in the model, which counts at capture.
  function automatic bit live_register(bit [7:0] addr);
    return addr >= ADDR_TRACK_DRIFT && addr <= ADDR_FRAMES;
  endfunction

  function automatic void record_live_registers();
    history_position = (history_position + 1) % 32;
    for (int i = 0; i < 10; i++)
      live_history[history_position][i] = model.read_register(8'(ADDR_TRACK_DRIFT + i));
  endfunction

  function automatic void settle_live_register(bit [7:0] addr);
    if (live_register(addr))
      for (int h = 0; h < 32; h++)
        live_history[h][addr - ADDR_TRACK_DRIFT] = model.read_register(addr);
  endfunction

  // Inputs for the next core edge, then the model's step for it
  function automatic void core_tick();
    longint at_edge;
    int samples[4];
    int entry;
    logic [191:0] data;
    logic [511:0] code;
    bit marker;
    if (model == null)
      return;
    at_edge = core_edge;
    check_outputs(at_edge);
    drain_tick(at_edge);

    if (read_window)
      read_candidates.push_back(model.read_register(read_window_addr));
    record_live_registers();

    marker = 0;
    if (marker_edge == at_edge + 1) begin
      marker_edge = -1;
      inject_marker = 1;
    end
    if (inject_marker) begin
      inject_marker = 0;
      marker = 1;
      stim_slot = 0;
    end else if (markers_on && stim_slot == 0) begin
      marker = 1;
    end

    // Neighbour applies a new correction from TRACK_SLOT on
    if (correction_waiting && stim_slot == model.track_slot) begin
      applied_correction = pending_correction;
      correction_waiting = 0;
    end

    data = '0;
    code = '0;
    for (int c = 0; c < 4; c++) begin
      channel_samples(c, samples);
      for (int s = 0; s < 4; s++)
        data[48*c + 12*s +: 12] = samples[s][11:0];
      if (fixed_entry[c] >= 0)
        entry = fixed_entry[c];
      else if (fixed_entry[c] == FULL_RANGE)
        entry = ($urandom_range(3) == 0) ? 128 : int'($urandom_range(127));
      else
        entry = ENTRY_LOW + 2 + $urandom_range(ENTRY_HIGH - ENTRY_LOW - 4);
      if (closed_loop && c == model.track_channel)
        entry = clamp(64 + (true_phase - 16 * applied_correction) / 64, 32, 95);
      code[128*c +: 128] = thermometer(entry);
    end
    adc_data = data;
    adc_turn = marker;
    tdc_code = code;
    stim_slot = (stim_slot + 1) % 512;

    model.edge_index = at_edge;
    if (core_reset_active) begin
      model.core_reset();
      model.edge_index = at_edge + 1;
    end else begin
      if (status_clear_edge == at_edge + 1) begin
        model.write_register(ADDR_STATUS, status_clear_data);
        status_clear_edge = -1;
      end
      model.step(data, marker, code);
      if (first_capture_edge < 0 && model.arrivals.exists(model.edge_index + model.latency_edges))
        first_capture_edge = model.edge_index;
    end
    ->tick_done;
  endfunction

  always @(posedge tdc_corr_valid)
    if (checking) begin
      pending_correction = $signed(tdc_corr);
      correction_waiting = 1;
    end

  // Register port
  always @(negedge clk_reg)
    if (checking && reg_rst_n && !reg_ack && reg_rdata !== 0)
      fail("reg_rdata not zero while reg_ack is low");

  function automatic bit core_register(bit [7:0] addr);
    return addr >= 8'h10 && addr <= 8'h27;
  endfunction

  task automatic wait_ack(bit level);
    int cycles;
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
      if (cycles > 2000) begin
        fail($sformatf("reg_ack stuck at %b", !level));
        return;
      end
    end while (reg_ack !== level);
  endtask

  // Register accesses run in this one process, so the sequence only queues them.
  initial begin : register_server
    bit write;
    bit [7:0] addr;
    bit [15:0] wdata;
    bit [15:0] rdata;
    bit check;
    bit [15:0] expected;
    request_valid = 0;
    forever begin
      wait (request_valid);
      write = request_write;
      addr = request_addr;
      wdata = request_wdata;
      check = request_check;
      if (!drive_now)
        @(negedge clk_reg);
      drive_now = 0;
      reg_req = 1;
      reg_we = write;
      reg_addr = addr;
      reg_wdata = wdata;
      if (!write && core_register(addr)) begin
        read_candidates.delete();
        if (live_register(addr))
          for (int h = 0; h < 32; h++)
            read_candidates.push_back(live_history[h][addr - ADDR_TRACK_DRIFT]);
        read_candidates.push_back(model.read_register(addr));
        read_window_addr = addr;
        read_window = 1;
      end
      wait_ack(1);
      rdata = reg_rdata;
      read_window = 0;
      reg_req = 0;
      reg_we = 0;
      reg_addr = 0;
      reg_wdata = 0;
      if (write) begin
        if (addr == ADDR_RATE)
          rate_select = wdata[0];
        else
          model.write_register(addr, wdata);
        settle_live_register(addr);
      end else if (check) begin
        if (core_register(addr)) begin
          if (!(rdata inside {read_candidates}))
            fail($sformatf("register %h read %h, expected %h", addr, rdata, read_candidates[$]));
        end else if (addr == ADDR_RATE) begin
          if (rdata !== {15'd0, rate_select})
            fail($sformatf("RATE read %h, expected %h", rdata, rate_select));
        end else if (addr != ADDR_CLK_STATUS) begin
          expected = model.read_register(addr);
          if (rdata !== expected)
            fail($sformatf("register %h read %h, expected %h", addr, rdata, expected));
        end
      end
      if (!write)
        model.read_done(addr);
      wait_ack(0);
      response_data = rdata;
      request_valid = 0;
    end
  end

  task automatic reg_access(bit write, bit [7:0] addr, bit [15:0] wdata, output bit [15:0] rdata, input bit check = 1);
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_check = check;
    request_valid = 1;
    wait (!request_valid);
    rdata = response_data;
  endtask

  task automatic reg_write(bit [7:0] addr, bit [15:0] wdata);
    bit [15:0] unused;
    reg_access(1, addr, wdata, unused);
  endtask

  task automatic reg_read(bit [7:0] addr, output bit [15:0] rdata);
    reg_access(0, addr, 16'd0, rdata);
  endtask

  task automatic reg_check(bit [7:0] addr);
    bit [15:0] unused;
    reg_access(0, addr, 16'd0, unused);
  endtask

  task automatic expect_read(bit [7:0] addr, bit [15:0] mask, bit [15:0] value, string what);
    bit [15:0] data;
    reg_access(0, addr, 16'd0, data);
    if ((data & mask) !== value)
      fail($sformatf("%s: register %h read %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  // Waits
  task automatic wait_ticks(int count);
    repeat (count) @(tick_done);
  endtask

  task automatic wait_slot(int target);
    int ticks;
    ticks = 0;
    do begin
      @(tick_done);
      ticks++;
      if (ticks > 20000) begin
        fail($sformatf("slot %0d never came", target));
        return;
      end
    end while (!(model.synchronized && !model.paused && model.slot == target));
  endtask

  task automatic wait_frames(int count);
    int ticks;
    ticks = 0;
    while (frames_checked < count) begin
      @(tick_done);
      ticks++;
      if (ticks > 60000) begin
        fail($sformatf("frame %0d never drained", count));
        return;
      end
    end
  endtask

  task automatic poll_clk_status(bit [15:0] mask, bit [15:0] value, string what);
    bit [15:0] data;
    for (int i = 0; i < 200; i++) begin
      reg_access(0, ADDR_CLK_STATUS, 16'd0, data);
      if ((data & mask) == value)
        return;
    end
    fail($sformatf("CLK_STATUS never showed %s (last %h)", what, data));
  endtask

  // Resets
  task automatic chip_reset();
    checking = 0;
    core_rst_n = 0;
    reg_rst_n = 0;
    core_reset_active = 1;
    rate_select = 0;
    source_b = 0;
    model.register_reset();
    model.switch_pending = 0;
    repeat (4) @(negedge clk_reg);
    reg_rst_n = 1;
    core_rst_n = 1;
    core_reset_active = 0;
    repeat (2) @(negedge clk_reg);
    checking = 1;
  endtask

  // The model is cleared at once, since the reset clears the outputs before the next edge.
  function automatic void assert_core_reset();
    core_rst_n = 0;
    core_reset_active = 1;
    offer_pending = 0;
    model.core_reset();
  endfunction

  task automatic pulse_core_reset(int cycles);
    wait_ticks(1);
    assert_core_reset();
    markers_on = 0;
    foreach (kind[c])
      kind[c] = KIND_QUIET;
    wait_ticks(cycles);
  endtask

  // Configuration
  task automatic load_entries(int channel, int first, int count, int base, int slope, int noise);
    reg_write(ADDR_CAL_ADDR, 16'(channel * 128 + first));
    for (int n = first; n < first + count; n++)
      reg_write(ADDR_CAL_DATA, 16'(base + (n - 64) * slope + int'($urandom_range(2 * noise)) - noise));
  endtask

  // Channel 1's phases straddle zero, since it is the workload's tracking reference.
  task automatic load_default_tables();
    for (int c = 0; c < 4; c++)
      load_entries(c, ENTRY_LOW, ENTRY_HIGH - ENTRY_LOW + 1, (c == 1) ? 0 : int'($urandom_range(8000)) - 4000,
                   37 + 5 * c, 20);
  endtask

  task automatic configure_channel(int c, int scale, int delay, int threshold);
    reg_write(8'(ADDR_CFD_CFG0 + c), 16'(scale | ((delay - 1) << 4)));
    reg_write(8'(ADDR_CFD_THRESH0 + c), 16'(threshold));
  endtask

  task automatic configure_front_ends();
    configure_channel(0, 8, 1, 200);
    configure_channel(1, 4, 2, 300);
    configure_channel(2, 12, 3, 150);
    configure_channel(3, 0, 4, 400);
  endtask

  task automatic traffic(int channel_kind);
    foreach (kind[c])
      kind[c] = channel_kind;
  endtask

  task automatic quiet();
    markers_on = 0;
    traffic(KIND_QUIET);
  endtask

  // A normal switch to the other source, with traffic stopped at the pause and restarted after the resume. With
  // early_marker_slot set, a marker after that slot ends the turn in which the core waits.
  task automatic rate_switch(bit select, bit [15:0] ctrl, int early_marker_slot = -1);
    bit [15:0] gate_on;
    int saved_ready;
    reg_write(ADDR_RATE, 16'(select));
    model.switch_pending = 1;
    allow_drain_drop = 1;
    expect_read(ADDR_CLK_STATUS, 16'h0004, 16'h0004, "switch pending after the RATE write");

    // Consumer stalls into the boundary, so the pause meets a word that has not moved
    saved_ready = ready_percent;
    while (!model.paused) begin
      @(tick_done);
      if (model.slot >= 480)
        ready_percent = 0;
      if (model.synchronized && model.slot == early_marker_slot)
        inject_marker = 1;
    end
    quiet();
    gate_on = select ? 16'h0002 : 16'h0001;
    poll_clk_status(16'h000F, gate_on | 16'h0008, "the new gate on and the core paused");
    source_b = select;
    model.switch_pending = 0;
    wait_ticks(4);
    expect_read(ADDR_STATUS, 16'h0010, 16'h0010, "STATUS paused");
    if (rd_valid !== 0)
      fail("rd_valid high during the pause");
    reg_write(ADDR_CTRL, ctrl | 16'h0100);
    ready_percent = saved_ready;
    allow_drain_drop = 0;
    stim_slot = 512 - 40 - $urandom_range(100);
    markers_on = 1;
  endtask

  // Aligned STATUS access. clk_reg is held low and restarted a sixteenth of a core period after core edge
  // start_edge, so that every clk_reg edge of the access keeps the same phase to the core edges and the access
  // executes a fixed number of core edges after start_edge. Rate A only: at 50 ns against 13.33 ns each clk_reg
  // edge then lies at least 0.8 ns from every core edge.
  task automatic aligned_access(bit write, bit [15:0] wdata, longint start_edge, output bit [15:0] rdata);
    rdata = 0;
    if (source_b)
      fail("aligned access in rate B");
    clk_reg_align = 1;
    wait (clk_reg_held);
    if (core_edge >= start_edge) begin
      fail($sformatf("aligned access set up after its start edge %0d", start_edge));
      clk_reg_align = 0;
      return;
    end
    wait (core_edge == start_edge);
    #(period_a_ns / 16.0);
    clk_reg_align = 0;
    @(negedge clk_reg);
    reg_req = 1;
    reg_we = write;
    reg_addr = ADDR_STATUS;
    reg_wdata = wdata;
    wait_ack(1);
    rdata = reg_rdata;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    wait_ack(0);
  endtask

  // Sticky events for the aligned trials
  localparam int EVENT_MARKER = 0;
  localparam int EVENT_TURN_END = 1;

  // One trial: the sticky bit is cleared, its event comes at model edge start + offset (a turn error, or the end of
  // a turn whose update saturates), and an aligned access starts at core edge start. A write takes effect in the
  // model at edge start + coincident. Returns the bit as read after the event for a write, or as the access read it.
  task automatic clear_trial(int event_kind, bit [15:0] mask, int offset, bit write, int coincident, output bit seen);
    longint start_edge;
    bit [15:0] data;
    wait_slot(100);
    reg_write(ADDR_STATUS, mask);
    if ((model.status_word() & mask) != 0)
      fail("bench expected the sticky bit clear before a trial");
    if (event_kind == EVENT_MARKER) begin
      start_edge = core_edge + 8;
      marker_edge = start_edge + offset;
    end else begin
      wait_slot(460);
      start_edge = model.edge_index + (SLOTS - 1 - model.slot) - offset;
    end
    if (write) begin
      status_clear_edge = start_edge + coincident;
      status_clear_data = mask;
    end
    aligned_access(write, write ? mask : 16'h0000, start_edge, data);
    while (core_edge < start_edge + offset + 40)
      @(tick_done);
    if (marker_edge >= 0 || status_clear_edge >= 0)
      fail("bench: a trial's marker or clear never came");
    if (write) begin
      expect_read(ADDR_STATUS, mask, model.status_word() & mask,
                  $sformatf("STATUS after a clear at offset %0d, coincident %0d", offset, coincident));
      seen = (model.status_word() & mask) != 0;
    end else begin
      seen = (data & mask) != 0;
    end
  endtask

  // A clear and its event in the same core cycle. The bench can't see the edge at which an access executes, so
  // reads find it: a read shows the bit set when the event came at an earlier edge, so the first offset at which an
  // aligned read misses the event is the one where access and event meet. Writes at that offset and one either
  // side must then agree with the model, which applies the clear at the same edge and lets the event win.
  task automatic coincident_clear(int event_kind, bit [15:0] mask, string name);
    int early;
    int late;
    int middle;
    bit seen;
    early = -4;
    late = 28;
    clear_trial(event_kind, mask, early, 0, 0, seen);
    if (!seen)
      fail($sformatf("%s: an aligned read missed an event %0d edges after its start", name, early));
    clear_trial(event_kind, mask, late, 0, 0, seen);
    if (seen)
      fail($sformatf("%s: an aligned read saw an event %0d edges after its start", name, late));
    while (late - early > 1) begin
      middle = (early + late) / 2;
      clear_trial(event_kind, mask, middle, 0, 0, seen);
      if (seen)
        early = middle;
      else
        late = middle;
    end
    $display("%s: an aligned access meets its event at offset %0d", name, late);
    for (int offset = late - 1; offset <= late + 1; offset++) begin
      clear_trial(event_kind, mask, offset, 1, late, seen);
      if (seen != (offset >= late))
        fail($sformatf("%s: the bit is %0d after a clear at offset %0d", name, seen, offset));
    end
  endtask

  task automatic finish_run();
    bit [15:0] unused;
    quiet();
    wait_ticks(40);
    if (model.unknown_lookups != 0)
      fail($sformatf("the stimulus used %0d table entries that were never loaded", model.unknown_lookups));
    if (model.ambiguous_swaps != 0)
      $display("NOTE %0d swaps were decided within 24 cycles of the drain's end", model.ambiguous_swaps);
    $display("checked %0d frames, %0d readout words, %0d correction strobes", frames_checked, words_checked,
             strobes_seen);
    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("bench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Runs
  task automatic run_workload();
    chip_reset();
    load_default_tables();
    configure_front_ends();
    reg_write(ADDR_TRACK_CH, 1);
    reg_write(ADDR_TRACK_SETPOINT, 16'(-1200));
    reg_write(ADDR_AVG_TURNS, 4);
    reg_write(ADDR_CTRL, 16'h002F);
    traffic(KIND_BUNCH);
    wait_ticks(20);
    markers_on = 1;
    wait_slot(100);
    reg_write(ADDR_CTRL, 16'h003F);
    window_open = 1;
    for (int frame = 1; frame <= 3; frame++) begin
      wait_frames(frame);
      reg_check(ADDR_STATUS);
    end
    window_open = 0;
    expect_read(ADDR_STATUS, 16'h0025, 16'h0000, "no turn error, overrun or saturation");
    for (int c = 0; c < 4; c++)
      reg_check(8'(ADDR_MISSED0 + c));
    reg_check(ADDR_FRAMES);
    reg_check(ADDR_TRACK_DRIFT);
    reg_check(ADDR_TRACK_CORR);
    $display("FIGURE throughput %0.3f", real'(min_count()) / real'(window_cycles));
    $display("FIGURE latency_cycles %0d", measured_latency);
    if (measured_latency != LATENCY_CYCLES)
      fail($sformatf("latency %0d cycles, expected %0d", measured_latency, LATENCY_CYCLES));
  endtask

  function automatic longint min_count();
    longint least;
    least = valid_count[0];
    foreach (valid_count[c])
      if (valid_count[c] < least)
        least = valid_count[c];
    return least;
  endfunction

  task automatic run_rate_b();
    chip_reset();
    load_default_tables();
    configure_front_ends();
    reg_write(ADDR_AVG_TURNS, 4);
    reg_write(ADDR_CTRL, 16'h002F);
    traffic(KIND_BUNCH);
    wait_ticks(20);
    markers_on = 1;
    wait_slot(60);
    reg_write(ADDR_CTRL, 16'h003F);

    // Switch in the turn after a swap, so the pause stops a frame in mid-drain
    while (model.frames == 0)
      @(tick_done);
    ready_percent = 85;
    wait_slot(150);
    rate_switch(1, 16'h003F);
    traffic(KIND_BUNCH);
    expect_read(ADDR_CLK_STATUS, 16'h002F, 16'h0022, "clk_b driving and running");

    // Resume and same-source writes while running change nothing
    wait_slot(200);
    reg_write(ADDR_CTRL, 16'h013F);
    reg_write(ADDR_RATE, 16'h0001);
    expect_read(ADDR_CLK_STATUS, 16'h000C, 16'h0000, "nothing pending after a same-source RATE write");
    wait_frames(3);
    expect_read(ADDR_RATE, 16'hFFFF, 16'h0001, "RATE");

    // Back to rate A, with an ignored resume as the last core write before the switch
    wait_slot(200);
    reg_write(ADDR_CTRL, 16'h013F);
    rate_switch(0, 16'h003F);
    traffic(KIND_BUNCH);
    wait_frames(frames_checked + 1);
  endtask

  task automatic start_in_rate_b();
    chip_reset();
    load_default_tables();
    configure_front_ends();
    reg_write(ADDR_AVG_TURNS, 4);
    reg_write(ADDR_CTRL, 16'h0020);
    rate_switch(1, 16'h002F);
    traffic(KIND_BUNCH);
    wait_slot(60);
    reg_write(ADDR_CTRL, 16'h003F);
  endtask

  task automatic run_reset_core();
    bit [15:0] data;
    chip_reset();
    read_sweep(ADDR_AVG_TURNS, 16'h1234, 16'h0007, 120, 3.0, 0);
    read_sweep(ADDR_CFD_THRESH0, 16'h0ABC, 16'h0100, 40, 9.0, 0);
    read_sweep(ADDR_TRACK_GAIN, 16'h000B, 16'h0002, 40, 9.0, 0);
    reg_write(ADDR_CAL_ADDR, SWEEP_ENTRY);
    reg_write(ADDR_CAL_DATA, 16'h5A5A);
    read_sweep(ADDR_CAL_DATA, 16'h5A5A, 16'h5A5A, 40, 9.0, 0);
    table_write_sweep();

    start_in_rate_b();
    reg_write(ADDR_TRACK_GAIN, 0);
    change_setpoint(-24000);
    while (model.frames == 0)
      @(tick_done);
    wait_slot(300);
    expect_read(ADDR_STATUS, 16'h0020, 16'h0020, "correction saturated before the core reset");
    miss_percent = 40;
    wait_ticks(30);
    pulse_core_reset(6);
    miss_percent = 0;

    // Access in the first cycle after the reset
    @(negedge clk_reg);
    core_rst_n = 1;
    core_reset_active = 0;
    drive_now = 1;
    reg_write(ADDR_CFD_CFG0, 16'h0018);
    expect_read(ADDR_CFD_CFG0, 16'hFFFF, 16'h0018, "CFD_CFG0 after the core reset");
    expect_read(ADDR_STATUS, 16'hFFFF, 16'h0008, "STATUS after the core reset");
    expect_read(ADDR_CLK_STATUS, 16'h0003, 16'h0002, "clk_b still driving after the core reset");
    expect_read(ADDR_RATE, 16'hFFFF, 16'h0001, "RATE after the core reset");
    expect_read(ADDR_TRACK_CORR, 16'hFFFF, 16'h0000, "TRACK_CORR after the core reset");
    expect_read(ADDR_AVG_TURNS, 16'hFFFF, 16'h0007, "AVG_TURNS after the core reset");
    for (int addr = ADDR_CTRL; addr <= ADDR_FRAMES; addr++)
      if (addr != ADDR_CAL_DATA && addr != ADDR_CFD_CFG0)
        reg_check(8'(addr));

    // Traffic again, with no false turn error at the first marker
    configure_front_ends();
    reg_write(ADDR_AVG_TURNS, 4);
    reg_write(ADDR_CTRL, 16'h002F);
    traffic(KIND_BUNCH);
    wait_ticks(20);
    markers_on = 1;
    wait_slot(60);
    reg_write(ADDR_CTRL, 16'h003F);
    wait_frames(frames_checked + 1);
    expect_read(ADDR_STATUS, 16'h0001, 16'h0000, "no turn error after the core reset");

    // Reset pulse between two edges with a miss in every stage, then no traffic
    miss_percent = 100;
    wait_ticks(30);
    short_core_reset();
    miss_percent = 0;
    wait_ticks(40);
    for (int c = 0; c < 4; c++)
      expect_read(8'(ADDR_MISSED0 + c), 16'hFFFF, 16'h0000, "MISSED after a short core reset");

    // Only the misses after the reset count
    configure_front_ends();
    reg_write(ADDR_CTRL, 16'h000F);
    traffic(KIND_BUNCH);
    miss_percent = 5;
    wait_ticks(20);
    markers_on = 1;
    wait_slot(0);
    wait_slot(400);
    quiet();
    wait_ticks(40);
    for (int c = 0; c < 4; c++)
      reg_check(8'(ADDR_MISSED0 + c));

    // Short resets in rate B
    read_sweep(ADDR_AVG_TURNS, 16'h1234, 16'h0007, 40, 9.0, 1);
  endtask

  // Core register read with a core reset delay_ns after reg_req rises. The reset can come before the core's access,
  // during it, or while the acknowledge crosses back.
  task automatic read_across_reset(bit [7:0] addr, real delay_ns, real width_ns, output bit [15:0] rdata);
    bit [15:0] data;
    @(negedge clk_reg);
    reg_req = 1;
    reg_we = 0;
    reg_addr = addr;
    fork
      begin
        #(delay_ns);
        assert_core_reset();
        #(width_ns);
        core_rst_n = 1;
        core_reset_active = 0;
      end
      begin
        wait_ack(1);
        data = reg_rdata;
        reg_req = 0;
        reg_addr = 0;
        wait_ack(0);
      end
    join
    model.read_done(addr);
    rdata = data;
  endtask

  // Reads of one register with the reset moved through the access, 60 ns after reg_req and later. Each read must
  // give the value written before it or the register's reset value. Resets last 300 ns, or 1 to 30 ns with short
  // set. A CAL_DATA read uses SWEEP_ENTRY and must advance CAL_ADDR once.
  task automatic read_sweep(bit [7:0] addr, bit [15:0] value, bit [15:0] reset_value, int reads, real step_ns,
                            bit short);
    bit [15:0] data;
    int written_count;
    int reset_count;
    int wrong_count;
    string first_wrong;
    real delay_ns;
    real width_ns;
    written_count = 0;
    reset_count = 0;
    wrong_count = 0;
    for (int i = 0; i < reads; i++) begin
      if (addr == ADDR_CAL_DATA)
        reg_write(ADDR_CAL_ADDR, SWEEP_ENTRY);
      else
        reg_write(addr, value);
      delay_ns = 60.0 + step_ns * i;
      width_ns = short ? 1.0 + (7 * i) % 30 : 300.0;
      read_across_reset(addr, delay_ns, width_ns, data);
      if (data == value) begin
        written_count++;
      end else if (data == reset_value) begin
        reset_count++;
      end else begin
        if (wrong_count == 0)
          first_wrong = $sformatf("%h with a %0.0f ns core reset %0.0f ns after reg_req", data, width_ns, delay_ns);
        wrong_count++;
      end
      if (addr == ADDR_CAL_DATA)
        expect_read(ADDR_CAL_ADDR, 16'hFFFF, SWEEP_ENTRY + 1, "CAL_ADDR after a CAL_DATA read across a core reset");
    end
    $display("register %h across %0s core resets: %0d reads, %0d of the written value, %0d of the reset value", addr,
             short ? "short" : "300 ns", reads, written_count, reset_count);
    if (wrong_count != 0)
      fail($sformatf("register %h: %0d of %0d reads across a core reset gave neither %h nor %h, the first %0s", addr,
                     wrong_count, reads, value, reset_value, first_wrong));
    if (value != reset_value && (written_count == 0 || reset_count == 0))
      fail($sformatf("register %h: the reset sweep never gave both the written and the reset value", addr));
  endtask

  // CAL_DATA write with clk_reg restarted at phase_ns after a clk_a edge. The restart is edge 0, reg_req rises at
  // the next falling edge and the core request at edge 2, and the core reset falls offset_ns after edge reset_edge.
  task automatic aligned_table_write(real phase_ns, int reset_edge, real offset_ns, real width_ns);
    realtime restart;
    clk_reg_align = 1;
    wait (clk_reg_held);
    @(posedge clk_a);
    #(phase_ns);
    restart = $realtime;
    clk_reg_align = 0;
    @(negedge clk_reg);
    reg_req = 1;
    reg_we = 1;
    reg_addr = ADDR_CAL_DATA;
    reg_wdata = 16'h2222;
    fork
      begin
        #(restart + 50.0 * reset_edge + offset_ns - $realtime);
        assert_core_reset();
        #(width_ns);
        core_rst_n = 1;
        core_reset_active = 0;
      end
      begin
        wait_ack(1);
        reg_req = 0;
        reg_we = 0;
        reg_addr = 0;
        reg_wdata = 0;
        model.write_register(ADDR_CAL_DATA, 16'h2222);
        wait_ack(0);
      end
    join
  endtask

  // Channel 1 entry 5 goes from 0x1111 to 0x2222 with the core reset just after one of clk_reg edges 2 to 5. Four
  // phases of clk_reg to clk_a put the core's acknowledge before or after edge 3. Rate A only, since the phases are
  // taken from clk_a.
  task automatic table_write_sweep();
    bit [15:0] data;
    real phase_ns;
    real offset_ns;
    real width_ns;
    int trials;
    int lost;
    trials = 0;
    lost = 0;
    reg_write(ADDR_CTRL, 16'h0000);
    for (int phase = 0; phase < 4; phase++)
      for (int reset_edge = 2; reset_edge <= 5; reset_edge++)
        for (int offset = 0; offset < 4; offset++) begin
          phase_ns = (phase + 0.25) * period_a_ns / 4.0;
          offset_ns = 0.3 + 0.7 * offset;
          width_ns = 100.0 + 100.0 * (trials % 3);
          reg_write(ADDR_CAL_ADDR, 16'h0085);
          reg_write(ADDR_CAL_DATA, 16'h1111);
          reg_write(ADDR_CAL_ADDR, 16'h0085);
          aligned_table_write(phase_ns, reset_edge, offset_ns, width_ns);
          expect_read(ADDR_CAL_ADDR, 16'hFFFF, 16'h0086, "CAL_ADDR after a CAL_DATA write across a core reset");
          reg_write(ADDR_CAL_ADDR, 16'h0085);
          reg_access(0, ADDR_CAL_DATA, 16'd0, data, 0);
          if (data !== 16'h2222) begin
            fail($sformatf("CAL_DATA read %h after writing 2222, reset %0.1f ns after clk_reg edge %0d, phase %0.2f ns",
                           data, offset_ns, reset_edge, phase_ns));
            lost++;
          end
          trials++;
        end
    $display("CAL_DATA writes across a core reset: %0d of %0d kept, CAL_ADDR advanced once after each", trials - lost,
             trials);
  endtask

  // The pulse lies in the low phase of clk_core, so no rising edge sees core_rst_n low.
  task automatic short_core_reset();
    real low_phase_ns;
    low_phase_ns = source_b ? 10.0 : period_a_ns / 2.0;
    @(tick_done);
    markers_on = 0;
    traffic(KIND_QUIET);
    #(0.25 * low_phase_ns);
    assert_core_reset();
    #(0.5 * low_phase_ns);
    core_rst_n = 1;
    core_reset_active = 0;
  endtask

  task automatic run_reset_reg();
    bit [15:0] data;
    chip_reset();
    poll_clk_status(16'h003F, 16'h0031, "clk_a driving after the chip reset, both sources running");
    start_in_rate_b();
    reg_write(ADDR_CAL_ADDR, 16'h0155);
    wait_slot(300);

    // Reset alone, then an access in the first cycle after it
    @(negedge clk_reg);
    reg_rst_n = 0;
    model.register_reset();
    repeat (3) begin
      @(negedge clk_reg);
      if (reg_ack !== 0)
        fail("reg_ack high during the register-port reset");
    end
    reg_rst_n = 1;
    drive_now = 1;
    reg_access(0, ADDR_RATE, 0, data);
    if (data !== 16'h0001)
      fail($sformatf("RATE read %h after the register-port reset, expected 0001", data));
    expect_read(ADDR_CAL_ADDR, 16'hFFFF, 16'h0000, "CAL_ADDR after the register-port reset");
    expect_read(ADDR_CLK_STATUS, 16'h0003, 16'h0002, "clk_b still driving after the register-port reset");
    expect_read(ADDR_ID, 16'hFFFF, ID_VALUE, "ID");
    reg_write(8'h05, 16'hFFFF);
    reg_write(8'h30, 16'hFFFF);
    reg_write(8'hFF, 16'hFFFF);
    expect_read(8'h05, 16'hFFFF, 16'h0000, "unmapped address 05");
    expect_read(8'h30, 16'hFFFF, 16'h0000, "unmapped address 30");
    expect_read(8'hFF, 16'hFFFF, 16'h0000, "unmapped address ff");
    expect_read(ADDR_RATE, 16'hFFFF, 16'h0001, "RATE after writes to unmapped addresses");
    reg_check(ADDR_CTRL);
    reg_check(ADDR_AVG_TURNS);

    // Reset during a core read, then a core access in the first cycle after it
    wait_slot(100);
    @(negedge clk_reg);
    reg_req = 1;
    reg_we = 0;
    reg_addr = ADDR_FRAMES;
    repeat (2) @(negedge clk_reg);
    reg_rst_n = 0;
    reg_req = 0;
    repeat (2) @(negedge clk_reg);
    reg_rst_n = 1;
    drive_now = 1;
    reg_write(ADDR_AVG_TURNS, 16'd5);
    expect_read(ADDR_AVG_TURNS, 16'hFFFF, 16'd5, "AVG_TURNS written after the reset");
    wait_frames(frames_checked + 2);
    expect_read(ADDR_STATUS, 16'h0005, 16'h0000, "no turn error or overrun");
    check_test_mode();
  endtask

  // Register access timed by clk_scan, for test mode
  task automatic scan_access(bit write, bit [7:0] addr, bit [15:0] wdata, output bit [15:0] rdata);
    int cycles;
    @(negedge clk_scan);
    reg_req = 1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    cycles = 0;
    do begin
      @(negedge clk_scan);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 100);
    rdata = reg_rdata;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    if (cycles >= 100) begin
      fail($sformatf("no acknowledge from register %h in test mode", addr));
      return;
    end
    do
      @(negedge clk_scan);
    while (reg_ack !== 1'b0);
  endtask

  task automatic expect_scan_read(bit [7:0] addr, bit [15:0] value, string what);
    bit [15:0] data;
    scan_access(0, addr, 16'd0, data);
    if (data !== value)
      fail($sformatf("%s: register %h read %h in test mode, expected %h", what, addr, data, value));
  endtask

  // Test mode with scan_en low. Every other clock is stopped, so an acknowledged core access shows that clk_scan
  // drives both trees.
  task automatic check_test_mode();
    bit [15:0] unused;
    checking = 0;
    quiet();
    wait_ticks(40);
    clk_a_hold_level = 0;
    clk_b_hold_level = 0;
    clk_a_hold = 1;
    clk_b_hold = 1;
    clk_reg_hold = 1;
    #100;
    test_mode = 1;
    scan_en = 0;
    scan_clock_on = 1;

    expect_scan_read(ADDR_ID, ID_VALUE, "ID");
    scan_access(1, ADDR_TRACK_SETPOINT, 16'h1234, unused);
    expect_scan_read(ADDR_TRACK_SETPOINT, 16'h1234, "TRACK_SETPOINT written");
    expect_scan_read(ADDR_CTRL, model.read_register(ADDR_CTRL), "CTRL");

    // Core reset from its pin, between two edges, while every slot is a miss. The reset synchronizer is bypassed
    // here, so this is the one pulse that no clock edge sees.
    @(negedge clk_scan);
    #5.0;
    core_rst_n = 0;
    #10.0;
    core_rst_n = 1;
    expect_scan_read(ADDR_TRACK_SETPOINT, 16'h0000, "TRACK_SETPOINT after a core reset");
    expect_scan_read(ADDR_CTRL, 16'h0000, "CTRL after a core reset");
    for (int c = 0; c < 4; c++)
      expect_scan_read(8'(ADDR_MISSED0 + c), 16'h0000, "MISSED after a core reset");

    // Back to clk_b with a quiet core
    scan_clock_on = 0;
    @(negedge clk_scan);
    #100;
    test_mode = 0;
    clk_a_hold = 0;
    clk_b_hold = 0;
    clk_reg_hold = 0;
    model.core_reset();
  endtask

  task automatic run_table();
    bit [15:0] data;
    int values [512];
    int entry;
    chip_reset();
    foreach (values[i])
      values[i] = $urandom_range(65535);

    // Whole load, with a core reset during one CAL_DATA write
    reg_write(ADDR_CAL_ADDR, 0);
    for (int i = 0; i < 512; i++) begin
      if (i == 200) begin
        @(negedge clk_reg);
        reg_req = 1;
        reg_we = 1;
        reg_addr = ADDR_CAL_DATA;
        reg_wdata = 16'(values[i]);
        @(negedge clk_reg);
        assert_core_reset();
        repeat (3) @(negedge clk_reg);
        core_rst_n = 1;
        core_reset_active = 0;
        wait_ack(1);
        reg_req = 0;
        model.write_register(ADDR_CAL_DATA, 16'(values[i]));
        wait_ack(0);
      end else begin
        reg_write(ADDR_CAL_DATA, 16'(values[i]));
      end
    end
    expect_read(ADDR_CAL_ADDR, 16'hFFFF, 16'h0000, "CAL_ADDR wrapped after 512 accesses");
    for (int i = 0; i < 512; i++)
      reg_check(ADDR_CAL_DATA);

    // Reads of an enabled channel return zero and still advance
    configure_front_ends();
    reg_write(ADDR_CTRL, 16'h0002);
    traffic(KIND_BUNCH);
    foreach (fixed_entry[c])
      fixed_entry[c] = FULL_RANGE;
    wait_ticks(20);
    markers_on = 1;
    wait_slot(20);
    reg_write(ADDR_CAL_ADDR, 16'd133);
    for (int i = 0; i < 6; i++)
      expect_read(ADDR_CAL_DATA, 16'hFFFF, 16'h0000, "CAL_DATA of an enabled channel");
    expect_read(ADDR_CAL_ADDR, 16'hFFFF, 16'd139, "CAL_ADDR after reads of an enabled channel");
    wait_slot(500);
    quiet();
    wait_ticks(20);
    reg_write(ADDR_CTRL, 16'h0000);

    // Register-port reset during a CAL_DATA write: the entry is written whole or not at all
    entry = 300;
    reg_write(ADDR_CAL_ADDR, 16'(entry));
    @(negedge clk_reg);
    reg_req = 1;
    reg_we = 1;
    reg_addr = ADDR_CAL_DATA;
    reg_wdata = 16'h5A5A;
    repeat (2) @(negedge clk_reg);
    reg_rst_n = 0;
    model.register_reset();
    @(negedge clk_reg);
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    repeat (2) @(negedge clk_reg);
    reg_rst_n = 1;
    drive_now = 1;
    expect_read(ADDR_CAL_ADDR, 16'hFFFF, 16'h0000, "CAL_ADDR after the register-port reset");
    reg_write(ADDR_CAL_ADDR, 16'(entry));
    reg_access(0, ADDR_CAL_DATA, 16'd0, data, 0);
    if (data == 16'h5A5A)
      model.calibration[2][entry - 256] = 16'sh5A5A;
    else if (data !== 16'(values[entry]))
      fail($sformatf("entry %0d read %h after the interrupted write, expected %h or 5a5a", entry, data, values[entry]));
    if (data == 16'h5A5A)
      $display("interrupted CAL_DATA write completed");
    else
      $display("interrupted CAL_DATA write dropped");
    reg_write(ADDR_CAL_ADDR, 0);
    for (int i = 0; i < 512; i++)
      reg_check(ADDR_CAL_DATA);
  endtask

  task automatic run_overrun();
    bit [15:0] data;
    chip_reset();
    load_default_tables();
    configure_front_ends();
    reg_write(ADDR_AVG_TURNS, 0);
    reg_write(ADDR_CTRL, 16'h000F);
    traffic(KIND_BUNCH);
    ready_percent = 70;
    wait_ticks(20);
    markers_on = 1;
    wait_slot(60);
    reg_write(ADDR_CTRL, 16'h001F);
    wait_frames(1);
    wait_accumulating(200);
    expect_read(ADDR_STATUS, 16'h0004, 16'h0004, "overrun after skipped turns");
    reg_check(ADDR_SKIPPED);
    reg_write(ADDR_AVG_TURNS, 2);

    // Long stall, then a clear of the sticky bits and counters
    ready_percent = 0;
    wait_ticks(1500);
    ready_percent = 90;
    wait_frames(2);
    wait_accumulating(100);
    inject_marker = 1;
    wait_ticks(4);
    expect_read(ADDR_STATUS, 16'h0025, 16'h0005, "overrun and turn error");

    // Only the sticky bits written as one are cleared
    reg_write(ADDR_STATUS, 16'h0000);
    expect_read(ADDR_STATUS, 16'h0025, 16'h0005, "STATUS after a write of zero");
    reg_write(ADDR_STATUS, 16'h0004);
    expect_read(ADDR_STATUS, 16'h0025, 16'h0001, "STATUS after clearing overrun alone");
    reg_write(ADDR_SKIPPED, 0);
    reg_check(ADDR_SKIPPED);
    reg_check(ADDR_FRAMES);
    reg_write(ADDR_STATUS, 16'h0001);
    expect_read(ADDR_STATUS, 16'h0025, 16'h0000, "STATUS after clearing the turn error alone");
    ready_percent = 100;
    wait_frames(4);
    wait_accumulating(100);
    reg_check(ADDR_SKIPPED);
    reg_check(ADDR_FRAMES);
    reg_write(ADDR_FRAMES, 0);
    expect_read(ADDR_FRAMES, 16'hFFFF, 16'h0000, "FRAMES cleared");
  endtask

  // The model counts a lost turn in SKIPPED at its end and the design at its start, so SKIPPED is read only while a
  // turn accumulates.
  task automatic wait_accumulating(int target);
    do
      wait_slot(target);
    while (!model.turn_accumulating && errors == 0);
  endtask

  task automatic run_turn_error();
    chip_reset();
    load_default_tables();
    configure_front_ends();
    reg_write(ADDR_AVG_TURNS, 5);
    reg_write(ADDR_CTRL, 16'h002F);
    traffic(KIND_BUNCH);
    wait_ticks(20);
    markers_on = 1;
    wait_slot(60);
    reg_write(ADDR_CTRL, 16'h003F);

    // Early marker in a period's first turn
    wait_slot(0);
    if (!model.first_turn)
      fail("bench expected a first turn");
    wait_slot(200);
    inject_marker = 1;
    wait_ticks(2);
    expect_read(ADDR_STATUS, 16'h0001, 16'h0001, "turn error");
    reg_write(ADDR_STATUS, 16'h0000);
    expect_read(ADDR_STATUS, 16'h0001, 16'h0001, "turn error after a write of zero");
    reg_write(ADDR_STATUS, 16'hFFDE);
    expect_read(ADDR_STATUS, 16'h0001, 16'h0001, "turn error after a write of every other bit");
    reg_write(ADDR_STATUS, 16'h0001);
    expect_read(ADDR_STATUS, 16'h0001, 16'h0000, "turn error cleared");

    // Markers one, two and three slots after slot 0 in later turns, so slot 0 meets its own sum in flight
    wait_slot(511);
    wait_slot(0);
    inject_marker = 1;
    wait_slot(1);
    inject_marker = 1;
    wait_slot(2);
    inject_marker = 1;
    wait_ticks(2);
    wait_slot(350);
    inject_marker = 1;
    wait_frames(1);

    // Late marker in a later turn of the next period
    while (model.turns_done != 1)
      @(tick_done);
    wait_slot(5);
    markers_on = 0;
    wait_slot(0);
    wait_slot(40);
    inject_marker = 1;
    markers_on = 1;
    wait_frames(2);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_TRACK_DRIFT);

    // A period whose only turn error falls in its first turn
    while (!(model.first_turn && model.turn_accumulating && model.slot == 100))
      @(tick_done);
    inject_marker = 1;
    wait_frames(3);
    coincident_clear(EVENT_MARKER, 16'h0001, "turn error");
    pause_ended_by_marker();
  endtask

  // Channel 0 reads 0x0400 in every entry that its codes select, so each turn gives D = 1024 and, at gain 0,
  // s = 64: slots below TRACK_SLOT subtract 1024 and the others 0. The rate switch waits in the fourth turn, and a
  // marker 200 slots early ends that turn, so the core pauses on a turn error. Every slot of the first turn after
  // the resume must then subtract 0.
  task automatic pause_ended_by_marker();
    quiet();
    wait_ticks(20);
    chip_reset();
    load_default_tables();
    load_entries(0, ENTRY_LOW, ENTRY_HIGH - ENTRY_LOW + 1, 16'h0400, 0, 0);
    configure_front_ends();
    reg_write(ADDR_TRACK_CH, 0);
    reg_write(ADDR_TRACK_SETPOINT, 0);
    reg_write(ADDR_TRACK_GAIN, 0);
    reg_write(ADDR_TRACK_SLOT, 300);
    reg_write(ADDR_CTRL, 16'h002E);
    traffic(KIND_BUNCH);
    wait_ticks(20);
    markers_on = 1;
    repeat (4) wait_slot(0);
    expect_read(ADDR_TRACK_DRIFT, 16'hFFFF, 16'd1024, "TRACK_DRIFT before the switch");

    rate_switch(1, 16'h002E, 311);
    traffic(KIND_BUNCH);
    expect_read(ADDR_STATUS, 16'h0001, 16'h0001, "turn error at the pause");
    wait_slot(0);
    wait_slot(511);
    wait_slot(0);
    wait_slot(400);
    $display("turn error at a pause boundary: the turn after the resume checked, every slot against the late drift");
  endtask

  task automatic run_missed();
    chip_reset();
    load_default_tables();
    configure_front_ends();
    reg_write(ADDR_AVG_TURNS, 2);
    reg_write(ADDR_CTRL, 16'h000B);
    traffic(KIND_BUNCH);
    miss_percent = 2;
    wait_ticks(20);
    markers_on = 1;
    wait_slot(60);
    reg_write(ADDR_CTRL, 16'h001B);
    wait_frames(1);
    miss_percent = 0;
    wait_ticks(40);
    for (int c = 0; c < 4; c++)
      reg_check(8'(ADDR_MISSED0 + c));
    reg_write(ADDR_MISSED0 + 1, 0);
    reg_check(ADDR_MISSED0 + 1);
    miss_percent = 2;
    wait_frames(2);
    miss_percent = 0;
    wait_ticks(40);
    for (int c = 0; c < 4; c++)
      reg_check(8'(ADDR_MISSED0 + c));

    // Abandoned period: no frame, and a new period after the next boundary
    miss_percent = 2;
    wait_accumulating(150);
    if (!model.first_turn)
      wait_accumulating(150);
    reg_write(ADDR_CTRL, 16'h000B);
    wait_slot(100);
    reg_write(ADDR_CTRL, 16'h001B);
    wait_frames(3);
    reg_check(ADDR_FRAMES);
  endtask

  // Loop off for one turn, so both drift values agree while TRACK_SLOT moves
  task automatic move_track_slot(int value, int gain);
    wait_slot(100);
    reg_write(ADDR_CTRL, 16'h000F);
    wait_slot(0);
    wait_slot(100);
    reg_write(ADDR_TRACK_SLOT, 16'(value));
    reg_write(ADDR_TRACK_GAIN, 16'(gain));
    reg_write(ADDR_CTRL, 16'h002F);
    expect_read(ADDR_TRACK_SLOT, 16'hFFFF, 16'(value), "TRACK_SLOT");
  endtask

  // The write lands at an edge the bench can't see, so a turn error then discards the mixed turn.
  task automatic change_setpoint(int value);
    wait_slot(100);
    reg_write(ADDR_TRACK_SETPOINT, 16'(value));
    wait_ticks(2);
    inject_marker = 1;
    wait_ticks(2);
  endtask

  task automatic run_tracking();
    chip_reset();
    load_default_tables();
    load_entries(2, 32, 64, 0, 64, 0);
    configure_front_ends();
    reg_write(ADDR_TRACK_CH, 2);
    reg_write(ADDR_TRACK_SETPOINT, 16'd300);
    reg_write(ADDR_CTRL, 16'h000F);
    traffic(KIND_BUNCH);
    closed_loop = 1;
    true_phase = 600;
    wait_ticks(20);
    markers_on = 1;

    // Loop off after reset: drift is measured, nothing is sent
    wait_slot(0);
    wait_slot(0);
    wait_slot(100);
    expect_read(ADDR_TRACK_CORR, 16'hFFFF, 16'h0000, "TRACK_CORR with the loop off");
    reg_check(ADDR_TRACK_DRIFT);
    if (strobes_seen != 0)
      fail("correction strobe with the loop off");
    reg_write(ADDR_CTRL, 16'h002F);
    repeat (4) wait_slot(0);

    // Step of the reference phase, then other gains and TRACK_SLOT values
    true_phase = 2100;
    repeat (3) wait_slot(0);
    move_track_slot(0, 0);
    repeat (3) wait_slot(0);
    true_phase = -900;
    move_track_slot(511, 5);
    repeat (3) wait_slot(0);
    move_track_slot(300, 1);
    repeat (3) wait_slot(0);
    reg_check(ADDR_TRACK_DRIFT);
    reg_check(ADDR_TRACK_CORR);
    expect_read(ADDR_STATUS, 16'h0020, 16'h0000, "no saturation in the closed loop");

    // Each channel in turn as a disabled reference, with a table read of it as the last core access. The read
    // borrows the channel's lookup, so a turn error discards the turn that holds it, and the next turn must track
    // the code again. A write to an entry that the codes never select must then leave a whole turn's lookups alone.
    // The channel is quiet while its enable changes, since the bench can't tell the edge of the write, and its
    // MISSED counter is cleared once it gives bunches again.
    closed_loop = 0;
    for (int c = 0; c < 4; c++) begin
      reg_write(ADDR_CAL_ADDR, 16'(c * 128 + ENTRY_HIGH));
      reg_write(ADDR_CAL_DATA, 16'h4000);
      kind[c] = KIND_QUIET;
      wait_ticks(LATENCY_CYCLES);
      reg_write(ADDR_CTRL, 16'h002F & ~(16'd1 << c));
      kind[c] = KIND_BUNCH;
      reg_write(ADDR_TRACK_CH, 16'(c));
      reg_write(ADDR_CAL_ADDR, 16'(c * 128 + ((c == 2) ? 40 : ENTRY_LOW)));
      reg_check(ADDR_CAL_DATA);
      wait_ticks(2);
      inject_marker = 1;
      wait_ticks(4);
      wait_slot(511);
      wait_slot(100);
      reg_check(ADDR_TRACK_DRIFT);
      reg_write(ADDR_CAL_ADDR, 16'(c * 128 + ENTRY_HIGH));
      reg_write(ADDR_CAL_DATA, 16'h4000);
      wait_slot(511);
      wait_slot(100);
      reg_check(ADDR_TRACK_DRIFT);
      kind[c] = KIND_QUIET;
      wait_ticks(LATENCY_CYCLES);
      reg_write(ADDR_CTRL, 16'h002F);
      kind[c] = KIND_BUNCH;
      wait_ticks(LATENCY_CYCLES);
      reg_write(8'(ADDR_MISSED0 + c), 0);
      reg_check(8'(ADDR_MISSED0 + c));
    end
    reg_write(ADDR_TRACK_CH, 2);
    wait_ticks(2);
    inject_marker = 1;
    wait_ticks(4);

    // Open loop far from the setpoint, so the correction saturates both ways. Entry n of channel 2 reads
    // 64 * (n - 64).
    closed_loop = 0;
    fixed_entry[2] = 36;
    reg_write(ADDR_TRACK_GAIN, 0);
    change_setpoint(20000);
    repeat (3) wait_slot(0);
    wait_slot(100);
    expect_read(ADDR_TRACK_CORR, 16'hFFFF, 16'hF800, "correction saturated low");
    expect_read(ADDR_STATUS, 16'h0021, 16'h0021, "negative saturation and the setpoint's turn error");

    // Write one to clear, while every turn end saturates
    reg_write(ADDR_STATUS, 16'h0000);
    expect_read(ADDR_STATUS, 16'h0021, 16'h0021, "STATUS after a write of zero");
    reg_write(ADDR_STATUS, 16'h0020);
    expect_read(ADDR_STATUS, 16'h0021, 16'h0001, "STATUS after clearing saturation alone");
    wait_slot(0);
    wait_slot(100);
    expect_read(ADDR_STATUS, 16'h0021, 16'h0021, "saturation set again at the turn end");
    reg_write(ADDR_STATUS, 16'h0001);
    expect_read(ADDR_STATUS, 16'h0021, 16'h0020, "STATUS after clearing the turn error alone");

    // A turn error ends the turn without an update
    reg_write(ADDR_STATUS, 16'h0020);
    wait_slot(400);
    inject_marker = 1;
    wait_slot(300);
    expect_read(ADDR_STATUS, 16'h0021, 16'h0001, "STATUS after a turn cut short by a turn error");

    // Zero steps at the lower limit: D is 5, so corr + s stays at -2048
    change_setpoint(-1797);
    reg_write(ADDR_STATUS, 16'h0021);
    repeat (2) wait_slot(0);
    wait_slot(100);
    expect_read(ADDR_TRACK_CORR, 16'hFFFF, 16'hF800, "correction held at -2048");
    expect_read(ADDR_STATUS, 16'h0021, 16'h0000, "no saturation from zero steps at -2048");

    // Positive saturation, then zero steps at the upper limit
    fixed_entry[2] = 92;
    change_setpoint(-20000);
    repeat (2) wait_slot(0);
    wait_slot(100);
    expect_read(ADDR_STATUS, 16'h0020, 16'h0000, "no saturation while the correction climbs");
    repeat (2) wait_slot(0);
    wait_slot(100);
    expect_read(ADDR_TRACK_CORR, 16'hFFFF, 16'h07FF, "correction saturated high");
    expect_read(ADDR_STATUS, 16'h0021, 16'h0021, "positive saturation");
    change_setpoint(1787);
    reg_write(ADDR_STATUS, 16'h0021);
    repeat (2) wait_slot(0);
    wait_slot(100);
    expect_read(ADDR_TRACK_CORR, 16'hFFFF, 16'h07FF, "correction held at 2047");
    expect_read(ADDR_STATUS, 16'h0021, 16'h0000, "no saturation from zero steps at 2047");

    change_setpoint(-32000);
    repeat (2) wait_slot(0);
    fixed_entry[2] = -1;
    change_setpoint(32000);
    repeat (2) wait_slot(0);
    coincident_clear(EVENT_TURN_END, 16'h0020, "saturation");
    if (strobes_seen < 10)
      fail($sformatf("only %0d correction strobes", strobes_seen));
  endtask

  task automatic run_force();
    chip_reset();
    load_default_tables();
    configure_front_ends();
    reg_write(ADDR_CTRL, 16'h000F);
    traffic(KIND_BUNCH);
    wait_ticks(20);
    markers_on = 1;
    wait_slot(300);

    // clk_a stops low; a normal switch hangs, the force recovers
    checking = 0;
    quiet();
    clk_a_hold_level = 0;
    clk_a_hold = 1;
    reg_write(ADDR_RATE, 16'h0001);
    poll_clk_status(16'h0034, 16'h0024, "clk_a stopped with the switch pending");
    reg_write(ADDR_RATE, 16'h0003);
    poll_clk_status(16'h0007, 16'h0002, "clk_b gate on after the force");
    expect_read(ADDR_RATE, 16'hFFFF, 16'h0001, "RATE after the force");
    recover_in_b();

    // clk_a runs again, a normal switch back, then it stops high
    clk_a_hold = 0;
    poll_clk_status(16'h0030, 16'h0030, "both sources running");
    wait_slot(200);
    rate_switch(0, 16'h000F);
    traffic(KIND_BUNCH);
    wait_slot(0);
    wait_slot(300);
    checking = 0;
    quiet();
    clk_a_hold_level = 1;
    clk_a_hold = 1;
    poll_clk_status(16'h0030, 16'h0020, "clk_a stopped high");
    reg_write(ADDR_RATE, 16'h0003);
    poll_clk_status(16'h0007, 16'h0002, "clk_b gate on after the second force");
    recover_in_b();

    // clk_a runs again, then clk_b stops high and the force returns to clk_a
    clk_a_hold = 0;
    poll_clk_status(16'h0030, 16'h0030, "both sources running again");
    wait_slot(300);
    checking = 0;
    quiet();
    clk_b_hold_level = 1;
    clk_b_hold = 1;
    poll_clk_status(16'h0030, 16'h0010, "clk_b stopped high");
    reg_write(ADDR_RATE, 16'h0002);
    poll_clk_status(16'h0007, 16'h0001, "clk_a gate on after the third force");
    expect_read(ADDR_RATE, 16'hFFFF, 16'h0000, "RATE after the third force");
    recover(0);
  endtask

  task automatic recover_in_b();
    recover(1);
  endtask

  task automatic recover(bit select);
    source_b = select;
    if (select)
      @(negedge clk_b);
    else
      @(negedge clk_a);
    assert_core_reset();
    model.switch_pending = 0;
    repeat (16) @(negedge clk_reg);
    core_rst_n = 1;
    core_reset_active = 0;
    wait_ticks(4);
    checking = 1;
    configure_front_ends();
    reg_write(ADDR_CTRL, 16'h000F);
    traffic(KIND_BUNCH);
    wait_ticks(20);
    markers_on = 1;
    wait_slot(0);
    wait_slot(511);
    expect_read(ADDR_CLK_STATUS, 16'h0007, select ? 16'h0002 : 16'h0001, "the new source driving");
  endtask

  // AVG_TURNS above 511, so the period's turn count needs its tenth bit. Channel 3 stays disabled and gives marked
  // words. clk_b, and clk_reg while the period runs, are stopped to save simulation time, since neither is used then.
  task automatic run_long_period();
    chip_reset();
    clk_b_hold = 1;
    foreach (fixed_entry[c])
      fixed_entry[c] = 64;
    for (int c = 0; c < 4; c++)
      load_entries(c, 64, 1, 0, 0, 0);
    configure_front_ends();
    reg_write(ADDR_AVG_TURNS, 16'd512);
    reg_write(ADDR_CTRL, 16'h0017);
    traffic(KIND_BUNCH);
    wait_ticks(20);
    markers_on = 1;
    wait_slot(100);
    expect_read(ADDR_CLK_STATUS, 16'h0031, 16'h0011, "clk_a driving, clk_b stopped");
    clk_reg_hold = 1;
    while (model.turns_done < 512)
      wait_slot(0);
    clk_reg_hold = 0;
    wait_frames(1);
    expect_read(ADDR_FRAMES, 16'hFFFF, 16'h0001, "one frame of 513 turns");
    clk_b_hold = 0;
  endtask

  task automatic run_arming();
    chip_reset();
    for (int c = 0; c < 4; c++)
      load_entries(c, ENTRY_LOW, ENTRY_HIGH - ENTRY_LOW + 1, -NOMINAL_TIME, 8, 0);
    configure_channel(0, 8, 1, 200);
    configure_channel(1, 0, 1, 256);
    configure_channel(2, 15, 2, 0);
    configure_channel(3, 15, 1, 4095);
    reg_write(ADDR_CTRL, 16'h000F);
    kind[0] = KIND_EXAMPLE;
    kind[1] = KIND_INTERVALS;
    kind[2] = KIND_RAW;
    kind[3] = KIND_RAW;
    wait_ticks(20);
    markers_on = 1;
    wait_slot(0);
    wait_slot(511);

    // Random configurations over raw samples
    for (int round = 0; round < 4; round++) begin
      quiet();
      wait_ticks(12);
      for (int c = 0; c < 4; c++)
        configure_channel(c, $urandom_range(15), 1 + $urandom_range(3), $urandom_range(1200));
      traffic(KIND_RAW);
      kind[1] = KIND_INTERVALS;
      stim_slot = 500;
      markers_on = 1;
      wait_slot(0);
      wait_slot(300);
    end

    // Arrival times about zero, summed as signed values
    quiet();
    wait_ticks(12);
    for (int c = 0; c < 4; c++)
      configure_channel(c, 0, 1, 300);
    reg_write(ADDR_AVG_TURNS, 3);
    traffic(KIND_JITTER);
    stim_slot = 500;
    markers_on = 1;
    wait_slot(50);
    reg_write(ADDR_CTRL, 16'h001F);
    wait_frames(1);
  endtask

  initial begin
    errors = 0;
    printed_errors = 0;
    model = new(FRAC_BITS);
    core_rst_n = 0;
    reg_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    adc_data = 0;
    adc_turn = 0;
    tdc_code = 0;
    rd_ready = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    source_b = 0;
    checking = 0;
    core_reset_active = 1;
    allow_drain_drop = 0;
    core_edge = 0;
    stim_slot = 0;
    markers_on = 0;
    inject_marker = 0;
    foreach (kind[c])
      kind[c] = KIND_QUIET;
    foreach (fixed_entry[c])
      fixed_entry[c] = -1;
    miss_percent = 0;
    ready_percent = 100;
    park_last_word = 1;
    closed_loop = 0;
    true_phase = 0;
    applied_correction = 0;
    pending_correction = 0;
    correction_waiting = 0;
    first_capture_edge = -1;
    first_valid_edge = -1;
    measured_latency = 0;
    foreach (valid_count[c])
      valid_count[c] = 0;
    window_cycles = 0;
    window_open = 0;
    frames_checked = 0;
    words_checked = 0;
    strobes_seen = 0;
    offer_pending = 0;
    read_window = 0;
    history_position = 0;
    foreach (live_history[h, i])
      live_history[h][i] = 0;
    drive_now = 0;
    rate_select = 0;
    clk_a_hold = 0;
    clk_a_hold_level = 0;
    clk_b_hold = 0;
    clk_b_hold_level = 0;
    clk_reg_hold = 0;
    scan_clock_on = 0;
    clk_reg_align = 0;
    clk_reg_held = 0;
    marker_edge = -1;
    status_clear_edge = -1;
    status_clear_data = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (self_test() != 0)
      fail("the model's hand-worked cases");

    case (test_name)
      "workload": run_workload();
      "rate_b": run_rate_b();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "table": run_table();
      "overrun": run_overrun();
      "turn_error": run_turn_error();
      "missed": run_missed();
      "tracking": run_tracking();
      "force": run_force();
      "arming": run_arming();
      "long_period": run_long_period();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    if ($test$plusargs("test=long_period"))
      #5ms;
    else
      #3ms;
    fail("watchdog");
    $display("BENCH FAIL %s: watchdog", test_name);
    $error("watchdog");
    $finish;
  end

endmodule
