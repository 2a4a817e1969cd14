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
# Columns sit one halo east of the notch line and two halos apart, so the vertical channels carry only the wires to
# the macros' end pins; the rest of the width is the east strip. Rows share the remaining height between four
# horizontal channels.
set halo $::env(MACRO_HALO)
set column_pitch [expr {$macro_width + 2 * $halo}]
set channel_height [expr {($height - 3 * $macro_height) / 4}]
set row_pitch [expr {$macro_height + $channel_height}]

# Grid cells of banks 0 and 1 of channels 0 to 3, as {column row} counted from the southwest
# The centre cell of the west column stays free for the front ends of channels 2 and 3.
set grid_cells {
  {1 3} {2 3}
  {3 3} {3 2}
  {2 2} {3 1}
  {1 1} {2 1}
}

# Placement
# x is on the site grid. y puts the end pins, which lie on a 0.68 um step at 0.19 um above the macro's edge, on the
# met3 tracks.
set site_width 0.46
set track_pitch 0.68
set track_offset 0.15
foreach entry $macros cell $grid_cells {
  lassign $entry name inst
  lassign $cell column row
  set x [expr {$notch_x + $halo + ($column - 1) * $column_pitch}]
  set x [expr {$site_width * round($x / $site_width)}]
  set y [expr {$channel_height + ($row - 1) * $row_pitch}]
  set y [expr {$track_offset + $track_pitch * round(($y - $track_offset) / $track_pitch)}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "%-50s column %d row %d at %.2f %.2f" $name $column $row $x $y]
}

# Narrow channels
# A gap between macros, or between a macro and the notch, that leaves less than a tapped row beside the halos is a
# hard placement blockage. That takes in the vertical channels, which then carry end-pin wires only.
set tapped_row_min 14.0
set boxes {}
foreach entry $macros {
  set box [[lindex $entry 1] getBBox]
  lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set notch_y [expr {$height / 2}]
set obstacles [concat $boxes [list [list 0 0 $notch_x $notch_y]]]
foreach a $obstacles {
  lassign $a ax1 ay1 ax2 ay2
  foreach b $obstacles {
    lassign $b bx1 by1 bx2 by2
    set gap_x [expr {$bx1 - $ax2}]
    set low [expr {max($ay1, $by1)}]
    set high [expr {min($ay2, $by2)}]
    if {$gap_x > 0 && $gap_x < 2 * $halo + $tapped_row_min && $high > $low} {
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
  for {set column 1} {$column < 3} {incr column} {
    set gap_x [expr {$notch_x + $column * $column_pitch}]
    if {$gap_x > $x1 && $gap_x < $x2} {
      create_blockage -soft -region [list [expr {$gap_x - 2 * $halo}] $y1 [expr {$gap_x + 2 * $halo}] $y2]
    }
  }
}

write_db $::env(RESULTS)/2_macros.odb
