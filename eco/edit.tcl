# Edits of a change in metal on the base layout's final database: spare cells take their functions and pins move
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BASE_DB)
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Registers by their RTL name
# A register's cell is named after it, with the flop type that synthesis mapped it to after a dollar sign.
set registers {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set cut [string first "\$" $name]
  if {$cut > 0} {
    dict set registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc find_instance {name} {
  global block registers
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  if {[dict exists $registers $name]} {
    return [dict get $registers $name]
  }
  error "eco: no cell or register $name"
}

proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [plain [$inst getName]] has no pin $pin"
  }
  return $iterm
}

# The group of a spare cell and its tie nets
proc spare_group {spare} {
  return [string range $spare 0 [expr {[string last _ $spare] - 1}]]
}

proc group_net {group level} {
  global block
  set tie [$block findInst ${group}_tie]
  if {$tie eq "NULL"} {
    error "eco: group $group has no tie cell"
  }
  set iterm [$tie findITerm $level]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${group}_[string map {HI high LO low} $level]]
    $tie setDoNotTouch 0
    $iterm connect $net
    $tie setDoNotTouch 1
  }
  return $net
}

# A net of the plan: by name, on a register's pin, the group's tie, or a new net
proc plan_net {text group} {
  global block
  if {$text in {HI LO}} {
    return [group_net $group $text]
  }
  if {[regexp {^([A-Z_0-9]+)@(.+)$} $text -> pin register]} {
    set net [[find_pin [find_instance $register] $pin] getNet]
    if {$net eq "NULL"} {
      error "eco: $register/$pin is on no net"
    }
    return $net
  }
  set net [$block findNet $text]
  if {$net ne "NULL"} {
    return $net
  }
  if {[string match eco_* $text]} {
    return [odb::dbNet_create $block $text]
  }
  error "eco: no net $text"
}

# Plan
set cells {}
set moves {}
set planned_nets -1
set file [open $::env(PLAN)]
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    cell { lappend cells [lrange $words 1 end] }
    move { lappend moves [lrange $words 1 end] }
    nets { set planned_nets [lindex $words 1] }
    "" {}
    default {
      if {![string match #* [lindex $words 0]]} {
        error "eco: unknown line in the plan: $line"
      }
    }
  }
}
close $file

# Every net is resolved on the base layout before any pin moves, so that PIN@REGISTER names the base layout's net.
set edits {}
foreach cell $cells {
  set pins [lassign $cell function spare master]
  set inst [$block findInst $spare]
  if {$inst eq "NULL" || ![string match spare_* $spare]} {
    error "eco: $function: $spare is not a spare cell"
  }
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__$master"} {
    error "eco: $function: $spare is [[$inst getMaster] getName], not $master"
  }
  set group [spare_group $spare]
  set low [group_net $group LO]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
      error "eco: $function: $spare pin [[$iterm getMTerm] getName] is not on the tie net, so the spare is taken"
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "eco: $function: $spare output [[$iterm getMTerm] getName] is not open, so the spare is taken"
    }
  }
  foreach pin $pins {
    lassign [split $pin =] name text
    lappend edits [list $inst [find_pin $inst $name] [plan_net $text $group] $function]
  }
}
foreach move $moves {
  lassign $move target text
  set cut [string last / $target]
  set inst [find_instance [string range $target 0 [expr {$cut - 1}]]]
  if {[string match spare_* [$inst getName]]} {
    error "eco: move $target: a spare cell is taken with a cell line"
  }
  lappend edits [list $inst [find_pin $inst [string range $target [expr {$cut + 1}] end]] [plan_net $text {}] move]
}

# Edits
# The spare cells and their tie nets are marked do-not-touch, which blocks every change of their pins, so the mark
# is lifted for the edit and set again after it.
set touched {}
set lost {}
set gained {}
foreach edit $edits {
  lassign $edit inst iterm net function
  set old [$iterm getNet]
  foreach object [list $inst $net] {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    set old_mark [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_mark
    dict set touched [$old getName] $old
    dict lappend lost [$old getName] [$inst getName]/[[$iterm getMTerm] getName]
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  dict lappend gained [$net getName] [$inst getName]/[[$iterm getMTerm] getName]
  puts [format "eco: %-20s %s/%s: %s -> %s" $function [plain [$inst getName]] [[$iterm getMTerm] getName] \
    [expr {$old eq "NULL" ? "open" : [plain [$old getName]]}] [plain [$net getName]]]
}
foreach cell $cells {
  [$block findInst [lindex $cell 1]] setDoNotTouch 1
}
foreach group [lsort -unique [lmap cell $cells { spare_group [lindex $cell 1] }]] {
  [group_net $group LO] setDoNotTouch 1
}

# Nets to route again
# The count must be the plan's, since the route may redo no other net. A net whose old wiring keeps to the layers
# that the route may use is routed again whole where it lost a pin ("route"), and keeps its wiring and gains branches
# where it only gained pins ("extend"). A net with wiring on higher layers keeps all of it ("branch"): its lost pins
# are cut at their pin vias, and its new pins are joined to it by branches on the route's layers, so that the masks
# above those layers stay as they are.
set count [dict size $touched]
puts "eco: $count nets change pins, the plan gives $planned_nets"
if {$count != $planned_nets} {
  error "eco: $count nets change pins, not the plan's $planned_nets"
}
lassign [split $::env(ECO_LAYERS) -] bottom top
set route_layers {li1}
set inside 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getName] eq $bottom} {
    set inside 1
  }
  if {$inside && [$layer getType] eq "ROUTING"} {
    lappend route_layers [$layer getName]
  }
  if {[$layer getName] eq $top} {
    set inside 0
  }
}

set file [open $::env(TOUCHED) w]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set layers {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
      } else {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  set low 1
  foreach layer $layers {
    if {$layer ni $route_layers} {
      set low 0
    }
  }
  set net_lost [expr {[dict exists $lost $name] ? [dict get $lost $name] : {}}]
  set net_gained [expr {[dict exists $gained $name] ? [dict get $gained $name] : {}}]
  if {$wire eq "NULL"} {
    set kind route
  } elseif {$low && [llength $net_lost]} {
    set kind route
    odb::dbWire_destroy $wire
  } elseif {$low} {
    set kind extend
  } else {
    set kind branch
  }
  puts $file [join [list $name $kind [llength [$net getITerms]] $layers $net_lost $net_gained] "\t"]
}
close $file

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
