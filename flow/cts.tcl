# Clock tree, then timing repair at the slow and fast corners in every mode
source $::env(FLOW_DIR)/libraries.tcl
read_liberty $::env(FAST_LIB)
keep_out_of_repair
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

# Memory port gates
# Each drives one macro clock pin at the level of the east segments, in place of a segment and a leaf inverter.
set memory_gate_cells [get_cells -hierarchical *.u_average.u_bank*.u_*_gate.u_gate]
foreach gate $memory_gate_cells {
  replace_cell $gate sky130_fd_sc_hd__sdlclkp_4
}

# Core test mux
# The test mux drives both roots, and drive 8 takes 0.1 ns less than drive 2 even at the roots' smallest load.
replace_cell [get_cells u_clocking.u_core_test_mux.u_cell] sky130_fd_sc_hd__mux2_8

# Glitch-free mux cells
# Each gate and mask drives only the next cell of its side, so the smallest sizes are the fastest: dlclkp_1 and
# and2_1 took 0.06 ns off the source path at ss on run 79's wires, against dlclkp_2 and and2_2.
foreach side {a b} {
  replace_cell [get_cells u_clocking.u_gate_$side.u_cell] sky130_fd_sc_hd__dlclkp_1
  replace_cell [get_cells u_clocking.u_mask_$side.u_cell] sky130_fd_sc_hd__and2_1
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

# Each side's flops (synchronizers, enable and activity detector) hang off a buffer of their own, so that no register
# is clocked straight from a pin, while the gate stays on the pin's net. The two buffers are a mirror pair as well, in
# the row under the flops, next to the axis.
foreach side {a b} {
  set gate [$block findInst u_clocking.u_gate_$side.u_cell]
  set pins {}
  foreach term [[[$block findBTerm clk_$side] getNet] getITerms] {
    if {[$term getInst] ne $gate && [$term isInputSignal]} {
      lappend pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    }
  }
  set side_buffer($side) [get_full_name [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins $pins \
    -load_pins_on_diff_nets -buffer_name clock_side_$side -net_name clock_side_$side]]
}
place_pair [$block findInst $side_buffer(a)] [$block findInst $side_buffer(b)] $site_width 4

# Scan clock port buffer
# clk_scan feeds both test muxes, so a buffer under the mux takes the port's net to them.
set scan_buffer [get_full_name [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
  -load_pins [get_pins {u_clocking.u_core_test_mux.u_cell/A1 u_clocking.u_reg_test_mux.u_cell/A1}] \
  -buffer_name clock_scan_port -net_name clock_scan_port]]
place_centred [$block findInst $scan_buffer] 4
set_dont_touch [get_cells [list u_clocking.u_gate_a.u_cell u_clocking.u_gate_b.u_cell u_clocking.u_mask_a.u_cell \
  u_clocking.u_mask_b.u_cell u_clocking.u_clock_or.u_cell u_clocking.u_core_test_mux.u_cell $side_buffer(a) \
  $side_buffer(b) $scan_buffer]]

# Table gates at their flops
# A table gate drives its entry's 16 flops without a buffer, so it is moved to their centroid before the levels
# are built, and the legalizer then finds it a free site nearby.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]
foreach gate [get_cells -hierarchical *.u_phase.g_entry*.u_gate.u_gate] {
  set inst [$block findInst [get_full_name $gate]]
  set flops [lmap term [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$term isInputSignal]} { set term } else continue
  }]
  set x [expr {[tcl::mathop::+ {*}[lmap term $flops { [$term getBBox] xMin }]] / [llength $flops]}]
  set y [expr {[tcl::mathop::+ {*}[lmap term $flops { [$term getBBox] yMin }]] / [llength $flops]}]
  $inst setLocation [on_site [expr {$x - [[$inst getMaster] getWidth] / 2}]] \
    [expr {$core_bottom + $row_height * int(($y - $core_bottom) / $row_height)}]
}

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

