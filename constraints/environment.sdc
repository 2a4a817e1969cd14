# Port drivers, loads, slew limit and derates, shared by every mode

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The slow Liberty's own limit. The memory view limits its address and mask pins to 0.04 ns, which no cell of the
# kit can drive, so sign-off holds those pins to this limit, and the flow's run-time view of the memory gives them
# 0.75 ns. A design-wide 0.75 ns had cost about 4,900 buffers at placement (run 80).
set_max_transition 1.5 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memory has a typical view alone, so its own delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
