# Clock tree, then timing repair at the slow and fast corners in every mode
source $::env(FLOW_DIR)/libraries.tcl
read_liberty $::env(FAST_LIB)
read_db $::env(RESULTS)/8_detail.odb
source $::env(FLOW_DIR)/timing.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_left [[$block getCoreArea] xMin]
set rows_from_top [lsort -integer -decreasing -index 0 [lmap row [$block getRows] {
  list [lindex [$row getOrigin] 1] [$row getOrient]
}]]

proc on_site {x} {
  global site_width core_left
  expr {$core_left + $site_width * round(($x - $core_left) / double($site_width))}
}

proc pin_centre {port} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Table clock gates
# Each gate drives its entry's 16 flops straight, so it needs drive 4 to keep the leaf slew and delay in budget.
foreach gate [get_cells -hierarchical *.u_phase.g_entry*.u_gate.u_gate] {
  replace_cell $gate sky130_fd_sc_hd__sdlclkp_4
}

# Glitch-free mux under the clock pins
# The A and B sides ahead of the OR are mirror images about the axis between the two pins: the gate, the mask and
# every flop on the pin's net, so that both source nets have the same cells and the same wire lengths.
set axis [expr {([lindex [pin_centre clk_a] 0] + [lindex [pin_centre clk_b] 0]) / 2}]
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [lindex [$inst getLocation] 1] >= [lindex $rows_from_top 4 0]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax]]
  }
}

proc is_free {x y width} {
  global taken
  foreach box $taken {
    lassign $box left bottom right
    if {$bottom == $y && $x < $right && $x + $width > $left} {
      return 0
    }
  }
  return 1
}

proc source_cells {side} {
  set block [ord::get_db_block]
  set cells {}
  foreach term [[[$block findBTerm clk_$side] getNet] getITerms] {
    lappend cells [$term getInst]
  }
  lappend cells [$block findInst u_clocking.u_mask_$side.u_cell]
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells
}

# Places a cell of the A side with its right edge at least offset west of the axis in a row counted from the top,
# and the cell of the B side as its mirror image east of it. Returns the offset used.
proc place_pair {cell_a cell_b offset row} {
  global axis rows_from_top site_width taken
  lassign [lindex $rows_from_top $row] y orient
  set width [[$cell_a getMaster] getWidth]
  while 1 {
    set x_a [on_site [expr {$axis - $offset - $width}]]
    set x_b [on_site [expr {$axis + $offset}]]
    if {[is_free $x_a $y $width] && [is_free $x_b $y $width]} {
      break
    }
    set offset [expr {$offset + $site_width}]
  }
  $cell_a setOrient $orient
  $cell_a setLocation $x_a $y
  $cell_b setOrient [expr {$orient eq "R0" ? "MY" : "R180"}]
  $cell_b setLocation $x_b $y
  foreach cell [list $cell_a $cell_b] {
    $cell setPlacementStatus LOCKED
    set box [$cell getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax]]
  }
  return $offset
}

proc place_centred {cell row} {
  global axis rows_from_top site_width taken
  lassign [lindex $rows_from_top $row] y orient
  set width [[$cell getMaster] getWidth]
  set x [on_site [expr {$axis - $width / 2}]]
  for {set step 0} {![is_free $x $y $width]} {incr step} {
    set x [expr {$x + ($step % 2 ? 1 : -1) * $step * $site_width}]
  }
  $cell setOrient $orient
  $cell setLocation $x $y
  $cell setPlacementStatus LOCKED
  set box [$cell getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax]]
}

set side_a [source_cells a]
set side_b [source_cells b]
foreach cell_a $side_a cell_b $side_b {
  if {$cell_a eq "" || $cell_b eq "" || [[$cell_a getMaster] getName] ne [[$cell_b getMaster] getName]} {
    error "the clk_a and clk_b sides are no mirror pair at [$cell_a getName]"
  }
}

# The OR sits on the axis in the top row and the core test mux under it. The gates and masks flank the OR, and the
# flops of each side fill three rows beside them.
set gate_a [$block findInst u_clocking.u_gate_a.u_cell]
set mask_a [$block findInst u_clocking.u_mask_a.u_cell]
set or_cell [$block findInst u_clocking.u_clock_or.u_cell]
set core_mux [$block findInst u_clocking.u_core_test_mux.u_cell]
place_centred $or_cell 0
place_centred $core_mux 1
set gap [expr {[[$or_cell getMaster] getWidth] / 2 + $site_width}]
set gap [place_pair $mask_a [$block findInst u_clocking.u_mask_b.u_cell] $gap 0]
place_pair $gate_a [$block findInst u_clocking.u_gate_b.u_cell] [expr {$gap + [[$mask_a getMaster] getWidth]}] 0