# Each cluster may take a fifth more than the mean, so that a stray load joins the nearest cluster and no cluster
# has to reach across the block for its last members.
proc clusters {terms size} {
  set count [expr {int(ceil([llength $terms] / double($size)))}]
  set size [expr {int(ceil(1.2 * [llength $terms] / double($count)))}]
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
    # A centre that drew no point stays where it is.
    set centres [lmap group $members centre $centres {
      if {![llength $group]} {
        set centre
      } else {
        list [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}] \
          [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / [llength $group]}]
      }
    }]
  }
  lmap group $members centre $centres {
    if {![llength $group]} continue
    list $centre [lmap point $group { lindex $point 0 }]
  }
}

# A leaf whose flops lie far apart is split in two at the median, and each half again while its flops lie far apart:
# a leaf's capacity can force a flop far from the rest into a cluster. In run 117 nine at_time flops of one channel
# strung along 495 um of a channel row gave their pins 172 ps of slew at the typical corner, over the 150 ps limit,
# and in run 134 one half of a split leaf still spanned 417 by 506 um, with 239 ps at six pins.
proc spread_of {points} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
    [tcl::mathfunc::min {*}$ys]}
}

proc split_spread {points} {
  if {[llength $points] < 2 || [spread_of $points] <= $::leaf_spread} {
    return [split_at_median $points 1]
  }
  set result {}
  foreach half [split_at_median $points 2] {
    set members [lindex $half 1]
    lappend result {*}[split_spread [lmap point $points { if {[lindex $point 0] in $members} { set point } else continue }]]
  }
  return $result
}

proc compact_clusters {terms size} {
  set result {}
  foreach cluster [clusters $terms $size] {
    lassign $cluster centre group
    lappend result {*}[split_spread [lmap term $group { list $term {*}[location $term] }]]
  }
  return $result
}
set leaf_spread 250000

# Upper levels split their loads top down instead, each time at the median across the wider side, so that every
# group covers a compact part of its branch.
proc bisect {terms size} {
  split_at_median [lmap term $terms { list $term {*}[location $term] }] \
    [expr {int(ceil([llength $terms] / double($size)))}]
}

proc split_at_median {points count} {
  if {$count <= 1} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]] / [llength $points]}]
    return [list [list [list $x $y] [lmap point $points { lindex $point 0 }]]]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set first [expr {$count / 2}]
  set split [expr {round([llength $sorted] * $first / double($count))}]
  concat [split_at_median [lrange $sorted 0 [expr {$split - 1}]] $first] \
    [split_at_median [lrange $sorted $split end] [expr {$count - $first}]]
}

