# Incremental repair of setup, hold and slew on the routed design
source $::env(FLOW_DIR)/libraries.tcl
read_liberty $::env(FAST_LIB)
keep_out_of_repair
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

# repair_design and the slew report pass over nets held by case analysis, so the cases on the scan enable and the
# test mode are lifted while they run, as in the stage of the enable tree, and the constraints are read again
# afterwards. Sign-off holds those nets to the slew limit in every mode: run 104's test mode net reached the test
# muxes with 2.0 ns at ss, unseen by the repair.
proc lift_scan_case {} {
  foreach mode $::env(MODES) {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  set_mode [lindex $::env(MODES) 0]
}

proc restore_constraints {} {
  foreach mode $::env(MODES) {
    read_sdc -mode $mode [dict get $::env(MODE_SDCS) $mode]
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

proc extract_routed {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}

# Delay cells above a tree cell, up to the test mux
proc pads_above {cell} {
  set found {}
  set pin [get_pins [get_full_name $cell]/A]
  while 1 {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set name [get_full_name $driver]
    if {$name eq "u_clocking.u_core_test_mux.u_cell"} {
      return $found
    }
    if {[string match clock_pad* $name]} {
      lappend found $name
    }
    set pin [get_pins $name/[expr {[string match *dlclkp* [get_property $driver ref_name]] ? "CLK" : "A"}]]
  }
}

# A delay cell taken out joins its loads to its parent's net, whose extracted wires then no longer fit, and the
# estimate that stands in for them read slews up to three times the extracted ones on the front ends' mains (0.87
# ns for 0.38 on run 99's wires). Every later decision in that branch then rested on it, and 58 delay cells came
# out, against 22 once the decisions waited for extracted wires (run 100). So the cells are only made faster here,
# and those that would have to go are taken out together at the end, after which the nets are routed and extracted
# again. A delay cell below one that is to go waits for the next pass.
proc trim_pads {target} {
  global delay_cells
  set sizes [dict keys $delay_cells]
  set pads [lmap pad [get_cells -quiet clock_pad*] {
    set input [get_pins [get_full_name $pad]/A]
    list [get_full_name $pad] [expr {min([get_property $input arrival_max_rise], [get_property $input arrival_max_fall])}]
  }]
  set faster 0
  set leaving {}
  foreach entry [lsort -real -index 1 $pads] {
    set pad [get_cells [lindex $entry 0]]
    set above [pads_above $pad]
    if {[llength [lmap name $above { if {$name in $leaving} { set name } else continue }]]} continue
    set output [get_pins -of_objects $pad -filter "direction == output"]
    while {[latest_below $output] > $target} {
      set next [expr {[lsearch $sizes [get_property $pad ref_name]] + 1}]
      if {$next == 0 || $next == [llength $sizes]} {
        lappend leaving [get_full_name $pad]
        break
      }
      unset_dont_touch $pad
      replace_cell $pad [lindex $sizes $next]
      set_dont_touch $pad
      incr faster
    }
  }
  set rewired [lmap name $leaving { remove_pad [get_cells $name] }]
  puts "eco: target [format %.3f $target] ns, $faster delay cell steps faster, [llength $leaving] delay cells taken out"
  return $rewired
}

# A pad takes load off its parent, so the leaves beside it arrive earlier. The leaves are gone over again until none
# is padded, three times at most. Only the nets of changed cells are routed again after this, so the leaves keep
# half the margin of the tree stage.
proc pad_leaves {target} {
  set padded 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set count 0
    foreach cell [concat [get_cells {clock_front_leaf_* clock_table_leaf_* clock_east_leaf_*}] \
        [get_cells -hierarchical *.u_average.u_bank*.u_*_gate.u_gate]] {
      if {[llength [pad_driver $cell $target 0.05]]} {
        incr count
      }
    }
    incr padded $count
    if {!$count} break
  }
  puts "eco: target [format %.3f $target] ns, $padded clock leaves padded"
}

# Front roots at drive 16
# The front root whose branch holds the latest sink gets drive 16. On run 94's routed wires that took 0.3 ns off its
# branch and put 0.06 ns on every other through the test mux's load. The root of the next latest branch is tried in
# turn, and each stays at drive 16 only if the latest sink comes earlier.
proc size_front_roots {core_clock} {
  while 1 {
    set latest [latest_below $core_clock 1]
    set roots [lsort -real -index 1 [lmap root [get_cells clock_front_root*] {
      if {[get_property $root ref_name] eq "sky130_fd_sc_hd__clkinv_16"} continue
      list [get_full_name $root] [latest_below [get_pins -of_objects $root -filter "direction == output"] 1]
    }]]
    if {![llength $roots] || [lindex $roots end 1] < $latest} {
      return
    }
    set root [get_cells [lindex $roots end 0]]
    unset_dont_touch $root
    replace_cell $root sky130_fd_sc_hd__clkinv_16
    if {[latest_below $core_clock 1] >= $latest} {
      replace_cell $root sky130_fd_sc_hd__clkinv_8
      set_dont_touch $root
      return
    }
    set_dont_touch $root
    puts "[get_full_name $root] is at drive 16, latest sink [format %.3f $latest] ns before"
  }
}

extract_routed
set before [cells_now]
global_route -start_incremental

# Delay cells on the routed wires
# The roots are tried again and the target is taken again after each round of removals, on extracted wires. From
# the first leaf pads on, the target is held, so that later rounds pad and trim towards one figure.
for {set round 1} {$round <= 3} {incr round} {
  size_front_roots $core_clock
  set rewired [trim_pads [latest_below $core_clock 1]]
  if {![llength $rewired]} break
  reroute_changes $before $rewired
  extract_routed
  set before [cells_now]
  global_route -start_incremental
}
set target [latest_below $core_clock 1]
pad_leaves $target
reroute_changes $before

# The leaves' new wires move their neighbours, so delay cells whose subtree has passed the target are made faster and
# the early leaves are padded once more.
extract_routed
set before [cells_now]
global_route -start_incremental
set rewired [trim_pads $target]
pad_leaves $target
reroute_changes $before $rewired

# Setup and hold on the platform's wires
# The platform's extraction rules have one process corner, while sign-off times the fast corner on minimum wires
# and typical on nominal ones. The hold margin is kept at the fast corner, where hold is tightest, and so covers
# typical too.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_round "before the repair"
set before [cells_now]
global_route -start_incremental
repair_timing -setup -setup_margin 0.15 -skip_pin_swap
repair_timing -hold -hold_margin 0.08 -setup_margin 0.15 -skip_pin_swap
reroute_changes $before

# Output drivers
# The chip times our outputs through Liberty models whose delay tables hold only a few loads, between which its
# timer interpolates linearly. A port driven by one inverting stage with a slow input edge bends between those
# points: in run 106 an inv_4 and a clkinv_8 with 0.66 and 0.69 ns at their inputs at ss made the models read up to
# 10 ps more slack than flat timing at the SDC's 20 fF. Every output whose driver is not a buffer gets a buffer
# beside that driver, so that the port's load acts on a buffer's output stage alone. The port keeps its net, which
# carries its name, and the driver and any inner loads move to a new one: the netlist writer joins a port to the
# net of the same name, so a port moved to a new net met its old driver again there (run 107: 62 loops).
set before [cells_now]
global_route -start_incremental
set port_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set buffered 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT"} continue
  set net [$port getNet]
  set drivers [lmap term [$net getITerms] { if {[$term isOutputSignal]} { set term } else continue }]
  if {[llength $drivers] != 1} {
    error "eco: output [$port getName] has [llength $drivers] drivers"
  }
  set driver [[lindex $drivers 0] getInst]
  set master [[$driver getMaster] getName]
  if {[string match *__buf_* $master] || [string match *__clkbuf_* $master] || [string match *__conb_* $master]} continue
  set name [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create $block $port_buffer port_drive_$name]
  set inner [odb::dbNet_create $block port_drive_net_$name]
  foreach term [$net getITerms] {
    $term disconnect
    $term connect $inner
  }
  [$buffer findITerm A] connect $inner
  [$buffer findITerm X] connect $net
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
}
global_connect
puts "eco: $buffered outputs buffered after an unbuffered driver"
reroute_changes $before

# Slew, capacitance and setup on the slow corner's wires
# Sign-off extracts the slow corner with the kit's maximum RC rules, which put up to a quarter more on long nets in
# crowded channels than the platform's rules, so slew and capacitance are repaired on those. Sign-off's extractor
# reads up to 1.33 times the slew and 1.44 times the capacitance of this one on the same rules (run 81), so the
# margins are 30%. The slew repair buffers long nets without regard to timing: in run 117 it put a chain of buf_2
# on two at_time outputs after the last setup repair, which then missed by 0.5 ns. Each round therefore repairs
# setup too, on the same wires, with a margin for the step to sign-off's extraction. A round's routing and antenna
# repair can lead a net another way, so the rounds go on while any pin is over or any path is inside the margin,
# eight at most.
set setup_margin 0.15

# Nets of the pins over their slew or capacitance limit. Their wiring is routed again with the round's changes: in
# run 118 two such nets kept a detour of 1.5 mm round the upper channel for three rounds, which repair could not
# mend by buffering.
proc slew_miss_nets {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set report [utl::teeStringEnd]
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} continue
    if {[catch {get_full_name [get_nets -of_objects [get_pins $pin]]} name]} {
      puts "eco: no net found for $pin"
      continue
    }
    dict set nets $name 1
  }
  return [dict keys $nets]
}

