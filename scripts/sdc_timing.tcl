# Worst setup and hold slack of the routed layout under one set of constraints at one corner
# Environment: LIBERTY, MACRO_LIBS, DATABASE, SPEF, SDC, OUT
read_liberty $::env(LIBERTY)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# The project's constraints create clk_core and resolve their budgets only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Reference registers of the port budgets
# The hand-off SDC names one register for each clock, and the project's constraints ask at_mean_arrival for the one
# nearest the mean at this corner. A port's slack moves by the distance between the two, so their arrivals are
# written out in full.
set handle [open $::env(SDC)]
set text [read $handle]
close $handle
set references {}
foreach {match clock pin} [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
  if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
    error "sdc_timing: $::env(SDC) counts the budgets of $clock from two registers"
  }
  dict set references $clock $pin
}
if {![dict size $references] && [info commands at_mean_arrival] ne ""} {
  foreach clock [all_clocks] {
    set found [at_mean_arrival [get_name $clock]]
    set at [lsearch $found -reference_pin]
    if {$at >= 0} {
      dict set references [get_name $clock] [get_full_name [lindex $found [expr {$at + 1}]]]
    }
  }
}

set out [open $::env(OUT) w]
puts $out [format "derated setup %.4f hold %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}]]

# Without on-chip variation
# The reconvergence credit of a port path depends on which register its budget counts from, so the two sets of
# constraints are also timed with the global derates at 1.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
puts $out [format "plain setup %.6f hold %.6f" [expr {[sta::worst_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}]]

# Reference arrivals without on-chip variation
dict for {clock pin} $references {
  with_output_to_variable report { report_arrival -digits 6 [get_pins $pin] }
  set head "($clock ^) r "
  set at [string first $head $report]
  if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "sdc_timing: no rising arrival of $clock at $pin"
  }
  puts $out [format "reference %s %s early %.6f late %.6f" $clock $pin $early $late]
}

# Slack of every port, which shows each budget and exception at the ports
set rows {}
foreach port [get_ports *] {
  set row [list port [get_full_name $port]]
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      lappend row [format %.6f $slack]
    } else {
      lappend row none
    }
  }
  lappend rows [join $row " "]
}
puts $out [join [lsort $rows] \n]
close $out
