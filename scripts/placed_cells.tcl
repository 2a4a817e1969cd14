# Placed cells and their area, counted as the sign-off counts placed cells: openroad -exit scripts/placed_cells.tcl,
# with COUNT_DEF and the layout settings in the environment
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(COUNT_DEF)

set block [ord::get_db_block]
set cells 0
set taps 0
set fill 0
set macros 0
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macros
  } elseif {[string match *tapvpwrvgnd* [$master getName]]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match *__fill_* [$master getName]] || [string match *__decap_* [$master getName]]} {
    incr fill
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}

# An empty or unplaced design is an error, not a count of zero.
if {$cells == 0 || $macros == 0} {
  error "$::env(COUNT_DEF): $cells cells and $macros macros"
}
puts [format "placed cells %d (taps %d, fill and decap %d, macros %d)" $cells $taps $fill $macros]
puts [format "cell area %.0f um2 without taps, %.0f um2 with taps" $cell_area [expr {$cell_area + $tap_area}]]
