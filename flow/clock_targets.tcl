# Clock delay targets, shared by the clock tree stage and the ECO
# As in section 3.3 of "Reduction of clock skew with selected nets in high performance CMOS VLSI", the latest
# arrival is the target, and a driver whose loads all arrive early gets a delay cell in front of it, which moves its
# whole subtree. The cell is the slowest that keeps the subtree a margin short of the target (a tenth of a
# nanosecond in the tree stage), so no subtree passes it.
proc latest_below {output {skip_pads 0}} {
  set latest 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_lib_cells -of_objects $cell]
    if {$skip_pads && [string match clock_pad* [get_full_name $cell]]} {
      continue
    } elseif {[get_property $master is_buffer] || [get_property $master is_inverter]} {
      set below [get_pins -of_objects $cell -filter "direction == output"]
      set latest [expr {max($latest, [latest_below $below $skip_pads])}]
    } elseif {[string match *dlclkp* [get_property $cell ref_name]]} {
      set latest [expr {max($latest, [latest_below [get_pins [get_full_name $cell]/GCLK] $skip_pads])}]
    } else {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}

# Delay cells, slowest first, each with its delay at ss for a 0.2 ns input slew into 8 fF. The drive-2 variants
# give steps between the drive-1 ones, so that a delay cell made faster leaves little of its subtree early.
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 0.91 sky130_fd_sc_hd__clkdlybuf4s25_1 0.58
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.56 sky130_fd_sc_hd__clkdlybuf4s18_1 0.46 sky130_fd_sc_hd__clkdlybuf4s15_1 0.44
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.43 sky130_fd_sc_hd__clkdlybuf4s18_2 0.41 sky130_fd_sc_hd__clkbuf_2 0.26}

# Puts the fitting delay cell in front of a tree driver whose subtree arrives early, and returns the delay cells
# that fit, slowest first (none when the subtree is within reach of the target). The subtree stays the margin short
# of the target. The delays above hold for a light load, and only sort and preselect the candidates. In front of a drive-16
# inverter a clkbuf_2 took 0.55 to 0.62 ns at ss on routed wires (run 79), and such pads set the insertion delay.
# Each candidate is therefore timed in place, slowest first, and the pad is taken out again when even the fastest
# would carry its subtree past the target.
proc pad_driver {cell target {margin 0.1}} {
  global delay_cells
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set input [get_pins [get_full_name $cell]/[expr {[string match *dlclkp* [get_property $cell ref_name]] ? "CLK" : "A"}]]
  set latest [latest_below $output]
  set early [expr {$target - $latest}]
  set fitting [lmap {delay_cell delay} $delay_cells { if {$delay <= $early} { set delay_cell } else continue }]
  if {![llength $fitting]} {
    return {}
  }
  set own [expr {$latest - [get_property $input arrival_max_rise]}]
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name $cell]]
  set input_net [get_nets -of_objects $input]
  unset_dont_touch [list $cell $input_net]
  set pad [insert_buffer -buffer_cell [lindex $fitting 0] -load_pins $input \
    -location [lmap value [$inst getLocation] { ord::dbu_to_microns $value }] -buffer_name clock_pad \
    -net_name clock_pad]
  set pad_input [get_pins [get_full_name $pad]/A]

  # The pad's own delay, with the change at the parent net's end taken out
  foreach candidate $fitting {
    if {$candidate ne [get_property $pad ref_name]} {
      replace_cell $pad $candidate
    }
    set added [expr {[latest_below $output] - [get_property $pad_input arrival_max_rise] - $own}]
    if {$added <= $early - $margin} {
      set_dont_touch [list $cell $input_net $pad [get_nets -of_objects $input]]
      return [concat [list $pad] [lrange $fitting [expr {[lsearch $fitting $candidate] + 1}] end]]
    }
  }

  remove_pad $pad
  set_dont_touch [list $cell $input_net]
  return {}
}

# Takes a delay cell out of the tree and joins its loads to its input net, which is returned
proc remove_pad {pad} {
  set output [get_pins -of_objects $pad -filter "direction == output"]
  set input_net [get_nets -of_objects [get_pins [get_full_name $pad]/A]]
  set output_net [get_nets -of_objects $output]
  set load_cells [get_cells -of_objects [get_pins -of_objects $output_net -filter "direction == input"]]
  unset_dont_touch [concat [list $pad $input_net $output_net] $load_cells]
  set inst [[ord::get_db_block] findInst [get_full_name $pad]]
  set source_net [[$inst findITerm A] getNet]
  set pad_net [[$inst findITerm X] getNet]
  set loads [lmap term [$pad_net getITerms] { if {[$term isInputSignal]} { set term } else continue }]
  odb::dbInst_destroy $inst
  foreach term $loads {
    $term disconnect
    $term connect $source_net
  }
  odb::dbNet_destroy $pad_net
  set_dont_touch [concat [list $input_net] $load_cells]
  return $source_net
}

# Makes a delay cell whose subtree now passes the target faster, one size at a time, or takes it out when even the
# fastest passes it. Returns the nets whose pins changed.
proc trim_pad {pad target} {
  global delay_cells
  set sizes [dict keys $delay_cells]
  set output [get_pins -of_objects $pad -filter "direction == output"]
  while {[latest_below $output] > $target} {
    set next [expr {[lsearch $sizes [get_property $pad ref_name]] + 1}]
    if {$next == 0 || $next == [llength $sizes]} {
      return [list [remove_pad $pad]]
    }
    unset_dont_touch $pad
    replace_cell $pad [lindex $sizes $next]
    set_dont_touch $pad
  }
  return {}
}
