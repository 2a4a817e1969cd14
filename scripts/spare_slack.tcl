# Setup slack of every clk_core register endpoint of a routed layout in one mode at one corner, and the share of
# endpoints that can take a fix of each allowance. Environment: LIBERTY, MACRO_LIBS, DATABASE, SPEF, SDC, OUT
read_liberty $::env(LIBERTY)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Functional data pins
# Flop data pins and the SRAMs' synchronous inputs count. The scan pins carry no functional path in this mode, the
# asynchronous set and reset pins have their own trees, and the spare flops are tied.
set slacks {}
set named {}
set unconstrained 0
foreach pin [all_registers -clock clk_core -edge_triggered -data_pins] {
  set name [get_full_name $pin]
  if {[string match spare_* $name] || [get_property $pin lib_pin_name] in {SCD SCE RESET_B SET_B}} continue
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    incr unconstrained
    continue
  }
  lappend slacks $slack
  lappend named [list $slack $name]
}
set count [llength $slacks]
if {$count < 1000} {
  error "spare_slack: only $count constrained clk_core register endpoints"
}
set slacks [lsort -real $slacks]

proc share {least} {
  global slacks count
  set below 0
  foreach slack $slacks {
    if {$slack >= $least} break
    incr below
  }
  return [expr {100.0 * ($count - $below) / $count}]
}

proc quantile {fraction} {
  global slacks count
  return [lindex $slacks [expr {min($count - 1, max(0, int(ceil($fraction * $count)) - 1))}]]
}

set out [open $::env(OUT) w]
puts $out "setup slack of $count clk_core register and SRAM endpoints of $::env(DATABASE) with $::env(SPEF) under $::env(SDC)\
  ($unconstrained unconstrained left out), in ns"
puts $out [format "worst %.3f  1%% %.3f  5%% %.3f  10%% %.3f  25%% %.3f  median %.3f" [lindex $slacks 0] \
  [quantile 0.01] [quantile 0.05] [quantile 0.10] [quantile 0.25] [quantile 0.50]]
puts $out [format "%-9s %-10s %-16s %s" slack_ns endpoints "share at least" ""]
foreach least {0.0 0.1 0.2 0.3 0.4 0.5 0.6 0.8 1.0 1.2 1.5 2.0} {
  set share [share $least]
  puts $out [format "%-9.1f %-10d %.1f%%" $least [expr {round($count * $share / 100.0)}] $share]
}

# Allowance
# A fix may take the allowance, and the same again is kept for the logic it changes and the step from estimates
# to extraction, so an endpoint can take the fix when its slack is at least twice the allowance.
puts $out [format "%-12s %s" allowance_ns "endpoints with twice its slack"]
foreach allowance {0.2 0.3 0.4 0.5 0.6 0.75 0.8 1.0} {
  puts $out [format "%-12.2f %.1f%%" $allowance [share [expr {2 * $allowance}]]]
}

# Tightest twentieth by unit, the four channels' copies together
set units {}
foreach item [lrange [lsort -real -index 0 $named] 0 [expr {int(ceil(0.05 * $count)) - 1}]] {
  set path [split [regsub {^g_channel\[[0-9]\]\.} [string map {\\ {}} [lindex $item 1]] {}] ./]
  dict incr units [join [lrange $path 0 [expr {[lindex $path 0] eq "u_channel" ? 1 : 0}]] .]
}
puts $out "tightest 5%, by unit: [join [lmap {unit number} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  string cat "$unit $number"
}] {, }]"
close $out
