# Scan chains stitched by location, sourced by the global placement stage
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_MAX)

# Root of the clock tree that drives a net, through buffers, inverters and clock gates
proc clock_root {net} {
  global root_of
  set name [$net getName]
  if {[info exists root_of($name)]} {
    return $root_of($name)
  }
  set root $name
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?(buf|inv)} $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    } elseif {[regexp {__s?dlclkp} $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    }
  }
  set root_of($name) $root
  return $root
}

# Scan flops by tree
set flops_of {}
foreach inst [$block getInsts] {
  if {![regexp {__s(e)?df} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
  }
  dict lappend flops_of [clock_root [$clock_pin getNet]] $inst
}
set core_root [[[$block findInst u_clocking.u_core_test_mux.u_cell] findITerm X] getNet]
set reg_root [[[$block findInst u_clocking.u_reg_test_mux.u_cell] findITerm X] getNet]
dict for {root flops} $flops_of {
  puts "scan: [llength $flops] flops on the tree of $root"
  if {$root ne [$core_root getName] && $root ne [$reg_root getName]} {
    error "scan flops on an unexpected tree $root"
  }
}
set core_flops [dict get $flops_of [$core_root getName]]
set reg_flops [dict get $flops_of [$reg_root getName]]

# Order along a path through the die
# clk_core's flops are cut into vertical bands of equal count, one a chain, and each band is walked south to north.
# The chain that starts with clk_reg's flops takes that many fewer, so that all chains have nearly equal length.
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $inst $x $y]
}
set total [expr {[llength $core_flops] + [llength $reg_flops]}]
set chain_length [expr {int(ceil(double($total) / $chain_count))}]
if {$chain_length > $chain_limit} {
  error "scan: $total flops need chains of $chain_length, over $chain_limit"
}
set placed {}
foreach inst $core_flops {
  lappend placed [location $inst]
}
set placed [lsort -integer -index 1 $placed]
set reg_placed {}
foreach inst $reg_flops {
  lappend reg_placed [location $inst]
}
set reg_placed [lsort -integer -index 1 $reg_placed]

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [expr {$chain_length - ($chain == 0 ? [llength $reg_flops] : 0)}]
  set band [lrange $placed $start [expr {$start + $members - 1}]]
  set start [expr {$start + $members}]
  set band [lsort -integer -index 2 $band]
  set order {}
  foreach entry $band {
    lappend order [lindex $entry 0]
  }
  lappend chains $order
}

# Net on an output pin, made if the pin is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# No chain ends on a synchronizer's first stage, since its output would then reach a port.
proc is_first_stage {inst} {
  return [regexp {sync\.meta} [$inst getName]]
}

# Stitch
# Chain 0 starts on clk_reg's tree near the north edge, and a lockup latch, open while clk_reg's tree is low, holds
# the last bit of that tree for half a cycle before clk_core's tree takes it.
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  if {[is_first_stage [lindex $order end]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  set previous [$block findNet "scan_in\[$chain\]"]
  if {$chain == 0} {
    set reg_order {}
    foreach entry $reg_placed {
      lappend reg_order [lindex $entry 0]
    }
    foreach inst $reg_order {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst Q]
    }
    set last_reg [lindex $reg_order end]
    set lockup [odb::dbInst_create $block $lockup_master scan_lockup_0]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm GATE_N] connect [[$last_reg findITerm CLK] getNet]
    set previous [output_net $lockup Q]
    lassign [[lindex $order 0] getLocation] x y
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q]
  }

  # The scan output port leaves its tie cell for the chain's last flop. Synthesis may have put a buffer between the
  # tie and the port, so every driver left with no load goes, back to the tie.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set dead_net [$port getNet]
  $port disconnect
  $port connect $previous
  while {$dead_net ne "NULL" && [$dead_net getBTermCount] == 0 && [llength [$dead_net getITerms]] == 1} {
    set driver [[lindex [$dead_net getITerms] 0] getInst]
    odb::dbNet_destroy $dead_net
    set dead_net NULL
    set in_use 0
    foreach iterm [$driver getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set in_use 1
      } else {
        set dead_net [$iterm getNet]
      }
    }
    if {$in_use} {
      break
    }
    odb::dbInst_destroy $driver
  }
  puts "scan: chain $chain has [expr {[llength $order] + ($chain == 0 ? [llength $reg_flops] : 0)}] flops"
}

# The lockup latch is new, so its supply pins join the grid here
global_connect
