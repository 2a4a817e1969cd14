# Power grid: met1 rails, met4 and met5 straps, SRAM rings joined from met5
read_db $::env(RESULTS)/4_pins.odb
set_thread_count $::env(THREADS)

# Supply nets
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid
# Straps of both nets alternate at half the pitch, counted from the die origin, so the chip's straps line up with
# ours wherever the block is placed on a whole pitch.
set strap_pitch $::env(STRAP_PITCH)
set strap_width 1.6
set strap_offset [expr {$strap_pitch / 4}]
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
define_pdn_grid -name core -voltage_domains Core -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -spacing $strap_spacing
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -spacing $strap_spacing
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs
# The met5 straps cross the macros' met4 supply strips at both short ends, so the macros need no straps of their own.
# The straps stop at half the halo, closer than the rows do, so the last rail beside a macro still meets a strap.
define_pdn_grid -name sram -macro -default -halo [expr {$::env(MACRO_HALO) / 2}] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

write_db $::env(RESULTS)/5_grid.odb
