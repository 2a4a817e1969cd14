// Combiner of one channel. The calibrated phase waits in alignment registers until the stage before the output,
// where the drift of the slot's half of the turn is taken off it. The output register then adds the constant-fraction
// time, which is only the interval and quotient bits in place, so the last cycle holds one 16-bit add next to the
// east edge. Both addends are zero for a slot without a valid arrival time.
module bam_combiner #(
  parameter int FRAC_BITS = 10
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 valid_in,
  input  logic                 missed_in,
  input  logic                 early_in,
  input  logic [15:0]          phase,
  input  logic [FRAC_BITS-1:0] quotient,
  input  logic [1:0]           interval_offset,
  input  logic [15:0]          drift_early,
  input  logic [15:0]          drift_late,
  output logic [15:0]          at_time,
  output logic                 at_valid,
  output logic                 missed
);

  localparam int STAGES = (FRAC_BITS + 1) / 2;
  localparam int TAG_DEPTH = STAGES - 1;
  localparam int PHASE_DEPTH = STAGES - 2;

  // Tag alignment, stage 2 to stage 1+S
  logic valid_stage [TAG_DEPTH + 1];
  logic missed_stage [TAG_DEPTH + 1];
  logic early_stage [TAG_DEPTH + 1];

  assign valid_stage[0] = valid_in;
  assign missed_stage[0] = missed_in;
  assign early_stage[0] = early_in;

  for (genvar m = 1; m <= TAG_DEPTH; m++) begin : g_tag
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_stage[m] <= 1'b0;
        missed_stage[m] <= 1'b0;
        early_stage[m] <= 1'b0;
      end else begin
        valid_stage[m] <= valid_stage[m-1];
        missed_stage[m] <= missed_stage[m-1];
        early_stage[m] <= early_stage[m-1];
      end
    end
  end

  // Phase alignment, stage 3 to stage 1+S
  logic [15:0] phase_stage [PHASE_DEPTH + 1];

  assign phase_stage[0] = phase;

  for (genvar m = 1; m <= PHASE_DEPTH; m++) begin : g_phase
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_stage[m] <= '0;
      end else begin
        phase_stage[m] <= phase_stage[m-1];
      end
    end
  end

  // Phase minus drift, stage 2+S
  logic [15:0] drift;
  logic [15:0] corrected_phase;
  logic        valid_late;
  logic        missed_late;

  assign drift = early_stage[TAG_DEPTH] ? drift_early : drift_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_phase <= '0;
      valid_late <= 1'b0;
      missed_late <= 1'b0;
    end else begin
      corrected_phase <= valid_stage[TAG_DEPTH] ? phase_stage[PHASE_DEPTH] - drift : '0;
      valid_late <= valid_stage[TAG_DEPTH];
      missed_late <= missed_stage[TAG_DEPTH];
    end
  end

  // Output register, stage 3+S
  logic [15:0] cfd_time;

  // The interval field holds k - 1, because interval 0 begins one sample before the bunch clock.
  assign cfd_time = {interval_offset, quotient, {(14 - FRAC_BITS){1'b0}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_time <= '0;
      at_valid <= 1'b0;
      missed <= 1'b0;
    end else begin
      at_time <= cfd_time + corrected_phase;
      at_valid <= valid_late;
      missed <= missed_late;
    end
  end

endmodule
