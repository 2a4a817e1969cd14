# Buffers, inverters and delay cells that the layout added, by stage, net class and reason
# Each stage's database is read in a session of its own and lists its cells (CENSUS_DB to CENSUS_LIST). Given
# CENSUS_REPORT as well, the session then counts the added cells of its own database, the final one, against the
# synthesized netlist and the lists of the stages before it (CENSUS_STAGES, pairs of stage name and list file).

proc fail {message} {
  puts stderr "repair census: $message"
  exit 1
}

if {![file readable $::env(CENSUS_DB)]} {
  fail "no database $::env(CENSUS_DB)"
}
read_db $::env(CENSUS_DB)
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  fail "$::env(CENSUS_DB) holds no cells"
}

# Cells of this stage
set listing [open $::env(CENSUS_LIST) w]
foreach inst [$block getInsts] {
  puts $listing [$inst getName]
}
close $listing

if {[info exists ::env(CENSUS_REPORT)]} {

# Names as the database and the netlist agree on them
proc plain {name} {
  string map {\\ {}} $name
}

# Cells of the synthesized netlist
set netlist [open $::env(SYNTH_NETLIST)]
set synthesized [dict create]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(sky130_\S+)\s+\\?(\S+)\s*\($} $line -> master name]} {
    dict set synthesized [plain $name] $master
  } elseif {[regexp {^\s*sky130_} $line]} {
    fail "unread cell line in $::env(SYNTH_NETLIST): $line"
  }
}
close $netlist
if {[dict size $synthesized] == 0} {
  fail "no cells read from $::env(SYNTH_NETLIST)"
}

# Stage at which each cell first stands
set first_stage [dict create]
set stage_names {}
foreach {stage file} $::env(CENSUS_STAGES) {
  if {![file readable $file]} {
    fail "no cell list $file for stage $stage"
  }
  set count 0
  set list_file [open $file]
  while {[gets $list_file name] >= 0} {
    incr count
    set name [plain $name]
    if {![dict exists $first_stage $name]} {
      dict set first_stage $name $stage
    }
  }
  close $list_file
  if {$count == 0} {
    fail "cell list $file of stage $stage is empty"
  }
  lappend stage_names $stage
}
set final_stage $::env(CENSUS_STAGE)
lappend stage_names $final_stage

# Added repeaters of the final database
set repeater_pattern {__(buf|bufbuf|bufinv|clkbuf|clkdlybuf4s[0-9]+|clkinv|clkinvlp|dlygate4sd[0-9]|dlymetal6s[0-9]s|inv|probe_p|probec_p)_[0-9]+$}
set added [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[regexp $repeater_pattern [[$inst getMaster] getName]] && ![dict exists $synthesized $name]} {
    dict set added $inst 1
  }
}
if {[dict size $added] == 0} {
  fail "no added buffers found in $::env(CENSUS_DB)"
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc input_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return $term
    }
  }
  return NULL
}

# Driver of a net: an instance pin, an input port, or nothing
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [list inst $term]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {none {}}
}

# The net that the repair split: up through added cells to the first driver that synthesis made
proc root_net {net} {
  global added
  set seen {}
  while {1} {
    lassign [driver_of $net] kind term
    if {$kind ne "inst" || ![dict exists $added [$term getInst]] || [$net getName] in $seen} {
      return $net
    }
    lappend seen [$net getName]
    set upstream [input_term [$term getInst]]
    if {$upstream eq "NULL" || [$upstream getNet] eq "NULL"} {
      return $net
    }
    set net [$upstream getNet]
  }
}

# Loads of a split net: down through added cells to the cells and ports that synthesis gave it
proc final_loads {net} {
  global added
  set loads {}
  set pending [list $net]
  set visited [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $visited [$current getName]]} continue
    dict set visited [$current getName] 1
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[dict exists $added $inst]} {
        set out [output_term $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      } else {
        lappend loads [list inst $term]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port $bterm]
      }
    }
  }
  return $loads
}

