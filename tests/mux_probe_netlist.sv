// Glitch-free mux output in a flat netlist, found by its cell's instance name
module mux_probe (
  output wire clk
);

  assign clk = rate_switch_tb.dut.\u_clocking.u_clock_or.u_cell .X;

endmodule
