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

set touched {}
set file [open $::env(TOUCHED)]
while {[gets $file line] >= 0} {
  dict set touched [plain [lindex [split $line] 0]] 1
}
close $file

# Held wiring
set held 0
set held_nets {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [plain [$net getName]]]} {
    continue
  }
  $net setSpecial
  incr held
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
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  lappend held_nets $net
}
puts "eco route: $held nets held, [dict size $touched] to route"

# Route
# The new wiring keeps to the layers that the plan allows, so that the masks above them stay as they are.
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -congestion_iterations 50 -verbose
detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter 64 -verbose 1
# Only the touched nets' wiring is taken from here, so the held shapes, some of which a DEF path can't hold (patches
# of odd width), are dropped before the DEF is written.
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $::env(ROUTED_DEF)
