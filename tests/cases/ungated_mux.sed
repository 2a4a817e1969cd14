# Side A of the glitch-free mux with its latch gate replaced by a plain AND, so that the enable cuts clk_a pulses
/\\u_clocking\.u_gate_a\.u_cell/,/);/{
  s/sky130_fd_sc_hd__dlclkp_[0-9]*/sky130_fd_sc_hd__and2_2/
  s/\.CLK(/.A(/
  s/\.GATE(/.B(/
  s/\.GCLK(/.X(/
}
