# Scan enable tree, buffers at the SRAM read pins, and repair after the clock tree
source $::env(FLOW_DIR)/libraries.tcl
read_liberty $::env(FAST_LIB)
keep_out_of_repair
read_db $::env(RESULTS)/9_clock.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
foreach mode $::env(MODES) {
  define_scene ${mode}_fast -mode $mode -liberty [concat $::env(FAST_LIB) $::env(MACRO_LIBS)]
  set_propagated_clock [all_clocks]
}
set_mode [lindex $::env(MODES) 0]
set block [ord::get_db_block]

# Old enable buffers
# Every mode holds scan_en by case analysis, so the repairs so far took its net for a constant: they left long
# chains of small buffers and sized them down for area. These go, and every scan enable pin joins the port's net.
set enable [$block findNet scan_en]
set pending [list $enable 0]
set old_cells {}
set enable_pins {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net inverted]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?(buf|bufbuf|inv|invlp|bufinv|dlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} \
        $master -> clock kind]} {
      # Repair also uses bufinv (an inverter with a buffer stage) and clkinvlp, which invert like inv, and delay
      # cells, which don't.
      set inverting [expr {$kind in {inv invlp bufinv}}]
      lappend old_cells $inst
      set output [$inst findITerm [expr {$inverting ? "Y" : "X"}]]
      lappend pending [$output getNet] [expr {$inverted ^ $inverting}]
    } elseif {$inverted} {
      error "[$inst getName]/[[$term getMTerm] getName] takes the scan enable inverted"
    } else {
      lappend enable_pins $term
    }
  }
}
set old_nets {}
foreach inst $old_cells {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend old_nets [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}
foreach term $enable_pins {
  $term connect $enable
}
puts "scan enable: [llength $old_cells] old buffers removed, [llength $enable_pins] enable pins"

# Tree levels
# The loads of a level are cut in two across the wider side of their box, between whole groups, until a part holds
# at most a group's count of loads and spans no more than the level's bound; a part within the count but wider than
# the bound is cut at its widest gap. Each part gets one buffer at its centroid. Vertical strips cut into groups from
# south to north, as this stage first built them, joined flops on either side of a macro or along a row of the
# phase tables: leaves spread over up to 830 um and drove their enable pins with 1.516 ns of slew at the slow corner
# (run 136). The tree's cells are kept out of repair, so the bound is what holds a leaf's wire.
proc location {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc parts {points size span} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $points]
  if {$count <= $size && ($span <= 0 || max($width, $height) <= $span)} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  if {$count > $size} {
    set groups [expr {int(ceil($count / double($size)))}]
    set split [expr {round($count * ($groups / 2) / double($groups))}]
  } else {
    set split 1
    set widest -1.0
    for {set index 1} {$index < $count} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set split $index
      }
    }
  }
  concat [parts [lrange $sorted 0 [expr {$split - 1}]] $size $span] [parts [lrange $sorted $split end] $size $span]
}

proc buffer_level {terms size span cell prefix} {
  set points [lmap term $terms { list $term {*}[location $term] }]
  set inputs {}
  set index 0
  set widest 0.0
  foreach group [parts $points $size [ord::microns_to_dbu $span]] {
    set xs [lmap point $group { lindex $point 1 }]
    set ys [lmap point $group { lindex $point 2 }]
    set widest [expr {max($widest, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $group]}]
    set pins [lmap point $group {
      set term [lindex $point 0]
      get_pins [[$term getInst] getName]/[[$term getMTerm] getName]
    }]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_$index]
    lappend inputs [[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm A]
    incr index
  }
  puts "scan enable: $index $prefix buffers, widest group [format %.1f [ord::dbu_to_microns [expr {round($widest)}]]] um"
  return $inputs
}

