# Incremental repair of setup, hold and slew on the routed design
source $::env(FLOW_DIR)/libraries.tcl
read_liberty $::env(FAST_LIB)
read_db $::env(RESULTS)/11_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
foreach mode $::env(MODES) {
  define_scene ${mode}_fast -mode $mode -liberty [concat $::env(FAST_LIB) $::env(MACRO_LIBS)]
  set_propagated_clock [all_clocks]
}
set_mode [lindex $::env(MODES) 0]
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]

proc report_round {label} {
  puts "$label"
  foreach mode $::env(MODES) {
    report_checks -scenes [list $mode ${mode}_fast] -path_delay min_max -format end -group_path_count 1
  }
  report_tns -digits 3
  foreach mode $::env(MODES) {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  set_mode [lindex $::env(MODES) 0]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Wires as routed
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_round "before the repair"

# Cells as they stand, to find what the repair changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Repair
# repair_design passes over nets held by case analysis, so the scan enable's case is lifted while it runs, as in
# the stage of the enable tree.
global_route -start_incremental
foreach mode $::env(MODES) {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
set_mode [lindex $::env(MODES) 0]
# Sign-off extracts the slow corner with maximum RC, above the platform's rules used here, and 1.8 mm data nets into
# an SRAM read 0.88 ns of slew there while they passed here with a 5% margin. The margins are therefore 20%.
repair_design -slew_margin 20 -cap_margin 20
foreach mode $::env(MODES) {
  read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $::env(MODES) 0]
repair_timing -setup -setup_margin 0.05 -skip_pin_swap

# The platform's extraction rules have one process corner, while sign-off times the fast corner on minimum wires
# and typical on nominal ones. The hold margin is kept at the fast corner, where hold is tightest, and so covers
# typical too.
repair_timing -hold -hold_margin 0.08 -skip_pin_swap

# Only new and resized cells move: every other cell is locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters [get_lib_cells */sky130_fd_sc_hd__conb_1] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of changed cells are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getPlacementStatus]]} {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets of changed cells routed again"
global_route -end_incremental

lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
  -output_drc $::env(RESULTS)/eco_drc.rpt -verbose 1

# Long nets routed again can break the antenna rules anew.
for {set round 0} {[check_antennas -report_file $::env(RESULTS)/eco_antenna.rpt] > 0 && $round < 3} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
    -output_drc $::env(RESULTS)/eco_drc.rpt -verbose 1
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_round "after the repair"

write_db $::env(RESULTS)/12_eco.odb
