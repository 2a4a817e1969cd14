# Global route, antenna repair and detailed route of the clocked design
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/9_scan_enable.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
foreach mode $::env(MODES) {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $::env(MODES) 0]
set_thread_count $::env(ROUTE_THREADS)

# Capacity held back for detailed routing, as in the placement's trial route
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.1

# The placement still overflows in places, so the route goes on with what is left and the detailed router takes
# up the rest.
global_route -congestion_report_file $::env(RESULTS)/congestion_clocked.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_tns -digits 3

# Antennas
# The kit's SRAM view gives its inputs no gate area, so that their nets would go unchecked. The floorplan must have
# read the run-time view, which gives every input one.
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  if {![$master isBlock]} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"
        && ![$mterm hasDefaultAntennaModel]} {
      error "[$master getName]/[$mterm getName] has no gate area: the floorplan read a LEF without antenna values"
    }
  }
}
# The tie cells' padding is set first, so that the repeaters that the repair places keep clear of them too.
set_placement_padding -masters [get_lib_cells */sky130_fd_sc_hd__conb_1] -left 1 -right 1
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement
write_db $::env(RESULTS)/10_global.odb

# Detailed route
source $::env(FLOW_DIR)/detail_route.tcl
route_details $::env(RESULTS)/route_drc.rpt $::env(RESULTS)/antenna.rpt

write_db $::env(RESULTS)/11_route.odb