# Puts one buffer of the given cell in front of each group of the loads, and returns the new buffers' inputs.
proc build_level {terms size cell prefix {grouping clusters}} {
  set inputs {}
  if {![llength $terms]} {
    return $inputs
  }
  set index 0
  foreach cluster [$grouping $terms $size] {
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
set memory_gates {}
set east_flops {}
foreach term [[[$core_mux findITerm X] getNet] getITerms] {
  if {![$term isInputSignal]} continue
  set name [[$term getInst] getName]
  if {[regexp {\.u_average\.u_bank[01]\.u_(write|read)_gate\.u_gate$} $name]} {
    lappend memory_gates $term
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
  [llength $east_flops] east flops, [llength $memory_gates] memory port gates"
if {[llength $memory_gates] != 16} {
  error "cts: [llength $memory_gates] memory port gates on clk_core, 16 expected"
}

# Table leaves
# The gate's own output stage gives its 16 flops a slew of about 0.2 ns at the typical corner, over the 0.15 ns that
# clock pins may see there, so a drive-16 buffer beside each gate drives the flops (drive 8 still left some pins
# at 0.16 ns). An entry whose flops lie far apart gets two, one for each half.
foreach channel {0 1 2 3} {
  foreach gate [lindex $table_gates $channel] {
    set flops [lmap term [[[[$gate getInst] findITerm GCLK] getNet] getITerms] {
      if {[$term isInputSignal]} { set term } else continue
    }]
    set xs [lmap term $flops { lindex [location $term] 0 }]
    set ys [lmap term $flops { lindex [location $term] 1 }]
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
      [tcl::mathfunc::min {*}$ys]}]
    build_level $flops [expr {$spread > 200000 ? 8 : 16}] \
      sky130_fd_sc_hd__clkbuf_16 clock_table_leaf
  }
}

# Front end
# Table gates hang straight off cluster buffers, at the level of the leaf buffers of the plain flops.
set front_leaves [build_level $front_flops 16 sky130_fd_sc_hd__clkbuf_16 clock_front_leaf compact_clusters]
set front_clusters [build_level $front_leaves 12 sky130_fd_sc_hd__clkbuf_16 clock_front_cluster]
foreach channel {0 1 2 3} {
  set gates [lindex $table_gates $channel]
  lappend front_clusters {*}[build_level $gates 12 sky130_fd_sc_hd__clkbuf_16 clock_table${channel}_cluster]
}
set front_mains [build_level $front_clusters 9 sky130_fd_sc_hd__clkbuf_16 clock_front_main]

# East
# Each memory port gate stands beside its macro clock pin, since the two pins of a macro lie at opposite corners.
# The east flops lie thinly along the channels, so their leaves are smaller.
set east_leaves [build_level $east_flops 12 sky130_fd_sc_hd__clkbuf_8 clock_east_leaf compact_clusters]
foreach term $memory_gates {
  # In the horizontal channel beside the pin, just outside the halo, since the vertical channels and the notch
  # hold no rows
  set gate [$term getInst]
  set pin [lindex [lmap load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} { set load } else continue
  }] 0]
  lassign [location $pin] x y
  set box [[$pin getInst] getBBox]
  set reach [expr {$::env(MACRO_HALO) * 1000 + 5000}]
  set place_y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $reach : [$box yMax] + $reach}]
  $gate setLocation [on_site [expr {round($x) - [[$gate getMaster] getWidth] / 2}]] \
    [expr {$core_bottom + $row_height * int(($place_y - $core_bottom) / $row_height)}]
  $gate setPlacementStatus PLACED
}

# Spine and ribs
# The root drives a spine driver at the top of the vertical channel west of the second macro column. Its wire runs
# down that channel, and each horizontal channel gets rib drivers at the spine. A rib drives segment buffers along
# its channel, which drive the leaves. Leaves in the free grid cell west of the spine form clusters of their own.
set macro_boxes [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getBBox } else continue }]
set columns_west [lsort -integer -unique [lmap box $macro_boxes { $box xMin }]]
set first_column_east [tcl::mathfunc::max {*}[lmap box $macro_boxes {
  if {[$box xMin] == [lindex $columns_west 0]} { $box xMax } else continue
}]]
set spine_x [expr {($first_column_east + [lindex $columns_west 1]) / 2}]
set row_bottoms [lsort -integer -unique [lmap box $macro_boxes { $box yMin }]]
set row_tops [lsort -integer -unique [lmap box $macro_boxes { $box yMax }]]
set core_area [$block getCoreArea]
set channel_lines {}
set channel_reach {}
foreach bottom [concat $row_bottoms [$core_area yMax]] top [concat [$core_area yMin] $row_tops] {
  lappend channel_lines [expr {($bottom + $top) / 2}]
  lappend channel_reach [expr {($bottom - $top) / 2 + 40000}]
}

set west_leaves {}
set rib_leaves [lrepeat [llength $channel_lines] {}]
set rib_gates [lrepeat [llength $channel_lines] {}]
foreach term $memory_gates {
  lassign [location $term] x y
  set distances [lmap line $channel_lines { expr {abs($y - $line)} }]
  lset rib_gates [lindex [lsort -real -indices $distances] 0] end+1 $term
}
foreach term $east_leaves {
  lassign [location $term] x y
  set distances [lmap line $channel_lines { expr {abs($y - $line)} }]
  set channel [lindex [lsort -real -indices $distances] 0]
  if {$x < $spine_x && [lindex $distances $channel] > [lindex $channel_reach $channel]} {
    lappend west_leaves $term
  } else {
    lset rib_leaves $channel end+1 $term
  }
}

