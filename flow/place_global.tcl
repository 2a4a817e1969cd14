# Global placement, scan stitching and electrical repair
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/6_scan.odb
source $::env(FLOW_DIR)/timing.tcl

# Every cell of the floorplan's design is placed once, timed in all modes before the clock tree.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed 1

# The channels' density caps only guide the global placer. The legalizer would take them as hard blockages and
# push the channel logic out, so they go once the cells are spread.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

source $::env(FLOW_DIR)/scan_stitch.tcl

# Slew, capacitance and fanout, which also gives scan_en and the table write data their buffer trees
estimate_parasitics -placement
repair_design

write_db $::env(RESULTS)/7_global.odb
write_def $::env(RESULTS)/7_global.def