# Scan enable tree
# At most 24 enable pins share a leaf, within 150 um, so that a leaf net stays within a few rows of flops; a branch
# buffer drives at most 12 leaves within 600 um. The upper levels have no bound. The root stands by the scan_en pin
# and drives the two halves of the die.
set loads $enable_pins
foreach {size span cell level} {24 150 sky130_fd_sc_hd__buf_4 leaf 12 600 sky130_fd_sc_hd__buf_8 branch
    6 0 sky130_fd_sc_hd__buf_16 region 4 0 sky130_fd_sc_hd__buf_16 trunk} {
  set loads [buffer_level $loads $size $span $cell scan_enable_$level]
}
set pin_box [lindex [[lindex [[$block findBTerm scan_en] getBPins] 0] getBoxes] 0]
set root [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 \
  -load_pins [lmap term $loads { get_pins [[$term getInst] getName]/A }] \
  -location [list [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
    [expr {[ord::dbu_to_microns [$pin_box yMin]] - 10.0}]] \
  -buffer_name scan_enable_root -net_name scan_enable_root]

# The tree keeps its cells through timing repair, which would size them down again on the constant net.
set_dont_touch [get_cells scan_enable_*]

# SRAM read pins
# The memory's outputs drive little: a buffer by each read pin takes the long wire to the read register.
set read_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL" || [llength [[$term getNet] getITerms]] < 2} continue
    lassign [location $term] x y
    set pins [lmap load [[$term getNet] getITerms] {
      if {$load eq $term} continue
      get_pins [[$load getInst] getName]/[[$load getMTerm] getName]
    }]
    set name [string map {\\ {} . _ [ _ ] _} [$inst getName]_[[$term getMTerm] getName]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $pins \
      -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
      -buffer_name read_$name -net_name read_$name
    incr read_buffers
  }
}
puts "read pins: $read_buffers buffers"
set_dont_touch [get_cells read_*]

# SRAM write pins by the notch
# A macro of the lowest row whose west end stands closer to the notch than a channel's width has only its halo
# there, which can't carry all the write buses to its south edge, so most of them run round its east end, up to
# 1.8 mm. A buffer at the top of either end drives each of those pins: the data pins go through the vertical
# channel at the east end, and the address and mask pins round the nearer end, which for port 0 is the halo.
set die_width [[$block getDieArea] xMax]
set channel [ord::microns_to_dbu $::env(MACRO_CHANNEL)]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set write_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] - $die_width / 4 >= $channel || [$box yMin] > [$box dy]} continue
  set west_mouth [list [ord::dbu_to_microns [expr {[$box xMin] - $halo / 2}]] \
    [ord::dbu_to_microns [expr {[$box yMax] + $halo}]]]
  set east_mouth [list [ord::dbu_to_microns [expr {[$box xMax] + $channel / 2}]] \
    [ord::dbu_to_microns [expr {[$box yMax] + $halo}]]]
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL" || [[$term getBBox] yMax] > [$box yMin] + 2000} continue
    set pin [[$term getMTerm] getName]
    set west_distance [expr {[[$term getBBox] xMin] - [$box xMin]}]
    set name [string map {\\ {} . _ [ _ ] _} [$inst getName]_$pin]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [get_pins [$inst getName]/$pin] \
      -location [expr {[string match din* $pin] || $west_distance > [$box dx] / 2 ? $east_mouth : $west_mouth}] \
      -buffer_name write_$name -net_name write_$name
    incr write_buffers
  }
}
puts "write pins by the notch: $write_buffers buffers"
if {$write_buffers == 0} {
  error "no macro of the lowest row stands by the notch"
}
set_dont_touch [get_cells write_*]

set_placement_padding -masters [get_lib_cells */sky130_fd_sc_hd__conb_1] -left 1 -right 1
detailed_placement

# Slew and capacitance with the enable free
# repair_design passes over nets held by case analysis, so the enable's case is lifted in every mode while it runs.
# The constraints are read again afterwards.
foreach mode $::env(MODES) {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
set_mode [lindex $::env(MODES) 0]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
foreach mode $::env(MODES) {
  read_sdc -mode $mode [dict get $::env(MODE_SDCS) $mode]
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $::env(MODES) 0]

# Hold at the slow and fast corners
# Setup was repaired with the tree, and a second setup repair here would size the whole design again. The hold
# margin covers the step from the placement's wire estimate to extracted wires at the fast corner, where hold is
# tightest.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.12 -skip_pin_swap
set_placement_padding -masters [get_lib_cells */sky130_fd_sc_hd__conb_1] -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach mode $::env(MODES) {
  puts "mode $mode"
  report_checks -scenes [list $mode ${mode}_fast] -path_delay min_max -format end -group_path_count 1
}
report_tns -digits 3
foreach mode $::env(MODES) {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(RESULTS)/9_scan_enable.odb
