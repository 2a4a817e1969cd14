# The clock leaf that the new flop joins, before and after the change, at each corner
# Reads the layout of LEAF_DEF, extracted as the clock report extracts it, and reports the leaf net's driver, wire
# length, pin and wire capacitance, and the clk_a arrival at the driver's output and at each of its sinks.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set corners [list ss $::env(SLOW_LIB) tt $::env(TYPICAL_LIB) ff $::env(FAST_LIB)]
foreach {corner lib} $corners {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_def $::env(LEAF_DEF)
read_sdc -mode rate_a constraints/rate_a.sdc
foreach {corner lib} $corners {
  define_scene rate_a_$corner -mode rate_a -liberty [concat $lib $::env(MACRO_LIBS)]
}
set_mode rate_a
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

set block [ord::get_db_block]
set net [$block findNet $::env(LEAF_NET)]
if {$net eq "NULL"} {
  error "leaf_report: no net $::env(LEAF_NET)"
}

proc arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
  set head "(clk_a ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "leaf_report: no arrival of clk_a at [get_full_name $pin] in $scene"
  }
  return $late
}

set report [open $::env(REPORT) w]
set driver {}
set sinks {}
foreach term [$net getITerms] {
  set name [[$term getInst] getName]/[[$term getMTerm] getName]
  if {[$term isOutputSignal]} {
    set driver $name
  } else {
    lappend sinks $name
  }
}
set wire [$net getWire]
set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
puts $report "leaf $::env(LEAF_NET) of $::env(LEAF_DEF): driver $driver, [llength $sinks] sinks, wire [format %.1f $length] um"
proc origin {pin} {
  global block
  set inst [$block findInst [file dirname $pin]]
  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
if {[info exists ::env(LEAF_SINK)]} {
  lassign [origin $::env(LEAF_SINK)] x y
  lassign [origin $driver] dx dy
  set nearest {}
  foreach sink $sinks {
    if {$sink eq $::env(LEAF_SINK)} continue
    lassign [origin $sink] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  puts $report [format "  %s at (%.1f, %.1f) um: %.1f um from the driver, %.1f um from the nearest other sink" \
    $::env(LEAF_SINK) $x $y [expr {abs($dx - $x) + abs($dy - $y)}] $nearest]
}
with_output_to_variable text { report_net -scene rate_a_ss -digits 4 [get_nets $::env(LEAF_NET)] }
foreach line [split $text "\n"] {
  if {[regexp {(Pin|Wire|Total) capacitance} $line]} {
    puts $report "  ss [string trim $line]"
  }
}
foreach corner {ss tt ff} {
  set source [arrival [get_pins $driver] rate_a_$corner]
  set latest 0
  set latest_sink {}
  foreach sink $sinks {
    set at [arrival [get_pins $sink] rate_a_$corner]
    if {$at > $latest} {
      set latest $at
      set latest_sink $sink
    }
  }
  puts $report [format "  %s driver output %.4f ns, latest sink %.4f ns (%s), leaf delay %.4f ns" $corner $source \
    $latest $latest_sink [expr {$latest - $source}]]
  if {[info exists ::env(LEAF_SINK)]} {
    set at [arrival [get_pins $::env(LEAF_SINK)] rate_a_$corner]
    puts $report [format "  %s %s %.4f ns" $corner $::env(LEAF_SINK) $at]
  }
}
close $report
