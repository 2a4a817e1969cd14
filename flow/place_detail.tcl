# Detailed placement and timing in every mode
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/7_spares.odb
source $::env(FLOW_DIR)/timing.tcl

# Clock mux pairs
# Repair may size a cell on one source side and not its twin, but the clock tree stage places the two sides as
# mirror images, so each pair takes the larger of its two cells.
set block [ord::get_db_block]
foreach side {a b} {
  set cells {}
  foreach term [[[$block findBTerm clk_$side] getNet] getITerms] {
    lappend cells [$term getInst]
  }
  lappend cells [$block findInst u_clocking.u_mask_$side.u_cell]
  set source_side($side) [lsort -command {apply {{x y} {string compare [$x getName] [$y getName]}}} $cells]
}
foreach cell_a $source_side(a) cell_b $source_side(b) {
  set master_a [$cell_a getMaster]
  set master_b [$cell_b getMaster]
  if {[$master_a getWidth] > [$master_b getWidth]} {
    $cell_b swapMaster $master_a
  } elseif {[$master_b getWidth] > [$master_a getWidth]} {
    $cell_a swapMaster $master_b
  }
}

# tie cells beside some cells break the poly rule npc.2, so they get a site of room on each side.
set_placement_padding -masters [get_lib_cells */sky130_fd_sc_hd__conb_1] -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing report
# report_worst_slack reads every scene at once, so each mode's worst endpoints come from report_checks.
estimate_parasitics -placement
foreach mode $::env(MODES) {
  puts "mode $mode"
  report_checks -scenes $mode -path_delay min_max -format end -group_path_count 1
  report_tns -digits 3
}
report_design_area

write_db $::env(RESULTS)/8_detail.odb
write_def $::env(RESULTS)/8_detail.def
