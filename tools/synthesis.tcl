# Synthesis at the slow corner: gatesyn tools/synthesis.tcl OUT TOP SDC MEMORY_LIB MEMORY_LEF flat|units SOURCES..
lassign $argv out top sdc memory_liberty memory_lef build
set sources [lrange $argv 6 end]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
file mkdir $out

set_thread_count 4

# Libraries
# The slow corner comes first, so that its units hold. The memory's own copy leaves out its 0.04 ns pin limit.
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $memory_liberty
read_lef -tech $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef -library $kit/lef/sky130_fd_sc_hd.lef $memory_lef

# Cells kept out
# Flops are only those that scan insertion swaps one for one (dfxtp, dfrtp, dfstp and their scan twins), so the
# scan flops, enable flops, flops with two outputs and latches stay out, as do probes and power-domain cells.
# and2_0 stays out because it broke the poly spacing rule npc.2 against several neighbours in the routed layout.
set_dont_use {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dfxbp* sky130_fd_sc_hd__dfrbp* sky130_fd_sc_hd__dfsbp* sky130_fd_sc_hd__dfbb*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
    sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*
    sky130_fd_sc_hd__and2_0
}

# Registers
# Every register of the RTL keeps a flop of its own, storing its own value, so that sign-off and the equivalence
# check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A second build keeps every module's border, only to count cells by unit.
if {$build eq "units"} {
    set_keep_hierarchy -all
}

# Design and constraints
# Bits of unpacked arrays are named as the sign-off's own reading of the RTL names them, so that its register
# check pairs them (accumulate_line[2:7] is otherwise named by element). FRAC_BITS in the environment overrides
# the top-level parameter of that name for a trial at another fraction width.
set parameters {}
if {[info exists ::env(FRAC_BITS)] && $::env(FRAC_BITS) ne ""} {
    lappend parameters -parameter FRAC_BITS=$::env(FRAC_BITS)
}
read_rtl -top $top -arrays bits {*}$parameters {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Synthesis aims 3 ns short of every clock. Placement takes about 1.6 ns of the netlist's slack for wires, scan
# flops and buffers, and with no margin the divider's carry chains missed rate A, with 2 ns the accumulators.
set_clock_uncertainty -setup 3.4 [all_clocks]

synthesize -stages $out/stages

# Results
report_cell_usage > $out/cells.txt
if {$build eq "flat"} {
    report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
    report_wns > $out/wns.txt
    write_netlist $out/$top.v
}
