# Spare cell groups among the placed logic
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/7_global.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Legal positions
# Global placement leaves some cells over the macros' halos, and legalizing moves them, so the groups are placed by
# where the cells stand once legal.
set_placement_padding -masters [get_lib_cells */sky130_fd_sc_hd__conb_1] -left 1 -right 1
detailed_placement

# Plan
set units {}
set near {}
set clocked {}
set file [open $::env(FLOW_DIR)/spares.txt]
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    bound_um { set bound [lindex $words 1] }
    type { dict set types [lindex $words 1] [lrange $words 2 end] }
    unit { lappend units [lrange $words 1 end] }
    cover { lassign [lrange $words 1 end] cover_type cover_count }
    near { dict set near [lindex $words 1] [lrange $words 2 end] }
    clock { dict set roots [lindex $words 1] [lindex $words 2] }
    clocked { dict set clocked [lindex $words 1] [lrange $words 2 end] }
    clock_bound_um { set clock_bound [lindex $words 1] }
    "" - "#" {}
    default {
      if {![string match #* [lindex $words 0]]} {
        error "spares: unknown line in the plan: $line"
      }
    }
  }
}
close $file

# Logic cells
# Taps, the memories and cells without a signal pin carry no logic, and the tie cells take no fix.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match *__conb_* [$master getName]]} continue
  lappend cells $inst
}
set count [llength $cells]
puts "spares: $count logic cells"

# Units by name
# Synthesis keeps the hierarchical names of registers and of some gates, and the plan's patterns name units by them.
set index 0
foreach inst $cells {
  set id([$inst getName]) $index
  set name [string map {\\ {}} [$inst getName]]
  set owner($index) ""
  foreach unit $units {
    foreach pattern [lrange $unit 2 end] {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        set owner($index) [lindex $unit 0]
        break
      }
    }
    if {$owner($index) ne ""} break
  }
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set cx($index) [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy($index) [expr {([$box yMin] + [$box yMax]) / 2}]
  incr index
}

# Free sites
# A group stands on three rows about 20 um wide, so its site must be a cell on row pieces that reach 11 um to either
# side, which the 25 um of rows in a vertical channel between macro columns allow. Cells that global placement left
# over a macro's halo would drag their group far away.
set row_height [expr {round(2.72 * $dbu)}]
set margin [expr {11 * $dbu}]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax]]
}
proc on_row {x y} {
  global row_pieces margin
  if {![dict exists $row_pieces $y]} {
    return 0
  }
  foreach piece [dict get $row_pieces $y] {
    lassign $piece low high
    if {$x - $margin >= $low && $x + $margin <= $high} {
      return 1
    }
  }
  return 0
}
set core_bottom [[$block getCoreArea] yMin]
for {set i 0} {$i < $count} {incr i} {
  set y [expr {$core_bottom + (($cy($i) - $core_bottom) / $row_height) * $row_height}]
  set free($i) [expr {[on_row $cx($i) $y] && [on_row $cx($i) [expr {$y + $row_height}]]
    && [on_row $cx($i) [expr {$y + 2 * $row_height}]]}]
}
set free_count 0
for {set i 0} {$i < $count} {incr i} {
  incr free_count $free($i)
}
puts "spares: $free_count of $count logic cells stand where a group fits"

# Sites near ungated flops
# The tree is built later, and its ungated leaves will drive the flops that now hang straight off each domain's root,
# or behind buffers alone. A group's site must have such a flop of each of its domains within the plan's clock bound
# less 30 um, which covers the group's own extent and later moves, so that its spare flops find a leaf within the
# bound on the final layout.
proc ungated_flops {root} {
  set block [ord::get_db_block]
  set slash [string last / $root]
  if {$slash < 0} {
    set term [$block findBTerm $root]
  } else {
    set inst [$block findInst [string range $root 0 [expr {$slash - 1}]]]
    set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $root [expr {$slash + 1}] end]]}]
  }
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "spares: clock root $root is on no net"
  }
  set flops {}
  set nets [list [$term getNet] 0]
  while {[llength $nets]} {
    set nets [lassign $nets net inversions]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set inputs {}
      set outputs {}
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch -- [$mterm getIoType] {
          INPUT { lappend inputs [$mterm getName] }
          OUTPUT { lappend outputs [$mterm getName] }
        }
      }
      if {[llength $inputs] == 1 && [llength $outputs] == 1 && $outputs in {X Y}} {
        set next [[$inst findITerm $outputs] getNet]
        if {$next ne "NULL"} {
          lappend nets $next [expr {$inversions + ($outputs eq "Y")}]
        }
      } elseif {[[$term getMTerm] getName] eq "CLK" && "GCLK" ni $outputs && $inversions % 2 == 0} {
        lappend flops [$inst getName]
      }
    }
  }
  return $flops
}

