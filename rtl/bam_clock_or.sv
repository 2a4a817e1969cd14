// Clock OR of the two gated sources
module bam_clock_or (
  input  logic clk_0,
  input  logic clk_1,
  output logic clk_out
);

  sky130_fd_sc_hd__or2_2 u_cell (
    .A(clk_0),
    .B(clk_1),
    .X(clk_out)
  );

endmodule
