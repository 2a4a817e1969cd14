// Tracking loop. The reference channel's phase less the setpoint is summed over each turn, and when slot 511 has been
// added the drift D, the step and the saturating correction are formed in one cycle. The drift values for the next
// turn wait as pending values and become active when that turn's slot 0 enters the stage before the combiners'
// subtraction, so every slot of a turn sees one pair. A turn that a turn error cuts short is never evaluated, and the
// next turn takes the late value for all its slots. A turn error at the boundary where a pause stops the run comes
// without a turn start, so it is held until the start of the next turn.
module bam_tracking #(
  parameter int FRAC_BITS = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] phase3,
  input  logic [8:0]  slot0,
  input  logic        run0,
  input  logic        turn_start0,
  input  logic        turn_error0,
  input  logic        track_enable,
  input  logic [15:0] setpoint,
  input  logic [3:0]  gain,
  output logic [11:0] tdc_corr,
  output logic        tdc_corr_valid,
  output logic [15:0] drift_early,
  output logic [15:0] drift_late,
  output logic [15:0] track_drift,
  output logic [11:0] track_corr,
  output logic        corr_saturated
);

  localparam int STAGES = (FRAC_BITS + 1) / 2;
  localparam int DEPTH = (STAGES > 4) ? STAGES : 4;

  // Slot tags
  logic start_stage [DEPTH + 1];
  logic error_stage [DEPTH + 1];
  logic last_stage [DEPTH + 1];

  assign start_stage[0] = turn_start0;
  assign error_stage[0] = turn_error0;
  assign last_stage[0] = run0 && (slot0 == 9'd511);

  for (genvar n = 1; n <= DEPTH; n++) begin : g_tag
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        start_stage[n] <= 1'b0;
        error_stage[n] <= 1'b0;
        last_stage[n] <= 1'b0;
      end else begin
        start_stage[n] <= start_stage[n-1];
        error_stage[n] <= error_stage[n-1];
        last_stage[n] <= last_stage[n-1];
      end
    end
  end

  // Turn sum, stage 4
  logic [15:0] phase_error;
  logic [24:0] turn_sum;

  assign phase_error = phase3 - setpoint;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_sum <= '0;
    end else begin
      turn_sum <= (start_stage[3] ? 25'd0 : turn_sum) + 25'($signed(phase_error));
    end
  end

  // Drift, step and correction
  logic signed [15:0] drift;
  logic signed [15:0] shifted;
  logic signed [15:0] step;
  logic signed [12:0] corr_sum;
  logic [11:0]        corr_next;
  logic [15:0]        late_next;
  logic               corr_clipped;

  assign drift = $signed(turn_sum[24:9]);
  assign shifted = drift >>> (5'(gain) + 5'd4);
  assign step = track_enable ? shifted : 16'sd0;
  assign corr_sum = 13'($signed(tdc_corr)) + 13'(step);
  assign late_next = drift - (step <<< 4);

  assign corr_clipped = (corr_sum > 13'sd2047) || (corr_sum < -13'sd2048);
  assign corr_saturated = last_stage[4] && corr_clipped;

  always_comb begin
    if (corr_sum > 13'sd2047) begin
      corr_next = 12'h7FF;
    end else if (corr_sum < -13'sd2048) begin
      corr_next = 12'h800;
    end else begin
      corr_next = corr_sum[11:0];
    end
  end

  // Evaluation after slot 511
  logic [15:0] pending_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tdc_corr <= '0;
      tdc_corr_valid <= 1'b0;
      track_drift <= '0;
      pending_late <= '0;
    end else begin
      tdc_corr_valid <= last_stage[4] && track_enable;
      if (last_stage[4]) begin
        tdc_corr <= corr_next;
        track_drift <= drift;
        pending_late <= late_next;
      end
    end
  end

  assign track_corr = tdc_corr;

  // Active drift, loaded as slot 0 enters stage 1+S
  logic error_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_held <= 1'b0;
    end else if (start_stage[STAGES]) begin
      error_held <= 1'b0;
    end else if (error_stage[STAGES]) begin
      error_held <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_early <= '0;
      drift_late <= '0;
    end else if (start_stage[STAGES]) begin
      if (error_stage[STAGES] || error_held) begin
        drift_early <= drift_late;
      end else begin
        drift_early <= track_drift;
        drift_late <= pending_late;
      end
    end
  end

endmodule
