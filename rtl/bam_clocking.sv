// Clock source mux, test muxes, reset synchronizers and source activity detectors.
// clk_core is clk_a or clk_b through two latch gates and an OR, and each gate's enable comes from a two-flop
// synchronizer in its own source domain that passes the select only once the other side's enable has fallen.
// The chip reset (both reset pins low) clears the mux, which then starts on clk_a without a clk_core edge.
// A forced switch away from a source that has stopped clears that side and masks its gate until it runs again.
module bam_clocking (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_reg,
  input  logic clk_scan,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic reg_rst_n,
  input  logic mux_select,
  input  logic force_recover,
  output logic clk_core,
  output logic clk_reg_tree,
  output logic core_rst_n_sync,
  output logic core_chip_rst_n_sync,
  output logic reg_rst_n_sync,
  output logic chip_rst_n_sync,
  output logic gate_on_a,
  output logic gate_on_b,
  output logic running_a,
  output logic running_b
);

  logic chip_rst_n;
  logic kill_a;
  logic kill_b;
  logic source_rst_n_a;
  logic source_rst_n_b;
  logic mux_rst_n_a;
  logic mux_rst_n_b;
  logic enable_a;
  logic enable_b;
  logic pass_a;
  logic pass_b;
  logic gated_a;
  logic gated_b;
  logic masked_a;
  logic masked_b;
  logic clk_mux;
  logic [3:0] divider_a;
  logic [3:0] divider_b;
  logic toggle_a;
  logic toggle_b;
  logic toggle_last_a;
  logic toggle_last_b;
  logic [4:0] idle_count_a;
  logic [4:0] idle_count_b;

  // Chip reset
  assign chip_rst_n = core_rst_n | reg_rst_n;

  // clk_reg tree and its resets
  bam_clock_test_mux u_reg_test_mux (
    .clk_func (clk_reg),
    .clk_test (clk_scan),
    .test_mode(test_mode),
    .clk_out  (clk_reg_tree)
  );

  bam_reset_sync u_reg_reset_sync (
    .clk      (clk_reg_tree),
    .rst_n_in (reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(reg_rst_n_sync)
  );

  bam_reset_sync u_chip_reset_sync (
    .clk      (clk_reg_tree),
    .rst_n_in (chip_rst_n),
    .test_mode(test_mode),
    .rst_n_out(chip_rst_n_sync)
  );

  // Source A side
  bam_reset_sync u_source_reset_sync_a (
    .clk      (clk_a),
    .rst_n_in (chip_rst_n),
    .test_mode(test_mode),
    .rst_n_out(source_rst_n_a)
  );

  // A kill clears the side at once and is released through this synchronizer, so only after clk_a runs again.
  bam_reset_sync u_mux_reset_sync_a (
    .clk      (clk_a),
    .rst_n_in (source_rst_n_a & ~kill_a),
    .test_mode(test_mode),
    .rst_n_out(mux_rst_n_a)
  );

  bam_sync u_enable_sync_a (
    .clk  (clk_a),
    .rst_n(mux_rst_n_a),
    .d    (~mux_select & ~enable_b),
    .q    (enable_a)
  );

  // The mask opens on a falling edge, while the gated clock is low.
  always_ff @(negedge clk_a or negedge mux_rst_n_a) begin
    if (!mux_rst_n_a) begin
      pass_a <= 1'b0;
    end else begin
      pass_a <= 1'b1;
    end
  end

  bam_clock_mux_gate u_gate_a (
    .clk      (clk_a),
    .enable   (enable_a),
    .gated_clk(gated_a)
  );

  bam_clock_mask u_mask_a (
    .clk       (gated_a),
    .pass      (pass_a),
    .masked_clk(masked_a)
  );

  always_ff @(posedge clk_a or negedge source_rst_n_a) begin
    if (!source_rst_n_a) begin
      divider_a <= '0;
    end else begin
      divider_a <= divider_a + 4'd1;
    end
  end

  // Source B side
  bam_reset_sync u_source_reset_sync_b (
    .clk      (clk_b),
    .rst_n_in (chip_rst_n),
    .test_mode(test_mode),
    .rst_n_out(source_rst_n_b)
  );

  bam_reset_sync u_mux_reset_sync_b (
    .clk      (clk_b),
    .rst_n_in (source_rst_n_b & ~kill_b),
    .test_mode(test_mode),
    .rst_n_out(mux_rst_n_b)
  );

  bam_sync u_enable_sync_b (
    .clk  (clk_b),
    .rst_n(mux_rst_n_b),
    .d    (mux_select & ~enable_a),
    .q    (enable_b)
  );

  always_ff @(negedge clk_b or negedge mux_rst_n_b) begin
    if (!mux_rst_n_b) begin
      pass_b <= 1'b0;
    end else begin
      pass_b <= 1'b1;
    end
  end

  bam_clock_mux_gate u_gate_b (
    .clk      (clk_b),
    .enable   (enable_b),
    .gated_clk(gated_b)
  );

  bam_clock_mask u_mask_b (
    .clk       (gated_b),
    .pass      (pass_b),
    .masked_clk(masked_b)
  );

  always_ff @(posedge clk_b or negedge source_rst_n_b) begin
    if (!source_rst_n_b) begin
      divider_b <= '0;
    end else begin
      divider_b <= divider_b + 4'd1;
    end
  end

  // Mux output and core tree
  bam_clock_or u_clock_or (
    .clk_0  (masked_a),
    .clk_1  (masked_b),
    .clk_out(clk_mux)
  );

  bam_clock_test_mux u_core_test_mux (
    .clk_func (clk_mux),
    .clk_test (clk_scan),
    .test_mode(test_mode),
    .clk_out  (clk_core)
  );

  bam_reset_sync u_core_reset_sync (
    .clk      (clk_core),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n_sync)
  );

  // The chip reset in clk_core, for the core side of the register handshake alone
  bam_reset_sync u_core_chip_reset_sync (
    .clk      (clk_core),
    .rst_n_in (chip_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_chip_rst_n_sync)
  );

  // Status into clk_reg
  bam_sync #(.WIDTH(4)) u_status_sync (
    .clk  (clk_reg_tree),
    .rst_n(chip_rst_n_sync),
    .d    ({divider_b[3], divider_a[3], enable_b, enable_a}),
    .q    ({toggle_b, toggle_a, gate_on_b, gate_on_a})
  );

  // Activity detectors
  always_ff @(posedge clk_reg_tree or negedge chip_rst_n_sync) begin
    if (!chip_rst_n_sync) begin
      toggle_last_a <= 1'b0;
      toggle_last_b <= 1'b0;
      idle_count_a <= '0;
      idle_count_b <= '0;
    end else begin
      toggle_last_a <= toggle_a;
      toggle_last_b <= toggle_b;

      if (toggle_a != toggle_last_a) begin
        idle_count_a <= 5'd31;
      end else if (idle_count_a != 5'd0) begin
        idle_count_a <= idle_count_a - 5'd1;
      end

      if (toggle_b != toggle_last_b) begin
        idle_count_b <= 5'd31;
      end else if (idle_count_b != 5'd0) begin
        idle_count_b <= idle_count_b - 5'd1;
      end
    end
  end

  assign running_a = (idle_count_a != 5'd0);
  assign running_b = (idle_count_b != 5'd0);

  // Force recovery
  always_ff @(posedge clk_reg_tree or negedge chip_rst_n_sync) begin
    if (!chip_rst_n_sync) begin
      kill_a <= 1'b0;
      kill_b <= 1'b0;
    end else begin
      kill_a <= force_recover & mux_select & ~running_a;
      kill_b <= force_recover & ~mux_select & ~running_b;
    end
  end

endmodule
