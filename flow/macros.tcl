# SRAM grid in the east part of the L
read_db $::env(RESULTS)/1_floorplan.odb
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set notch_x [expr {$width / 4}]

# Macros, by query, in name order (channel, then bank)
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lsort -dictionary -index 0 $macros]
set master [[lindex $macros 0 1] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

# Grid pitches
# Columns start one halo east of the notch line. Each macro's read-modify-write loop turns round one end of it, so
# the two vertical channels are wide enough for a loop and the end pins beside it. The east strip keeps what is left
# of the width, and the east pins sit at the mouths of the horizontal channels. The two inner horizontal channels meet the data
# edges of two macro rows and carry the buses east, so each takes 0.35 of the remaining height. The top channel
# needs room for the 43 arrival-time and slot pins at its mouth (0.19). The bottom channel carries only the write
# buses of row 1 round the macros' west ends, so it gets 0.11, too little for a tapped row, and holds no cells.
set halo $::env(MACRO_HALO)
set column_pitch [expr {$macro_width + $::env(MACRO_CHANNEL)}]
set bottom_height [expr {0.11 * ($height - 3 * $macro_height)}]
set inner_height [expr {0.35 * ($height - 3 * $macro_height)}]
set row_pitch [expr {$macro_height + $inner_height}]

# Grid cells of banks 0 and 1 of channels 0 to 3, as {column row} counted from the southwest
# The two banks of a channel face each other across one stretch of channel with their read edges, so that their
# read buses meet there. Channels 2 and 3 stack their banks in the centre and east columns around the channel
# between rows 1 and 2, channel 1 has the centre and east cells of row 3, and channel 0 the two west macros, which
# face the free grid cell from above and below.
set grid_cells {
  {1 3} {1 1}
  {2 3} {3 3}
  {2 1} {2 2}
  {3 1} {3 2}
}

# Orientation by row
# Rows 2 and 3 are mirrored (MX), so that the read edges (port 1 data) of rows 1 and 2 face each other across the
# channel between them, and those of row 3 face the channel below it. Read data arrives half a cycle after the
# falling edge and is registered at its edge, while the write side has a whole cycle for the trip round the macro's
# west end. MX keeps the supply strips on the short ends, across the met5 straps.
set row_orient {R0 MX MX}

# Placement
# x is on the site grid. y puts the end pins, which lie on a 0.68 um step at 0.19 um from the macro's lower edge in
# either orientation, on the met3 tracks.
set site_width 0.46
set track_pitch 0.68
set track_offset 0.15
foreach entry $macros cell $grid_cells {
  lassign $entry name inst
  lassign $cell column row
  set x [expr {$notch_x + $halo + ($column - 1) * $column_pitch}]
  set x [expr {$site_width * ceil($x / $site_width)}]
  set y [expr {$bottom_height + ($row - 1) * $row_pitch}]
  set y [expr {$track_offset + $track_pitch * round(($y - $track_offset) / $track_pitch)}]
  set orient [lindex $row_orient [expr {$row - 1}]]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "%-50s column %d row %d at %.2f %.2f %s" $name $column $row $x $y $orient]
}

