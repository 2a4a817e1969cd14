# Placed design against the floorplan and scan targets: openroad -exit scripts/check_floorplan.tcl, with CHECK_DEF
# and the layout settings in the environment
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Outline
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set notch_x [expr {$width / 4}]
set notch_y [expr {$height / 2}]
set points {}
set vertices [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$vertices size]} {incr i} {
  set point [$vertices get $i]
  lappend points [list [um [$point getX]] [um [$point getY]]]
}
set points [lsort -unique $points]
if {[llength $points] != 6 || [lsearch -exact $points [list $notch_x $notch_y]] < 0
    || [lsearch -exact $points {0.0 0.0}] >= 0} {
  fail "outline is not the L with a W/4 by H/2 notch at the southwest: $points"
}
if {abs($width - 2 * $height) > 2.0} {
  fail "bounding box $width x $height um is not 2:1"
}
puts [format "outline %.2f x %.2f um, notch %.2f x %.2f um" $width $height $notch_x $notch_y]

# Macros
set halo $::env(MACRO_HALO)
set keepouts {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [um [$box xMin]]
  set y1 [um [$box yMin]]
  set x2 [um [$box xMax]]
  set y2 [um [$box yMax]]
  set macro_area [expr {$macro_area + ($x2 - $x1) * ($y2 - $y1)}]
  lappend keepouts [list [$inst getName] [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
  if {[lsearch -exact {R0 MX} [$inst getOrient]] < 0} {
    fail "macro [$inst getName] is turned ([$inst getOrient])"
  }
  if {![$inst isFixed]} {
    fail "macro [$inst getName] is not fixed"
  }
  if {$x1 < 0 || $y1 < 0 || $x2 > $width || $y2 > $height || ($x1 < $notch_x && $y1 < $notch_y)} {
    fail "macro [$inst getName] lies outside the L"
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list blockage [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

# Cells: area, keep-outs and placement
# Utilization counts every placed standard cell (taps, tree and repair buffers too) but fill and decap, over the core
# less the macros. The core is the L set in by the rows' margin.
set cell_area 0.0
set margin_x $width
set margin_y $height
# The rows under a blocked outer channel are cut away, so the margin in y is read at the top edge.
foreach row [$block getRows] {
  set box [$row getBBox]
  set margin_x [expr {min($margin_x, [um [$box xMin]])}]
  set margin_y [expr {min($margin_y, $height - [um [$box yMax]])}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(fill|decap)} [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    fail "cell [$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  set x1 [um [$box xMin]]
  set y1 [um [$box yMin]]
  set x2 [um [$box xMax]]
  set y2 [um [$box yMax]]
  set cell_area [expr {$cell_area + ($x2 - $x1) * ($y2 - $y1)}]
  if {$x1 < $notch_x && $y1 < $notch_y} {
    fail "cell [$inst getName] lies in the notch"
  }
  foreach keepout $keepouts {
    lassign $keepout name kx1 ky1 kx2 ky2
    if {$x1 < $kx2 - 0.001 && $x2 > $kx1 + 0.001 && $y1 < $ky2 - 0.001 && $y2 > $ky1 + 0.001} {
      fail "cell [$inst getName] lies in the keep-out of $name"
    }
  }
}
set core_area [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y) - $notch_x * $notch_y}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "utilization %.1f%% (cells %.0f um2, core %.0f um2, macros %.0f um2)" \
  $utilization $cell_area $core_area $macro_area]
# The 45% fixed the outline at RTL freeze. Cells that repair no longer needs afterwards leave the placed design
# below it (runs 93 and 98 took 4,500 out), so only an overfull outline fails.
set target [expr {100.0 * $::env(UTILIZATION)}]
if {$utilization - $target > $::env(UTILIZATION_TOLERANCE)} {
  fail [format "utilization %.1f%% is more than %s points over %.0f%%" $utilization $::env(UTILIZATION_TOLERANCE) $target]
}

# Pin sides
set corner_reach 50.0

# Notch pins start a spacing inside the die, so that their shapes clear the notch's outline.
set notch_inset 0.5
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x1 [um [$box xMin]]
  set y1 [um [$box yMin]]
  set x2 [um [$box xMax]]
  set y2 [um [$box yMax]]
  set west [expr {$x1 == 0 && $y1 >= $notch_y}]
  set east [expr {$x2 == $width}]
  set north [expr {$y2 == $height}]
  set notch_north [expr {$y1 >= $notch_y && $y1 - $notch_y <= $notch_inset && $x2 <= $notch_x}]
  set notch_east [expr {$x1 >= $notch_x && $x1 - $notch_x <= $notch_inset && $y1 >= $notch_y / 2 && $y2 <= $notch_y}]
  set at_corner [expr {hypot(($x1 + $x2) / 2 - $notch_x, ($y1 + $y2) / 2 - $notch_y) < $corner_reach}]
  if {[regexp {^tdc_code\[(\d+)\]$} $name -> bit]} {
    set side [expr {$bit < 256 ? $notch_north : $notch_east}]
  } elseif {[regexp {^adc_} $name]} {
    set side $west
  } elseif {[regexp {^tdc_corr} $name]} {
    set side [expr {($notch_north || $notch_east) && $at_corner}]
  } elseif {[regexp {^(at|rd)_} $name]} {
    set side $east
  } elseif {[regexp {^clk_} $name]} {
    set side [expr {$north && $x1 > $notch_x / 2 && $x2 < $notch_x}]
  } else {
    set side $north
  }
  if {!$side} {
    fail "port $name is on the wrong edge, at ($x1, $y1)"
  }
  if {[lsearch -exact {met1 met2 met3 met4} $layer] < 0} {
    fail "port $name is on $layer"
  }
}

# Routing layers
if {$::env(SIGNAL_LAYERS) ne "met1-met4"} {
  fail "signal layers are set to $::env(SIGNAL_LAYERS)"
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  if {[regexp {met5} [[$net getWire] getRawWireData]]} {
    fail "net [$net getName] is routed on met5"
  }
}

# Scan chains
# Each chain runs from scan_in to scan_out through scan data pins, and through the data pin of a lockup latch.
set lockup $::env(SCAN_LOCKUP_CELL)
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set last ""
  set end ""
  while {$net ne "NULL" && $flops <= $::env(SCAN_CHAIN_MAX) + 1} {
    foreach port [$net getBTerms] {
      if {[regexp {^scan_out} [$port getName]]} {
        set end [$port getName]
      }
    }
    set next "NULL"
    set reached [list $net]
    for {set i 0} {$i < [llength $reached]} {incr i} {
      foreach iterm [[lindex $reached $i] getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[$iterm getInst] getMaster]
        if {$pin eq "SCD" || ($pin eq "D" && [$master getName] eq $lockup)} {
          set next [$iterm getInst]
        } elseif {[$iterm isInputSignal] && [regexp {__(clk)?(buf|dlygate|dlymetal)} [$master getName]]} {
          set output NULL
          foreach pin_iterm [[$iterm getInst] getITerms] {
            if {[$pin_iterm isOutputSignal] && [$pin_iterm getNet] ne "NULL"} {
              set output $pin_iterm
            }
          }
          if {$output eq "NULL"} {
            continue
          }
          lappend reached [$output getNet]
          foreach port [[$output getNet] getBTerms] {
            if {[regexp {^scan_out} [$port getName]]} {
              set end [$port getName]
            }
          }
        }
      }
    }
    if {$next eq "NULL"} {
      break
    }
    if {[[$next getMaster] getName] ne $lockup} {
      incr flops
      set last $next
    }
    set net [[$next findITerm Q] getNet]
  }
  if {$flops == 0} {
    continue
  }
  incr chains
  puts "chain $index: $flops flops, ends at $end"
  if {$end ne "scan_out\[$index\]"} {
    fail "chain $index does not end at scan_out\[$index\]"
  }
  if {$flops > $::env(SCAN_CHAIN_MAX)} {
    fail "chain $index has $flops flops"
  }
  if {[regexp {sync\.meta} [$last getName]]} {
    fail "chain $index ends on a synchronizer's first stage"
  }
}
if {$chains != $::env(SCAN_CHAINS)} {
  fail "$chains scan chains, not $::env(SCAN_CHAINS)"
}

if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
