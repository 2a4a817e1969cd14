# Fill, the final database, netlist and parasitics
source $::env(FLOW_DIR)/libraries.tcl
read_liberty $::env(FAST_LIB)
keep_out_of_repair
read_db $::env(RESULTS)/$::env(FINISH_FROM)

filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement

write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(RESULTS)/final.v

# Parasitics
# The platform's extraction rules have one process corner, so one file serves the slow and fast libraries alike.
if {$::env(WRITE_SPEF)} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULTS)/final.spef
}
