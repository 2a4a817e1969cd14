// Reference model of isere_bam at core-cycle level, used by the testbench as its scoreboard
package bam_model_pkg;

  localparam int CHANNELS = 4;
  localparam int SLOTS = 512;
  localparam int TABLE_ENTRIES = 128;
  localparam int FRAME_WORDS = 1 + CHANNELS * SLOTS;
  localparam int SUM_MARKER = 32'h7FFF_FFFF;

  // Register map
  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_RATE = 8'h01;
  localparam bit [7:0] ADDR_CLK_STATUS = 8'h02;
  localparam bit [7:0] ADDR_CAL_ADDR = 8'h03;
  localparam bit [7:0] ADDR_CTRL = 8'h10;
  localparam bit [7:0] ADDR_CFD_CFG0 = 8'h11;
  localparam bit [7:0] ADDR_CFD_THRESH0 = 8'h15;
  localparam bit [7:0] ADDR_CAL_DATA = 8'h19;
  localparam bit [7:0] ADDR_TRACK_CH = 8'h1A;
  localparam bit [7:0] ADDR_TRACK_SETPOINT = 8'h1B;
  localparam bit [7:0] ADDR_TRACK_GAIN = 8'h1C;
  localparam bit [7:0] ADDR_TRACK_SLOT = 8'h1D;
  localparam bit [7:0] ADDR_TRACK_DRIFT = 8'h1E;
  localparam bit [7:0] ADDR_TRACK_CORR = 8'h1F;
  localparam bit [7:0] ADDR_AVG_TURNS = 8'h20;
  localparam bit [7:0] ADDR_STATUS = 8'h21;
  localparam bit [7:0] ADDR_MISSED0 = 8'h22;
  localparam bit [7:0] ADDR_SKIPPED = 8'h26;
  localparam bit [7:0] ADDR_FRAMES = 8'h27;

  localparam bit [15:0] ID_VALUE = 16'hBA30;

  typedef struct {
    bit taken;
    int interval;
    int numerator;
    int denominator;
    int quotient;
    int time_cfd;
  } crossing_t;

  typedef struct {
    bit [3:0] valid;
    bit [15:0] arrival [CHANNELS];
    bit [8:0] slot;
  } arrival_t;

  function automatic int stages_of(int frac_bits);
    return (frac_bits + 1) / 2;
  endfunction

  function automatic int sign_extend(int value, int width);
    int shifted;
    shifted = value << (32 - width);
    return shifted >>> (32 - width);
  endfunction

  function automatic int cfd_lane(int delayed, int sample, int scale);
    return delayed - ((scale * sample) >>> 4);
  endfunction

  function automatic int divide_fraction(int numerator, int denominator, int frac_bits);
    return (numerator << frac_bits) / denominator;
  endfunction

  function automatic int time_of_crossing(int interval, int quotient, int frac_bits);
    return (((interval << frac_bits) + quotient) << (14 - frac_bits)) - 16384;
  endfunction

  // Bubble filter and ones count, clamped to the last table entry
  function automatic int code_to_entry(logic [127:0] code);
    logic [127:0] below;
    logic [127:0] above;
    logic [127:0] filtered;
    int ones;
    below = {code[126:0], 1'b1};
    above = {1'b0, code[127:1]};
    filtered = (below & code) | (below & above) | (code & above);
    ones = $countones(filtered);
    return (ones > 127) ? 127 : ones;
  endfunction

  function automatic bit outside12(int value);
    return value > 2047 || value < -2048;
  endfunction

  function automatic int saturate12(int value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  // Constant fraction and arming state of one channel
  class bam_cfd_state;
    int previous_samples[4];
    int previous_y3;
    bit armed;

    function void clear();
      foreach (previous_samples[i])
        previous_samples[i] = 0;
      previous_y3 = 0;
      armed = 0;
    endfunction

    function new();
      clear();
    endfunction

    // With update clear the state is left as it was, so a stimulus generator can try samples.
    function crossing_t evaluate(int samples[4], int scale, int delay, int threshold, int frac_bits, bit update);
      crossing_t result;
      int y[4];
      int delayed;
      int a;
      int b;
      bit state;
      result = '{default: 0};
      for (int i = 0; i < 4; i++) begin
        delayed = (i - delay >= 0) ? samples[i-delay] : previous_samples[4+i-delay];
        y[i] = cfd_lane(delayed, samples[i], scale);
      end

      state = armed;
      for (int k = 0; k < 4; k++) begin
        a = (k == 0) ? previous_y3 : y[k-1];
        b = y[k];
        if (a >= 0 && b < 0) begin
          if (state && !result.taken) begin
            result.taken = 1;
            result.interval = k;
            result.numerator = a;
            result.denominator = a - b;
          end
          state = 0;
        end
        if (y[k] > threshold)
          state = 1;
      end

      if (result.taken) begin
        result.quotient = divide_fraction(result.numerator, result.denominator, frac_bits);
        result.time_cfd = time_of_crossing(result.interval, result.quotient, frac_bits);
      end

      if (update) begin
        armed = state;
        previous_y3 = y[3];
        foreach (samples[i])
          previous_samples[i] = samples[i];
      end
      return result;
    endfunction
  endclass

  // Whole block, stepped once for every core edge that captures a slot
  class bam_model;
    int frac_bits;
    int latency_edges;
    longint edge_index;

    // Core registers
    bit [3:0] channel_enable;
    bit avg_enable;
    bit track_enable;
    int scale [CHANNELS];
    int delay [CHANNELS];
    int threshold [CHANNELS];
    int track_channel;
    int track_setpoint;
    int track_gain;
    int track_slot;
    int avg_turns;
    bit sticky_turn_error;
    bit sticky_overrun;
    bit sticky_saturated;
    int missed [CHANNELS];
    int skipped;
    int frames;

    // Tables and the clk_reg side
    int calibration [CHANNELS][TABLE_ENTRIES];
    bit table_known [CHANNELS][TABLE_ENTRIES];
    int cal_addr;

    // Front ends
    bam_cfd_state cfd [CHANNELS];

    // Slot counter and pause
    bit synchronized;
    int slot;
    bit paused;
    bit switch_pending;

    // Tracking loop
    int track_sum;
    int drift;
    int correction;
    int drift_early;
    int drift_late;
    int port_correction;

    // Averaging and drain
    int bank [CHANNELS][SLOTS];
    bit in_period;
    bit first_turn;
    bit turn_accumulating;
    bit waiting_drain;
    int turns_done;
    int period_turns;
    bit flag_turn_error;
    bit flag_skipped;
    bit flag_switch;
    int frame_sequence;
    int drain_words[$];
    bit drain_last[$];
    longint last_word_edge;
    int ambiguous_swaps;
    int unknown_lookups;

    // Predictions by core edge
    arrival_t arrivals[longint];
    int strobes[longint];

    // Events of the last step, for the bench's own bookkeeping
    bit step_turn_start;
    bit step_turn_error;
    bit step_swap;
    bit step_skipped;
    bit step_paused;
    bit step_saturated;

    function new(int frac_bits_value);
      frac_bits = frac_bits_value;
      latency_edges = 3 + stages_of(frac_bits);
      foreach (cfd[c])
        cfd[c] = new();
      foreach (table_known[c, n])
        table_known[c][n] = 0;
      edge_index = 0;
      cal_addr = 0;
      switch_pending = 0;
      core_reset();
    endfunction

    function void core_reset();
      channel_enable = 0;
      avg_enable = 0;
      track_enable = 0;
      foreach (scale[c]) begin
        scale[c] = 8;
        delay[c] = 1;
        threshold[c] = 256;
        missed[c] = 0;
        cfd[c].clear();
      end
      track_channel = 0;
      track_setpoint = 0;
      track_gain = 2;
      track_slot = 8;
      avg_turns = 7;
      sticky_turn_error = 0;
      sticky_overrun = 0;
      sticky_saturated = 0;
      skipped = 0;
      frames = 0;
      synchronized = 0;
      slot = 0;
      paused = 0;
      track_sum = 0;
      drift = 0;
      correction = 0;
      drift_early = 0;
      drift_late = 0;
      port_correction = 0;
      in_period = 0;
      first_turn = 0;
      turn_accumulating = 0;
      waiting_drain = 0;
      turns_done = 0;
      period_turns = 0;
      flag_turn_error = 0;
      flag_skipped = 0;
      flag_switch = 0;
      frame_sequence = 0;
      drain_words.delete();
      drain_last.delete();
      arrivals.delete();
      strobes.delete();
    endfunction

    function void register_reset();
      cal_addr = 0;
    endfunction

    function bit drain_busy();
      return drain_words.size() != 0;
    endfunction

    // Register writes
    function void write_register(bit [7:0] addr, bit [15:0] data);
      int channel;
      case (addr)
        ADDR_CAL_ADDR:
          cal_addr = data[8:0];
        ADDR_CTRL: begin
          channel_enable = data[3:0];
          if (avg_enable && !data[4]) begin
            in_period = 0;
            waiting_drain = 0;
            turn_accumulating = 0;
          end
          avg_enable = data[4];
          track_enable = data[5];
          if (data[8] && paused && !switch_pending) begin
            paused = 0;
            synchronized = 0;
          end
        end
        ADDR_CAL_DATA: begin
          calibration[cal_addr[8:7]][cal_addr[6:0]] = sign_extend(data, 16);
          table_known[cal_addr[8:7]][cal_addr[6:0]] = 1;
          cal_addr = (cal_addr + 1) % 512;
        end
        ADDR_TRACK_CH:
          track_channel = data[1:0];
        ADDR_TRACK_SETPOINT:
          track_setpoint = sign_extend(data, 16);
        ADDR_TRACK_GAIN:
          track_gain = data[3:0];
        ADDR_TRACK_SLOT:
          track_slot = data[8:0];
        ADDR_AVG_TURNS:
          avg_turns = data;
        ADDR_STATUS: begin
          if (data[0])
            sticky_turn_error = 0;
          if (data[2])
            sticky_overrun = 0;
          if (data[5])
            sticky_saturated = 0;
        end
        ADDR_SKIPPED:
          skipped = 0;
        ADDR_FRAMES:
          frames = 0;
        default: begin
          if (addr >= ADDR_CFD_CFG0 && addr < ADDR_CFD_CFG0 + 4) begin
            channel = addr - ADDR_CFD_CFG0;
            scale[channel] = data[3:0];
            delay[channel] = data[5:4] + 1;
          end
          if (addr >= ADDR_CFD_THRESH0 && addr < ADDR_CFD_THRESH0 + 4)
            threshold[addr - ADDR_CFD_THRESH0] = data[11:0];
          if (addr >= ADDR_MISSED0 && addr < ADDR_MISSED0 + 4)
            missed[addr - ADDR_MISSED0] = 0;
        end
      endcase
    endfunction

    function bit [15:0] status_word();
      return {10'd0, sticky_saturated, paused, !synchronized && !paused, sticky_overrun, drain_busy(),
              sticky_turn_error};
    endfunction

    // Core and clk_reg registers that the model owns; CLK_STATUS and RATE belong to the bench
    function bit [15:0] read_register(bit [7:0] addr);
      case (addr)
        ADDR_ID:
          return ID_VALUE;
        ADDR_CAL_ADDR:
          return 16'(cal_addr);
        ADDR_CTRL:
          return {10'd0, track_enable, avg_enable, channel_enable};
        ADDR_CAL_DATA:
          return channel_enable[cal_addr[8:7]] ? 16'd0 : 16'(calibration[cal_addr[8:7]][cal_addr[6:0]]);
        ADDR_TRACK_CH:
          return 16'(track_channel);
        ADDR_TRACK_SETPOINT:
          return 16'(track_setpoint);
        ADDR_TRACK_GAIN:
          return 16'(track_gain);
        ADDR_TRACK_SLOT:
          return 16'(track_slot);
        ADDR_TRACK_DRIFT:
          return 16'(drift);
        ADDR_TRACK_CORR:
          return 16'(correction);
        ADDR_AVG_TURNS:
          return 16'(avg_turns);
        ADDR_STATUS:
          return status_word();
        ADDR_SKIPPED:
          return 16'(skipped);
        ADDR_FRAMES:
          return 16'(frames);
        default: begin
          if (addr >= ADDR_CFD_CFG0 && addr < ADDR_CFD_CFG0 + 4)
            return 16'(scale[addr - ADDR_CFD_CFG0] | ((delay[addr - ADDR_CFD_CFG0] - 1) << 4));
          if (addr >= ADDR_CFD_THRESH0 && addr < ADDR_CFD_THRESH0 + 4)
            return 16'(threshold[addr - ADDR_CFD_THRESH0]);
          if (addr >= ADDR_MISSED0 && addr < ADDR_MISSED0 + 4)
            return 16'(missed[addr - ADDR_MISSED0]);
          return 16'd0;
        end
      endcase
    endfunction

    // A CAL_DATA read also advances CAL_ADDR
    function void read_done(bit [7:0] addr);
      if (addr == ADDR_CAL_DATA)
        cal_addr = (cal_addr + 1) % 512;
    endfunction

    function int increment16(int value);
      return (value == 16'hFFFF) ? value : value + 1;
    endfunction

    function void swap_banks(longint decision_edge);
      int header;
      if (decision_edge - last_word_edge < 24 && decision_edge - last_word_edge > -24)
        ambiguous_swaps++;
      header = (period_turns - 1) & 16'hFFFF;
      header |= (frame_sequence & 8'hFF) << 16;
      header |= flag_turn_error << 24;
      header |= flag_skipped << 25;
      header |= flag_switch << 26;
      drain_words.push_back(header);
      drain_last.push_back(0);
      for (int c = 0; c < CHANNELS; c++)
        for (int s = 0; s < SLOTS; s++) begin
          drain_words.push_back(bank[c][s]);
          drain_last.push_back(c == CHANNELS - 1 && s == SLOTS - 1);
        end
      frame_sequence = (frame_sequence + 1) % 256;
      frames = increment16(frames);
      in_period = 0;
      waiting_drain = 0;
      step_swap = 1;
    endfunction

    // End of an accumulated turn or of a skipped one
    function void turn_end(bit by_error);
      if (turn_accumulating) begin
        if (first_turn && by_error)
          return;
        first_turn = 0;
        turns_done++;
        if (by_error)
          flag_turn_error = 1;
        if (turns_done >= period_turns) begin
          if (drain_busy())
            waiting_drain = 1;
          else
            swap_banks(edge_index);
        end
      end else if (in_period && waiting_drain) begin
        skipped = increment16(skipped);
        sticky_overrun = 1;
        flag_skipped = 1;
        step_skipped = 1;
        if (!drain_busy())
          swap_banks(edge_index);
      end
      turn_accumulating = 0;
    endfunction

    function void turn_begin(bit by_error);
      if (by_error && turn_accumulating && first_turn) begin
        turn_accumulating = 1;
        return;
      end
      if (avg_enable && !in_period) begin
        in_period = 1;
        first_turn = 1;
        turns_done = 0;
        period_turns = avg_turns + 1;
        flag_turn_error = 0;
        flag_skipped = 0;
        flag_switch = 0;
      end
      turn_accumulating = in_period && !waiting_drain;
    endfunction

    function void step(logic [191:0] adc_data, bit adc_turn, logic [511:0] tdc_code);
      bit run;
      bit turn_error;
      int samples[4];
      crossing_t crossing[CHANNELS];
      int phase[CHANNELS];
      int entry[CHANNELS];
      int slot_drift;
      arrival_t result;
      int input_word;
      int reference_error;

      edge_index++;
      step_turn_start = 0;
      step_turn_error = 0;
      step_swap = 0;
      step_skipped = 0;
      step_paused = 0;
      step_saturated = 0;

      // Slot counter and pause at the turn boundary
      run = 0;
      turn_error = 0;
      if (!paused && switch_pending && (!synchronized || slot == SLOTS - 1 || adc_turn)) begin
        // An early or late marker ends the turn there, so the pause takes that boundary and the marker's slot is
        // not run. The partial turn is discarded as for any turn error, and a first turn starts its period again.
        if (synchronized && slot != SLOTS - 1) begin
          sticky_turn_error = 1;
          step_turn_error = 1;
          track_sum = 0;
          drift_early = drift_late;
          turn_end(1);
        end
        paused = 1;
        synchronized = 0;
        step_paused = 1;
        if (in_period && !(step_turn_error && first_turn))
          flag_switch = 1;
      end
      if (!paused) begin
        if (!synchronized) begin
          if (adc_turn) begin
            synchronized = 1;
            slot = 0;
            run = 1;
          end
        end else begin
          run = 1;
          if (adc_turn && slot != SLOTS - 1) begin
            turn_error = 1;
            slot = 0;
          end else begin
            slot = (slot + 1) % SLOTS;
          end
        end
      end

      if (turn_error) begin
        sticky_turn_error = 1;
        step_turn_error = 1;
        track_sum = 0;
        drift_early = drift_late;
        turn_end(1);
      end
      if (run && slot == 0) begin
        step_turn_start = 1;
        turn_begin(turn_error);
      end

      // Front ends, which arm in every cycle
      for (int c = 0; c < CHANNELS; c++) begin
        for (int s = 0; s < 4; s++)
          samples[s] = sign_extend(adc_data[48*c + 12*s +: 12], 12);
        crossing[c] = cfd[c].evaluate(samples, scale[c], delay[c], threshold[c], frac_bits, 1);
        entry[c] = code_to_entry(tdc_code[128*c +: 128]);
        phase[c] = calibration[c][entry[c]];
      end
      if (run && !table_known[track_channel][entry[track_channel]])
        unknown_lookups++;

      // Combiners
      result.valid = 0;
      result.slot = 0;
      foreach (result.arrival[c])
        result.arrival[c] = 0;
      slot_drift = (slot < track_slot) ? drift_early : drift_late;
      for (int c = 0; c < CHANNELS; c++) begin
        if (run && channel_enable[c]) begin
          if (crossing[c].taken) begin
            if (!table_known[c][entry[c]])
              unknown_lookups++;
            result.valid[c] = 1;
            result.arrival[c] = 16'(crossing[c].time_cfd + phase[c] - slot_drift);
          end else begin
            missed[c] = increment16(missed[c]);
          end
        end
      end
      if (result.valid != 0)
        result.slot = slot;
      if (result.valid != 0)
        arrivals[edge_index + latency_edges] = result;

      // Averaging
      if (run && turn_accumulating) begin
        for (int c = 0; c < CHANNELS; c++) begin
          input_word = sign_extend(result.arrival[c], 16);
          if (first_turn)
            bank[c][slot] = result.valid[c] ? input_word : SUM_MARKER;
          else if (bank[c][slot] == SUM_MARKER || !result.valid[c])
            bank[c][slot] = SUM_MARKER;
          else
            bank[c][slot] = bank[c][slot] + input_word;
        end
      end

      // Tracking loop
      if (run) begin
        reference_error = sign_extend(phase[track_channel] - track_setpoint, 16);
        track_sum += reference_error;
        if (slot == SLOTS - 1) begin
          int step_value;
          drift = track_sum >>> 9;
          step_value = track_enable ? (drift >>> (4 + track_gain)) : 0;
          if (outside12(correction + step_value)) begin
            sticky_saturated = 1;
            step_saturated = 1;
          end
          correction = saturate12(correction + step_value);
          drift_early = sign_extend(drift, 16);
          drift_late = sign_extend(drift - 16 * step_value, 16);
          track_sum = 0;
          if (track_enable)
            strobes[edge_index + 5] = correction;
        end
      end

      // Normal end of turn
      if (run && slot == SLOTS - 1)
        turn_end(0);
    endfunction

    // Expected outputs at a core edge; both maps are emptied as they are read
    function arrival_t expected_arrival(longint at_edge);
      arrival_t none;
      none.valid = 0;
      none.slot = 0;
      foreach (none.arrival[c])
        none.arrival[c] = 0;
      if (arrivals.exists(at_edge)) begin
        none = arrivals[at_edge];
        arrivals.delete(at_edge);
      end
      return none;
    endfunction

    function bit expected_strobe(longint at_edge);
      if (strobes.exists(at_edge)) begin
        port_correction = strobes[at_edge];
        strobes.delete(at_edge);
        return 1;
      end
      return 0;
    endfunction

    function void word_moved(longint at_edge);
      void'(drain_words.pop_front());
      void'(drain_last.pop_front());
      if (drain_words.size() == 0)
        last_word_edge = at_edge;
    endfunction
  endclass

  // Hand-worked cases; returns the number of mismatches
  function automatic int self_test();
    int errors;
    bam_cfd_state state;
    crossing_t result;
    int samples[4];
    int expected_q [8:12];
    logic [127:0] code;
    bam_model status;
    errors = 0;

    // Example of the constant fraction section: f 8, d 1, T 200
    expected_q[8] = 153;
    expected_q[9] = 307;
    expected_q[10] = 614;
    expected_q[11] = 1228;
    expected_q[12] = 2456;
    for (int bits = 8; bits <= 12; bits++) begin
      state = new();
      samples = '{0, 1000, -1000, 2};
      for (int n = 0; n < 3; n++) begin
        result = state.evaluate(samples, 8, 1, 200, bits, 1);
        if (!result.taken || result.interval != 3 || result.numerator != 1500 || result.denominator != 2501
            || result.quotient != expected_q[bits])
          errors++;
      end
    end
    if (result.time_cfd != 42592)
      errors++;

    if (time_of_crossing(3, 614, 10) != 42592)
      errors++;
    if (time_of_crossing(0, 0, 8) != -16384)
      errors++;
    if (time_of_crossing(2, 128, 8) != 24576)
      errors++;
    if (time_of_crossing(1, 4095, 12) != 16380)
      errors++;

    // Crossing in the boundary interval, armed by the previous slot
    state = new();
    samples = '{0, 600, 300, -900};
    result = state.evaluate(samples, 0, 1, 256, 10, 1);
    if (result.taken)
      errors++;
    result = state.evaluate(samples, 0, 1, 256, 10, 1);
    if (!result.taken || result.interval != 0 || result.numerator != 300 || result.denominator != 1200
        || result.quotient != 256 || result.time_cfd != -12288)
      errors++;

    // Scale rounds towards minus infinity: 15 * -1 >>> 4 is -1
    if (cfd_lane(0, -1, 15) != 1 || cfd_lane(0, 1, 15) != 0 || cfd_lane(-5, -2047, 15) != 1915)
      errors++;

    // Bubble filter and ones count
    code = '0;
    if (code_to_entry(code) != 0)
      errors++;
    code = {128{1'b1}};
    if (code_to_entry(code) != 127)
      errors++;
    code = (128'd1 << 40) - 1;
    code[20] = 0;
    code[45] = 1;
    if (code_to_entry(code) != 40)
      errors++;
    code = 128'h1;
    code[1] = 0;
    if (code_to_entry(code) != 1)
      errors++;

    // Correction saturates at twelve bits, and only a sum past either limit counts as saturated
    if (saturate12(2047 + 1) != 2047 || saturate12(-2048 - 1) != -2048)
      errors++;
    if (outside12(2047) || outside12(-2048) || !outside12(2048) || !outside12(-2049))
      errors++;

    // STATUS clears only the sticky bits written as one
    status = new(8);
    status.sticky_turn_error = 1;
    status.sticky_overrun = 1;
    status.sticky_saturated = 1;
    status.write_register(ADDR_STATUS, 16'hFFDA);
    if (status.status_word() != 16'h002D)
      errors++;
    status.write_register(ADDR_STATUS, 16'h0004);
    if (status.status_word() != 16'h0029)
      errors++;
    status.write_register(ADDR_STATUS, 16'h0021);
    if (status.status_word() != 16'h0008)
      errors++;
    return errors;
  endfunction

endpackage
