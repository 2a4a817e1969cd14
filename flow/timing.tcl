# Slow corner in every mode, with 5% on-chip variation
foreach mode $::env(MODES) {
  read_sdc -mode $mode [dict get $::env(MODE_SDCS) $mode]
}
foreach mode $::env(MODES) {
  define_scene $mode -mode $mode -liberty [concat $::env(SLOW_LIB) $::env(MACRO_LIBS)]
  set_mode $mode
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}
set_mode [lindex $::env(MODES) 0]

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
