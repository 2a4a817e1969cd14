# Slow corner libraries
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# Cells that repair never picks, in every library read: and2_0 broke the poly spacing rule npc.2 against several
# neighbours, and probe cells are no buffers (in runs 121 to 125 the ECO's slew repair drove one output's net with a
# probe_p_8, and that net stayed open through every later round wherever its load stood). A stage that reads the fast
# library calls this again after it.
proc keep_out_of_repair {} {
  set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__and2_0 */sky130_fd_sc_hd__probe*}]
}
keep_out_of_repair

set_thread_count $::env(THREADS)
