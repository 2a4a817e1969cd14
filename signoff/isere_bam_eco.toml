# Release 1.2: the metal-only change on release 1.1's final database, with the same locked limits
include = "signoff/isere_bam.limits.toml"
name = "isere_bam-eco"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/isere_bam.v"
def = "build/eco/pd/final.def"
gds = "build/eco/pd/final.gds"

[[mode]]
name = "rate_a"
sdc = ["constraints/rate_a.sdc"]

[[mode]]
name = "rate_b"
sdc = ["constraints/rate_b.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# The run-time LEF gives each input pin a gate area, which the kit's view lacks, so that antenna repair and the
# check see the nets into the macro.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the memory's view limits these pins to a 0.04 ns transition, which no cell of the kit drives; they are held to the constraints' 1.5 ns, and the flow's run-time view of the memory holds them to 0.75 ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after global placement"

# Crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.divider_a[3]", "u_clocking.divider_b[3]", "u_regport.core_req", "u_regport.pause_request", "u_regs.core_ack", "u_turn.paused"]
reason = "single-bit levels into two-flop synchronizers: each source's divided toggle, the register handshake's request and acknowledge, the pause request and the core's paused flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.u_enable_sync_a.q", "u_clocking.u_enable_sync_b.q"]
gated_by = ["u_regport.mux_select"]
reason = "glitch-free mux: each side's enable synchronizer takes the other side's enable, masked by the source select"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.mux_select"]
gated_by = ["u_clocking.u_enable_sync_a.q", "u_clocking.u_enable_sync_b.q"]
reason = "glitch-free mux: the source select reaches each side's enable synchronizer, masked by the other side's enable"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n", "u_clocking.kill_a", "u_clocking.kill_b"]
reason = "reset pins and the forced-switch kills assert at once and are released through a synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_regport.core_we", "u_regport.core_addr", "u_regport.core_wdata", "u_regport.core_cal_addr"]
reason = "a core register access is held by the clk_reg side while its request is up, and taken in the core once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "read data is held by the core while its acknowledge is up, and taken on clk_reg once the synchronized acknowledge arrives"

# Structure

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where the scan chain passes from clk_reg's tree to clk_core's, added when the chains are stitched"

# The change is made in metal alone on release 1.1's final layout as make builds it. Only the nets of the plan may
# change on any layer: its new nets (eco_*), the nets that its pins join or leave, and the spare groups' tie nets.
[frozen]
start = "build/pd/main/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
except = ["eco_*", "_20442_", "_20467_", "_20622_", "_21070_", "_21073_", "_21706_", "clock_front_leaf_1198031",
  "g_channel[3].u_channel.u_combiner.phase_stage[14]", "net2681", "net5373", "scan_enable_leaf_2419640",
  "spare_regs_high", "spare_regs_low", "spare_tracking_low", "u_regs.cal_wdata[0]", "u_regs.cal_wdata[2]",
  "u_regs.cal_wdata[5]"]
reason = "the plan's touched nets get new wiring on met1 and met2 alone: a net whose old wiring keeps to those layers is routed again or extended, and any other keeps all its wiring, loses only the pin vias of the pins that left it and gains branches, so that the GDS changes on mcon, met1, via and met2 alone (make eco-masks); the check here also counts the li1 enclosures of the new pin vias, which lie inside the cells' li1 pins"

# Targets of the change: no cell added, removed, moved or resized, and no net routed again beyond the plan's count
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 28

# Mutants
# Only the units that this release changes (bam_regs, bam_tracking and isere_bam) take mutants here. A kept unit
# keeps the units inside it as well.

[[mutants.keep]]
module = "bam_sync"
reason = "a unit of release 1.1 that this release leaves unchanged, whose mutants release 1.1's configuration draws"

[[mutants.keep]]
module = "bam_clocking"
reason = "a unit of release 1.1 that this release leaves unchanged, whose mutants release 1.1's configuration draws"

[[mutants.keep]]
module = "bam_regport"
reason = "a unit of release 1.1 that this release leaves unchanged, whose mutants release 1.1's configuration draws"

[[mutants.keep]]
module = "bam_turn"
reason = "a unit of release 1.1 that this release leaves unchanged, whose mutants release 1.1's configuration draws"

