// Constant-fraction front end of one channel. Each lane forms the delayed sample less the scaled current sample,
// y(i) = x(i-d) - ((f*x(i)) >>> 4), with the previous slot's samples supplying the delay. The next stage looks for a
// positive-to-negative crossing in the four intervals that start at the previous slot's lane 3, under an arming state
// that runs on through every lane and every slot, and passes the first armed crossing to the divider as its interval,
// numerator a and denominator a - b.
module bam_cfd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] adc_samples,
  input  logic [3:0]  scale,
  input  logic [1:0]  delay_minus_one,
  input  logic [11:0] threshold,
  output logic        found,
  output logic [1:0]  interval,
  output logic [12:0] numerator,
  output logic [12:0] denominator
);

  logic signed [11:0] sample [4];
  logic signed [11:0] previous_sample [4];
  logic signed [11:0] window [8];
  logic signed [11:0] delayed [4];
  logic signed [15:0] product [4];
  logic signed [12:0] lane_next [4];
  logic signed [12:0] lane [4];
  logic signed [12:0] previous_lane3;

  logic signed [12:0] start_value [4];
  logic signed [12:0] end_value [4];
  logic [12:0] span [4];
  logic [3:0] crosses;
  logic [3:0] above;
  logic [3:0] take;
  logic armed;
  logic armed_next;
  logic taken;
  logic [1:0] interval_next;
  logic [12:0] numerator_next;
  logic [12:0] denominator_next;

  // Input registers, edge 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        sample[i] <= '0;
        previous_sample[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        sample[i] <= adc_samples[12*i +: 12];
        previous_sample[i] <= sample[i];
      end
    end
  end

  // Scale and subtract
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      window[i] = previous_sample[i];
      window[4 + i] = sample[i];
    end
    for (int i = 0; i < 4; i++) begin
      delayed[i] = window[3 + i - int'(delay_minus_one)];
      product[i] = $signed({1'b0, scale}) * sample[i];
      lane_next[i] = 13'(delayed[i]) - 13'(product[i] >>> 4);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        lane[i] <= '0;
      end
      previous_lane3 <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        lane[i] <= lane_next[i];
      end
      previous_lane3 <= lane[3];
    end
  end

  // Interval ends, crossing and arming tests
  always_comb begin
    start_value[0] = previous_lane3;
    for (int k = 1; k < 4; k++) begin
      start_value[k] = lane[k - 1];
    end
    for (int k = 0; k < 4; k++) begin
      end_value[k] = lane[k];
      crosses[k] = !start_value[k][12] && end_value[k][12];
      above[k] = !end_value[k][12] && (end_value[k][11:0] > threshold);
      span[k] = 13'(start_value[k] - end_value[k]);
    end
  end

  // Arming chain, first armed crossing wins
  always_comb begin
    armed_next = armed;
    taken = 1'b0;
    for (int k = 0; k < 4; k++) begin
      take[k] = crosses[k] && armed_next && !taken;
      taken = taken || take[k];
      if (crosses[k]) begin
        armed_next = 1'b0;
      end
      if (above[k]) begin
        armed_next = 1'b1;
      end
    end
  end

  // Select the taken interval
  always_comb begin
    interval_next = '0;
    numerator_next = '0;
    denominator_next = '0;
    for (int k = 0; k < 4; k++) begin
      interval_next = interval_next | ({2{take[k]}} & 2'(k));
      numerator_next = numerator_next | ({13{take[k]}} & 13'(start_value[k]));
      denominator_next = denominator_next | ({13{take[k]}} & span[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      found <= 1'b0;
      interval <= '0;
      numerator <= '0;
      denominator <= '0;
    end else begin
      armed <= armed_next;
      found <= taken;
      interval <= interval_next;
      numerator <= numerator_next;
      denominator <= denominator_next;
    end
  end

endmodule
