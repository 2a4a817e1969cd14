# High and low phases of clk_core at its SRAM clock pins and falling-edge registers, routed layout, one corner
# Environment: DUTY_DEF, DUTY_SPEF, CORNER, LIBERTY, RATE_A_SDC, TECH_LEF, CELL_LEF, MACRO_LEFS, MACRO_LIBS, REPORT.
# Exits with an error when a phase is shorter than its pin or a half-cycle path needs, or can't be measured.
set failures {}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(LIBERTY)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_def $::env(DUTY_DEF)

# Parasitics
utl::teeStringBegin
read_spef -name extracted $::env(DUTY_SPEF)
set messages [utl::teeStringEnd]
if {[string match *WARNING* $messages] || [string match *ERROR* $messages]} {
  error "duty_cycle: messages while reading $::env(DUTY_SPEF)"
}

# Modes
# clk_core is left as its source clock, as in the clock report, so that each sink's arrival counts from the
# source pin. Each mode is one scene of this corner.
set modes [list rate_a clk_a $::env(RATE_A_SDC) rate_b clk_b constraints/rate_b.sdc]
foreach {mode clock sdc} $modes {
  utl::teeStringBegin
  read_sdc -mode $mode $sdc
  set messages [utl::teeStringEnd]
  if {[string match *WARNING* $messages]} {
    lappend failures "warnings while reading $sdc"
  }
  define_scene $mode -mode $mode -liberty [concat $::env(LIBERTY) $::env(MACRO_LIBS)] -spef extracted
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# Sinks of each source
# The walk goes from the source pin through buffers, inverters, clock gates and the glitch-free mux to every
# register and memory clock pin. A sink behind the core test mux is on clk_core; the others (the mux's own gates,
# mask flops and synchronizers) are on the source.
set block [ord::get_db_block]
set core_mux [$block findInst u_clocking.u_core_test_mux.u_cell]
if {$core_mux eq "NULL"} {
  error "duty_cycle: no core test mux u_clocking.u_core_test_mux.u_cell"
}

proc walk {net behind_mux} {
  global core_mux
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
    set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
    if {$cell eq ""} {
      error "duty_cycle: no timing view of [[$inst getMaster] getName]"
    }
    set outputs [lmap out [$inst getITerms] { if {[$out isOutputSignal]} { set out } else continue }]
    set below [expr {$behind_mux || $inst eq $core_mux}]
    if {[get_property $cell is_clock_gate]} {
      lappend found [list $pin gate $behind_mux]
    } elseif {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_sequential]} {
      if {[get_property $pin is_register_clock]} {
        lappend found [list $pin register $behind_mux]
      } else {
        lappend found [list $pin data $behind_mux]
      }
      continue
    }
    # Antenna load cells and the router's diodes drive nothing.
    if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} continue
    lappend ::clock_drivers "[$inst getName]/[[[lindex $outputs 0] getMTerm] getName]"
    lappend found {*}[walk [[lindex $outputs 0] getNet] $below]
  }
  return $found
}

# Arrivals
# report_arrival gives each source edge's arrival, early:late, for the transition that it makes at the pin. Data
# launched by the mask flops enters the tree through the mask gates and would merge into those figures, so the
# masks' enable arcs are cut while clock arrivals are read, and restored for the path checks. On run 115's layout
# the cut moved the rising edge's arrival at the SRAM pins by under 0.1 ps.
proc arrivals {pin scene clock} {
  with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
  set result {}
  foreach edge {^ v} {
    set at [string first "($clock $edge) r " $text]
    if {$at < 0} {
      error "duty_cycle: no arrival of $clock $edge at [get_full_name $pin] in $scene"
    }
    set line [lindex [split [string range $text $at end] \n] 0]
    if {[scan $line "($clock $edge) r %s f %s" rise fall] != 2} {
      error "duty_cycle: unparsed arrival line '$line' at [get_full_name $pin]"
    }
    set times {}
    foreach transition [list $rise $fall] {
      if {[scan $transition %f:%f early late] == 2} {
        lappend times [list $early $late]
      } elseif {$transition eq "---:---"} {
        lappend times {}
      } else {
        error "duty_cycle: unparsed arrival '$transition' at [get_full_name $pin]"
      }
    }
    dict set result $edge $times
  }
  # Each source edge must make exactly one transition, the opposite of the other edge's.
  lassign [dict get $result ^] up_rise up_fall
  lassign [dict get $result v] down_rise down_fall
  if {[llength $up_rise] && ![llength $up_fall] && [llength $down_fall] && ![llength $down_rise]} {
    return [list 0 $up_rise $down_fall]
  }
  if {[llength $up_fall] && ![llength $up_rise] && [llength $down_rise] && ![llength $down_fall]} {
    return [list 1 $up_fall $down_rise]
  }
  error "duty_cycle: $clock reaches [get_full_name $pin] in $scene with more than one transition per edge"
}

