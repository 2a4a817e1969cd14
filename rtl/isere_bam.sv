// Isere-BAM bunch arrival timing digitizer
module isere_bam #(
  parameter int FRAC_BITS = 8
) (
  input  logic         clk_a,
  input  logic         clk_b,
  input  logic         clk_reg,
  input  logic         clk_scan,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,
  input  logic [191:0] adc_data,
  input  logic         adc_turn,
  input  logic [511:0] tdc_code,
  output logic [11:0]  tdc_corr,
  output logic         tdc_corr_valid,
  output logic [63:0]  at_time,
  output logic [3:0]   at_valid,
  output logic [8:0]   at_slot,
  output logic [31:0]  rd_data,
  output logic         rd_last,
  output logic         rd_valid,
  input  logic         rd_ready,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic         reg_ack,
  output logic [15:0]  reg_rdata
);

  // Clocks and resets
  logic clk_core;
  logic clk_reg_tree;
  logic core_rst_n_sync;
  logic core_chip_rst_n_sync;
  logic reg_rst_n_sync;
  logic chip_rst_n_sync;
  logic mux_select;
  logic force_recover;
  logic gate_on_a;
  logic gate_on_b;
  logic running_a;
  logic running_b;

  // Register port crossing
  logic core_req;
  logic core_we;
  logic [7:0] core_addr;
  logic [15:0] core_wdata;
  logic [8:0] core_cal_addr;
  logic core_ack;
  logic [15:0] core_rdata;
  logic pause_request;
  logic pause_request_sync;

  // Core registers
  logic [3:0] channel_enable;
  logic avg_enable;
  logic track_enable;
  logic resume;
  logic [3:0][3:0] scale;
  logic [3:0][1:0] delay_minus_one;
  logic [3:0][11:0] threshold;
  logic [1:0] track_ch;
  logic [15:0] track_setpoint;
  logic [3:0] track_gain;
  logic [8:0] track_slot;
  logic [15:0] avg_turns;
  logic [3:0] cal_write;
  logic [3:0] cal_read;
  logic [6:0] cal_entry;
  logic [15:0] cal_wdata;
  logic [3:0][15:0] cal_rdata;

  // Slot tags and pause
  logic [8:0] slot0;
  logic run0;
  logic turn_start0;
  logic turn_error0;
  logic turn_running;
  logic paused;
  logic waiting_marker;
  logic turn_error_event;

  // Channels and tracking
  logic [3:0][15:0] phase3;
  logic [3:0] missed;
  logic [15:0] drift_early;
  logic [15:0] drift_late;
  logic [15:0] track_drift;
  logic [11:0] track_corr;
  logic corr_saturated;

  // Averaging and drain
  logic read_request;
  logic [8:0] read_slot;
  logic read_bank;
  logic accumulate;
  logic first_turn;
  logic [8:0] add_slot;
  logic add_bank;
  logic [2:0] forward;
  logic drain_bank;
  logic frame_start;
  logic [31:0] header;
  logic turn_skipped;
  logic frame_made;
  logic drain_busy;
  logic [3:0] drain_read;
  logic [8:0] drain_slot;
  logic [127:0] drain_data;
  logic [8:0] output_slot;

  bam_clocking u_clocking (
    .clk_a               (clk_a),
    .clk_b               (clk_b),
    .clk_reg             (clk_reg),
    .clk_scan            (clk_scan),
    .test_mode           (test_mode),
    .core_rst_n          (core_rst_n),
    .reg_rst_n           (reg_rst_n),
    .mux_select          (mux_select),
    .force_recover       (force_recover),
    .clk_core            (clk_core),
    .clk_reg_tree        (clk_reg_tree),
    .core_rst_n_sync     (core_rst_n_sync),
    .core_chip_rst_n_sync(core_chip_rst_n_sync),
    .reg_rst_n_sync      (reg_rst_n_sync),
    .chip_rst_n_sync     (chip_rst_n_sync),
    .gate_on_a           (gate_on_a),
    .gate_on_b           (gate_on_b),
    .running_a           (running_a),
    .running_b           (running_b)
  );

  bam_regport u_regport (
    .clk          (clk_reg_tree),
    .rst_n        (reg_rst_n_sync),
    .chip_rst_n   (chip_rst_n_sync),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .core_req     (core_req),
    .core_we      (core_we),
    .core_addr    (core_addr),
    .core_wdata   (core_wdata),
    .core_cal_addr(core_cal_addr),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata),
    .mux_select   (mux_select),
    .force_recover(force_recover),
    .pause_request(pause_request),
    .core_paused  (paused),
    .gate_on_a    (gate_on_a),
    .gate_on_b    (gate_on_b),
    .running_a    (running_a),
    .running_b    (running_b)
  );

  bam_regs u_regs (
    .clk             (clk_core),
    .rst_n           (core_rst_n_sync),
    .chip_rst_n      (core_chip_rst_n_sync),
    .core_req        (core_req),
    .core_we         (core_we),
    .core_addr       (core_addr),
    .core_wdata      (core_wdata),
    .core_cal_addr   (core_cal_addr),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .channel_enable  (channel_enable),
    .avg_enable      (avg_enable),
    .track_enable    (track_enable),
    .resume          (resume),
    .scale           (scale),
    .delay_minus_one (delay_minus_one),
    .threshold       (threshold),
    .track_ch        (track_ch),
    .track_setpoint  (track_setpoint),
    .track_gain      (track_gain),
    .track_slot      (track_slot),
    .avg_turns       (avg_turns),
    .cal_write       (cal_write),
    .cal_read        (cal_read),
    .cal_entry       (cal_entry),
    .cal_wdata       (cal_wdata),
    .cal_rdata       (cal_rdata),
    .track_drift     (track_drift),
    .track_corr      (track_corr),
    .turn_error_event(turn_error_event),
    .corr_saturated  (corr_saturated),
    .drain_busy      (drain_busy),
    .turn_skipped    (turn_skipped),
    .waiting_marker  (waiting_marker),
    .paused          (paused),
    .missed          (missed),
    .frame_made      (frame_made)
  );

  // Slot counter and pause
  bam_sync u_pause_sync (
    .clk  (clk_core),
    .rst_n(core_rst_n_sync),
    .d    (pause_request),
    .q    (pause_request_sync)
  );

  bam_turn u_turn (
    .clk             (clk_core),
    .rst_n           (core_rst_n_sync),
    .adc_turn        (adc_turn),
    .pause_request   (pause_request_sync),
    .resume          (resume),
    .slot0           (slot0),
    .run0            (run0),
    .turn_start0     (turn_start0),
    .turn_error0     (turn_error0),
    .running         (turn_running),
    .paused          (paused),
    .waiting_marker  (waiting_marker),
    .turn_error_event(turn_error_event)
  );

  // Channels
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    bam_channel #(
      .FRAC_BITS(FRAC_BITS)
    ) u_channel (
      .clk            (clk_core),
      .rst_n          (core_rst_n_sync),
      .scan_en        (scan_en),
      .adc_samples    (adc_data[48*channel +: 48]),
      .tdc_code       (tdc_code[128*channel +: 128]),
      .scale          (scale[channel]),
      .delay_minus_one(delay_minus_one[channel]),
      .threshold      (threshold[channel]),
      .enable         (channel_enable[channel]),
      .slot0          (slot0),
      .run0           (run0),
      .drift_early    (drift_early),
      .drift_late     (drift_late),
      .track_slot     (track_slot),
      .cal_write      (cal_write[channel]),
      .cal_read       (cal_read[channel]),
      .cal_entry      (cal_entry),
      .cal_wdata      (cal_wdata),
      .at_time        (at_time[16*channel +: 16]),
      .at_valid       (at_valid[channel]),
      .missed         (missed[channel]),
      .phase3         (phase3[channel]),
      .cal_rdata      (cal_rdata[channel])
    );

    bam_average u_average (
      .clk         (clk_core),
      .rst_n       (core_rst_n_sync),
      .scan_en     (scan_en),
      .read_request(read_request),
      .read_slot   (read_slot),
      .read_bank   (read_bank),
      .accumulate  (accumulate),
      .first_turn  (first_turn),
      .slot        (add_slot),
      .bank        (add_bank),
      .forward     (forward),
      .at_time     (at_time[16*channel +: 16]),
      .at_valid    (at_valid[channel]),
      .drain_read  (drain_read[channel]),
      .drain_slot  (drain_slot),
      .drain_bank  (drain_bank),
      .drain_data  (drain_data[32*channel +: 32])
    );
  end

  // Tracking loop
  bam_tracking #(
    .FRAC_BITS(FRAC_BITS)
  ) u_tracking (
    .clk           (clk_core),
    .rst_n         (core_rst_n_sync),
    .phase3        (phase3[track_ch]),
    .slot0         (slot0),
    .run0          (run0),
    .turn_start0   (turn_start0),
    .turn_error0   (turn_error0),
    .track_enable  (track_enable),
    .setpoint      (track_setpoint),
    .gain          (track_gain),
    .tdc_corr      (tdc_corr),
    .tdc_corr_valid(tdc_corr_valid),
    .drift_early   (drift_early),
    .drift_late    (drift_late),
    .track_drift   (track_drift),
    .track_corr    (track_corr),
    .corr_saturated(corr_saturated)
  );

  // Averaging period and drain
  bam_period #(
    .FRAC_BITS(FRAC_BITS)
  ) u_period (
    .clk          (clk_core),
    .rst_n        (core_rst_n_sync),
    .slot0        (slot0),
    .run0         (run0),
    .turn_start0  (turn_start0),
    .turn_error0  (turn_error0),
    .avg_enable   (avg_enable),
    .avg_turns    (avg_turns),
    .drain_busy   (drain_busy),
    .read_request (read_request),
    .read_slot    (read_slot),
    .read_bank    (read_bank),
    .accumulate   (accumulate),
    .first_turn   (first_turn),
    .slot         (add_slot),
    .bank         (add_bank),
    .forward      (forward),
    .drain_bank   (drain_bank),
    .frame_start  (frame_start),
    .header       (header),
    .skipped_event(turn_skipped),
    .frame_event  (frame_made)
  );

  bam_drain u_drain (
    .clk        (clk_core),
    .rst_n      (core_rst_n_sync),
    .frame_start(frame_start),
    .header     (header),
    .running    (turn_running),
    .read_enable(drain_read),
    .read_slot  (drain_slot),
    .read_data  (drain_data),
    .rd_ready   (rd_ready),
    .rd_data    (rd_data),
    .rd_last    (rd_last),
    .rd_valid   (rd_valid),
    .drain_busy (drain_busy)
  );

  // Output slot tag
  // The period unit's delay line already carries the slot to the add stage, so one more register gives stage 3+S.
  always_ff @(posedge clk_core or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      output_slot <= '0;
    end else begin
      output_slot <= add_slot;
    end
  end

  assign at_slot = (at_valid != 4'd0) ? output_slot : 9'd0;

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
