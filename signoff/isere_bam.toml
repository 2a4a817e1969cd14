include = "signoff/isere_bam.limits.toml"
design = "design.json"

# Workload power, the specification's target from release 2.1 ("Power"): 12% below release 2.0's 123.21 mW, with
# the limits' allowance for each SRAM counted
[[goal]]
figure = "power_mw"
max = 108.0

[files]
synth = "build/synth/isere_bam.v"
def = "build/pd/main/final.def"
gds = "build/pd/main/final.gds"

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
reason = "read data changes only at the core edge where the acknowledge rises and has no reset, and the acknowledge stays up through a core reset until the request falls, so the data holds until clk_reg has taken it once the synchronized acknowledge arrives"

# Structure

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where the scan chain passes from clk_reg's tree to clk_core's, added when the chains are stitched"

# Faults
# Each damages a built file of the copy, or a constraint, and the project's own check must refuse it. The files
# listed under needs are those that the check reads and the databases that make checks on its way there, so that
# the copy has them and nothing is rebuilt.

[[fault]]
name = "turned_macro"
build = "sed -i -f tests/cases/turned_macro.sed build/pd/main/8_detail.def"
command = "make check-floorplan"
says = "is turned"
needs = ["build/synth/isere_bam.v", "build/pd/main/1_floorplan.odb", "build/pd/main/2_macros.odb",
  "build/pd/main/3_taps.odb", "build/pd/main/4_pins.odb", "build/pd/main/5_grid.odb", "build/pd/main/6_scan.odb",
  "build/pd/main/7_global.odb", "build/pd/main/7_spares.odb", "build/pd/main/8_detail.odb", "build/pd/main/8_detail.def"]

[[fault]]
name = "clock_source_mismatch"
build = "sed -i -f tests/cases/clock_source_mismatch.sed build/pd/main/final.def"
command = "make clock-report"
says = "source paths differ"
needs = ["build/synth/isere_bam.v", "build/pd/main/1_floorplan.odb", "build/pd/main/2_macros.odb",
  "build/pd/main/3_taps.odb", "build/pd/main/4_pins.odb", "build/pd/main/5_grid.odb", "build/pd/main/6_scan.odb",
  "build/pd/main/7_global.odb", "build/pd/main/7_spares.odb", "build/pd/main/8_detail.odb", "build/pd/main/9_clock.odb",
  "build/pd/main/9_scan_enable.odb", "build/pd/main/11_route.odb", "build/pd/main/12_eco.odb",
  "build/pd/main/final.odb", "build/pd/main/final.def"]

[[fault]]
name = "late_core_tree"
build = "cat tests/cases/late_core_tree.sdc >> constraints/scan_capture.sdc"
command = "make capture-timing"
says = "clk_reg tree to clk_core tree: slack -"
needs = ["build/pd/main/final.def", "build/pd/main/final.spef"]

[[fault]]
name = "lost_reset"
build = "sed -i -f tests/cases/lost_reset.sed build/synth/isere_bam.v"
command = "make reset-x"
says = "RESET_X FAIL"
needs = ["build/synth/isere_bam.v"]

[[fault]]
name = "scan_link_broken"
build = "make build/pd/main/8_detail.v && sed -i -f tests/cases/scan_link_broken.sed build/pd/main/8_detail.v"
command = "make scan-shift"
says = "SCAN_SHIFT FAIL"
needs = ["build/synth/isere_bam.v", "build/pd/main/1_floorplan.odb", "build/pd/main/2_macros.odb",
  "build/pd/main/3_taps.odb", "build/pd/main/4_pins.odb", "build/pd/main/5_grid.odb", "build/pd/main/6_scan.odb",
  "build/pd/main/7_global.odb", "build/pd/main/7_spares.odb", "build/pd/main/8_detail.odb", "build/pd/main/8_detail.v"]

[[fault]]
name = "ungated_mux"
build = "sed -i -f tests/cases/ungated_mux.sed build/synth/isere_bam.v"
command = "make rate-switch"
says = "RATE_SWITCH FAIL"
needs = ["build/synth/isere_bam.v"]
release = true

[[fault]]
name = "lost_reset_final"
build = "sed -i -f tests/cases/lost_reset.sed build/pd/main/final.v"
command = "make reset-x-final"
says = "RESET_X FAIL"
needs = ["build/synth/isere_bam.v", "build/pd/main/1_floorplan.odb", "build/pd/main/2_macros.odb",
  "build/pd/main/3_taps.odb", "build/pd/main/4_pins.odb", "build/pd/main/5_grid.odb", "build/pd/main/6_scan.odb",
  "build/pd/main/7_global.odb", "build/pd/main/7_spares.odb", "build/pd/main/8_detail.odb", "build/pd/main/9_clock.odb",
  "build/pd/main/9_scan_enable.odb", "build/pd/main/11_route.odb", "build/pd/main/12_eco.odb",
  "build/pd/main/final.odb", "build/pd/main/final.v"]

[[fault]]
name = "scan_link_broken_final"
build = "sed -i -f tests/cases/scan_link_broken.sed build/pd/main/final.v"
command = "make scan-shift-final"
says = "SCAN_SHIFT FAIL"
needs = ["build/synth/isere_bam.v", "build/pd/main/1_floorplan.odb", "build/pd/main/2_macros.odb",
  "build/pd/main/3_taps.odb", "build/pd/main/4_pins.odb", "build/pd/main/5_grid.odb", "build/pd/main/6_scan.odb",
  "build/pd/main/7_global.odb", "build/pd/main/7_spares.odb", "build/pd/main/8_detail.odb", "build/pd/main/9_clock.odb",
  "build/pd/main/9_scan_enable.odb", "build/pd/main/11_route.odb", "build/pd/main/12_eco.odb",
  "build/pd/main/final.odb", "build/pd/main/final.v"]

