{
  "top": "isere_bam",
  "files": [
    "rtl/bam_pkg.sv",
    "rtl/bam_sync.sv",
    "rtl/bam_reset_sync.sv",
    "rtl/bam_clock_gate.sv",
    "rtl/bam_clock_mux_gate.sv",
    "rtl/bam_clock_mask.sv",
    "rtl/bam_clock_or.sv",
    "rtl/bam_clock_test_mux.sv",
    "rtl/bam_sram.sv",
    "rtl/bam_clocking.sv",
    "rtl/bam_regport.sv",
    "rtl/bam_regs.sv",
    "rtl/bam_turn.sv",
    "rtl/bam_cfd.sv",
    "rtl/bam_divider.sv",
    "rtl/bam_phase.sv",
    "rtl/bam_combiner.sv",
    "rtl/bam_channel.sv",
    "rtl/bam_tracking.sv",
    "rtl/bam_period.sv",
    "rtl/bam_average.sv",
    "rtl/bam_drain.sv",
    "rtl/isere_bam.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_a", "period_ns": 13.3333, "target_ns": 13.3333},
    {"port": "clk_b", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "clk_reg", "period_ns": 50.0, "target_ns": 50.0},
    {"port": "clk_scan", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "isere_bam_tb",
    "files": ["model/bam_model.sv", "tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv", "tb/isere_bam_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": ["+test=workload", "+test=rate_b", "+test=reset_core", "+test=reset_reg", "+test=table", "+test=overrun", "+test=turn_error", "+test=missed", "+test=tracking", "+test=force", "+test=arming", "+test=long_period"]
  },
  "spec": "doc/spec.rst",
  "model": "model/bam_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/layout.mk", "sdc": ["constraints/rate_a.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