[[mutants.keep]]
module = "bam_channel"
reason = "a unit of release 1.1 that this release leaves unchanged, whose mutants release 1.1's configuration draws"

[[mutants.keep]]
module = "bam_period"
reason = "a unit of release 1.1 that this release leaves unchanged, whose mutants release 1.1's configuration draws"

[[mutants.keep]]
module = "bam_average"
reason = "a unit of release 1.1 that this release leaves unchanged, whose mutants release 1.1's configuration draws"

[[mutants.keep]]
module = "bam_drain"
reason = "a unit of release 1.1 that this release leaves unchanged, whose mutants release 1.1's configuration draws"

# Faults
# Each damages a built file of the change in the copy, and the change's own check must refuse it. The files listed
# under needs are the databases that make checks on its way there, so that nothing is rebuilt.

[[fault]]
name = "eco_swapped_spare_pins"
build = "sed -i -f tests/cases/eco_swapped_spare_pins.sed build/eco/pd/final.def"
command = "make check-spares-eco"
says = "FAIL spare_tracking_3 A1: on net net2681, planned _21073_"
needs = ["build/synth/isere_bam.v", "build/pd/main/1_floorplan.odb", "build/pd/main/2_macros.odb",
  "build/pd/main/3_taps.odb", "build/pd/main/4_pins.odb", "build/pd/main/5_grid.odb",
  "build/pd/main/6_scan.odb", "build/pd/main/7_global.odb", "build/pd/main/7_spares.odb",
  "build/pd/main/8_detail.odb", "build/pd/main/9_clock.odb", "build/pd/main/9_scan_enable.odb",
  "build/pd/main/11_route.odb", "build/pd/main/12_eco.odb", "build/pd/main/final.odb",
  "build/pd/main/final.def", "build/eco/pd/1_edit.odb", "build/eco/pd/1_edit.def", "build/eco/pd/2_route.def",
  "build/eco/pd/final.def"]

[[fault]]
name = "eco_unmoved_pin"
build = "sed -i -f tests/cases/eco_unmoved_pin.sed build/eco/pd/final.def"
command = "make check-spares-eco"
says = "planned eco_saturated"
needs = ["build/synth/isere_bam.v", "build/pd/main/1_floorplan.odb", "build/pd/main/2_macros.odb",
  "build/pd/main/3_taps.odb", "build/pd/main/4_pins.odb", "build/pd/main/5_grid.odb",
  "build/pd/main/6_scan.odb", "build/pd/main/7_global.odb", "build/pd/main/7_spares.odb",
  "build/pd/main/8_detail.odb", "build/pd/main/9_clock.odb", "build/pd/main/9_scan_enable.odb",
  "build/pd/main/11_route.odb", "build/pd/main/12_eco.odb", "build/pd/main/final.odb",
  "build/pd/main/final.def", "build/eco/pd/1_edit.odb", "build/eco/pd/1_edit.def", "build/eco/pd/2_route.def",
  "build/eco/pd/final.def"]

[[fault]]
name = "eco_extra_met3"
build = "sed -i -f tests/cases/eco_extra_met3.sed build/eco/pd/final.def"
command = "make eco-masks"
says = "FAIL changed"
needs = ["build/synth/isere_bam.v", "build/pd/main/1_floorplan.odb", "build/pd/main/2_macros.odb",
  "build/pd/main/3_taps.odb", "build/pd/main/4_pins.odb", "build/pd/main/5_grid.odb",
  "build/pd/main/6_scan.odb", "build/pd/main/7_global.odb", "build/pd/main/7_spares.odb",
  "build/pd/main/8_detail.odb", "build/pd/main/9_clock.odb", "build/pd/main/9_scan_enable.odb",
  "build/pd/main/11_route.odb", "build/pd/main/12_eco.odb", "build/pd/main/final.odb",
  "build/pd/main/final.def", "build/pd/main/final.gds", "build/eco/pd/1_edit.odb", "build/eco/pd/1_edit.def",
  "build/eco/pd/2_route.def", "build/eco/pd/final.def", "build/eco/pd/final.gds"]
release = true
