# Worst slack of the paths that the change creates or changes, in one mode at one corner
# Environment: DATABASE, SPEF, LIBERTY, MACRO_LIBS, SDC, CHECK (max or min), TOUCHED, LEAF, OUT. A path counts when
# it passes through a net that the change touched; for the clock leaf that the new flop joins, the paths launched
# or captured by the leaf's registers count. A net that this layout lacks (a new one, in release 1.1) is left out.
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

proc worst {args} {
  set paths [find_timing_paths {*}$args -path_delay $::env(CHECK) -group_path_count 1]
  if {![llength $paths]} {
    return "-"
  }
  set path [lindex $paths 0]
  return [format "%.3f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set out [open $::env(OUT) w]
set file [open $::env(TOUCHED)]
while {[gets $file line] >= 0} {
  set name [lindex [split $line] 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {$name eq $::env(LEAF)} {
    set registers [lmap term [$net getITerms] { if {[$term isInputSignal]} { [$term getInst] getName } else continue }]
    puts $out "$name launch [worst -from [get_cells $registers]]"
    puts $out "$name capture [worst -to [get_cells $registers]]"
    continue
  }
  puts $out "$name through [worst -through [get_nets $name]]"
}
close $file
close $out