proc term_name {kind term} {
  if {$kind eq "port"} {
    return [plain [$term getName]]
  }
  return "[plain [[$term getInst] getName]]/[[$term getMTerm] getName]"
}

proc term_point {kind term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Net classes
# The first rule that matches names the class. Loads are the cells and ports of the split net, driver its first
# driver from synthesis, and the span is the half perimeter of the box round all of them.
set long_span_um [expr {[info exists ::env(CENSUS_LONG_UM)] ? $::env(CENSUS_LONG_UM) : 400}]
proc net_class {driver_kind driver loads span_um} {
  global long_span_um
  set driver_name [expr {$driver_kind eq "none" ? "" : [term_name $driver_kind $driver]}]
  set count [llength $loads]
  set clock_pins 0
  set enable_pins 0
  set reset_pins 0
  set table_pins 0
  set macro_pins 0
  set output_ports 0
  foreach load $loads {
    lassign $load kind term
    if {$kind eq "port"} {
      incr output_ports
      continue
    }
    set pin [[$term getMTerm] getName]
    set inst [$term getInst]
    if {$pin in {CLK GATE_N clk0 clk1}} {
      incr clock_pins
    } elseif {$pin eq "SCE"} {
      incr enable_pins
    } elseif {$pin in {RESET_B SET_B}} {
      incr reset_pins
    }
    if {[[$inst getMaster] isBlock]} {
      incr macro_pins
    }
    if {[string match {*u_phase.g_entry*} [plain [$inst getName]]]} {
      incr table_pins
    }
  }
  set driver_macro [expr {$driver_kind eq "inst" && [[[$driver getInst] getMaster] isBlock]}]
  if {$clock_pins > 0 || [string match clk_* $driver_name]} {
    return clock
  }
  if {$driver_name eq "scan_en" || $enable_pins * 2 > $count} {
    return "scan enable"
  }
  if {[string match *_rst_n $driver_name] || $reset_pins * 2 > $count} {
    return reset
  }
  if {[string match {tdc_code*} $driver_name]} {
    return "TDC code input"
  }
  if {$table_pins * 2 > $count} {
    return "table write data and entry select"
  }
  if {$driver_macro || $macro_pins > 0} {
    return "SRAM bus"
  }
  if {$driver_kind eq "port" || $output_ports > 0} {
    return "port net"
  }
  if {$span_um > $long_span_um} {
    return "long net"
  }
  return other
}

# Reasons, from the names that the commands give their cells
proc reason {name} {
  set name [plain $name]
  foreach {pattern label} {
    input[0-9]* "port buffer"
    output[0-9]* "port buffer"
    hold[0-9]* hold
    load_slew[0-9]* "slew and capacitance"
    wire[0-9]* "wire length"
    split[0-9]* "fanout"
    rebuffer[0-9]* "timing rebuffer"
    antbuf[0-9]* antenna
    antload[0-9]* antenna
    clock_pad* "clock leaf delay"
    clock_* "clock tree"
    clkbuf_* "clock tree"
    scan_enable_* "scan enable tree"
    read_* "SRAM read pin"
    write_* "SRAM write pin"
  } {
    if {[string match $pattern $name]} {
      return $label
    }
  }
  return unnamed
}

# One row per added cell
set micron [$block getDbUnitsPerMicron]
set root_info [dict create]
set rows {}
dict for {inst flag} $added {
  set name [plain [$inst getName]]
  set stage [expr {[dict exists $first_stage $name] ? [dict get $first_stage $name] : $final_stage}]
  set in [input_term $inst]
  if {$in eq "NULL" || [$in getNet] eq "NULL"} {
    fail "$name has no input net"
  }
  set root [root_net [$in getNet]]
  set root_name [plain [$root getName]]
  if {![dict exists $root_info $root_name]} {
    lassign [driver_of $root] driver_kind driver
    set loads [final_loads $root]
    set points [lmap load $loads { term_point {*}$load }]
    if {$driver_kind ne "none"} {
      lappend points [term_point $driver_kind $driver]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set span 0.0
    if {[llength $points] > 1} {
      set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $micron}]
    }
    set class [net_class $driver_kind $driver $loads $span]
    set driver_name [expr {$driver_kind eq "none" ? "-" : [term_name $driver_kind $driver]}]
    dict set root_info $root_name [list $class $driver_name [llength $loads] $span]
  }
  lassign [dict get $root_info $root_name] class driver_name load_count span
  lappend rows [list $name [[$inst getMaster] getName] $stage [reason $name] $class $root_name $driver_name \
    $load_count [format %.0f $span]]
}

