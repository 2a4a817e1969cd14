# Route of the nets that the change touches, with every other wire held
# The router moves neighbouring wires, whatever their wire type, to fix its own spacing. In this scratch session,
# read from the DEF, every other net becomes special with its shapes as special wires, which the router never
# moves, so only the touched nets get new wiring. Their wiring is then spliced into the edited DEF.
#
# A net routed whole or extended is a regular net here. A branch net keeps its old wiring, held like any other net,
# and its new pins come as a net of their own (eco_branch_N, from eco/branch.py) that starts from the wiring on its
# nearest old pin. Where the router finds no access to a branch's pins, or no route clear of the held wiring, the
# route stops, and make runs it again with that anchor in ANCHOR_EXCLUDE, so that the next nearest pin is taken.
set_thread_count $::env(ROUTE_THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(SCRATCH_DEF)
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

# Touched nets, from the edit: name, kind, pin count, old layers, lost pins, gained pins
set kinds {}
set lost {}
set file [open $::env(TOUCHED)]
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] name kind count layers net_lost net_gained
  dict set kinds [plain $name] $kind
  dict set lost [plain $name] $net_lost
}
close $file

set branch_anchor {}
set branch_parent {}
set file [open $::env(BRANCHES)]
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] branch parent anchor
  dict set kinds $branch extend
  dict set branch_anchor $branch $anchor
  dict set branch_parent $branch [plain $parent]
}
close $file

# Held wiring
# A branch net is held too, but the vias on the pins that it lost are left out, since a new net reaches those
# pins, and they are cut from its wiring in the splice.
set held 0
set held_nets {}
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
  if {$kind eq "branch"} {
    foreach pin [dict get $lost $name] {
      lappend cut_boxes [[find_pin $pin] getBBox]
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
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
close $cuts
set routed [llength [lmap kind [dict values $kinds] { if {$kind in {route extend}} { set kind } else continue }]]
puts "eco route: $held nets held, $routed nets routed whole, extended or branched, [dict size $branch_anchor] branches"

# Route
# The new wiring keeps to the layers that the plan allows, so that the masks above them stay as they are.
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -congestion_iterations 50 -verbose
detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter 64 -verbose 1

# A branch that the router could not route clear of other wiring, its own net's included, is taken from its next
# nearest pin in the next run. A fault of a branch's held net alone (minimum area or width) comes from holding it:
# the end left where its branch was split off, which the splice joins again, and patches that the held wiring
# keeps as shapes of their own. The splice gives the net back its old wiring, which sign-off's routing check reads.
# Any other fault stops the route.
set report [open $::env(DRC_REPORT)]
set text [read $report]
close $report
set parents [dict values $branch_parent]
foreach {match type sources} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)} $text] {
  set nets [lmap source $sources { if {[string match net:* $source]} { plain [string range $source 4 end] } else continue }]
  if {[llength $nets] == 1 && [lindex $nets 0] in $parents} {
    puts "eco route: [string trim $type] of the held net [lindex $nets 0] alone"
    continue
  }
  foreach net $nets {
    if {[dict exists $branch_anchor $net]} {
      error "eco route: branch $net of [dict get $branch_parent $net] has a fault with [join $nets { and }], so\
        [dict get $branch_anchor $net] is left out as its anchor"
    }
  }
  error "eco route: a fault is left between [join $nets { and }]"
}

# Only the touched nets' wiring is taken from here, so the held shapes, some of which a DEF path can't hold (patches
# of odd width), are dropped before the DEF is written.
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $::env(ROUTED_DEF)