for {set round 1} {$round <= 8} {incr round} {
  utl::teeStringBegin
  extract_parasitics -ext_model_file $::env(SLOW_RC_RULES) -for_timing
  set opens [regexp -all -inline {Net (\S+) is open} [utl::teeStringEnd]]
  set open_nets [lmap {match name} $opens { set name }]
  set slack [worst_slack -max]
  lift_scan_case
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set missed_nets [slew_miss_nets]
  restore_constraints
  puts [format "eco: round %d, %d slew and capacitance misses, worst setup slack %.3f ns on maximum RC, %d open nets" \
    $round $misses $slack [llength $open_nets]]
  if {$misses == 0 && $slack >= $setup_margin && ![llength $open_nets]} {
    break
  }
  # A net that the router left open is routed again with the next round's changes. Runs 121 to 124 left one output
  # buffer's net open round after round, since the repair had chosen a probe cell as its driver (run 125). Probe
  # cells are now kept out of repair, and no buffer is moved for an open net.
  lappend missed_nets {*}$open_nets
  set before [cells_now]
  global_route -start_incremental
  if {$misses} {
    lift_scan_case
    repair_design -slew_margin 30 -cap_margin 30
    restore_constraints
  }
  if {$slack < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  }
  # The global router keeps an untouched net's old route, so each load pin is joined again to make it route anew.
  set rewired {}
  foreach name $missed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && ![[$term getInst] isDoNotTouch]} {
        $term disconnect
        $term connect $net
      }
    }
    lappend rewired $net
  }
  reroute_changes $before $rewired
}

# Open nets
utl::teeStringBegin
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set opens [regexp -all -inline {Net (\S+) is open} [utl::teeStringEnd]]
if {[llength $opens]} {
  error "eco: nets left open after the repair rounds: [join [lmap {match name} $opens { set name }] {, }]"
}
report_round "after the repair"

write_db $::env(RESULTS)/12_eco.odb
