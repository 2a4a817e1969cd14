# Rows around the macros, and well taps
read_db $::env(RESULTS)/2_macros.odb
set_thread_count $::env(THREADS)

# Rows are cut back to the macros' halos, and a row piece too short to hold a tap is dropped.
tapcell -tapcell_master $::env(TAP_CELL) -distance 14 \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 14

write_db $::env(RESULTS)/3_taps.odb
