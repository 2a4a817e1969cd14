# The changed layout as a database, its netlist and its parasitics, from the spliced DEF
source $::env(FLOW_DIR)/libraries.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(FINAL_DEF)
check_placement

write_db $::env(FINAL_DB)
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(FINAL_NETLIST)

# The platform's extraction rules have one process corner, as in the flow's own finish stage.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FINAL_SPEF)
