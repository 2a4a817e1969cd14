// Glitch-free mux output and a far leaf's clock in the RTL
module mux_probe (
  output wire clk,
  output wire leaf
);

  assign clk = rate_switch_tb.dut.u_clocking.u_clock_or.u_cell.X;
  assign leaf = rate_switch_tb.dut.g_channel[2].u_channel.u_combiner.clk;

endmodule
