# Scan shift: clk_scan drives the clk_core and clk_reg trees

# Clocks
# clk_a and clk_b still run the glitch-free mux and the activity detectors, which are not scanned.
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
# clk_a at the 90 MHz grade's period, which also covers the 75 MHz grade: a machine of either grade may run it here.
create_clock -name clk_a -period 11.1111 [get_ports clk_a]
create_clock -name clk_b -period 20.0 [get_ports clk_b]

set_clock_uncertainty -setup 1.0 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Test mode selects clk_scan at both test muxes, and scan enable turns every scan flop to its chain input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]
source /opt/signoff/sdc.tcl

# Scan chains
set tester [at_mean_arrival clk_scan]
set_input_delay {*}$tester -max 12.0 [get_ports {scan_in[*]}]
set_input_delay {*}$tester -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$tester -max 12.0 [get_ports {scan_out[*]}]
set_output_delay {*}$tester -min 0.0 [get_ports {scan_out[*]}]

# Functional ports, driven and watched by the tester
set inputs [get_ports {adc_data[*] adc_turn tdc_code[*] rd_ready reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$tester -max 12.0 $inputs
set_input_delay {*}$tester -min 0.0 $inputs
set outputs [get_ports {tdc_corr[*] tdc_corr_valid at_time[*] at_valid[*] at_slot[*] rd_data[*] rd_last rd_valid reg_ack reg_rdata[*]}]
set_output_delay {*}$tester -max 12.0 $outputs
set_output_delay {*}$tester -min 0.0 $outputs

# Resets
# In test mode the reset pins reach every flop straight, but they stay asynchronous to the tester's clock, so they
# are bounded to one clk_a period and have no removal check.
set_max_delay 11.1111 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Crossings
# clk_scan, clk_a and clk_b are asynchronous. Every path between them ends on a synchronizer, so each is bounded by
# the capturing clock's period and has no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks {clk_a clk_b}] -to [get_clocks clk_scan]
set_max_delay 11.1111 -ignore_clock_latency -from [get_clocks {clk_b clk_scan}] -to [get_clocks clk_a]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks {clk_a clk_scan}] -to [get_clocks clk_b]
set_false_path -hold -from [get_clocks {clk_a clk_b}] -to [get_clocks clk_scan]
set_false_path -hold -from [get_clocks {clk_b clk_scan}] -to [get_clocks clk_a]
set_false_path -hold -from [get_clocks {clk_a clk_scan}] -to [get_clocks clk_b]