set clock_reach [expr {round(($clock_bound - 30) * $dbu)}]
dict for {domain root} $roots {
  set found 0
  foreach name [ungated_flops $root] {
    if {![info exists id($name)]} continue
    set i $id($name)
    dict lappend flop_bins $domain,[expr {$cx($i) / $clock_reach}],[expr {$cy($i) / $clock_reach}] $i
    dict lappend domain_flops $domain $i
    incr found
  }
  if {!$found} {
    error "spares: no ungated flop of $domain"
  }
  puts "spares: $found ungated flops of $domain"
}

proc group_domains {group} {
  global clocked roots
  return [expr {[dict exists $clocked $group] ? [dict get $clocked $group] : [lindex [dict keys $roots] 0]}]
}

proc clocked {i group} {
  global flop_bins clock_reach cx cy near_flop
  foreach domain [group_domains $group] {
    if {![info exists near_flop($domain,$i)]} {
      set near_flop($domain,$i) 0
      set column [expr {$cx($i) / $clock_reach}]
      set row [expr {$cy($i) / $clock_reach}]
      foreach {dx dy} {-1 -1 -1 0 -1 1 0 -1 0 0 0 1 1 -1 1 0 1 1} {
        set key $domain,[expr {$column + $dx}],[expr {$row + $dy}]
        if {![dict exists $flop_bins $key]} continue
        foreach j [dict get $flop_bins $key] {
          if {abs($cx($i) - $cx($j)) + abs($cy($i) - $cy($j)) <= $clock_reach} {
            set near_flop($domain,$i) 1
            break
          }
        }
        if {$near_flop($domain,$i)} break
      }
    }
    if {!$near_flop($domain,$i)} {
      return 0
    }
  }
  return 1
}

# Units by connection
# A gate without a hierarchical name joins the unit that most of its neighbours on small nets belong to, round by
# round outwards from the named cells.
for {set i 0} {$i < $count} {incr i} {
  set neighbours($i) {}
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set terms [$net getITerms]
  if {[llength $terms] > 32} continue
  set members {}
  foreach term $terms {
    set name [[$term getInst] getName]
    if {[info exists id($name)]} {
      lappend members $id($name)
    }
  }
  foreach i $members {
    foreach j $members {
      if {$i != $j} {
        lappend neighbours($i) $j
      }
    }
  }
}
for {set round 0} {$round < 64} {incr round} {
  set found {}
  for {set i 0} {$i < $count} {incr i} {
    if {$owner($i) ne ""} continue
    set votes {}
    foreach j $neighbours($i) {
      if {$owner($j) ne ""} {
        dict incr votes $owner($j)
      }
    }
    if {[dict size $votes] == 0} continue
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $votes]] 0]
    lappend found $i $best
  }
  if {[llength $found] == 0} break
  foreach {i unit} $found {
    set owner($i) $unit
  }
}
set unowned 0
for {set i 0} {$i < $count} {incr i} {
  if {$owner($i) eq ""} {
    incr unowned
  }
  dict lappend unit_cells $owner($i) $i
}
puts "spares: $unowned cells joined no unit after $round rounds"

# Unit groups
# Each unit's group stands where its own cells are densest, at the cell with the most of them within 60 um.
set radius [expr {60 * $dbu}]
set sites {}
foreach unit $units {
  set name [lindex $unit 0]
  if {![dict exists $unit_cells $name]} {
    error "spares: unit $name has no cells"
  }
  set members [dict get $unit_cells $name]
  set step [expr {max(1, [llength $members] / 400)}]
  set best -1
  for {set k 0} {$k < [llength $members]} {incr k $step} {
    set i [lindex $members $k]
    if {!$free($i) || ![clocked $i $name]} continue
    set close 0
    foreach j $members {
      if {abs($cx($i) - $cx($j)) + abs($cy($i) - $cy($j)) < $radius} {
        incr close
      }
    }
    if {$close > $best} {
      set best $close
      set site $i
    }
  }
  if {[dict exists $near $name]} {
    set pins [lassign [dict get $near $name] distance]
    set x 0
    set y 0
    foreach pin $pins {
      set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
    }
    set y [expr {$y - round($distance * $dbu)}]
    set best inf
    for {set i 0} {$i < $count} {incr i} {
      set offset [expr {abs($cx($i) - $x) + abs($cy($i) - $y)}]
      if {$free($i) && $offset < $best} {
        set best $offset
        set site $i
      }
    }
  }
  if {$best < 0} {
    error "spares: unit $name has no cell on a free site within reach of an ungated flop"
  }
  lappend sites [list $name [lindex $unit 1] $cx($site) $cy($site)]
}

