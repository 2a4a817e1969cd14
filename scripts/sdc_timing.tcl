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

set out [open $::env(OUT) w]
puts $out [format "derated setup %.4f hold %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}]]

# Without on-chip variation
# The reconvergence credit of a port path depends on which register its budget counts from, so the two sets of
# constraints are also timed with the global derates at 1.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
puts $out [format "plain setup %.4f hold %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}]]

# Slack of every port, which shows each budget and exception at the ports
set rows {}
foreach port [get_ports *] {
  set row [list port [get_full_name $port]]
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      lappend row [format %.4f $slack]
    } else {
      lappend row none
    }
  }
  lappend rows [join $row " "]
}
puts $out [join [lsort $rows] \n]
close $out
