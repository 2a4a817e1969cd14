// Glitch-free mux output in the RTL
module mux_probe (
  output wire clk
);

  assign clk = rate_switch_tb.dut.u_clocking.u_clock_or.u_cell.X;

endmodule
