# Route of the nets that the change touches, with every other wire held
# The router moves neighbouring wires, whatever their wire type, to fix its own spacing. In this scratch session,
# read from the DEF, every other net becomes special with its shapes as special wires, which the router never
# moves, so only the touched nets get new wiring. Their wiring is then spliced into the edited DEF.
set_thread_count $::env(ROUTE_THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(EDIT_DEF)
set block [ord::get_db_block]

# Names are compared without their escapes, which the DEF reader and the database write differently.
proc plain {name} {
  return [string map {\\ {}} $name]
}

set instances {}
foreach inst [$block getInsts] {
  dict set instances [plain [$inst getName]] $inst
}

proc find_pin {text} {
  global instances
  set cut [string last / $text]
  set inst [dict get $instances [plain [string range $text 0 [expr {$cut - 1}]]]]
  return [$inst findITerm [string range $text [expr {$cut + 1}] end]]
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Touched nets, from the edit: name, kind, pin count, old layers, lost pins, gained pins
set kinds {}
set lost {}
set gained {}
set file [open $::env(TOUCHED)]
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] name kind count layers net_lost net_gained
  dict set kinds [plain $name] $kind
  dict set lost [plain $name] $net_lost
  dict set gained [plain $name] $net_gained
}
close $file

# Branches
# The new pins of a branch net are routed as a net of their own to the net's nearest old pin, whose pin shape then
# joins the branch to the held wiring. The held vias on that pin are left out of the scratch session, so that the
# branch can reach the pin, and stay in the final wiring. The splice adds the branch's wiring to the net. Where the
# held wiring leaves the router no access to that pin, the route stops, and make runs it again with the pin in
# ANCHOR_EXCLUDE, so that the next nearest pin is taken.
set anchors {}
set excluded [lmap pin $::env(ANCHOR_EXCLUDE) { plain $pin }]
foreach name [dict keys $kinds] {
  if {[dict get $kinds $name] ne "branch" || ![llength [dict get $gained $name]]} {
    continue
  }
  set new_pins [lmap pin [dict get $gained $name] { find_pin $pin }]
  set net [[lindex $new_pins 0] getNet]
  lassign [centre [lindex $new_pins 0]] x y
  set anchor {}
  set nearest {}
  foreach iterm [$net getITerms] {
    if {$iterm in $new_pins || [plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] in $excluded} {
      continue
    }
    lassign [centre $iterm] ax ay
    set distance [expr {abs($ax - $x) + abs($ay - $y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
      set anchor $iterm
    }
  }
  if {$anchor eq {}} {
    error "eco route: $name has no old pin to branch from"
  }
  dict set anchors $name [list $anchor $new_pins]
}

# Held wiring
# A branch net is held too, but the vias on the pins that it lost are left out, since a new net reaches those
# pins, and they are cut from its wiring in the splice.
set held 0
set held_nets {}
set anchor_vias {}
set cuts [open $::env(CUTS) w]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set name [plain [$net getName]]
  set kind [expr {[dict exists $kinds $name] ? [dict get $kinds $name] : "held"}]
  if {[$net isSpecial] || $kind in {route extend}} {
    continue
  }
  set cut_boxes {}
  set anchor_box {}
  if {$kind eq "branch"} {
    foreach pin [dict get $lost $name] {
      lappend cut_boxes [[find_pin $pin] getBBox]
    }
    if {[dict exists $anchors $name]} {
      set anchor_box [[lindex [dict get $anchors $name] 0] getBBox]
    }
  }
  $net setSpecial
  incr held
  lappend held_nets $net
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set on_lost_pin 0
      foreach box $cut_boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set on_lost_pin 1
        }
      }
      if {$on_lost_pin} {
        puts $cuts [join [list [$net getName] $x $y [$via getName]] "\t"]
        continue
      }
      if {$anchor_box ne {} && $x >= [$anchor_box xMin] && \
          $x <= [$anchor_box xMax] && $y >= [$anchor_box yMin] && $y <= [$anchor_box yMax]} {
        dict lappend anchor_vias $name $x,$y
        continue
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
close $cuts

set branches [open $::env(BRANCHES) w]
set index 0
set branch_anchor {}
set branch_parent {}
foreach name [dict keys $anchors] {
  lassign [dict get $anchors $name] anchor new_pins
  set net [$anchor getNet]
  set branch [odb::dbNet_create $block eco_branch_$index]
  foreach iterm [concat $new_pins [list $anchor]] {
    $iterm disconnect
    $iterm connect $branch
  }
  set vias [expr {[dict exists $anchor_vias $name] ? [dict get $anchor_vias $name] : {}}]
  dict set branch_anchor eco_branch_$index "[[$anchor getInst] getName]/[[$anchor getMTerm] getName]"
  dict set branch_parent eco_branch_$index [plain [$net getName]]
  puts $branches [join [list eco_branch_$index [$net getName] \
    "[[$anchor getInst] getName]/[[$anchor getMTerm] getName]" $vias] "\t"]
  incr index
}
close $branches

set routed [llength [lmap kind [dict values $kinds] { if {$kind in {route extend}} { set kind } else continue }]]
puts "eco route: $held nets held, $routed touched nets routed whole or extended, $index branches"

# Route
# The new wiring keeps to the layers that the plan allows, so that the masks above them stay as they are.
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -congestion_iterations 50 -verbose
detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter 64 -verbose 1

# A branch that the router could not route clear of another net is taken from its next nearest pin in the next run.
set report [open $::env(DRC_REPORT)]
set text [read $report]
close $report
foreach {match sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
  set nets [lmap source $sources { if {[string match net:* $source]} { plain [string range $source 4 end] } else continue }]
  foreach net $nets {
    if {[dict exists $branch_anchor $net]} {
      set parent [dict get $branch_parent $net]
      foreach other $nets {
        if {$other ne $net && $other ne $parent} {
          error "eco route: branch $net of $parent meets $other, so [dict get $branch_anchor $net] is left out as its anchor"
        }
      }
    }
  }
}

# Only the touched nets' wiring is taken from here, so the held shapes, some of which a DEF path can't hold (patches
# of odd width), are dropped before the DEF is written.
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $::env(ROUTED_DEF)
