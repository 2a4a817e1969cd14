// Clock test mux, selects the scan clock in test mode
module bam_clock_test_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  // The kit has no dedicated clock mux, so the plain two-input mux is used.
  sky130_fd_sc_hd__mux2_2 u_cell (
    .A0(clk_func),
    .A1(clk_test),
    .S (test_mode),
    .X (clk_out)
  );

endmodule
