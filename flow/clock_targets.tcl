# Clock delay targets, shared by the clock tree stage and the ECO
# As in section 3.3 of "Reduction of clock skew with selected nets in high performance CMOS VLSI", the latest
# arrival is the target, and a driver whose loads all arrive early gets a delay cell in front of it, which moves its
# whole subtree. The cell is the slowest that stays a tenth of a nanosecond short of the target, so no subtree
# passes it.
proc latest_below {output} {
  set latest 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_lib_cells -of_objects $cell]
    if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
      set latest [expr {max($latest, [latest_below [get_pins -of_objects $cell -filter "direction == output"]])}]
    } elseif {[string match *dlclkp* [get_property $cell ref_name]]} {
      set latest [expr {max($latest, [latest_below [get_pins [get_full_name $cell]/GCLK]])}]
    } else {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}

set delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_1 1.07 sky130_fd_sc_hd__clkdlybuf4s25_1 0.75
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.60 sky130_fd_sc_hd__clkbuf_2 0.37}

# Puts the fitting delay cell in front of a tree driver whose subtree arrives early, and returns the delay cells
# that fit, slowest first (none when the subtree is within reach of the target).
proc pad_driver {cell target} {
  global delay_cells
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set early [expr {$target - [latest_below $output]}]
  set fitting [lmap {delay_cell delay} $delay_cells { if {$delay <= $early - 0.1} { set delay_cell } else continue }]
  if {![llength $fitting]} {
    return {}
  }
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  set input_net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
  unset_dont_touch [list $cell $input_net]
  set pad [insert_buffer -buffer_cell [lindex $fitting 0] -load_pins [get_pins [get_full_name $cell]/A] \
    -location [lmap value [$inst getLocation] { ord::dbu_to_microns $value }] -buffer_name clock_pad \
    -net_name clock_pad]
  set_dont_touch [list $cell $input_net $pad [get_nets -of_objects [get_pins [get_full_name $cell]/A]]]
  return [concat [list $pad] $fitting]
}