# Places to cover
# Later stages put cells where no logic stands yet: the clock tree's spine drivers, ribs and segments in the
# channels, and repair buffers. Run 126 had two segments of the clk_core tree 218.4 um from every group, beyond the
# bound, in empty rows at the top edge. So the cover groups serve every logic cell and also points on every fourth row
# every 10 um, the empty rows included, and a point where a group fits is a site like a cell.
set demand $count
set row_step [expr {4 * $row_height}]
foreach y [lsort -integer [dict keys $row_pieces]] {
  if {($y - $core_bottom) % $row_step != 0} continue
  foreach piece [dict get $row_pieces $y] {
    lassign $piece low high
    for {set x [expr {$low + 5 * $dbu}]} {$x < $high} {incr x [expr {10 * $dbu}]} {
      set cx($demand) $x
      set cy($demand) [expr {$y + $row_height / 2}]
      set free($demand) [expr {[on_row $x $y] && [on_row $x [expr {$y + $row_height}]]
        && [on_row $x [expr {$y + 2 * $row_height}]]}]
      incr demand
    }
  }
}
puts "spares: [expr {$demand - $count}] points on the rows to cover besides the logic cells"

# Name of a place to cover in the log
proc demand_name {i} {
  global count cells
  if {$i < $count} {
    return [[lindex $cells $i] getName]
  }
  return "a point on the rows"
}

# Distances from every logic cell and point to its nearest site
proc nearest {centres} {
  global demand cx cy
  set nearest {}
  for {set i 0} {$i < $demand} {incr i} {
    set best inf
    set which -1
    set k 0
    foreach {x y} $centres {
      set distance [expr {abs($cx($i) - $x) + abs($cy($i) - $y)}]
      if {$distance < $best} {
        set best $distance
        set which $k
      }
      incr k
    }
    lappend nearest $which $best
  }
  return $nearest
}

# Cover groups
# Each new group starts at the cell or point farthest from every group so far. Each group is then moved, round by
# round, to the site nearest the Manhattan centre of the cells and points that it serves, and the rounds keep the set
# whose farthest place is nearest. The farthest place is often an input buffer at the west edge that no site comes
# nearer, so among sets with the same farthest place the rounds keep the one with the least distance beyond the bound
# less 30 um. A group spreads over up to 38 by 17 um, the check measures to its farthest cell, and cells move after
# this stage: run 131 ended with a bank read register 200.3 um from its nearest whole group, where the set that this
# stage had kept left it 184.3 um from the group's site.
set centres {}
foreach site $sites {
  lappend centres [lindex $site 2] [lindex $site 3]
}
set fixed [llength $sites]
for {set i 0} {$i < $demand} {incr i} {
  set gap($i) inf
}
foreach {x y} $centres {
  for {set i 0} {$i < $demand} {incr i} {
    set gap($i) [expr {min($gap($i), abs($cx($i) - $x) + abs($cy($i) - $y))}]
  }
}
for {set g 0} {$g < $cover_count} {incr g} {
  set best -1
  for {set i 0} {$i < $demand} {incr i} {
    if {$free($i) && $gap($i) > $best} {
      set best $gap($i)
      set farthest $i
    }
  }
  set x $cx($farthest)
  set y $cy($farthest)
  lappend centres $x $y
  for {set i 0} {$i < $demand} {incr i} {
    set gap($i) [expr {min($gap($i), abs($cx($i) - $x) + abs($cy($i) - $y))}]
  }
}
set best_centres $centres
set best_reach inf
set best_excess inf
set near_bound [expr {round(($bound - 30) * $dbu)}]

