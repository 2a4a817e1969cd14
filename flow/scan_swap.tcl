# Scan flops in place of plain flops
read_db $::env(RESULTS)/5_grid.odb
set_thread_count $::env(THREADS)

set db [ord::get_db]
set block [ord::get_db_block]

# Nets clocked straight by clk_a or clk_b, through buffers and inverters only
# Flops on these nets stay plain, because they control the clock that scan replaces.
set source_nets {}
set pending [list [$block findNet clk_a] [$block findNet clk_b]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend source_nets [$net getName]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {__(clk)?(buf|inv)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# Swap
# A scan flop has two more pins than its plain twin, so each one is made afresh under the old name and joined to
# the old nets. The scan input stays open until the chains are stitched after placement.
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*__)(e?df.*)$} [$master getName] -> library function]} {
    continue
  }
  set scan_master [$db findMaster "${library}s${function}"]
  if {$scan_master eq "NULL"} {
    error "no scan twin for [$master getName]"
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
  }
  set clock_net [$clock_pin getNet]
  if {[lsearch -exact $source_nets [$clock_net getName]] >= 0} {
    incr kept
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept kept on clk_a and clk_b"

global_connect

write_db $::env(RESULTS)/6_scan.odb
