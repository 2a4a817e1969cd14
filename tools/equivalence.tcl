# Equivalence of a netlist with the RTL: tclsh tools/equivalence.tcl DIR NETLIST HINTS TOP MEMORY_LIB SOURCES..
# The checker refuses paths through links and inputs in its own folder, so it runs in the real DIR with the inputs
# in DIR/in. HINTS is the stages folder of the synthesis run, or "-".
lassign $argv work netlist hints top memory_liberty
set sources [lmap source [lrange $argv 5 end] { file normalize $source }]
set netlist [file normalize $netlist]
if {$hints ne "-"} {
    set hints [file normalize $hints]
}
set memory_liberty [file normalize $memory_liberty]
set slow_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
file mkdir $work
set work [file normalize [file dirname [file normalize $work/x]]]
cd [exec realpath $work]
file delete -force in report.json eqcheck.log
file mkdir in

# Reference from the RTL, without the scan outputs, which the chains rewire after synthesis
# FRAC_BITS in the environment sets the top-level parameter, as it does for synthesis.
set parameters {}
if {[info exists ::env(FRAC_BITS)] && $::env(FRAC_BITS) ne ""} {
    lappend parameters -G FRAC_BITS=$::env(FRAC_BITS)
}
exec gatesyn ref --top $top --lib $slow_liberty --lib $memory_liberty --remove-port scan_out --names slang \
    --findings in/findings.txt --threads 4 {*}$parameters -o in/ref.v {*}$sources >@ stdout 2>@ stderr

# The netlist with its scan outputs turned into plain wires
set file [open $netlist]
set text [read $file]
close $file
set header_end [string first ";" $text [string first "module $top" $text]]
set header [string range $text 0 $header_end]
if {![regsub {,\s*scan_out\s*([,)])} $header {\1} header]} {
    error "$netlist: no scan_out in the port list of $top"
}
set text $header[string range $text $header_end+1 end]
if {![regsub {\moutput\s*(\[15:0\])\s*scan_out\s*;} $text {wire \1 scan_out;} text]} {
    error "$netlist: no declaration of scan_out"
}
set file [open in/net.v w]
puts -nonewline $file $text
close $file

if {$hints ne "-"} {
    file copy $hints in/stages
}

# An x or an undriven net of the RTL may then take any value, as the checker's own notes ask.
set golden_x free
set file [open in/findings.txt]
foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        puts "note: the RTL has $line"
        set golden_x dont_care
    }
}
close $file

# Taps and fill have no Liberty view and no function.
set ignored [lsort -unique [regexp -all -inline {sky130_fd_sc_hd__(?:tapvpwrvgnd|fill|decap)_\d+} $text]]

# Job
set job [open job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \['$slow_liberty', '$memory_liberty'\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[clk_a, clk_b, clk_reg, clk_scan\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
if {[llength $ignored]} {
    puts $job "ignored_cells: \[[join $ignored {, }]\]"
}
if {$hints ne "-"} {
    puts $job "hints: \['in/stages'\]"
}
puts $job "threads: 4"
puts $job "budget_wall_s: 3600"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# Only an exit of 0 is a proof.
if {[catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
    puts stderr "equivalence not proved: $message"
    exit 1
}
puts "equivalence proved: $netlist"