set mask_cells [get_cells {u_clocking.u_mask_a.u_cell u_clocking.u_mask_b.u_cell}]
if {[llength $mask_cells] != 2} {
  error "duty_cycle: the glitch-free mux's mask gates are not found"
}

set clock_drivers {}

# Each sink's row: pin, class, inverted against the source, arrival of the source's rising and falling edge
set sinks [dict create]
foreach {mode clock sdc} $modes {
  set_mode $mode
  set_disable_timing -from B -to X $mask_cells
  set period [get_property [get_clocks $clock] period]
  dict set periods $mode $period

  # The phases count the falling edge from half the period, as the constraints' clocks have no waveform of their
  # own.
  lassign [arrivals [get_ports $clock] $mode $clock] inverted rise fall
  if {abs([lindex $fall 0] - [lindex $rise 0] - $period / 2.0) > 0.1} {
    error "duty_cycle: $clock does not fall at half its period at its pin"
  }
  set rows {}
  foreach entry [walk [[$block findBTerm $clock] getNet] 0] {
    lassign $entry pin kind behind
    if {$kind eq "data"} {
      lappend failures "$clock reaches the data pin [get_full_name $pin]"
      continue
    }
    set name [get_full_name $pin]
    lassign [arrivals $pin $mode $clock] inverted rise fall
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    set port [get_property $pin name]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      set class memory
      if {$inverted} {
        lappend failures "the memory clock pin $name is inverted against $clock"
      }
    } elseif {$kind eq "gate"} {
      set class gate
    } elseif {[string match GATE* $port]} {
      set class falling
    } elseif {$port eq "CLK_N" && !$inverted || $port eq "CLK" && $inverted} {
      set class falling
    } elseif {$port eq "CLK" || $port eq "CLK_N"} {
      set class rising
    } else {
      error "duty_cycle: unknown clock pin $name of [get_name $cell]"
    }
    if {!$behind} {
      # On the source only the glitch-free mux's falling-edge registers count.
      if {$class eq "rising"} continue
      set class source
    }
    lappend rows [list $name $class $inverted $rise $fall]
  }
  dict set sinks $mode $rows
}

# Parasitics on the clock nets
# Every driver on the way to a sink must be annotated, or its delay would be a guess.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "duty_cycle: no annotation count in:\n$annotation"
}
set clock_drivers [lsort -unique $clock_drivers]
set bare {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name in $clock_drivers} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  lappend failures "[llength $bare] clock net drivers without parasitics, first [lindex $bare 0]"
}

# Minimum pulse widths
# Each pin's shortest high and low pulse from its Liberty, at the slew that the pin sees at this corner.
proc pulse_limits {scene} {
  with_output_to_variable text {
    report_check_types -min_pulse_width -max_count 1000000 -digits 6 -no_line_splits -scenes $scene
  }
  set limits [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \((high|low)\)\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+} $line -> pin level required]} {
      dict set limits $pin $level $required
    }
  }
  if {![dict size $limits]} {
    error "duty_cycle: no pulse width limits read in $scene"
  }
  return $limits
}

# Phases
# A phase at the pin runs from the late arrival of its opening edge to the early arrival of its closing edge, with
# the constraints' 5% derates and no credit for the shared path, so it is the shortest that the timer allows.
# The lag is how far the falling edge falls behind the rising one on the way, from the middle of early and late.
proc phases {period inverted rise fall} {
  lassign $rise rise_early rise_late
  lassign $fall fall_early fall_late
  set source_high [expr {$fall_early - $rise_late}]
  set source_low [expr {$period + $rise_early - $fall_late}]
  set lag [expr {($fall_early + $fall_late - $rise_early - $rise_late - $period) / 2.0}]
  if {$inverted} {
    return [list $source_low $source_high $lag]
  }
  return [list $source_high $source_low $lag]
}

# Clock path of one pin, level by level
# One row for each cell output from the source pin to the pin, with the nominal arrival of the source's rising and
# falling edges and their early-to-late spread.
proc level_row {pin scene clock} {
  lassign [arrivals $pin $scene $clock] inverted rise fall
  list [get_full_name $pin] [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]] \
    [expr {([lindex $rise 0] + [lindex $rise 1]) / 2.0}] [expr {([lindex $fall 0] + [lindex $fall 1]) / 2.0}] \
    [expr {([lindex $rise 1] - [lindex $rise 0] + [lindex $fall 1] - [lindex $fall 0]) / 2.0}]
}

