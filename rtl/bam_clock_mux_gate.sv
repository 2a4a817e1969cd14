// Latch-based clock gate for one input of the glitch-free mux
module bam_clock_mux_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  sky130_fd_sc_hd__dlclkp_2 u_cell (
    .CLK (clk),
    .GATE(enable),
    .GCLK(gated_clk)
  );

endmodule
