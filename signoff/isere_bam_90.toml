# The 90 MHz grade: the layout of isere_bam, signed off with clk_a at 11.111 ns in rate A
include = "signoff/isere_bam_90.limits.toml"
design = "design_90.json"

# Workload power, the specification's target from release 2.1 ("Power"): 12% below release 2.0's 147.33 mW, with
# the limits' allowance for each SRAM counted
[[goal]]
figure = "power_mw"
max = 129.5

[files]
synth = "build/synth/isere_bam.v"
def = "build/pd/main/final.def"
gds = "build/pd/main/final.gds"

[[mode]]
name = "rate_a"
sdc = ["constraints/rate_a_90.sdc"]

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

