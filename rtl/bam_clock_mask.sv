// Clock mask, passes the clock while pass is high
module bam_clock_mask (
  input  logic clk,
  input  logic pass,
  output logic masked_clk
);

  sky130_fd_sc_hd__and2_2 u_cell (
    .A(clk),
    .B(pass),
    .X(masked_clk)
  );

endmodule
