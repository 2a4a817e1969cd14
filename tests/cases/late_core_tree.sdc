# Bad input for the scan capture timing: the clk_core tree starts about 0.9 ns late
# The test mux's clk_scan arc is given 1.0 ns, against about 0.13 ns routed, so the whole tree moves and stays
# propagated.
set_assigned_delay -cell -from [get_pins u_clocking.u_core_test_mux.u_cell/A1] -to [get_pins u_clocking.u_core_test_mux.u_cell/X] 1.0