# Channels kept for wires
# The gaps beside the macros' ends, between two macros of a row or between a macro and the notch, are hard placement
# blockages, so the vertical channels carry the loops and end-pin wires only. A gap between rows, or between row 1
# and the south edge, is blocked only when it leaves less than a tapped row beside the halos.
set tapped_row_min 14.0
set boxes {}
foreach entry $macros {
  set box [[lindex $entry 1] getBBox]
  lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set notch_y [expr {$height / 2}]
set obstacles [concat $boxes [list [list 0 0 $notch_x $notch_y] [list $notch_x -1 $width 0]]]
foreach a $obstacles {
  lassign $a ax1 ay1 ax2 ay2
  foreach b $obstacles {
    lassign $b bx1 by1 bx2 by2
    set gap_x [expr {$bx1 - $ax2}]
    set low [expr {max($ay1, $by1)}]
    set high [expr {min($ay2, $by2)}]
    if {$gap_x > 0 && $gap_x < $macro_width && $high > $low} {
      create_blockage -region [list $ax2 $low $bx1 $high]
    }
    set gap_y [expr {$by1 - $ay2}]
    set low [expr {max($ax1, $bx1)}]
    set high [expr {min($ax2, $bx2)}]
    if {$gap_y > 0 && $gap_y < 2 * $halo + $tapped_row_min && $high > $low} {
      create_blockage -region [list $low $ay2 $high $by1]
    }
  }
}

# Channel mouths and crossings
# The global placer packs logic into the ends of the horizontal channels and where the vertical channels join them,
# and global routing then overflows there. Soft blockages keep those spots for wires while still letting the
# legalizer use them.
set row_spans {}
foreach row {0 1 2 3 4} {
  set x1 $width
  set x2 0.0
  set y1 [expr {$row == 0 ? 0.0 : $height}]
  set y2 [expr {$row == 0 ? 0.0 : $height}]
  foreach box $boxes cell $grid_cells {
    if {[lindex $cell 1] == $row} {
      set x1 [expr {min($x1, [lindex $box 0])}]
      set x2 [expr {max($x2, [lindex $box 2])}]
      set y1 [lindex $box 1]
      set y2 [lindex $box 3]
    }
  }
  if {$row == 0 || $row == 4} {
    set x1 0.0
    set x2 $width
  }
  lappend row_spans [list $x1 $y1 $x2 $y2]
}
set column_edges {}
foreach box $boxes cell $grid_cells {
  dict set column_edges [lindex $cell 0] [list [lindex $box 0] [lindex $box 2]]
}
set vertical_channels [list [lindex [dict get $column_edges 1] 1] [lindex [dict get $column_edges 2] 0] \
  [lindex [dict get $column_edges 2] 1] [lindex [dict get $column_edges 3] 0]]
foreach below [lrange $row_spans 0 3] above [lrange $row_spans 1 4] {
  set y1 [lindex $below 3]
  set y2 [lindex $above 1]
  set x1 [expr {max([lindex $below 0], [lindex $above 0])}]
  set x2 [expr {min([lindex $below 2], [lindex $above 2])}]
  set depth [expr {$y2 - $y1}]
  set west [expr {$y1 < $notch_y ? max($x1 - $depth, $notch_x) : $x1 - $depth}]
  if {$west < $x1} {
    create_blockage -soft -region [list $west $y1 $x1 $y2]
  }
  if {$x2 < $width} {
    create_blockage -soft -region [list $x2 $y1 [expr {min($x2 + $depth, $width)}] $y2]
  }
  foreach {west_edge east_edge} $vertical_channels {
    if {$west_edge > $x1 && $east_edge < $x2} {
      create_blockage -soft -region [list [expr {$west_edge - $halo}] $y1 [expr {$east_edge + $halo}] $y2]
    }
  }
}

# Channel segments above and below the macros
# Left alone, the global placer fills these to the density target with front-end logic, whose wires then run back
# west through the channels. A cap on their density keeps them for the read-modify-write logic, the drain and the
# buses that pass along them. The segments beside the free grid cell belong to the front ends and stay uncapped.
foreach lower $boxes {
  lassign $lower x1 y1 x2 y2
  set top $height
  foreach upper $boxes {
    if {[lindex $upper 0] == $x1 && [lindex $upper 1] > $y2} {
      set top [expr {min($top, [lindex $upper 1])}]
    }
  }
  if {$top - $y2 < $macro_height} {
    create_blockage -region [list [expr {$x1 - $halo}] $y2 [expr {$x2 + $halo}] $top] \
      -max_density $::env(CHANNEL_DENSITY)
  }
  if {$y1 < $macro_height} {
    create_blockage -region [list [expr {$x1 - $halo}] 0 [expr {$x2 + $halo}] $y1] -max_density $::env(CHANNEL_DENSITY)
  }
}

write_db $::env(RESULTS)/2_macros.odb
