# Scan capture timing of a routed layout at one corner
# Environment: CAPTURE_DEF, CAPTURE_SPEF, CORNER, LIBERTY, CHECKS (setup, hold or both), EXTRA_SDC (optional),
# RATE_A_SDC, TECH_LEF, CELL_LEF, MACRO_LEFS, MACRO_LIBS, REPORT. Exits with an error when a slack is negative or a
# figure can't be measured.
set failures {}

# Views at the corner
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(LIBERTY)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_def $::env(CAPTURE_DEF)

# Constraints
# A constraint that names nothing only warns, so every warning fails here. The parasitics are read first, because
# the port budgets count from the tree's mean arrival, which is measured while the constraints are read.
proc read_parasitics {} {
  utl::teeStringBegin
  read_spef $::env(CAPTURE_SPEF)
  set messages [utl::teeStringEnd]
  if {[string match *WARNING* $messages] || [string match *ERROR* $messages]} {
    error "capture_timing: messages while reading $::env(CAPTURE_SPEF)"
  }
}
read_parasitics
set ::clock_tree_built 1
set sdc_files [list constraints/scan_capture.sdc]
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  lappend sdc_files $::env(EXTRA_SDC)
}
foreach file $sdc_files {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  if {[string match *WARNING* $messages]} {
    lappend failures "warnings while reading $file"
  }
}
set_propagated_clock [all_clocks]

# Grade
# The capture constraints serve both grades with clk_a at the 90 MHz period, which must be no longer than the
# grade's rate A clock for clk_a's paths and bounds to cover the grade. The grade changes no other figure here.
set handle [open $::env(RATE_A_SDC)]
set rate_a_text [read $handle]
close $handle
if {![regexp {create_clock -name clk_a -period ([0-9.]+)} $rate_a_text -> grade_period]} {
  error "capture_timing: no clk_a period in $::env(RATE_A_SDC)"
}
set capture_period [get_property [get_clocks clk_a] period]
if {$capture_period > $grade_period + 1e-4} {
  lappend failures [format "clk_a at %.4f ns in the capture constraints, slower than %.4f ns in %s" \
    $capture_period $grade_period $::env(RATE_A_SDC)]
}

# Ports got their loads after the first read, and a load set later is timed wrongly until the parasitics are read
# again.
read_parasitics

# Parasitics
# Drivers whose outputs load nothing (unused macro outputs, tie cells, antenna loads) carry no parasitics. Every
# other driver must be annotated, or its delay would be a guess.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "capture_timing: no annotation count in:\n$annotation"
}
set loaded {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq "" || $net eq "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend loaded $name
  }
}
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
if {![info exists partial] || $partial > 0} {
  lappend failures "[expr {[info exists partial] ? $partial : "an unknown count of"}] drivers partly without parasitics"
}
if {[llength $loaded]} {
  lappend failures "[llength $loaded] loaded nets without parasitics, first [lindex $loaded 0]"
}

# Scan enable
# The constraints take every path into a scan input as false, which holds only while the case analysis keeps each
# scan enable at 0.
set enabled {}
foreach pin [get_pins */SCE] {
  if {[sta::pin_sim_logic_value $pin] ne "0"} {
    lappend enabled [get_full_name $pin]
  }
}
if {[llength $enabled]} {
  lappend failures "[llength $enabled] scan enables not held at 0, first [lindex $enabled 0]"
}

# Setup checks
# An unclocked register, a loop or an unconstrained endpoint leaves paths untimed, so each counts as a failure.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set problems [string trim [utl::teeStringEnd]]

# Spare flops keep their clocks tied low until a metal fix uses one, so their clock pins are the only unclocked
# register pins allowed, and they are counted apart.
set kept {}
set spare_clocks 0
foreach line [split $problems \n] {
  if {[regexp {^\s*spare_\S+/CLK$} $line]} {
    incr spare_clocks
  } else {
    lappend kept $line
  }
}
set kept [lmap line $kept {
  if {[regexp {There are (\d+) unclocked register/latch pins} $line -> unclocked] && $unclocked == $spare_clocks} continue
  set line
}]
set problems [string trim [join $kept \n]]
if {$problems ne ""} {
  lappend failures "check_setup found problems, see the report"
}

