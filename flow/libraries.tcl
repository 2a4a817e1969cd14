# Slow corner libraries
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

set_thread_count $::env(THREADS)
