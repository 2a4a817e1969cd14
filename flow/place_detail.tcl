# Detailed placement and timing in every mode
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/7_global.odb
source $::env(FLOW_DIR)/timing.tcl

# tie cells beside some cells break the poly rule npc.2, so they get a site of room on each side.
set_placement_padding -masters [get_lib_cells */sky130_fd_sc_hd__conb_1] -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing report
# report_worst_slack reads every scene at once, so each mode's worst endpoints come from report_checks.
estimate_parasitics -placement
foreach mode $::env(MODES) {
  puts "mode $mode"
  report_checks -scenes $mode -path_delay min_max -format end -group_path_count 1
  report_tns -digits 3
}
report_design_area

write_db $::env(RESULTS)/8_detail.odb
write_def $::env(RESULTS)/8_detail.def
