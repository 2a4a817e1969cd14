# Pin placement by interface
read_db $::env(RESULTS)/3_taps.odb
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set notch_x [expr {$width / 4}]
set notch_y [expr {$height / 2}]

# Ports of a bus or a list of patterns, in bit order
proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      lappend bits [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# Pins spread evenly along one edge from (x1, y1) to (x2, y2), each centred on a track of its layer and reaching
# 1 um into the die, which lies on the side of the edge that inward (1 or -1) points to
proc spread_pins {names layer_name inward x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set count [llength $names]
  set index 0
  foreach name $names {
    set fraction [expr {$count == 1 ? 0.5 : double($index) / ($count - 1)}]
    set x [expr {$x1 + $fraction * ($x2 - $x1)}]
    set y [expr {$y1 + $fraction * ($y2 - $y1)}]
    if {$x1 == $x2} {
      lassign [$grid getGridPatternY 0] origin lines step
      set y [ord::dbu_to_microns [expr {$origin + $step * round(([ord::microns_to_dbu $y] - $origin) / double($step))}]]
      set x [expr {$x + 0.5 * $inward}]
      set size {1.0 0.3}
    } else {
      lassign [$grid getGridPatternX 0] origin lines step
      set x [ord::dbu_to_microns [expr {$origin + $step * round(([ord::microns_to_dbu $x] - $origin) / double($step))}]]
      set y [expr {$y + 0.5 * $inward}]
      set size {0.28 1.0}
    }
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size $size
    incr index
  }
}

set vertical_layer met2
set horizontal_layer met3
set corner_margin 20.0

# Sample bus, west edge, channel 0 at the south
spread_pins [ordered_ports {adc_data* adc_turn}] $horizontal_layer 1 \
  0 [expr {$notch_y + $corner_margin}] 0 [expr {$height - $corner_margin}]

# TDC channels 0 and 1 along the notch's north edge, the phase correction at its corner
# The router takes the notch for a wide obstruction and marks every pin nearer to it than the wide-metal spacing,
# so pins on the notch's edges start that spacing (0.4 um on met3) inside the die.
set notch_inset 0.4
set corr_span 30.0
set notch_edge [expr {$notch_y + $notch_inset}]
spread_pins [lrange [ordered_ports tdc_code*] 0 255] $vertical_layer 1 \
  $corner_margin $notch_edge [expr {$notch_x - $corr_span - $corner_margin}] $notch_edge
spread_pins [ordered_ports {tdc_corr_valid tdc_corr[*]}] $vertical_layer 1 \
  [expr {$notch_x - $corr_span}] $notch_edge [expr {$notch_x - 2.0}] $notch_edge

# TDC channels 2 and 3 on the upper half of the notch's east edge
# The part of that edge that faces the west column's lower macro is left free, since its halo has no room for the
# wires to turn north.
set start [expr {$notch_y / 2}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [ord::dbu_to_microns [$box xMin]] < $notch_x + 3 * $::env(MACRO_HALO)
      && [ord::dbu_to_microns [$box yMin]] < $notch_y} {
    set start [expr {max($start, [ord::dbu_to_microns [$box yMax]] + 2 * $::env(MACRO_HALO))}]
  }
}
set notch_edge [expr {$notch_x + $notch_inset}]
spread_pins [lrange [ordered_ports tdc_code*] 256 511] $horizontal_layer 1 \
  $notch_edge $start $notch_edge [expr {$notch_y - 2.0}]

# East pins at the mouths of the horizontal channels, where their wires leave the die
# The east strip beside the macros' ends is narrow, so each bus enters a channel of its own. The readout
# takes the channel between rows 1 and 2, beside the accumulators of channels 2 and 3, and the arrival times and slot
# the top one and the channel below it.
set mouths {}
set east_edge 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set east_edge [expr {max($east_edge, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
  }
}
set east_macros {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [ord::dbu_to_microns [$box xMax]] > $east_edge - 3 * $::env(MACRO_HALO)} {
    lappend east_macros [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }
}
set low 0.0
foreach span [lsort -real -index 0 $east_macros] {
  lappend mouths [list $low [lindex $span 0]]
  set low [lindex $span 1]
}
lappend mouths [list $low $height]
set pin_margin 2.0
proc mouth_pins {names mouth} {
  global width pin_margin horizontal_layer
  lassign $mouth low high
  spread_pins $names $horizontal_layer -1 $width [expr {$low + $pin_margin}] $width [expr {$high - $pin_margin}]
}
set at_ports [ordered_ports at_time*]
mouth_pins [concat [lrange $at_ports 0 31] [ordered_ports {at_valid[0] at_valid[1] at_slot*}]] [lindex $mouths 3]
mouth_pins [concat [lrange $at_ports 32 63] [ordered_ports {at_valid[2] at_valid[3]}]] [lindex $mouths 2]
mouth_pins [ordered_ports {rd_data* rd_last rd_valid rd_ready}] [lindex $mouths 1]

# Clocks together over the east side of the northwest square
set clock_east [expr {$notch_x - 40.0}]
set clock_west [expr {$clock_east - 30.0}]
spread_pins {clk_reg clk_a clk_b clk_scan} $vertical_layer -1 $clock_west $height $clock_east $height

# Resets and the register port west of the clocks, scan further west
set reg_east [expr {$clock_west - 20.0}]
set reg_west [expr {$reg_east - 300.0}]
spread_pins [ordered_ports {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata* core_rst_n reg_rst_n}] \
  $vertical_layer -1 $reg_west $height $reg_east $height
spread_pins [ordered_ports {test_mode scan_en scan_in* scan_out*}] $vertical_layer -1 \
  $corner_margin $height [expr {$reg_west - 20.0}] $height

write_db $::env(RESULTS)/4_pins.odb
