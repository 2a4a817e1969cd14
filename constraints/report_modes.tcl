# Timing of one mode on a netlist, floorplan or placed database
# Environment: DATABASE (.v, .def or .odb), TOP, MODE, MEMORY_LEF, REPORT
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set memory $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set database $::env(DATABASE)
set report $::env(REPORT)

# Views at the slow corner
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
read_lef $::env(MEMORY_LEF)
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $memory/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

switch [file extension $database] {
    .odb { read_db $database }
    .def { read_def $database }
    .v {
        read_verilog $database
        link_design $::env(TOP)
    }
    default { error "unknown database $database" }
}

# Constraints
# A constraint that names nothing, or that is left with nothing to act on, only warns, so every warning fails here.
utl::teeStringBegin
read_sdc constraints/$::env(MODE).sdc
set messages [utl::teeStringEnd]
if {[string match *WARNING* $messages]} {
    error "constraints/$::env(MODE).sdc: warnings while reading"
}

# Wires and buffers
# A placed design gets wires estimated from its placement. Before placement the high-fanout nets (resets, scan
# enable, table write data) are buffered in memory, or their slews would hide every other path.
set placed 0
set logic 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getMTermCount] <= 4} {
        continue
    }
    incr logic
    if {[$inst isPlaced]} {
        incr placed
    }
}
if {$placed > $logic / 2} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set wires "wires estimated from placement"
} else {
    repair_design -pre_placement
    set wires "no wires, high-fanout nets buffered in memory"
}

# Unconstrained endpoints, unclocked registers, loops
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set problems [utl::teeStringEnd]

# Scan inputs stay open from the scan swap until the chains are stitched after global placement, so an endpoint on
# a pin without a net is set aside and counted.
set open_pins 0
set kept {}
set block [ord::get_db_block]
foreach line [split $problems "\n"] {
    set name [string trim $line]
    set inst [$block findInst [string range $name 0 [string last / $name]-1]]
    set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [string last / $name]+1 end]]}]
    if {[string match "  *" $line] && $term ne "NULL" && [$term getNet] eq "NULL"} {
        incr open_pins
    } else {
        lappend kept $line
    }
}
if {$open_pins} {
    set kept [lsearch -all -inline -not -regexp $kept {unconstrained endpoints\.$}]
}

# Spare flops keep their clocks tied low until a metal fix uses one, so their clock pins are the only unclocked
# register pins set aside, and they are counted.
set spare_clocks [llength [lsearch -all -regexp $kept {^\s*spare_\S+/CLK$}]]
set kept [lsearch -all -inline -not -regexp $kept {^\s*spare_\S+/CLK$}]
set kept [lmap line $kept {
    if {[regexp {There are (\d+) unclocked register/latch pins} $line -> unclocked] && $unclocked == $spare_clocks} continue
    set line
}]
set problems [string trim [join $kept "\n"]]

# Report
set file [open $report w]
puts $file "mode $::env(MODE) on $database, $wires"
puts $file "setup wns [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]]"
puts $file "hold wns [format %.3f [sta::worst_slack -min]] tns [format %.3f [sta::total_negative_slack -min]]"
puts $file "open pins set aside: $open_pins"
puts $file "spare flop clock pins set aside: $spare_clocks"
puts $file "setup checks:\n$problems"
close $file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $report

if {[string trim $problems] ne ""} {
    error "constraints/$::env(MODE).sdc: check_setup found problems, see $report"
}