[[fault]]
name = "ungated_mux_final"
build = "sed -i -f tests/cases/ungated_mux.sed build/pd/main/final.v"
command = "make rate-switch-final"
says = "RATE_SWITCH FAIL"
needs = ["build/synth/isere_bam.v", "build/pd/main/1_floorplan.odb", "build/pd/main/2_macros.odb",
  "build/pd/main/3_taps.odb", "build/pd/main/4_pins.odb", "build/pd/main/5_grid.odb", "build/pd/main/6_scan.odb",
  "build/pd/main/7_global.odb", "build/pd/main/7_spares.odb", "build/pd/main/8_detail.odb", "build/pd/main/9_clock.odb",
  "build/pd/main/9_scan_enable.odb", "build/pd/main/11_route.odb", "build/pd/main/12_eco.odb",
  "build/pd/main/final.odb", "build/pd/main/final.v"]
release = true

[[fault]]
name = "moved_handoff_pin"
build = "make handoff && sed -i -f tests/cases/moved_pin.sed build/handoff/isere_bam.lef"
command = "make check-handoff"
says = "FAIL pin tdc_code[300]: moved"
needs = ["build/synth/isere_bam.v", "build/pd/main/1_floorplan.odb", "build/pd/main/2_macros.odb",
  "build/pd/main/3_taps.odb", "build/pd/main/4_pins.odb", "build/pd/main/5_grid.odb", "build/pd/main/6_scan.odb",
  "build/pd/main/7_global.odb", "build/pd/main/7_spares.odb", "build/pd/main/8_detail.odb", "build/pd/main/9_clock.odb",
  "build/pd/main/9_scan_enable.odb", "build/pd/main/11_route.odb", "build/pd/main/12_eco.odb",
  "build/pd/main/final.odb", "build/pd/main/final.def", "build/pd/main/final.v", "build/pd/main/final.gds"]
release = true

[[fault]]
name = "second_port_driver"
build = "make build/handoff/isere_bam.v && sed -i -f tests/cases/second_port_driver.sed build/handoff/isere_bam.v"
command = "make check-netlist"
says = "FAIL port at_time[0]: 2 drivers"
needs = ["build/synth/isere_bam.v", "build/pd/main/1_floorplan.odb", "build/pd/main/2_macros.odb",
  "build/pd/main/3_taps.odb", "build/pd/main/4_pins.odb", "build/pd/main/5_grid.odb", "build/pd/main/6_scan.odb",
  "build/pd/main/7_global.odb", "build/pd/main/7_spares.odb", "build/pd/main/8_detail.odb",
  "build/pd/main/9_clock.odb", "build/pd/main/9_scan_enable.odb", "build/pd/main/11_route.odb",
  "build/pd/main/12_eco.odb", "build/pd/main/final.odb", "build/pd/main/final.def", "build/handoff/isere_bam.v",
  "build/handoff/isere_bam.pg.v"]

[[fault]]
name = "swapped_netlist_pins"
build = "make build/handoff/isere_bam.pg.v && sed -i -f tests/cases/swapped_pins.sed build/handoff/isere_bam.pg.v"
command = "make check-netlist"
says = "u_combiner.at_time[5]$_DFF_PP0_/D: on net"
needs = ["build/synth/isere_bam.v", "build/pd/main/1_floorplan.odb", "build/pd/main/2_macros.odb",
  "build/pd/main/3_taps.odb", "build/pd/main/4_pins.odb", "build/pd/main/5_grid.odb", "build/pd/main/6_scan.odb",
  "build/pd/main/7_global.odb", "build/pd/main/7_spares.odb", "build/pd/main/8_detail.odb",
  "build/pd/main/9_clock.odb", "build/pd/main/9_scan_enable.odb", "build/pd/main/11_route.odb",
  "build/pd/main/12_eco.odb", "build/pd/main/final.odb", "build/pd/main/final.def", "build/handoff/isere_bam.v",
  "build/handoff/isere_bam.pg.v"]

[[fault]]
name = "removed_spare"
build = "sed -i -f tests/cases/removed_spare.sed build/pd/main/final.def"
command = "make check-spares"
says = "FAIL spare_front2_4: missing"
needs = ["build/synth/isere_bam.v", "build/pd/main/1_floorplan.odb", "build/pd/main/2_macros.odb",
  "build/pd/main/3_taps.odb", "build/pd/main/4_pins.odb", "build/pd/main/5_grid.odb", "build/pd/main/6_scan.odb",
  "build/pd/main/7_global.odb", "build/pd/main/7_spares.odb", "build/pd/main/8_detail.odb",
  "build/pd/main/9_clock.odb", "build/pd/main/9_scan_enable.odb", "build/pd/main/11_route.odb",
  "build/pd/main/12_eco.odb", "build/pd/main/final.odb", "build/pd/main/final.def"]

[[fault]]
name = "floating_spare_input"
build = "sed -i -f tests/cases/floating_spare_input.sed build/pd/main/final.def"
command = "make check-spares"
says = "FAIL spare_regs_12 CLK: floating"
needs = ["build/synth/isere_bam.v", "build/pd/main/1_floorplan.odb", "build/pd/main/2_macros.odb",
  "build/pd/main/3_taps.odb", "build/pd/main/4_pins.odb", "build/pd/main/5_grid.odb", "build/pd/main/6_scan.odb",
  "build/pd/main/7_global.odb", "build/pd/main/7_spares.odb", "build/pd/main/8_detail.odb",
  "build/pd/main/9_clock.odb", "build/pd/main/9_scan_enable.odb", "build/pd/main/11_route.odb",
  "build/pd/main/12_eco.odb", "build/pd/main/final.odb", "build/pd/main/final.def"]
