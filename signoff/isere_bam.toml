include = "signoff/isere_bam.limits.toml"
design = "design.json"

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
reason = "the memory's view limits these pins to a 0.04 ns transition, which no cell of the kit drives; the constraints set 0.75 ns for the design"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after global placement"