set east_tops [build_level [build_level $west_leaves 6 sky130_fd_sc_hd__clkbuf_16 clock_east_cluster bisect] 100 \
  sky130_fd_sc_hd__clkbuf_16 clock_east_west bisect]
set rib_x [ord::dbu_to_microns [expr {[lindex $columns_west 1] + 20000}]]

# A channel's segments are split at the spine into a west and an east side, and a side with more than six segments
# is halved again, each group with a rib of its own at the spine. One rib for a whole channel drove 13 segments over
# 1,770 um in run 99 (0.61 ns at ss with a slew of 0.63 ns, which slowed its segments to 0.50 ns), and set the
# latest east sink.
set spine_dbu [ord::microns_to_dbu $rib_x]
# The memory port gates hang on the ribs beside the segments: a gate passes the clock uninverted, so it takes the
# place of a segment and a leaf inverter. A side's segments alone decide how many ribs it gets, and each gate joins
# the rib whose segments lie nearest. Counted as segments, the gates made two more ribs in run 129, and the spine
# drivers, loaded with them, took 0.14 ns longer, which set the insertion delay.
foreach line $channel_lines leaves $rib_leaves gates $rib_gates {
  if {![llength $leaves] && ![llength $gates]} continue
  set segments [build_level $leaves 4 sky130_fd_sc_hd__clkbuf_16 clock_east_segment bisect]
  foreach side {west east} {
    set points [lmap term $segments {
      lassign [location $term] x y
      if {($x < $spine_dbu) != ($side eq "west")} continue
      list $term $x $y
    }]
    set side_gates [lmap term $gates {
      lassign [location $term] x y
      if {($x < $spine_dbu) != ($side eq "west")} continue
      list $term $x $y
    }]
    if {![llength $points] && ![llength $side_gates]} continue
    set groups [expr {[llength $points] ? [split_at_median $points [expr {int(ceil([llength $points] / 6.0))}]] :
      [list [list {0 0} {}]]}]
    foreach gate $side_gates {
      lassign $gate term x y
      set distances [lmap group $groups {
        lassign [lindex $group 0] centre_x centre_y
        expr {[llength [lindex $group 1]] ? abs($x - $centre_x) + abs($y - $centre_y) : 0}
      }]
      set nearest [lindex [lsort -real -indices $distances] 0]
      lset groups $nearest 1 end+1 $term
    }
    foreach group $groups {
      set rib [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins_on_diff_nets \
        -load_pins [lmap term [lindex $group 1] { get_pins [[$term getInst] getName]/[[$term getMTerm] getName] }] \
        -location [list $rib_x [ord::dbu_to_microns $line]] -buffer_name clock_east_rib -net_name clock_east_rib]
      lappend east_tops [[$block findInst [get_full_name $rib]] findITerm A]
    }
  }
}

# Two spines
# One spine driver for every rib drove 1,315 um of wire and nine loads in run 109, 0.46 ns at ss, and the east
# branch then set the insertion delay. The ribs and clusters of the upper two channels and those of the lower ones
# get a spine driver each, both at the top of the channel.
set split_y [expr {([lindex $channel_lines 1] + [lindex $channel_lines 2]) / 2}]
set spines {}
foreach half {upper lower} {
  set loads [lmap term $east_tops {
    lassign [location $term] x y
    if {($y >= $split_y) != ($half eq "upper")} continue
    get_pins [[$term getInst] getName]/A
  }]
  if {![llength $loads]} continue
  set spine [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins_on_diff_nets -load_pins $loads \
    -location [list $rib_x [ord::dbu_to_microns [lindex $channel_lines end]]] -buffer_name clock_east_spine \
    -net_name clock_east_spine]
  lappend spines [[$block findInst [get_full_name $spine]] findITerm A]
}
set east_tops $spines