set offsets [list [expr {[[$core_mux getMaster] getWidth] / 2 + $site_width}] $gap $gap]
foreach cell_a $side_a cell_b $side_b {
  if {$cell_a in [list $gate_a $mask_a]} continue
  set row [lsearch $offsets [tcl::mathfunc::min {*}$offsets]]
  set used [place_pair $cell_a $cell_b [lindex $offsets $row] [expr {$row + 1}]]
  lset offsets $row [expr {$used + [[$cell_a getMaster] getWidth]}]
}
set_dont_touch [get_cells {u_clocking.u_gate_a.u_cell u_clocking.u_gate_b.u_cell u_clocking.u_mask_a.u_cell
  u_clocking.u_mask_b.u_cell u_clocking.u_clock_or.u_cell u_clocking.u_core_test_mux.u_cell}]

set_placement_padding -masters [get_lib_cells */sky130_fd_sc_hd__conb_1] -left 1 -right 1
detailed_placement

# Tree levels
# Following "Reduction of clock skew with selected nets in high performance CMOS VLSI" (section 3.2, clock pin
# clustering), the loads of each level are regrouped by place into clusters of nearly equal count, and each cluster's
# buffer stands at the centroid of its loads, so that the buffers of a level see about the same load.
proc location {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc clusters {terms size} {
  set count [expr {int(ceil([llength $terms] / double($size)))}]
  set size [expr {int(ceil([llength $terms] / double($count)))}]
  set points [lsort -real -index 1 [lmap term $terms { list $term {*}[location $term] }]]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lrange [lindex $points [expr {$index * [llength $points] / $count}]] 1 2]
  }
  for {set round 0} {$round < 12} {incr round} {
    # Points with the most to lose pick first, each the nearest centre that still has room.
    set ranked [lmap point $points {
      lassign $point term x y
      set distances [lmap centre $centres { expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])} }]
      set sorted [lsort -real $distances]
      list [expr {[lindex $sorted 0] - [lindex $sorted end]}] $point $distances
    }]
    set members [lrepeat $count {}]
    foreach entry [lsort -real -index 0 $ranked] {
      lassign $entry gain point distances
      foreach index [lsort -real -indices $distances] {
        if {[llength [lindex $members $index]] < $size} {
          lset members $index end+1 $point
          break
        }
      }
    }
    set centres [lmap group $members {
      list [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / [llength $group]}]
    }]
  }
  lmap group $members centre $centres { list $centre [lmap point $group { lindex $point 0 }] }
}

# Puts one buffer of the given cell in front of each cluster of the loads, and returns the new buffers' inputs.
proc build_level {terms size cell prefix} {
  set inputs {}
  set index 0
  foreach cluster [clusters $terms $size] {
    lassign $cluster centre group
    set pins [lmap term $group { get_pins [[$term getInst] getName]/[[$term getMTerm] getName] }]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -load_pins_on_diff_nets \
      -location [lmap value $centre { ord::dbu_to_microns [expr {round($value)}] }] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_$index]
    lappend inputs [[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm A]
    incr index
  }
  return $inputs
}

# Sinks of clk_core
# The east branch takes the SRAMs and the units beside them (accumulators, bank period, drain, slot outputs), so that
# its long wires don't wait behind the front ends' load.
set table_gates {{} {} {} {}}
set front_flops {}
set memories {}
set east_flops {}
foreach term [[[$core_mux findITerm X] getNet] getITerms] {
  if {![$term isInputSignal]} continue
  set name [[$term getInst] getName]
  if {[[[$term getInst] getMaster] isBlock]} {
    lappend memories $term
  } elseif {[regexp {^g_channel\\\[([0-3])\\\]\.u_channel\.u_phase\.g_entry.*\.u_gate\.u_gate$} $name -> channel]} {
    lset table_gates $channel end+1 $term
  } elseif {[string match *.u_average.* $name] || [string match u_drain.* $name] || [string match u_period.* $name]
      || [string match output_slot* $name]} {
    lappend east_flops $term
  } else {
    lappend front_flops $term
  }
}
puts "clk_core sinks: [llength [concat {*}$table_gates]] table gates, [llength $front_flops] front-end flops,\
  [llength $east_flops] east flops, [llength $memories] memory clock pins"

# Front end
# Table gates hang straight off cluster buffers, at the level of the leaf buffers of the plain flops.
set front_leaves [build_level $front_flops 16 sky130_fd_sc_hd__clkbuf_8 clock_front_leaf]
set front_clusters [build_level $front_leaves 12 sky130_fd_sc_hd__clkbuf_16 clock_front_cluster]
foreach channel {0 1 2 3} {
  set gates [lindex $table_gates $channel]
  lappend front_clusters {*}[build_level $gates 12 sky130_fd_sc_hd__clkbuf_16 clock_table${channel}_cluster]
}
set front_mains [build_level $front_clusters 9 sky130_fd_sc_hd__clkbuf_16 clock_front_main]

# East
# Each SRAM clock pin gets a buffer of its own beside it, in place of a leaf buffer, since the two pins of a macro
# lie at opposite corners.
set east_leaves [build_level $east_flops 16 sky130_fd_sc_hd__clkbuf_8 clock_east_leaf]
lappend east_leaves {*}[build_level $memories 1 sky130_fd_sc_hd__clkbuf_4 clock_memory]
set east_channels [build_level $east_leaves 6 sky130_fd_sc_hd__clkbuf_16 clock_east_channel]
set east_columns [build_level $east_channels 4 sky130_fd_sc_hd__clkbuf_16 clock_east_column]

