# Global placement, scan stitching and electrical repair
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/6_scan.odb
source $::env(FLOW_DIR)/timing.tcl

# Memory-side registers at their macros' data pins
# Each SRAM's registered read data is held one row beyond the halo in front of its dout1 pin while the cells spread.
# Left free, the timing-driven placer pulls these flops and the accumulator behind them west towards the front ends,
# and the read buses then run the length of the inner channels.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set held {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set is_read [regexp {^dout1\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]
    if {!$is_read || [$iterm getNet] eq "NULL"} {
      continue
    }
    set flop NULL
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        set flop [$load getInst]
      }
    }
    if {$flop eq "NULL"} {
      error "no read register on [[$iterm getNet] getName]"
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax] - [[$flop getMaster] getWidth]) / 2}]
    if {[$pin_box yMin] > ([$macro_box yMin] + [$macro_box yMax]) / 2} {
      set y [expr {[$macro_box yMax] + $halo + $row_height / 2}]
    } else {
      set y [expr {[$macro_box yMin] - $halo - $row_height / 2 - $row_height}]
    }
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    lappend held $flop
  }
}

# Drain beside the accumulators
# The drain's registers are held as one block at the east side of the free grid cell, beside the accumulators that
# the placer gathers there, so that of the drain only its 35 readout wires run east. Left free, the drain's FIFO
# spread along the channel between rows 1 and 2 and took the accumulators' read buses with it.
set drain_flops {}
foreach inst [$block getInsts] {
  if {[string match {u_drain.*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend drain_flops $inst
  }
}
if {[llength $drain_flops] == 0} {
  error "no drain registers"
}
set die [$block getDieArea]
set middle_y [expr {[$die yMax] / 2}]
set east_x [$die xMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] < $middle_y && [$box yMax] > $middle_y} {
    set east_x [expr {min($east_x, [$box xMin])}]
  }
}
set east_x [expr {$east_x - $halo - [ord::microns_to_dbu $::env(MACRO_CHANNEL)]}]
set per_row 16
set rows [expr {([llength $drain_flops] + $per_row - 1) / $per_row}]
set pitch [[[lindex $drain_flops 0] getMaster] getWidth]
set index 0
foreach flop $drain_flops {
  set x [expr {$east_x - ($per_row - $index % $per_row) * $pitch}]
  set y [expr {$middle_y + ($index / $per_row - $rows / 2) * $row_height}]
  $flop setLocation $x $y
  $flop setPlacementStatus FIRM
  lappend held $flop
  incr index
}
puts "held [llength $held] registers: read data at the macros' pins, the drain beside the free grid cell"

# Port buffers
# Every switching port gets a buffer of its own, so that a port never drives or loads inner logic straight. Some
# outputs (at_slot, tdc_corr) also feed logic inside, and synthesis had merged their last gate into that logic.
buffer_ports -inputs -outputs

# Every cell of the floorplan's design is placed once, timed in all modes before the clock tree.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed 1

# The held registers move again from here on, so that legalization puts them on rows.
foreach flop $held {
  $flop setPlacementStatus PLACED
}

# The channels' density caps only guide the global placer. The legalizer would take them as hard blockages and
# push the channel logic out, so they go once the cells are spread.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

source $::env(FLOW_DIR)/scan_stitch.tcl

# Scan port buffers
# The chains reach the scan ports only after the port buffers were placed, and a chain's last flop also drives
# logic, so a scan port whose net meets anything but one buffer gets a buffer of its own. Before run 93 the repair
# for a design-wide 0.75 ns slew limit happened to put buffers there. An output's buffer stands by its pin, and an
# input's by the chain's first flop. Buffer and net take different names, since the netlist writer can't tell a
# net from an instance of the same name (run 98). Repair must leave these buffers alone: in run 117 a later setup
# repair took out the one on scan_in[0], and sign-off then found the port joined straight to a flop.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set port_buffers {}
foreach port [$block getBTerms] {
  if {![string match scan_in* [$port getName]] && ![string match scan_out* [$port getName]]} continue
  set net [$port getNet]
  set terms [$net getITerms]
  if {[llength $terms] == 1 && [string match *__buf_* [[[[lindex $terms 0] getInst] getMaster] getName]]} {
    lappend port_buffers [[lindex $terms 0] getInst]
    continue
  }
  set name [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$name]
  lappend port_buffers $buffer
  set inner [odb::dbNet_create $block port_net_$name]
  if {[$port getIoType] eq "INPUT"} {
    foreach term [$net getITerms] {
      $term disconnect
      $term connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $port disconnect
    $port connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  if {[$port getIoType] eq "INPUT"} {
    set first [lindex [lmap term [$inner getITerms] { if {[$term getInst] ne $buffer} { set term } else continue }] 0]
    lassign [[$first getInst] getLocation] x y
  } else {
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 10000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 10000)}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect
foreach buffer $port_buffers {
  $buffer setDoNotTouch 1
}

# Tie cells
# Each constant input gets a tie cell of its own beside it. One tie cell drove the D pins of all ten reset
# synchronizers in run 134, over 1,687 um, with 1.505 ns of slew at ss against the 1.5 ns limit, and repair leaves
# constant nets alone.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO

# Slew, capacitance and fanout, which also gives scan_en and the table write data their buffer trees
estimate_parasitics -placement
repair_design

write_db $::env(RESULTS)/7_global.odb
write_def $::env(RESULTS)/7_global.def