# Roots beside the core test mux
# The front ends get three roots, each for a third of the mains. A root's wire to its mains is the slowest step of
# their paths: with two roots, each drove 0.33 to 0.36 pF with a slew of 0.6 ns at ss (run 79).
lassign [$core_mux getLocation] mux_x mux_y
set front_parts [lmap part [split_at_median [lmap term $front_mains { list $term {*}[location $term] }] 3] {
  lindex $part 1
}]
foreach branch {front front front east} loads [concat $front_parts [list $east_tops]] offset {-24.0 -16.0 -8.0 8.0} {
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins_on_diff_nets \
    -load_pins [lmap term $loads { get_pins [[$term getInst] getName]/A }] \
    -location [list [expr {[ord::dbu_to_microns $mux_x] + $offset}] [expr {[ord::dbu_to_microns $mux_y] - 3.0}]] \
    -buffer_name clock_${branch}_root -net_name clock_$branch
}

# Inverting upper levels
# A clock inverter drives a long wire in about half the time of a clock buffer of the same size. The front ends'
# roots and mains carry their longest wires. In the east every level below the spine inverts too, since the far
# corner needs the most levels. Each branch has an even count of inverters, so every sink sees the source's rising
# edge.
proc to_inverter {name cell} {
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  lassign [$buffer getLocation] x y
  odb::dbInst_destroy $buffer
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  [$inverter findITerm A] connect $input
  [$inverter findITerm Y] connect $output
}

foreach cell [get_cells {clock_front_main_* clock_east_spine* clock_east_rib* clock_east_west*}] {
  to_inverter [get_full_name $cell] sky130_fd_sc_hd__clkinv_16
}
foreach cell [get_cells {clock_front_root*}] {
  to_inverter [get_full_name $cell] sky130_fd_sc_hd__clkinv_8
}
foreach cell [get_cells {clock_east_segment_* clock_east_cluster_* clock_east_leaf_*}] {
  to_inverter [get_full_name $cell] sky130_fd_sc_hd__clkinv_8
}
global_connect

# The tree's cells keep their sizes and places through timing repair, and its nets get no repair buffers.
set tree_cells [get_cells {clock_front_* clock_table* clock_east_*}]
set_dont_touch $tree_cells
set_dont_touch [get_nets -of_objects [concat [get_pins u_clocking.u_core_test_mux.u_cell/X] \
  [get_pins -of_objects [concat $tree_cells $memory_gate_cells] -filter "direction == output"]]]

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
# Nets are adjusted from the upper levels down.
source $::env(FLOW_DIR)/clock_targets.tcl
foreach level {{clock_front_main_* clock_east_rib* clock_east_west_*}
    {clock_front_cluster_* clock_table?_cluster_* clock_east_segment_* clock_east_cluster_* memory_gates}
    {clock_front_leaf_* clock_table_leaf_* clock_east_leaf_*}} {
  set target [latest_below [get_pins u_clocking.u_core_test_mux.u_cell/X] 1]
  set padded 0
  set cells [get_cells [lsearch -all -inline -not $level memory_gates]]
  if {"memory_gates" in $level} {
    set cells [concat $cells $memory_gate_cells]
  }
  foreach cell $cells {
    set pad [lindex [pad_driver $cell $target] 0]
    if {$pad eq ""} continue
    incr padded

    # A delay cell in front of a large driver slows that driver too, so each one in the upper levels is checked
    # again on the estimated wires, and made faster or taken out while its subtree passes the target.
    if {![string match clock_*_leaf_* [get_full_name $cell]] && ![string match *_gate.u_gate [get_full_name $cell]]} {
      estimate_parasitics -placement
      if {[llength [trim_pad $pad [expr {$target - 0.05}]]]} {
        incr padded -1
      }
    }
  }
  estimate_parasitics -placement
  puts "delay targets on $level: target [format %.3f $target] ns, $padded delay cells"
}

# Padding marks each driver that it looks at as do-not-touch, but the scan enable stage must still join the memory
# port gates' test enables to its tree.
unset_dont_touch $memory_gate_cells
set_placement_padding -masters [get_lib_cells */sky130_fd_sc_hd__conb_1] -left 1 -right 1
detailed_placement
estimate_parasitics -placement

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
  read_sdc -mode $mode [dict get $::env(MODE_SDCS) $mode]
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
repair_timing -setup -setup_margin 0.3 -skip_pin_swap
repair_timing -hold -hold_margin 0.1 -setup_margin 0.3 -skip_pin_swap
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
