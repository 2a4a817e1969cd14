// Glitch-free mux output and a far leaf flop's clock pin in a flat netlist, found by their instance names
module mux_probe (
  output wire clk,
  output wire leaf
);

  assign clk = rate_switch_tb.dut.\u_clocking.u_clock_or.u_cell .X;

  // Latest ungated clk_core sink of the routed tree at the slow corner
  assign leaf = rate_switch_tb.dut.\g_channel[2].u_channel.u_combiner.at_time[5]$_DFF_PP0_ .CLK;

endmodule