# A cover group takes a site within the clock bound of an ungated flop only where that costs it no reach over the
# logic: with 40 um allowed, the farthest logic cell went past the bound. A cover group that ends beyond the clock
# bound holds no spare flops, and a fix there takes its flop from the nearest group that has one.
set clock_detour 0
for {set round 0} {$round < 24} {incr round} {
  set served {}
  set reach 0
  set excess 0
  set i 0
  foreach {which distance} [nearest $centres] {
    dict lappend served $which $i
    if {$distance > $reach} {
      set reach $distance
      set farthest $i
    }
    if {$distance > $near_bound} {
      incr excess [expr {$distance - $near_bound}]
    }
    incr i
  }
  puts "spares: round $round, farthest place [format %.1f [expr {double($reach) / $dbu}]] um from a group\
    ([demand_name $farthest] at [format %.1f [expr {double($cx($farthest)) / $dbu}]]\
    [format %.1f [expr {double($cy($farthest)) / $dbu}]]), [format %.0f [expr {double($excess) / $dbu}]] um beyond\
    [format %.0f [expr {double($near_bound) / $dbu}]] um in all"
  if {$reach < $best_reach || ($reach == $best_reach && $excess < $best_excess)} {
    set best_reach $reach
    set best_excess $excess
    set best_centres $centres
  }
  set moved {}
  for {set g 0} {$g < $fixed + $cover_count} {incr g} {
    if {$g < $fixed || ![dict exists $served $g]} {
      lappend moved {*}[lrange $centres [expr {2 * $g}] [expr {2 * $g + 1}]]
      continue
    }
    set members [dict get $served $g]
    set u_low inf
    set u_high -inf
    set v_low inf
    set v_high -inf
    foreach i $members {
      set u [expr {$cx($i) + $cy($i)}]
      set v [expr {$cx($i) - $cy($i)}]
      set u_low [expr {min($u_low, $u)}]
      set u_high [expr {max($u_high, $u)}]
      set v_low [expr {min($v_low, $v)}]
      set v_high [expr {max($v_high, $v)}]
    }
    set x [expr {($u_low + $u_high + $v_low + $v_high) / 4}]
    set y [expr {($u_low + $u_high - $v_low - $v_high) / 4}]
    set best inf
    set site -1
    set best_clocked inf
    set site_clocked -1
    foreach i $members {
      if {!$free($i)} continue
      set distance [expr {abs($cx($i) - $x) + abs($cy($i) - $y)}]
      if {$distance < $best} {
        set best $distance
        set site $i
      }
      if {$distance < $best_clocked && [clocked $i cover[format %02d [expr {$g - $fixed}]]]} {
        set best_clocked $distance
        set site_clocked $i
      }
    }
    if {$site_clocked >= 0 && $best_clocked <= $best + $clock_detour} {
      set site $site_clocked
    }
    if {$site < 0} {
      lappend moved {*}[lrange $centres [expr {2 * $g}] [expr {2 * $g + 1}]]
    } else {
      lappend moved $cx($site) $cy($site)
    }
  }
  set centres $moved
}
puts "spares: groups placed with the farthest place [format %.1f [expr {double($best_reach) / $dbu}]] um away"
for {set g 0} {$g < $cover_count} {incr g} {
  lassign [lrange $best_centres [expr {2 * ($fixed + $g)}] [expr {2 * ($fixed + $g) + 1}]] x y
  lappend sites [list cover[format %02d $g] $cover_type $x $y]
}

# Sites beyond the clock bound
# A group here would need a clock branch longer than the tree's margin allows, so it gets no spare flops. The tree
# stage moves the flops of a group placed by a near line, so only the final layout measures that group.
set beyond {}
set flopless {}
foreach site $sites {
  lassign $site group type x y
  if {[dict exists $near $group]} continue
  foreach domain [group_domains $group] {
    set reach inf
    foreach j [dict get $domain_flops $domain] {
      set reach [expr {min($reach, abs($cx($j) - $x) + abs($cy($j) - $y))}]
    }
    if {$reach > $clock_reach} {
      lappend beyond "$group [format %.1f [expr {double($reach) / $dbu}]] um from $domain"
      dict set flopless $group 1
    }
  }
}
puts "spares: [llength $beyond] group sites farther than [format %.0f [expr {double($clock_reach) / $dbu}]] um\
  from an ungated flop of their domain, which get no spare flops[expr {[llength $beyond] ? ": [join $beyond {, }]" : ""}]"

# Groups
# Members stand in three rows about the site, the tie cell first. Every input is tied low, which holds a spare flop in
# reset with its clock low, and every output is left open. The cells and the tie net are kept from sizing,
# buffering and removal.
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set total 0
foreach site $sites {
  lassign $site group type x y
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
  set low [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm LO] connect $low
  set members [list $tie]
  set index 0
  foreach cell [dict get $types $type] {
    if {[dict exists $flopless $group] && [string match sdf* $cell]} continue
    set master [$db findMaster sky130_fd_sc_hd__$cell]
    if {$master eq "NULL"} {
      error "spares: no cell sky130_fd_sc_hd__$cell"
    }
    set inst [odb::dbInst_create $block $master spare_${group}_$index]
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        $term connect $low
      }
    }
    lappend members $inst
    incr index
  }
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set y [expr {$core_bottom + (($y - $core_bottom) / $row_height) * $row_height}]
  set left [expr {$x - $width / 6}]
  set position $left
  set row 0
  foreach inst $members {
    if {$row < 2 && $position - $left > $width / 3} {
      incr row
      set position $left
    }
    $inst setLocation $position [expr {$y + $row * $row_height}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr position [[$inst getMaster] getWidth]
  }
  $low setDoNotTouch 1
  incr total [llength $members]
}
global_connect
puts "spares: [llength $sites] groups, $total cells with their tie cells"

write_db $::env(RESULTS)/7_spares.odb
