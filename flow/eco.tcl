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
source $::env(FLOW_DIR)/detail_route.tcl

# repair_design and the slew report pass over nets held by case analysis, so the scan enable's case is lifted while
# they run, as in the stage of the enable tree, and the constraints are read again afterwards.
proc lift_scan_case {} {
  foreach mode $::env(MODES) {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  set_mode [lindex $::env(MODES) 0]
}

proc restore_constraints {} {
  foreach mode $::env(MODES) {
    read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $::env(MODES) 0]
}

proc report_round {label} {
  puts "$label"
  foreach mode $::env(MODES) {
    report_checks -scenes [list $mode ${mode}_fast] -path_delay min_max -format end -group_path_count 1
  }
  report_tns -digits 3
  lift_scan_case
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  restore_constraints
}

# Legalizes new and resized cells, every other cell locked, and routes the nets of changed cells again
proc reroute_changes {before {rewired {}}} {
  set block [ord::get_db_block]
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
  foreach net $rewired {
    dict set touched [$net getName] $net
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets of changed cells routed again"
  global_route -end_incremental
  route_details $::env(RESULTS)/eco_drc.rpt $::env(RESULTS)/eco_antenna.rpt
}

proc cells_now {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $cells
}

# Clock leaves on the routed wires
# The tree's delay targets were met on the placement's wire estimates, and routing spreads the leaves again (0.74 ns
# of skew at ss in run 77). The target is the latest sink behind no delay cell. A delay cell whose subtree has
# moved past it is made faster or taken out, upper levels first, and then each leaf whose sinks arrive early gets a
# delay cell as in the clock tree stage, before setup and hold are repaired round it.
source $::env(FLOW_DIR)/clock_targets.tcl
set core_clock [get_pins u_clocking.u_core_test_mux.u_cell/X]

proc balance_leaves {target} {
  set pads [lmap pad [get_cells clock_pad*] {
    set input [get_pins [get_full_name $pad]/A]
    list [get_full_name $pad] [expr {min([get_property $input arrival_max_rise], [get_property $input arrival_max_fall])}]
  }]
  set rewired {}
  foreach entry [lsort -real -index 1 $pads] {
    lappend rewired {*}[trim_pad [get_cells [lindex $entry 0]] $target]
  }

  # A pad takes load off its parent, so the leaves beside it arrive earlier. The leaves are gone over again until
  # none is padded, three times at most. Only the nets of changed cells are routed again after this, so the leaves
  # keep half the margin of the tree stage.
  set padded 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set count 0
    foreach cell [get_cells {clock_front_leaf_* clock_table_leaf_* clock_east_leaf_* clock_memory*}] {
      if {[llength [pad_driver $cell $target 0.05]]} {
        incr count
      }
    }
    incr padded $count
    if {!$count} break
  }
  puts "eco: target [format %.3f $target] ns, [llength $rewired] delay cells taken out, $padded clock leaves padded"
  return $rewired
}

# The front root whose branch holds the latest sink gets drive 16. On run 94's routed wires that took 0.3 ns off
# its branch and put 0.06 ns on every other through the test mux's load, which their delay cells could give up. It
# stays only if the latest sink comes earlier. Its new wires move the arrivals again, so the leaves are balanced a
# second time once they are routed.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set before [cells_now]
global_route -start_incremental
set latest [latest_below $core_clock 1]
set roots [lsort -real -index 1 [lmap root [get_cells clock_front_root*] {
  list [get_full_name $root] [latest_below [get_pins -of_objects $root -filter "direction == output"] 1]
}]]
set root [get_cells [lindex $roots end 0]]
unset_dont_touch $root
replace_cell $root sky130_fd_sc_hd__clkinv_16
if {[latest_below $core_clock 1] >= $latest} {
  replace_cell $root sky130_fd_sc_hd__clkinv_8
}
set_dont_touch $root
puts "eco: [get_full_name $root] is [get_property $root ref_name]"
reroute_changes $before [balance_leaves [latest_below $core_clock 1]]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set before [cells_now]
global_route -start_incremental
reroute_changes $before [balance_leaves [latest_below $core_clock 1]]

# Setup and hold on the platform's wires
# The platform's extraction rules have one process corner, while sign-off times the fast corner on minimum wires
# and typical on nominal ones. The hold margin is kept at the fast corner, where hold is tightest, and so covers
# typical too.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_round "before the repair"
set before [cells_now]
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
repair_timing -hold -hold_margin 0.08 -skip_pin_swap
reroute_changes $before

# Slew and capacitance on the slow corner's wires
# Sign-off extracts the slow corner with the kit's maximum RC rules, which put up to a quarter more on long nets in
# crowded channels than the platform's rules, so slew and capacitance are repaired on those. Sign-off's extractor
# reads up to 1.33 times the slew and 1.44 times the capacitance of this one on the same rules (run 81), so the
# margins are 30%. A round's routing and antenna repair can lead a net another way, so the rounds go on while any
# pin is over, three at most.
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -ext_model_file $::env(SLOW_RC_RULES) -for_timing
  lift_scan_case
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "eco: slew round $round, $misses slew and capacitance misses on maximum RC"
  if {$misses == 0} {
    restore_constraints
    break
  }
  set before [cells_now]
  global_route -start_incremental
  repair_design -slew_margin 30 -cap_margin 30
  restore_constraints
  reroute_changes $before
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_round "after the repair"

write_db $::env(RESULTS)/12_eco.odb
