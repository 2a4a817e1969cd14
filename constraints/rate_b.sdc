# Rate mode B: clk_core runs from clk_b

# Clocks
# clk_a at the 90 MHz grade's period, which also covers the 75 MHz grade: a machine of either grade may run it here.
create_clock -name clk_a -period 11.1111 [get_ports clk_a]
create_clock -name clk_b -period 20.0 [get_ports clk_b]
create_clock -name clk_reg -period 50.0 [get_ports clk_reg]

# clk_core is named at the test mux output, so that port budgets count from its own registers. It is created only
# once the tree is built, because the tree builder stops on generated clocks behind a clock mux.
set core_clock clk_b
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    create_generated_clock -name clk_core -combinational -source [get_ports clk_b] -master_clock clk_b \
        [get_pins u_clocking.u_core_test_mux.u_cell/X]
    set core_clock clk_core
}

set_clock_uncertainty -setup 0.6 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Functional operation, so the test muxes pass clk_core and clk_reg and every scan flop takes its data input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The A side of the glitch-free mux is shut, so clk_core carries clk_b alone.
set_case_analysis 0 [get_pins u_clocking.u_gate_a.u_cell/GCLK]

source [file join [file dirname [info script]] environment.sdc]
source /opt/signoff/sdc.tcl

# Sample bus
set core [at_mean_arrival $core_clock]
set_input_delay {*}$core -max 9.0 [get_ports {adc_data[*] adc_turn}]
set_input_delay {*}$core -min 0.0 [get_ports {adc_data[*] adc_turn}]

# TDC code
set_input_delay {*}$core -max 7.0 [get_ports {tdc_code[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {tdc_code[*]}]

# Phase correction
set_output_delay {*}$core -max 10.0 [get_ports {tdc_corr[*] tdc_corr_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {tdc_corr[*] tdc_corr_valid}]

# Arrival time
set_output_delay {*}$core -max 10.0 [get_ports {at_time[*] at_valid[*] at_slot[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {at_time[*] at_valid[*] at_slot[*]}]

# Readout
set_input_delay {*}$core -max 10.0 [get_ports rd_ready]
set_input_delay {*}$core -min 0.0 [get_ports rd_ready]
set_output_delay {*}$core -max 10.0 [get_ports {rd_data[*] rd_last rd_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {rd_data[*] rd_last rd_valid}]

# Register port
set register [at_mean_arrival clk_reg]
set_input_delay {*}$register -max 20.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 20.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# Scan chains, idle here but still wired to functional flops
set_input_delay {*}$core -max 9.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Resets
# Both resets assert asynchronously and are released through synchronizers, so their pins are bounded to one
# clk_a period rather than timed against a clock, and have no removal check.
set_max_delay 11.1111 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Crossings
# clk_a, clk_b and clk_reg are asynchronous. Every path between them ends on a synchronizer, or on data that a
# synchronized handshake holds still, so each is bounded by the capturing clock's period and has no hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks {clk_a clk_reg}] -to [get_clocks [list clk_b $core_clock]]
set_max_delay 11.1111 -ignore_clock_latency -from [get_clocks [list clk_b $core_clock clk_reg]] -to [get_clocks clk_a]
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks [list clk_a clk_b $core_clock]] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks {clk_a clk_reg}] -to [get_clocks [list clk_b $core_clock]]
set_false_path -hold -from [get_clocks [list clk_b $core_clock clk_reg]] -to [get_clocks clk_a]
set_false_path -hold -from [get_clocks [list clk_a clk_b $core_clock]] -to [get_clocks clk_reg]