proc clock_path {pin scene clock} {
  set levels [list [level_row $pin $scene $clock]]
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} break
    set levels [linsert $levels 0 [level_row $driver $scene $clock]]
    set pin ""
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {![catch {arrivals $input $scene $clock}]} {
        set pin $input
        break
      }
    }
    if {$pin eq ""} {
      error "duty_cycle: no input of [get_full_name $driver] carries $clock"
    }
  }
  return $levels
}

set class_names {memory "SRAM clock pins" gate "clock gate latches" falling "falling-edge flops and latches"
  source "mux registers on the source" rising "rising-edge flops"}

set partial_report $::env(REPORT).part
set report [open $partial_report w]
puts $report "duty cycle of clk_core at $::env(CORNER) on $::env(DUTY_DEF), parasitics $::env(DUTY_SPEF)"
puts $report "[expr {[llength $clock_drivers] - [llength $bare]}] of [llength $clock_drivers] clock net drivers\
 annotated"
puts $report [format "%-6s %-6s %-30s %6s %7s %7s %6s %6s %7s %6s %6s %6s   %s" clock corner class pins period \
  high needs loss low needs loss lag result]
set details {}
foreach {mode clock sdc} $modes {
  set_mode $mode
  set period [dict get $periods $mode]
  set half [expr {$period / 2.0}]
  set limits [pulse_limits $mode]
  set rows [dict get $sinks $mode]

  # Shortest phases of each class against each pin's pulse width
  set counts [dict create]
  set worst [dict create]
  set under [dict create]
  foreach row $rows {
    lassign $row name class inverted rise fall
    dict incr counts $class
    lassign [phases $period $inverted $rise $fall] high low lag
    foreach {level phase} [list high $high low $low] {
      set limit 0.0
      if {[dict exists $limits $name $level]} {
        set limit [dict get $limits $name $level]
      } elseif {$class eq "memory"} {
        lappend failures "no minimum $level pulse width read for $name"
      }
      if {$phase < $limit} {
        dict lappend under $class [format "%s phase %.3f ns at %s under its %.3f ns" $level $phase $name $limit]
      }
      if {![dict exists $worst $class $level] || $phase < [lindex [dict get $worst $class $level] 0]} {
        dict set worst $class $level [list $phase $name $limit $inverted]
      }
      if {![dict exists $worst $class ${level}_needs] || $limit > [dict get $worst $class ${level}_needs]} {
        dict set worst $class ${level}_needs $limit
      }
    }
    if {![dict exists $worst $class lag] || $lag > [lindex [dict get $worst $class lag] 0]} {
      dict set worst $class lag [list $lag $name]
    }
  }
  foreach class {memory gate} {
    if {![dict exists $counts $class]} {
      lappend failures "no [dict get $class_names $class] found on $clock"
    }
  }

  # Half-cycle paths
  # A path that a falling edge launches and a rising edge captures has the source's low phase, and one from a
  # rising to a falling edge its high phase. The phase that the worst such path needs is the phase at its
  # falling-edge pin less its slack. The clock gates' enables are checked against the rising edge, so the gates
  # have none.
  set edge_class [dict create]
  foreach row $rows {
    dict set edge_class [get_full_name [get_cells -of_objects [get_pins [lindex $row 0]]]] [lindex $row 1]
  }
  set half_cycle [dict create]
  unset_disable_timing -from B -to X $mask_cells
  foreach row $rows {
    lassign $row name class inverted rise fall
    if {$class ni {memory falling source} || [string match *dlclkp* [get_name [get_lib_cells -of_objects \
        [get_cells -of_objects [get_pins $name]]]]]} continue
    lassign [phases $period 0 $rise $fall] source_high source_low
    set searches [list from [get_pins $name] low $source_low]
    if {$class ne "memory"} {
      lappend searches to [get_cells -of_objects [get_pins $name]] high $source_high
    }
    foreach {direction objects level phase} $searches {
      set ends [find_timing_paths -$direction $objects -path_delay max -sort_by_slack -group_path_count 50 \
        -endpoint_path_count 1 -scenes $mode]
      foreach end $ends {
        set other [get_property $end [expr {$direction eq "from" ? "endpoint" : "startpoint"}]]
        if {![$other is_top_level_port]} {
          set other_cell [get_full_name [get_cells -of_objects $other]]
          if {[dict exists $edge_class $other_cell] && [dict get $edge_class $other_cell] in {memory falling source}} {
            continue
          }
        }
        set slack [get_property $end slack]
        if {![dict exists $half_cycle $class $level] || $slack < [lindex [dict get $half_cycle $class $level] 0]} {
          dict set half_cycle $class $level [list $slack [expr {$phase - $slack}] $phase $name \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
        break
      }
    }
  }
  set_disable_timing -from B -to X $mask_cells
  if {[dict exists $counts memory] && ![dict exists $half_cycle memory low]} {
    lappend failures "no read path found from the SRAMs on $clock"
  }

  # Table and details
  foreach class [dict keys $class_names] {
    if {![dict exists $counts $class]} {
      puts $report [format "%-6s %-6s %-30s %6d   none" $clock [string range $::env(CORNER) 0 1] \
        [dict get $class_names $class] 0]
      continue
    }
    lassign [dict get $worst $class high] high
    lassign [dict get $worst $class low] low
    set needs_high [dict get $worst $class high_needs]
    set needs_low [dict get $worst $class low_needs]
    if {[dict exists $half_cycle $class high]} {
      set needs_high [expr {max($needs_high, [lindex [dict get $half_cycle $class high] 1])}]
    }
    if {[dict exists $half_cycle $class low]} {
      set needs_low [expr {max($needs_low, [lindex [dict get $half_cycle $class low] 1])}]
    }
    set met [expr {![dict exists $under $class]}]
    if {[dict exists $half_cycle $class]} {
      dict for {level entry} [dict get $half_cycle $class] {
        if {[lindex $entry 0] < 0} {
          set met 0
        }
      }
    }
    puts $report [format "%-6s %-6s %-30s %6d %7.3f %7.3f %6.3f %6.3f %7.3f %6.3f %6.3f %6.3f   %s" $clock \
      [string range $::env(CORNER) 0 1] [dict get $class_names $class] [dict get $counts $class] $period $high \
      $needs_high [expr {$half - $high}] $low $needs_low [expr {$half - $low}] \
      [lindex [dict get $worst $class lag] 0] [expr {$met ? "met" : "MISSED"}]]

    lappend details "" "$clock at $::env(CORNER), mode $mode ($sdc), [dict get $class_names $class]:\
 [dict get $counts $class] pins"
    foreach level {high low} {
      lassign [dict get $worst $class $level] phase pin limit inverted
      lappend details [format "  shortest %s phase %.3f ns at %s%s, %s" $level $phase $pin \
        [expr {$inverted ? " (inverted against the source)" : ""}] \
        [expr {$limit > 0 ? [format "whose minimum pulse width is %.3f ns" $limit]
          : "which has no minimum pulse width"}]]
    }
    lassign [dict get $worst $class lag] lag pin
    lappend details [format "  largest lag of the falling edge %.3f ns at %s" $lag $pin]
    if {[dict exists $under $class]} {
      set list [dict get $under $class]
      lappend failures "$clock [dict get $class_names $class]: [llength $list] phases under their minimum pulse\
 width, first [lindex $list 0]"
      lappend details "  [llength $list] phases under their minimum pulse width, first [lindex $list 0]"
    }
    if {$class in {memory falling source}} {
      foreach level {low high} {
        if {[dict exists $half_cycle $class $level]} {
          lassign [dict get $half_cycle $class $level] slack need phase pin from to
          lappend details [format "  half-cycle path in the %s phase %s -> %s: slack %.3f ns at a %s phase of %.3f\
 ns at %s, so the phase must stay at least %.3f ns" $level $from $to $slack $level $phase $pin $need]
          if {$slack < 0} {
            lappend failures [format "%s half-cycle path %s -> %s: slack %.3f ns" $clock $from $to $slack]
          }
        } elseif {$level eq "low" || $class ne "memory"} {
          lappend details "  no half-cycle path in the $level phase"
        }
      }
    }

    # Lag by level along the clock path of the shortest low phase
    if {$class in {memory gate falling}} {
      set pin [lindex [dict get $worst $class low] 1]
      lappend details "  clock path to $pin: nominal arrival of the source's rising and falling edge (ns)," \
        "  the falling edge's lag (fall - rise - half period), its step at each level and the +/- spread of" \
        "  on-chip variation"
      lappend details [format "    %-64s %-28s %7s %7s %7s %7s %7s" pin cell rise fall lag step spread]
      set previous 0.0
      foreach level [clock_path [get_pins $pin] $mode $clock] {
        lassign $level name cell rise fall spread
        set lag [expr {$fall - $half - $rise}]
        lappend details [format "    %-64s %-28s %7.3f %7.3f %7.3f %7.3f %7.3f" $name $cell $rise $fall $lag \
          [expr {$lag - $previous}] $spread]
        set previous $lag
      }
    }
  }
}

# Report
# It is written under another name and moved in place at the end, so that a session that stops half way leaves none.
puts $report [join $details \n]
if {[llength $failures]} {
  puts $report "\nFAIL $::env(CORNER): [join $failures {; }]"
} else {
  puts $report "\nPASS $::env(CORNER)"
}
close $report
file rename -force $partial_report $::env(REPORT)

if {[llength $failures]} {
  error "duty_cycle: [join $failures {; }]"
}
