# Cells by unit, from the cell report of the build that keeps module borders: tclsh tools/cells_by_unit.tcl REPORT TOP
lassign $argv report top

# Own cells and submodules of each module
set module ""
set file [open $report]
while {[gets $file line] >= 0} {
    if {[regexp {^=== design hierarchy ===$} $line]} {
        break
    } elseif {[regexp {^=== (\S+) ===$} $line -> module]} {
        dict set own $module 0
        dict set macros $module 0
        dict set children $module {}
        set in_submodules 0
    } elseif {$module eq ""} {
        continue
    } elseif {[regexp {^\s+\d+\s+-\s+submodules$} $line]} {
        set in_submodules 1
    } elseif {$in_submodules && [regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child]} {
        dict lappend children $module $child $count
    } elseif {[regexp {^\s+(\d+)\s+[\d.]+\s+sky130_sram_\S+$} $line -> count]} {
        dict incr macros $module $count
    } elseif {[regexp {^\s+(\d+)\s+[\d.]+\s+sky130_fd_sc_\S+$} $line -> count]} {
        dict incr own $module $count
    }
}
close $file
if {![dict exists $own $top]} {
    error "no module $top in $report"
}

# Wrappers of single cells, memories and synchronizers count with the unit that holds them.
set wrappers {
    bam_sram bam_clock_gate bam_sync bam_reset_sync bam_clock_mask bam_clock_mux_gate bam_clock_or bam_clock_test_mux
}
set units {}
set copies {}
set memories 0
proc walk {module count unit} {
    global own macros children wrappers units copies memories
    set name [regsub {(\$\d+|__[0-9a-f]+)$} $module ""]
    if {$name ni $wrappers} {
        set unit $name
        dict incr copies $unit $count
    }
    dict incr units $unit [expr {$count * [dict get $own $module]}]
    incr memories [expr {$count * [dict get $macros $module]}]
    foreach {child times} [dict get $children $module] {
        walk $child [expr {$count * $times}] $unit
    }
}
walk $top 1 $top

set total 0
puts [format "%-14s %6s %10s %8s" unit copies "cells each" cells]
foreach unit [lsort [dict keys $units]] {
    set cells [dict get $units $unit]
    set count [dict get $copies $unit]
    incr total $cells
    puts [format "%-14s %6d %10d %8d" $unit $count [expr {round(double($cells) / $count)}] $cells]
}
puts [format "%-14s %6s %10s %8d" "all units" "" "" $total]
puts [format "%-14s %6d" "memories" $memories]