# Cell list for closer study
set cells_file [open $::env(CENSUS_CELLS) w]
puts $cells_file "cell,master,stage,reason,class,split_net,driver,loads,span_um"
foreach row $rows {
  puts $cells_file [join [lmap field $row { expr {[string match {*,*} $field] ? "\"$field\"" : $field} }] ,]
}
close $cells_file

# Tables
proc tally {rows key_index other_index} {
  set counts [dict create]
  foreach row $rows {
    dict incr counts [list [lindex $row $key_index] [lindex $row $other_index]]
  }
  return $counts
}

proc write_table {out title rows key_index other_index other_order} {
  set counts [tally $rows $key_index $other_index]
  set keys [lsort -unique [lmap row $rows { lindex $row $key_index }]]
  set present [lsort -unique [lmap row $rows { lindex $row $other_index }]]
  set others {}
  foreach item [concat $other_order $present] {
    if {$item in $present && $item ni $others} {
      lappend others $item
    }
  }
  puts $out "\n$title"
  puts $out [join [concat [list [format %-36s ""]] [lmap other $others { format " %10s" [string range $other 0 9] }] \
    [list [format %8s total]]] ""]
  set by_key {}
  foreach key $keys {
    set total 0
    foreach other $others {
      if {[dict exists $counts [list $key $other]]} {
        incr total [dict get $counts [list $key $other]]
      }
    }
    lappend by_key [list $key $total]
  }
  foreach entry [lsort -integer -decreasing -index 1 $by_key] {
    lassign $entry key total
    set cells [lmap other $others {
      format " %10s" [expr {[dict exists $counts [list $key $other]] ? [dict get $counts [list $key $other]] : ""}]
    }]
    puts $out [join [concat [list [format %-36s [string range $key 0 35]]] $cells [list [format %8d $total]]] ""]
  }
  set sums [lmap other $others {
    set sum 0
    foreach key $keys {
      if {[dict exists $counts [list $key $other]]} {
        incr sum [dict get $counts [list $key $other]]
      }
    }
    format " %10d" $sum
  }]
  puts $out [join [concat [list [format %-36s total]] $sums [list [format %8d [llength $rows]]]] ""]
}

set out [open $::env(CENSUS_REPORT) w]
puts $out "added buffers, inverters and delay cells in $::env(CENSUS_DB): [llength $rows]"
puts $out "cells of the synthesized netlist: [dict size $synthesized]"
puts $out "long net: a span over $long_span_um um"
set stage_order $stage_names
write_table $out "by reason (rows) and stage (columns)" $rows 3 2 $stage_order
write_table $out "by net class (rows) and stage (columns)" $rows 4 2 $stage_order
write_table $out "by net class (rows) and reason (columns)" $rows 4 3 {}

# Split nets with the most added cells
set per_root [dict create]
foreach row $rows {
  dict incr per_root [lindex $row 5]
}
puts $out "\nsplit nets with the most added cells"
puts $out [format "%6s %-22s %6s %7s  %-48s %s" cells class loads span driver net]
set listed 0
foreach {root count} [lsort -integer -decreasing -stride 2 -index 1 $per_root] {
  lassign [dict get $root_info $root] class driver_name load_count span
  puts $out [format "%6d %-22s %6d %7.0f  %-48s %s" $count [string range $class 0 21] $load_count $span \
    [string range $driver_name 0 47] $root]
  if {[incr listed] == 40} break
}
close $out
puts "repair census: [llength $rows] added cells, report in $::env(CENSUS_REPORT)"
}
