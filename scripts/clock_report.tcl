# clk_core insertion delay, source-path match and skew at the slow, typical and fast corners
# Environment: CLOCK_DEF, RATE_A_SDC, TECH_LEF, CELL_LEF, MACRO_LEFS, SLOW_LIB, TYPICAL_LIB, FAST_LIB, MACRO_LIBS,
# PLATFORM_DIR, REPORT. Exits with an error when a limit is missed or a figure can't be measured.
set insertion_limit 3.5
set match_limit 0.15
set skew_limit 0.6
set corners [list ss $::env(SLOW_LIB) tt $::env(TYPICAL_LIB) ff $::env(FAST_LIB)]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach {corner lib} $corners {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)

# Modes and corners
# clk_core is left as its source clock (no generated clock), so that each sink's arrival counts from the source pin.
# Rate A comes from the grade's constraints. Its period moves no insertion delay, source match or skew, so both
# grades give the same figures.
set mode_sdcs [list rate_a $::env(RATE_A_SDC) rate_b constraints/rate_b.sdc]
foreach {mode sdc} $mode_sdcs {
  read_sdc -mode $mode $sdc
  foreach {corner lib} $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [concat $lib $::env(MACRO_LIBS)]
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
  dict set periods $mode [get_property [get_clocks clk_a] period]
}

# Wires
# A routed layout is extracted, and a placed one gets wires estimated from its placement.
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set core_net [[[$block findInst u_clocking.u_core_test_mux.u_cell] findITerm X] getNet]
if {[$core_net getWire] ne "NULL"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from placement"
}

# Sinks
# Every register and memory clock pin behind the core test mux, through the tree's buffers and the clock gates.
proc sinks_below {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend found $term
      continue
    }
    set outputs [lmap out [$inst getITerms] { if {[$out isOutputSignal]} { set out } else continue }]
    set cell [lindex [get_lib_cells */[$master getName]] 0]
    if {[llength $outputs] == 1 && ([get_property $cell is_buffer] || [get_property $cell is_inverter]
        || [string match *dlclkp* [$master getName]])} {
      # The router's antenna load cells hang on a net with their output open, and clock nothing.
      set below [[lindex $outputs 0] getNet]
      if {$below ne "NULL"} {
        lappend found {*}[sinks_below $below]
      }
    } else {
      lappend found $term
    }
  }
  return $found
}
set sinks [lmap term [sinks_below $core_net] { get_pins [[$term getInst] getName]/[[$term getMTerm] getName] }]
if {[llength $sinks] < 1000} {
  error "clock_report: only [llength $sinks] clk_core sinks found"
}

# Insertion delay of a source's rising edge at a pin, midway between early and late
proc insertion {pin scene clock} {
  with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock_report: no arrival of $clock at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2}
}

set failures {}
set report [open $::env(REPORT) w]
puts $report "clk_core tree of $::env(CLOCK_DEF), [llength $sinks] sinks, $wires"
puts $report "rate_a from $::env(RATE_A_SDC) (clk_a [format %.4f [dict get $periods rate_a]] ns),\
 rate_b from constraints/rate_b.sdc"
puts $report "insertion delay midway between early and late arrival, in ns"
puts $report [format "%-8s %10s %10s %12s %10s %10s   %s" corner "from clk_a" "from clk_b" "difference" "skew a" "skew b" result]
foreach {corner lib} $corners {
  set latest_a 0.0
  set latest_b 0.0
  set earliest_a 1e9
  set earliest_b 1e9
  set difference 0.0
  set worst_pin ""
  set latest_pin ""
  foreach pin $sinks {
    set a [insertion $pin rate_a_$corner clk_a]
    set b [insertion $pin rate_b_$corner clk_b]
    if {max($a, $b) > max($latest_a, $latest_b)} {
      set latest_pin [get_full_name $pin]
    }
    set latest_a [expr {max($latest_a, $a)}]
    set latest_b [expr {max($latest_b, $b)}]
    set earliest_a [expr {min($earliest_a, $a)}]
    set earliest_b [expr {min($earliest_b, $b)}]
    if {abs($a - $b) >= $difference} {
      set difference [expr {abs($a - $b)}]
      set worst_pin [get_full_name $pin]
    }
  }
  set skew_a [expr {$latest_a - $earliest_a}]
  set skew_b [expr {$latest_b - $earliest_b}]
  set missed {}
  if {max($latest_a, $latest_b) > $insertion_limit} { lappend missed "insertion over $insertion_limit" }
  if {$difference > $match_limit} { lappend missed "source paths differ by over $match_limit" }
  if {max($skew_a, $skew_b) > $skew_limit} { lappend missed "skew over $skew_limit" }
  puts $report [format "%-8s %10.3f %10.3f %12.3f %10.3f %10.3f   %s" $corner $latest_a $latest_b $difference $skew_a \
    $skew_b [expr {[llength $missed] ? "MISSED: [join $missed {, }]" : "met"}]]
  puts $report [format "%-8s earliest %.3f from clk_a, %.3f from clk_b; latest at %s" "" $earliest_a $earliest_b \
    $latest_pin]
  puts $report [format "%-8s largest difference at %s" "" $worst_pin]
  foreach miss $missed {
    lappend failures "$corner: $miss"
  }
}
close $report
puts [read [open $::env(REPORT)]]

if {[llength $failures]} {
  error "clock_report: [join $failures {; }]"
}
