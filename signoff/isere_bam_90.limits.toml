# Isere-BAM, 90 MHz grade: the specification's limits for isere_bam_90, which signs off the layout of isere_bam
# with clk_a at 90 MHz. Modes are rate_a, rate_b and scan_shift; clocks are created on the ports of their names.
# Rate A's port budgets keep their share of the clk_a period: 45% for the sample bus, 35.25% for the TDC code and
# 50.25% for the outputs (6.0, 4.7 and 6.7 ns of 13.333 ns), rounded up to 5.0, 3.92 and 5.59 ns of 11.111 ns.

kind = "block"
kit = "sky130hd"

# About 37,000 placed cells is the estimate; the ceiling is twice that.
cells = 74000

[limits]
ir_drop_pct = 2.0

# Static IR drop assumes 5 mW for each SRAM at 75 MHz, so 6 mW at 90 MHz.
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# Signals on met1 to met4; the grid on met4 and met5.
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Setup at ss 1.60 V 100 C, hold also at ff.
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# Clocks: the selected source in each mode first, then the others that run beside it.
[[timing.clock]]
name = ["clk_a"]
modes = ["rate_a"]
period_ns = 11.1111
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk_b"]
modes = ["rate_b"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk_scan"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = ["clk_reg"]
modes = ["rate_a"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk_reg"]
modes = ["rate_b"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk_b"]
modes = ["rate_a"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]
optional = true

[[timing.clock]]
name = ["clk_a"]
modes = ["rate_b"]
period_ns = 11.1111
uncertainty_ns = [0.05, 0.6]
optional = true

[[timing.clock]]
name = ["clk_a"]
modes = ["scan_shift"]
period_ns = 11.1111
uncertainty_ns = [0.05, 1.0]
optional = true

[[timing.clock]]
name = ["clk_b"]
modes = ["scan_shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 1.0]
optional = true

[[timing.clock]]
name = ["clk_reg"]
modes = ["scan_shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]
optional = true

# Any generated clock takes its mode's uncertainty and its master's period.
[[timing.clock]]
name = ["*"]
modes = ["rate_a"]
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["*"]
modes = ["rate_b"]
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
uncertainty_ns = [0.05, 1.0]

# Sample bus
[[timing.port]]
name = ["adc_*"]
modes = ["rate_a"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["adc_*"]
modes = ["rate_b"]
input_ns = [0.0, 9.0]

# TDC thermometer code
[[timing.port]]
name = ["tdc_code*"]
modes = ["rate_a"]
input_ns = [0.0, 3.92]

[[timing.port]]
name = ["tdc_code*"]
modes = ["rate_b"]
input_ns = [0.0, 7.0]

# Arrival time, readout and phase correction; rd_ready is held to the outputs' budget.
[[timing.port]]
name = ["at_*", "rd_*", "tdc_corr*"]
modes = ["rate_a"]
input_ns = [0.0, 5.59]
output_ns = [0.0, 5.59]

[[timing.port]]
name = ["at_*", "rd_*", "tdc_corr*"]
modes = ["rate_b"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Register port
[[timing.port]]
name = ["reg_*"]
modes = ["rate_a", "rate_b"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Any other port: the functional modes' tightest budgets, and the tester's in scan shift.
[[timing.port]]
name = ["*"]
modes = ["rate_a"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.59]

[[timing.port]]
name = ["*"]
modes = ["rate_b"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Eight 512x32 SRAMs.
[[goal]]
figure = "macro_area_um2"
min = 2276000
max = 2276700

# One bunch per channel per cycle, from the workload's steady window.
[[goal]]
figure = "bench_throughput"
min = 1.0

# Sample port to arrival-time port.
[[goal]]
figure = "bench_latency_cycles"
max = 10

# Outline fixed at RTL freeze from 45% utilization: an L in a 2,916.40 x 1,457.92 um bounding box.
[[goal]]
figure = "die_area_um2"
min = 4251000
max = 4252800