# Roots beside the core test mux
lassign [$core_mux getLocation] mux_x mux_y
foreach {branch loads offset} [list front $front_mains -8.0 east $east_columns 8.0] {
  set root($branch) [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins_on_diff_nets \
    -load_pins [lmap term $loads { get_pins [[$term getInst] getName]/A }] \
    -location [list [expr {[ord::dbu_to_microns $mux_x] + $offset}] [expr {[ord::dbu_to_microns $mux_y] - 3.0}]] \
    -buffer_name clock_${branch}_root -net_name clock_$branch]
}

# The tree's cells keep their sizes and places through timing repair.
set_dont_touch [get_cells {clock_front_* clock_table* clock_east_* clock_memory*}]

set_placement_padding -masters [get_lib_cells */sky130_fd_sc_hd__conb_1] -left 1 -right 1
detailed_placement

# clk_reg tree
# The register port's tree is small and has one source, so the tree builder makes it.
set register_net [get_full_name [get_nets -of_objects [get_pins u_clocking.u_reg_test_mux.u_cell/X]]]
clock_tree_synthesis -clk_nets [list $register_net] -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} \
  -max_skew 0.3 -apply_ndr none
foreach mode $::env(MODES) {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $::env(MODES) 0]
estimate_parasitics -placement

# Delay targets
# As in section 3.3 of the same paper, the latest arrival is the target, and nets are adjusted from the upper levels
# down: a driver whose loads all arrive early by more than a step gets a weaker cell, which moves its whole subtree.
proc latest_below {output} {
  set latest 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer]} {
      set latest [expr {max($latest, [latest_below [get_pins [get_full_name $cell]/X]])}]
    } elseif {[string match *dlclkp* [get_property $cell ref_name]]} {
      set latest [expr {max($latest, [latest_below [get_pins [get_full_name $cell]/GCLK]])}]
    } else {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}

set weaker {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
foreach level {{clock_front_main_* clock_east_column_*} {clock_front_cluster_* clock_table* clock_east_channel_*}} {
  set drivers [get_cells $level]
  for {set round 0} {$round < 3} {incr round} {
    set arrivals [lmap cell $drivers { latest_below [get_pins [get_full_name $cell]/X] }]
    set target [latest_below [get_pins u_clocking.u_core_test_mux.u_cell/X]]
    set changed 0
    foreach cell $drivers arrival $arrivals {
      set master [get_property $cell ref_name]
      if {$target - $arrival < 0.1 || ![dict exists $weaker $master]} continue
      unset_dont_touch $cell
      replace_cell $cell [dict get $weaker $master]
      estimate_parasitics -placement
      if {[latest_below [get_pins [get_full_name $cell]/X]] > $target} {
        replace_cell $cell $master
      } else {
        incr changed
      }
      set_dont_touch $cell
    }
    estimate_parasitics -placement
    puts "delay targets on $level, round $round: target [format %.3f $target] ns, $changed nets changed"
    if {!$changed} break
  }
}

# Source paths
# The A and B sides are mirror images, so they differ only by the OR's two input pins. Should they still differ by
# more than the match needs, the nets from the pins to the gates are the ones to adjust.
set_mode rate_a
set arrival_a [get_property [get_pins u_clocking.u_core_test_mux.u_cell/X] arrival_max_rise]
set_mode rate_b
set arrival_b [get_property [get_pins u_clocking.u_core_test_mux.u_cell/X] arrival_max_rise]
set_mode [lindex $::env(MODES) 0]
puts "source paths at the slow corner: A [format %.3f $arrival_a] ns, B [format %.3f $arrival_b] ns"

# Timing with the tree
# Port budgets count from the mean clock arrival at their registers once the tree exists.
set ::clock_tree_built 1
foreach mode $::env(MODES) {
  read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
}
foreach mode $::env(MODES) {
  define_scene ${mode}_fast -mode $mode -liberty [concat $::env(FAST_LIB) $::env(MACRO_LIBS)]
  set_propagated_clock [all_clocks]
}
set_mode [lindex $::env(MODES) 0]
estimate_parasitics -placement
write_db $::env(RESULTS)/9_1_tree.odb

# Repair
# Setup first, then hold at both corners with a margin for the step to extracted wires. Logic keeps its pins and
# cones, so that the netlist stays close to synthesis for the equivalence check.
repair_design
repair_timing -setup -setup_margin 0.1 -skip_pin_swap
repair_timing -hold -hold_margin 0.1 -skip_pin_swap
set_placement_padding -masters [get_lib_cells */sky130_fd_sc_hd__conb_1] -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
foreach mode $::env(MODES) {
  puts "mode $mode"
  report_checks -scenes [list $mode ${mode}_fast] -path_delay min_max -format end -group_path_count 1
}
report_tns -digits 3
report_clock_latency -digits 3
report_design_area

write_db $::env(RESULTS)/9_clock.odb