# Registers of each tree
# Every sink behind a test mux, through the tree's buffers and inverters and the clock gates.
proc sinks_below {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    set outputs [lmap out [$inst getITerms] { if {[$out isOutputSignal]} { set out } else continue }]
    set cell [lindex [get_lib_cells */[$master getName]] 0]
    if {![$master isBlock] && [llength $outputs] == 1 && ([get_property $cell is_buffer]
        || [get_property $cell is_inverter] || [string match *dlclkp* [$master getName]])} {
      # The router's antenna load cells hang on a net with their output open, and clock nothing.
      set below [[lindex $outputs 0] getNet]
      if {$below ne "NULL"} {
        lappend found {*}[sinks_below $below]
      }
    } else {
      lappend found $inst
    }
  }
  return $found
}
set block [ord::get_db_block]
foreach tree {reg core} {
  set net [[[$block findInst u_clocking.u_${tree}_test_mux.u_cell] findITerm X] getNet]
  set sinks($tree) [get_cells [lsort -unique [lmap inst [sinks_below $net] { $inst getName }]]]
}
if {[llength $sinks(reg)] < 50 || [llength $sinks(core)] < 1000} {
  error "capture_timing: only [llength $sinks(reg)] clk_reg and [llength $sinks(core)] clk_core sinks found"
}

# Every register on clk_scan must sit on one of the two trees, or its paths would be missed.
set on_trees [dict create]
foreach cell [concat $sinks(reg) $sinks(core)] {
  dict set on_trees [get_full_name $cell] 1
}
set elsewhere [lmap cell [all_registers -clock clk_scan -cells] {
  if {[dict exists $on_trees [get_full_name $cell]]} continue
  get_full_name $cell
}]
if {[llength $elsewhere]} {
  lappend failures "[llength $elsewhere] registers on clk_scan outside both trees, first [lindex $elsewhere 0]"
}

# Worst paths
# Each entry is a check, a label and the options that pick its paths.
set groups {}
foreach check $::env(CHECKS) {
  lappend groups [list $check "all paths" {}]
  lappend groups [list $check "clk_reg tree to clk_core tree" [list -from $sinks(reg) -to $sinks(core)]]
  lappend groups [list $check "clk_core tree to clk_reg tree" [list -from $sinks(core) -to $sinks(reg)]]
}

set rows {}
set worst_paths {}
foreach group $groups {
  lassign $group check label options
  set delay [dict get {setup max hold min} $check]
  set paths [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    lappend failures "$check, $label: no paths found"
    lappend rows [format "%-6s %-30s %10s   %s" $check $label "none" "no paths found"]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set from [get_property $path startpoint]
  set to [get_property $path endpoint]
  lappend rows [format "%-6s %-30s %10.3f   %s to %s" $check $label $slack [get_full_name $from] [get_full_name $to]]
  set start [expr {[$from is_top_level_port] ? [get_ports [get_full_name $from]] : [get_cells -of_objects $from]}]
  lappend worst_paths [list $check $label [list -path_delay $delay -from $start -to $to]]
  if {$slack < 0} {
    lappend failures "$check, $label: slack [format %.3f $slack] ns"
  }
}

# Report
# It is written under another name and moved in place at the end, so that a session that stops half way leaves none.
set partial_report $::env(REPORT).part
set report [open $partial_report w]
puts $report "scan capture at $::env(CORNER) on $::env(CAPTURE_DEF)"
puts $report "parasitics $::env(CAPTURE_SPEF), constraints [join $sdc_files {, }]"
puts $report [format "clk_a at %.4f ns, against %.4f ns in the grade's %s" $capture_period $grade_period \
  $::env(RATE_A_SDC)]
puts $report "[llength $sinks(reg)] sinks on the clk_reg tree, [llength $sinks(core)] on the clk_core tree"
puts $report "$spare_clocks spare flop clock pins tied low and left unclocked"
puts $report [format "%-6s %-30s %10s   %s" check paths "slack (ns)" "worst path"]
puts $report [join $rows "\n"]
if {[llength $failures]} {
  puts $report "FAIL $::env(CORNER): [join $failures {; }]"
} else {
  puts $report "PASS $::env(CORNER)"
}
puts $report "\nsetup checks:\n$problems\n"
puts $report "[llength $loaded] of $unannotated drivers without parasitics have loads"
close $report
foreach entry $worst_paths {
  lassign $entry check label options
  set file [open $partial_report a]
  puts $file "\n$check, $label"
  close $file
  report_checks {*}$options -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    >> $partial_report
}
file rename -force $partial_report $::env(REPORT)

if {[llength $failures]} {
  error "capture_timing: [join $failures {; }]"
}
