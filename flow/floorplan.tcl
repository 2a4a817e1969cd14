# L-shaped outline, rows and tracks
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# Macro area, by query
set block [ord::get_db_block]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}

# Outline from the target utilization
# The L is a 2:1 box less a notch of a quarter of the width by half the height. The core is the same L set in by
# one row, so that the rails on its edges stay inside the die, and its area is 1.75 H^2 - 6 H m + 4 m^2.
# H is a whole number of row pairs and W a multiple of four sites, so that the notch falls on the grid too.
set site_name $::env(PLACE_SITE)
set site [[lindex [[ord::get_db] getLibs] 0] findSite $site_name]
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set margin_x [expr {$site_width * ceil($row_height / $site_width)}]
set margin_y $row_height
set margin [expr {($margin_x + $margin_y) / 2}]
set core_area [expr {$::env(CELL_AREA_UM2) / $::env(UTILIZATION) + $macro_area}]
set height [expr {(6 * $margin + sqrt(36 * $margin ** 2 - 7 * (4 * $margin ** 2 - $core_area))) / 3.5}]
set height [expr {2 * $row_height * round($height / (2 * $row_height))}]
set width [expr {4 * $site_width * round(2 * $height / (4 * $site_width))}]
set notch_x [expr {$width / 4}]
set notch_y [expr {$height / 2}]

set die [list $notch_x 0 $width 0 $width $height 0 $height 0 $notch_y $notch_x $notch_y]
set core_left [expr {$notch_x + $margin_x}]
set core_right [expr {$width - $margin_x}]
set core_top [expr {$height - $margin_y}]
set core_step_x $margin_x
set core_step_y [expr {$notch_y + $margin_y}]
set core [list $core_left $margin_y $core_right $margin_y $core_right $core_top $margin_x $core_top \
  $margin_x $core_step_y $core_left $core_step_y]
initialize_floorplan -die_area $die -core_area $core -site $site_name
make_tracks

set core_polygon_area [expr {($core_right - $margin_x) * ($core_top - $margin_y) - $notch_x * $notch_y}]
puts [format "die %.2f x %.2f um, notch %.2f x %.2f um, core %.0f um2, macros %.0f um2" \
  $width $height $notch_x $notch_y $core_polygon_area $macro_area]

write_db $::env(RESULTS)/1_floorplan.odb
