# Hand-off SDC of one mode, resolved to plain SDC on the routed layout
# Environment: MODE, GRADE, SDC, DATABASE, SLOW_LIB, TYPICAL_LIB, FAST_LIB, MACRO_LIBS, SPEF_SLOW, SPEF_TYPICAL, SPEF_FAST,
# OUT
set mode $::env(MODE)
set source_sdc $::env(SDC)
set corners [list ss_100C_1v60 $::env(SLOW_LIB) $::env(SPEF_SLOW) \
  tt_025C_1v80 $::env(TYPICAL_LIB) $::env(SPEF_TYPICAL) \
  ff_n40C_1v95 $::env(FAST_LIB) $::env(SPEF_FAST)]

# Layout at three corners
foreach {corner lib spef} $corners {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
foreach {corner lib spef} $corners {
  read_spef -name $corner $spef
}

set ::clock_tree_built 1
read_sdc -mode $mode $source_sdc
foreach {corner lib spef} $corners {
  define_scene $corner -mode $mode -liberty [concat $lib $::env(MACRO_LIBS)] -spef $corner
}
set_mode $mode
set_propagated_clock [all_clocks]

# Reference pins
# The constraints count port budgets from the mean clock arrival at the registers. With every corner loaded,
# at_mean_arrival picks the register whose arrival stays closest to the mean at all of them, so one plain SDC serves
# every corner. The mean and the pin's own arrival at each corner go into the file's header.
set arrivals {}
proc pin_arrival {pin scene clock} {
  with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "handoff_sdc: no arrival of $clock at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2}
}

proc resolve_arrival {clock} {
  global arrivals corners
  set found [at_mean_arrival $clock]
  set at [lsearch $found -reference_pin]
  if {$at < 0} {
    error "handoff_sdc: no register arrival for $clock, so the budgets would count from the ideal edge"
  }
  set pin [lindex $found [expr {$at + 1}]]
  set name [get_full_name $pin]
  if {![dict exists $arrivals $clock]} {
    set rows {}
    foreach {corner lib spef} $corners {
      set mean [mean_clock_arrival $clock $corner]
      lappend rows [format "#   %-14s mean %.3f ns, reference pin %.3f ns" $corner $mean [pin_arrival $pin $corner $clock]]
    }
    dict set arrivals $clock [list $name $rows]
  }
  return [list -clock $clock -reference_pin "\[get_pins {$name}\]"]
}

# Resolution
# The source file is run command by command in a second interpreter, where object queries give back their own SDC
# text and every other command is written out with its arguments substituted. Variables, conditions and sourced
# files are thereby resolved, and comments are copied as they stand.
interp create resolver
resolver eval {
  set ::clock_tree_built 1
  set ::lines {}

  proc quote {word} {
    if {[regexp {^\[.*\]$} $word] || [regexp {^[-+.\w*/]+$} $word]} {
      return $word
    }
    return "{$word}"
  }

  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_clocks all_inputs all_outputs \
      all_registers current_design} {
    proc $query {args} [format {return "\[[join [concat %s [lmap word $args { quote $word }]]]\]"} $query]
  }

  proc unknown {name args} {
    lappend ::lines [join [concat $name [lmap word $args { quote $word }]]]
    return ""
  }
}
interp alias resolver at_mean_arrival {} resolve_arrival

proc resolve_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  resolver eval [list info script $path]
  resolve_text $text
}

proc resolve_text {text} {
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    set trimmed [string trim $command]
    set command ""
    if {$trimmed eq ""} {
      resolver eval { lappend ::lines "" }
    } elseif {[string index $trimmed 0] eq "#"} {
      resolver eval [list lappend ::lines $trimmed]
    } else {
      resolve_command $trimmed
    }
  }
}

proc resolve_command {command} {
  regexp {^(\S+)} $command -> name
  switch -- $name {
    set {
      resolver eval $command
    }
    if {
      if {[llength $command] != 3} {
        error "handoff_sdc: only a plain if is resolved: $command"
      }
      if {[resolver eval [list expr [lindex $command 1]]]} {
        resolve_text [string trim [lindex $command 2]]
      }
    }
    source {
      set path [resolver eval [list subst [string trim [string range $command [string length source] end]]]]
      if {[file tail $path] eq "sdc.tcl"} {
        return
      }
      set outer [resolver eval {info script}]
      resolve_file $path
      resolver eval [list info script $outer]
    }
    default {
      resolver eval $command
    }
  }
}

resolve_file $source_sdc
set body [resolver eval { set ::lines }]

# Output
set out [open $::env(OUT) w]
puts $out "# Isere-BAM constraints for the chip, mode $mode of the $::env(GRADE) MHz grade"
puts $out "# Resolved by scripts/handoff_sdc.tcl from $source_sdc on the final layout (generated, do not edit)."
dict for {clock entry} $arrivals {
  lassign $entry name rows
  puts $out "#"
  puts $out "# $clock budgets count from the clock arrival at"
  puts $out "#   $name"
  puts $out "# which stands for the mean arrival at the rising-edge registers:"
  foreach row $rows {
    puts $out $row
  }
}
puts $out ""

# Blank lines are kept single.
while {[llength $body] && [lindex $body end] eq ""} {
  set body [lrange $body 0 end-1]
}
set previous ""
foreach line $body {
  if {$line eq "" && $previous eq ""} continue
  puts $out $line
  set previous $line
}
puts $out ""
puts $out "# The block's clock trees are built."
puts $out "set_propagated_clock \[all_clocks\]"
close $out
puts "handoff_sdc: wrote $::env(OUT) with [llength $body] lines"
