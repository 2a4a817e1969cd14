# Slack of the paths that the change creates or changes, in one mode at one corner
# Environment: DATABASE, SPEF, LIBERTY, MACRO_LIBS, SDC, CHECK (max or min), TOUCHED, LEAF, OUT, and ENDPOINTS: a
# file of endpoints to time, or "find" to find them. A path counts when it passes through a net that the change
# touched, or is launched or captured by the registers of the clock leaf that the new flop joins. With "find", up to
# 50 endpoints through each such net are timed, and the list is written to OUT.endpoints, so that the base
# layout can be timed at the same endpoints. An endpoint that a layout lacks is reported as "-".
read_liberty $::env(LIBERTY)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc slack_to {pin} {
  set found [get_pins -quiet $pin]
  if {![llength $found]} {
    return "-"
  }
  set paths [find_timing_paths -to $found -path_delay $::env(CHECK) -group_path_count 1]
  if {![llength $paths]} {
    return "-"
  }
  return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

# Endpoints
if {$::env(ENDPOINTS) eq "find"} {
  set endpoints {}
  set file [open $::env(TOUCHED)]
  while {[gets $file line] >= 0} {
    set name [lindex [split $line "\t"] 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {$name eq $::env(LEAF)} {
      set registers [lmap term [$net getITerms] { if {[$term isInputSignal]} { [$term getInst] getName } else continue }]
      set through [list -from [get_cells $registers]]
      set paths [concat [find_timing_paths -from [get_cells $registers] -path_delay $::env(CHECK) \
        -group_path_count 50 -endpoint_path_count 1] [find_timing_paths -to [get_cells $registers] \
        -path_delay $::env(CHECK) -group_path_count 50 -endpoint_path_count 1]]
    } else {
      set paths [find_timing_paths -through [get_nets $name] -path_delay $::env(CHECK) -group_path_count 50 \
        -endpoint_path_count 1]
    }
    foreach path $paths {
      lappend endpoints [get_full_name [get_property $path endpoint]]
    }
  }
  close $file
  set endpoints [lsort -unique $endpoints]
  set file [open $::env(OUT).endpoints w]
  puts $file [join $endpoints "\n"]
  close $file
} else {
  set file [open $::env(ENDPOINTS)]
  set endpoints [split [string trim [read $file]] "\n"]
  close $file
}

set out [open $::env(OUT) w]
foreach endpoint $endpoints {
  puts $out "$endpoint [slack_to $endpoint]"
}
close $out
