# Slow corner libraries
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# and2_0 broke the poly spacing rule npc.2 against several neighbours, so repair never picks it.
set_dont_use [get_lib_cells */sky130_fd_sc_hd__and2_0]

set_thread_count $::env(THREADS)
