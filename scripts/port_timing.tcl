# Slack at every signal port of the block, timed flat on the routed layout or through its Liberty model
# Environment: SESSION (flat or model), MODE, CORNER, SDC (the hand-off SDC of the mode), OUT; for flat: LIBERTY,
# MACRO_LIBS, DATABASE, SPEF, TIMER_SETTINGS; for model: MODEL, TOP_NETLIST
set session $::env(SESSION)

# Design
if {$session eq "flat"} {
  read_liberty $::env(LIBERTY)
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
  read_db $::env(DATABASE)
  read_spef $::env(SPEF)
  # The flat session times the layout as sign-off's timer does, with the settings that the models are written with:
  # the place-and-route tool's default times a gate's inputs that carry one signal as switching together, which
  # made rd_last's earliest rising arrival at ss 77 ps earlier than sign-off's timer reads it on the same layout
  # (run 127).
  source $::env(TIMER_SETTINGS)
} elseif {$session eq "model"} {
  read_liberty $::env(MODEL)
  read_verilog $::env(TOP_NETLIST)
  link_design handoff_top
  set cells [get_cells *]
  if {[llength $cells] != 1 || [get_property [lindex $cells 0] ref_name] ne "isere_bam"} {
    error "port_timing: the small top does not hold the block as one instance"
  }
} else {
  error "port_timing: unknown session $session"
}

# Constraints of the hand-off SDC
# Every port is timed against its clock at the block's own clock port, with no external delay, so that both
# sessions measure the same arcs. The budgets' reference pins are inside the block and exist only flat. The model
# already carries the derates, the internal case analysis and the generated clock, so its top takes only what
# stands on ports and clocks at the ports.
set handle [open $::env(SDC)]
set lines [split [read $handle] \n]
close $handle

set masters {}
set clock_ports {}
set port_clocks {}
set kept {}
foreach line $lines {
  if {[regexp {^\s*(#|$)} $line]} continue
  regexp {^(\S+)} $line -> command
  if {$command eq "create_clock"} {
    if {![regexp {\[get_ports (\S+)\]$} $line -> port]} {
      error "port_timing: unparsed line of $::env(SDC): $line"
    }
    lappend clock_ports $port
  }
  if {$command eq "create_generated_clock"} {
    if {![regexp {\-name (\S+)} $line -> name] || ![regexp {\-master_clock (\S+)} $line -> master]} {
      error "port_timing: unparsed line of $::env(SDC): $line"
    }
    dict set masters $name $master
  }
  if {$command in {set_input_delay set_output_delay}} {
    if {![regexp {\-clock (\S+)} $line -> clock] || ![regexp {\[get_ports (\{[^\}]*\}|\S+)\]$} $line -> ports]} {
      error "port_timing: unparsed line of $::env(SDC): $line"
    }
    lappend port_clocks [list $command $clock [string trim $ports "{}"]]
    continue
  }
  if {$command eq "set_driving_cell"} continue
  if {$session eq "model"} {
    if {$command eq "create_generated_clock"} continue
    if {[regexp {get_pins|get_cells|get_lib_cells} $line]} continue
    foreach name [dict keys $masters] {
      regsub -all "\\m$name\\M" $line "" line
    }
    if {[regexp {get_clocks \{?\s*\}?\]} $line]} continue
  }
  lappend kept $line
}
if {![llength $port_clocks]} {
  error "port_timing: $::env(SDC) sets no port delays"
}

set check_sdc [file rootname $::env(OUT)].sdc
set handle [open $check_sdc w]
puts $handle [join $kept \n]
foreach entry $port_clocks {
  lassign $entry command clock ports
  if {[dict exists $masters $clock]} {
    set clock [dict get $masters $clock]
  }
  puts $handle "$command 0.0 -clock $clock \[get_ports {$ports}\]"
}
close $handle
read_sdc $check_sdc

# Slack by port and edge
set out [open $::env(OUT) w]
puts $out "# $session $::env(MODE) $::env(CORNER): port, direction, then setup and hold slack of rise and fall in ns"
set rows {}
foreach object [get_ports *] {
  set port [get_full_name $object]
  set direction [get_property $object direction]
  if {$direction ni {input output} || $port in $clock_ports} continue
  set row [list $port $direction]
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    set slack [get_property $object $property]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      lappend row [format %.4f $slack]
    } else {
      lappend row none
    }
  }
  lappend rows [join $row " "]
}
puts $out [join [lsort $rows] \n]
close $out
puts "port_timing: [llength $rows] ports of $session $::env(MODE) $::env(CORNER) in $::env(OUT)"
