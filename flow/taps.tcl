# Rows around the macros, and well taps
read_db $::env(RESULTS)/2_macros.odb
set_thread_count $::env(THREADS)

# Rows are cut back to the macros' halos. A row piece shorter than a vertical channel is dropped, which takes in the
# pieces too short for a tap and the channels themselves, since they hold no cells.
tapcell -tapcell_master $::env(TAP_CELL) -distance 14 \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width $::env(MACRO_CHANNEL)

write_db $::env(RESULTS)/3_taps.odb
