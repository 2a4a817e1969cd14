// One channel's arrival-time pipeline
module bam_channel #(
  parameter int FRAC_BITS = 10
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [47:0]  adc_samples,
  input  logic [127:0] tdc_code,
  input  logic [3:0]   scale,
  input  logic [1:0]   delay_minus_one,
  input  logic [11:0]  threshold,
  input  logic         enable,
  input  logic [8:0]   slot0,
  input  logic         run0,
  input  logic [15:0]  drift_early,
  input  logic [15:0]  drift_late,
  input  logic [8:0]   track_slot,
  input  logic         cal_write,
  input  logic         cal_read,
  input  logic [6:0]   cal_entry,
  input  logic [15:0]  cal_wdata,
  output logic [15:0]  at_time,
  output logic         at_valid,
  output logic         missed,
  output logic [15:0]  phase3,
  output logic [15:0]  cal_rdata
);

  logic        found;
  logic [1:0]  interval;
  logic [12:0] numerator;
  logic [12:0] denominator;
  logic        run1;
  logic        run2;
  logic        early1;
  logic        early2;
  logic        valid2;
  logic        missed2;
  logic [FRAC_BITS-1:0] quotient;
  logic [1:0]  interval_offset;

  bam_cfd u_cfd (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_samples    (adc_samples),
    .scale          (scale),
    .delay_minus_one(delay_minus_one),
    .threshold      (threshold),
    .found          (found),
    .interval       (interval),
    .numerator      (numerator),
    .denominator    (denominator)
  );

  // Slot tags to stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run1 <= 1'b0;
      run2 <= 1'b0;
      early1 <= 1'b0;
      early2 <= 1'b0;
    end else begin
      run1 <= run0;
      run2 <= run1;
      early1 <= slot0 < track_slot;
      early2 <= early1;
    end
  end

  assign valid2 = run2 && enable && found;
  assign missed2 = run2 && enable && !found;

  bam_divider #(
    .FRAC_BITS(FRAC_BITS),
    .WIDTH    (13),
    .TAG_WIDTH(2)
  ) u_divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .valid_in   (valid2),
    .numerator  (numerator),
    .denominator(denominator),
    .tag_in     (interval - 2'd1),
    .quotient   (quotient),
    .tag_out    (interval_offset)
  );

  bam_phase u_phase (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .tdc_code (tdc_code),
    .enable   (enable),
    .cal_write(cal_write),
    .cal_read (cal_read),
    .cal_entry(cal_entry),
    .cal_wdata(cal_wdata),
    .phase    (phase3),
    .cal_rdata(cal_rdata)
  );

  bam_combiner #(
    .FRAC_BITS(FRAC_BITS)
  ) u_combiner (
    .clk            (clk),
    .rst_n          (rst_n),
    .valid_in       (valid2),
    .missed_in      (missed2),
    .early_in       (early2),
    .phase          (phase3),
    .quotient       (quotient),
    .interval_offset(interval_offset),
    .drift_early    (drift_early),
    .drift_late     (drift_late),
    .at_time        (at_time),
    .at_valid       (at_valid),
    .missed         (missed)
  );

endmodule
