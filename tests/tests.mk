# The project's own simulations: four-state reset, scan shift through every chain, the rate switch and the memory
# port gates
# Each check has a target that must fail on a bad input from tests/cases. Every check but the memory port gates,
# which run on the RTL of one bank, also runs on the final routed netlist, which adds the clock tree, repair and
# hold buffers and the antenna diodes.

# The sources, netlists and output folder may be set from the command line, so that the same checks run on a
# changed copy of the design.
OWNSIM ?= $(BUILD)/ownsim
OWNSIM_RTL ?= $(RTL)
OWNSIM_SYNTH ?= $(SYNTH_NETLIST)
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
OWNSIM_CELLS := tests/cell_models.vh $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v
OWNSIM_SEED ?= 1
RATE_SWITCHES ?= 50
SCAN_CHAIN_COUNT ?= $(SCAN_CHAINS)

RESET_BENCH ?= tests/sram_model.sv tests/reset_x_tb.sv
SCAN_BENCH ?= tests/sram_model.sv tests/scan_shift_tb.sv
SWITCH_BENCH ?= tests/sram_model.sv model/bam_model.sv tests/rate_switch_tb.sv
GATES_RTL ?= rtl/bam_clock_gate.sv rtl/bam_sram.sv
GATES_BENCH ?= tests/sram_model.sv tests/memory_gates_tb.sv
BENCH_INCLUDES ?= tests/bam_dut.svh

.PHONY: ownsim ownsim-test reset-x reset-x-test scan-shift scan-shift-test rate-switch rate-switch-rtl \
  rate-switch-test reset-x-final reset-x-final-test scan-shift-final scan-shift-final-test rate-switch-final \
  rate-switch-final-test rate-switch-timed rate-switch-timed-test memory-gates memory-gates-test

FINAL_NETLIST ?= $(LAYOUT_DIR)/final.v

# One run: $(1) log, $(2) top, $(3) files, $(4) plusargs
# The file list holds only paths, and the cell models take their defines from tests/cell_models.vh.
define ownsim_run
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(3) > $(basename $(1)).f
	$(call SIMULATE,$(basename $(1)).f,$(2),$(OWNSIM_SEED)) $(4) > $(1) 2>&1 \
	  || { grep -v warning $(1) | tail -20; exit 1; }
endef

# The same run on a bad input, which must end in the bench's own failure line $(5)
define ownsim_refused
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(3) > $(basename $(1)).f
	if $(call SIMULATE,$(basename $(1)).f,$(2),$(OWNSIM_SEED)) $(4) > $(1) 2>&1; then \
	  echo "$(1): the bad input passed"; exit 1; fi
	grep -v warning $(1) | grep "^FAIL" | head -3
	grep "^$(5)" $(1)
endef

# Four-state reset on the RTL and on the synthesized netlist
$(OWNSIM)/reset_x/rtl.pass: $(OWNSIM_RTL) $(RESET_BENCH) $(BENCH_INCLUDES) tests/cell_models.vh
	$(call ownsim_run,$(OWNSIM)/reset_x/rtl.log,reset_x_tb,$(OWNSIM_CELLS) $(OWNSIM_RTL) $(RESET_BENCH))
	grep "^RESET_X PASS" $(OWNSIM)/reset_x/rtl.log
	touch $@

$(OWNSIM)/reset_x/synth.pass: $(OWNSIM_SYNTH) $(RESET_BENCH) $(BENCH_INCLUDES) tests/cell_models.vh
	$(call ownsim_run,$(OWNSIM)/reset_x/synth.log,reset_x_tb,$(OWNSIM_CELLS) $(OWNSIM_SYNTH) $(RESET_BENCH))
	grep "^RESET_X PASS" $(OWNSIM)/reset_x/synth.log
	touch $@

reset-x: $(OWNSIM)/reset_x/rtl.pass $(OWNSIM)/reset_x/synth.pass

# A netlist with one bit of tdc_corr left without reset must fail.
reset-x-test: $(OWNSIM_SYNTH) $(RESET_BENCH) $(BENCH_INCLUDES)
	@mkdir -p $(OWNSIM)/reset_x
	sed -f tests/cases/lost_reset.sed $(OWNSIM_SYNTH) > $(OWNSIM)/reset_x/lost_reset.v
	! cmp -s $(OWNSIM_SYNTH) $(OWNSIM)/reset_x/lost_reset.v
	$(call ownsim_refused,$(OWNSIM)/reset_x/lost_reset.log,reset_x_tb,$(OWNSIM_CELLS) \
	  $(OWNSIM)/reset_x/lost_reset.v $(RESET_BENCH),,RESET_X FAIL)

# Port clock gates of one memory bank, on the RTL
$(OWNSIM)/memory_gates/rtl.pass: $(GATES_RTL) $(GATES_BENCH) tests/cell_models.vh
	$(call ownsim_run,$(OWNSIM)/memory_gates/rtl.log,memory_gates_tb,$(OWNSIM_CELLS) $(GATES_RTL) $(GATES_BENCH))
	grep "^edges\|^resets\|^reads\|^MEMORY_GATES PASS" $(OWNSIM)/memory_gates/rtl.log
	touch $@

memory-gates: $(OWNSIM)/memory_gates/rtl.pass

# A bank whose read gate follows the select alone, with no edge after the last read, and one whose last-cycle
# registers reset to 0 must both fail.
GATES_FAULTS := read_gate_select_only last_cycle_reset_low
memory-gates-test: $(GATES_RTL) $(GATES_BENCH) $(foreach fault,$(GATES_FAULTS),tests/cases/$(fault).sed)
	@mkdir -p $(OWNSIM)/memory_gates
	for fault in $(GATES_FAULTS); do \
	  sed -f tests/cases/$$fault.sed rtl/bam_sram.sv > $(OWNSIM)/memory_gates/$$fault.sv; \
	  ! cmp -s rtl/bam_sram.sv $(OWNSIM)/memory_gates/$$fault.sv || exit 1; \
	done
	$(call ownsim_refused,$(OWNSIM)/memory_gates/read_gate_select_only.log,memory_gates_tb,$(OWNSIM_CELLS) \
	  rtl/bam_clock_gate.sv $(OWNSIM)/memory_gates/read_gate_select_only.sv $(GATES_BENCH),,MEMORY_GATES FAIL)
	$(call ownsim_refused,$(OWNSIM)/memory_gates/last_cycle_reset_low.log,memory_gates_tb,$(OWNSIM_CELLS) \
	  rtl/bam_clock_gate.sv $(OWNSIM)/memory_gates/last_cycle_reset_low.sv $(GATES_BENCH),,MEMORY_GATES FAIL)

# Scan shift on the placed netlist, whose chains are stitched after global placement
$(OWNSIM)/scan/scan_chains_pkg.sv: $(PLACED_NETLIST) tests/scan_chains.py
	@mkdir -p $(@D)
	$(PYTHON) tests/scan_chains.py $< $@ $(SCAN_CHAIN_COUNT) > $(OWNSIM)/scan/chains.txt \
	  || { cat $(OWNSIM)/scan/chains.txt; exit 1; }

$(OWNSIM)/scan/placed.pass: $(PLACED_NETLIST) $(OWNSIM)/scan/scan_chains_pkg.sv $(SCAN_BENCH) $(BENCH_INCLUDES) \
  tests/cell_models.vh
	$(call ownsim_run,$(OWNSIM)/scan/placed.log,scan_shift_tb,$(OWNSIM_CELLS) $(PLACED_NETLIST) \
	  $(OWNSIM)/scan/scan_chains_pkg.sv $(SCAN_BENCH))
	grep "^scan chain\|^SCAN_SHIFT PASS" $(OWNSIM)/scan/placed.log
	touch $@

scan-shift: $(OWNSIM)/scan/placed.pass

# A netlist with the scan enable of one flop tied low must fail.
scan-shift-test: $(PLACED_NETLIST) $(OWNSIM)/scan/scan_chains_pkg.sv $(SCAN_BENCH) $(BENCH_INCLUDES)
	sed -f tests/cases/scan_link_broken.sed $(PLACED_NETLIST) > $(OWNSIM)/scan/link_broken.v
	! cmp -s $(PLACED_NETLIST) $(OWNSIM)/scan/link_broken.v
	$(call ownsim_refused,$(OWNSIM)/scan/link_broken.log,scan_shift_tb,$(OWNSIM_CELLS) \
	  $(OWNSIM)/scan/link_broken.v $(OWNSIM)/scan/scan_chains_pkg.sv $(SCAN_BENCH),,SCAN_SHIFT FAIL)

# Grade of rate A
# The rate switches run with clk_a at the grade's period (make rate-switch GRADE=90), and the shortest pulse that
# the bench allows is half of it. Each grade's runs keep their own files.
SWITCH_DIR := $(OWNSIM)/rate_switch_$(GRADE)
SWITCH_CLOCK := +clk_a_period_ns=$(CLK_A_PERIOD_$(GRADE))

# Rate switches on the synthesized netlist, zero delay; the RTL run is a quicker look at the same bench
$(SWITCH_DIR)/synth.pass: $(OWNSIM_SYNTH) $(SWITCH_BENCH) $(BENCH_INCLUDES) tests/mux_probe_netlist.sv \
  tests/cell_models.vh
	$(call ownsim_run,$(SWITCH_DIR)/synth.log,rate_switch_tb,$(OWNSIM_CELLS) $(OWNSIM_SYNTH) \
	  tests/mux_probe_netlist.sv $(SWITCH_BENCH),+switches=$(RATE_SWITCHES) $(SWITCH_CLOCK))
	grep "^rate switch\|^RATE_SWITCH PASS" $(SWITCH_DIR)/synth.log
	touch $@

rate-switch: $(SWITCH_DIR)/synth.pass

rate-switch-rtl: $(OWNSIM_RTL) $(SWITCH_BENCH) $(BENCH_INCLUDES) tests/mux_probe_rtl.sv tests/cell_models.vh
	$(call ownsim_run,$(SWITCH_DIR)/rtl.log,rate_switch_tb,$(OWNSIM_CELLS) $(OWNSIM_RTL) tests/mux_probe_rtl.sv \
	  $(SWITCH_BENCH),+switches=$(RATE_SWITCHES) $(SWITCH_CLOCK))
	grep "^rate switch\|^RATE_SWITCH PASS" $(SWITCH_DIR)/rtl.log

# A netlist whose clk_a gate is a plain AND must fail on a short pulse within four switches.
rate-switch-test: $(OWNSIM_SYNTH) $(SWITCH_BENCH) $(BENCH_INCLUDES) tests/mux_probe_netlist.sv
	@mkdir -p $(SWITCH_DIR)
	sed -f tests/cases/ungated_mux.sed $(OWNSIM_SYNTH) > $(SWITCH_DIR)/ungated_mux.v
	! cmp -s $(OWNSIM_SYNTH) $(SWITCH_DIR)/ungated_mux.v
	$(call ownsim_refused,$(SWITCH_DIR)/ungated_mux.log,rate_switch_tb,$(OWNSIM_CELLS) \
	  $(SWITCH_DIR)/ungated_mux.v tests/mux_probe_netlist.sv $(SWITCH_BENCH),+switches=4 $(SWITCH_CLOCK),RATE_SWITCH FAIL)
	grep "phase of .* ns at the mux output\|glitched" $(SWITCH_DIR)/ungated_mux.log

# Final routed netlist
$(OWNSIM)/reset_x/final.pass: $(FINAL_NETLIST) $(RESET_BENCH) $(BENCH_INCLUDES) tests/cell_models.vh
	$(call ownsim_run,$(OWNSIM)/reset_x/final.log,reset_x_tb,$(OWNSIM_CELLS) $(FINAL_NETLIST) $(RESET_BENCH), \
	  +scan_stitched)
	grep "^RESET_X PASS" $(OWNSIM)/reset_x/final.log
	touch $@

reset-x-final: $(OWNSIM)/reset_x/final.pass

reset-x-final-test: $(FINAL_NETLIST) $(RESET_BENCH) $(BENCH_INCLUDES)
	@mkdir -p $(OWNSIM)/reset_x
	sed -f tests/cases/lost_reset.sed $(FINAL_NETLIST) > $(OWNSIM)/reset_x/lost_reset_final.v
	! cmp -s $(FINAL_NETLIST) $(OWNSIM)/reset_x/lost_reset_final.v
	$(call ownsim_refused,$(OWNSIM)/reset_x/lost_reset_final.log,reset_x_tb,$(OWNSIM_CELLS) \
	  $(OWNSIM)/reset_x/lost_reset_final.v $(RESET_BENCH),+scan_stitched,RESET_X FAIL)

# The chains are traced again, because routing adds hold buffers on the scan links.
$(OWNSIM)/scan_final/scan_chains_pkg.sv: $(FINAL_NETLIST) tests/scan_chains.py
	@mkdir -p $(@D)
	$(PYTHON) tests/scan_chains.py $< $@ $(SCAN_CHAIN_COUNT) > $(OWNSIM)/scan_final/chains.txt \
	  || { cat $(OWNSIM)/scan_final/chains.txt; exit 1; }

$(OWNSIM)/scan_final/final.pass: $(FINAL_NETLIST) $(OWNSIM)/scan_final/scan_chains_pkg.sv $(SCAN_BENCH) \
  $(BENCH_INCLUDES) tests/cell_models.vh
	$(call ownsim_run,$(OWNSIM)/scan_final/final.log,scan_shift_tb,$(OWNSIM_CELLS) $(FINAL_NETLIST) \
	  $(OWNSIM)/scan_final/scan_chains_pkg.sv $(SCAN_BENCH))
	grep "^scan chain\|^SCAN_SHIFT PASS" $(OWNSIM)/scan_final/final.log
	touch $@

scan-shift-final: $(OWNSIM)/scan_final/final.pass

scan-shift-final-test: $(FINAL_NETLIST) $(OWNSIM)/scan_final/scan_chains_pkg.sv $(SCAN_BENCH) $(BENCH_INCLUDES)
	sed -f tests/cases/scan_link_broken.sed $(FINAL_NETLIST) > $(OWNSIM)/scan_final/link_broken.v
	! cmp -s $(FINAL_NETLIST) $(OWNSIM)/scan_final/link_broken.v
	$(call ownsim_refused,$(OWNSIM)/scan_final/link_broken.log,scan_shift_tb,$(OWNSIM_CELLS) \
	  $(OWNSIM)/scan_final/link_broken.v $(OWNSIM)/scan_final/scan_chains_pkg.sv $(SCAN_BENCH),,SCAN_SHIFT FAIL)

$(SWITCH_DIR)/final.pass: $(FINAL_NETLIST) $(SWITCH_BENCH) $(BENCH_INCLUDES) tests/mux_probe_netlist.sv \
  tests/cell_models.vh
	$(call ownsim_run,$(SWITCH_DIR)/final.log,rate_switch_tb,$(OWNSIM_CELLS) $(FINAL_NETLIST) \
	  tests/mux_probe_netlist.sv $(SWITCH_BENCH),+switches=$(RATE_SWITCHES) $(SWITCH_CLOCK))
	grep "^rate switch\|^RATE_SWITCH PASS" $(SWITCH_DIR)/final.log
	touch $@

rate-switch-final: $(SWITCH_DIR)/final.pass

rate-switch-final-test: $(FINAL_NETLIST) $(SWITCH_BENCH) $(BENCH_INCLUDES) tests/mux_probe_netlist.sv
	@mkdir -p $(SWITCH_DIR)
	sed -f tests/cases/ungated_mux.sed $(FINAL_NETLIST) > $(SWITCH_DIR)/ungated_mux_final.v
	! cmp -s $(FINAL_NETLIST) $(SWITCH_DIR)/ungated_mux_final.v
	$(call ownsim_refused,$(SWITCH_DIR)/ungated_mux_final.log,rate_switch_tb,$(OWNSIM_CELLS) \
	  $(SWITCH_DIR)/ungated_mux_final.v tests/mux_probe_netlist.sv $(SWITCH_BENCH),+switches=4 \
	  $(SWITCH_CLOCK),RATE_SWITCH FAIL)
	grep "phase of .* ns at the mux output\|glitched" $(SWITCH_DIR)/ungated_mux_final.log

# Rate switches on the final netlist with the routed delays of one corner
# The delays come from sign-off's extracted parasitics, so sign-off must have run on this layout. A timing check
# violation fails the run, except at the first stage of a synchronizer, whose data is asynchronous to its clock.
TIMED_CORNERS := ss_100C_1v60 ff_n40C_1v95
TIMED_PARASITICS ?= $(BUILD)/signoff/$(DESIGN)/parasitics
TIMED_DEF ?= $(LAYOUT_DIR)/final.def
TIMED_SCOPE := rate_switch_tb.dut
TIMED_CELLS := tests/cell_models_timed.vh $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v

$(OWNSIM)/timed/%.sdf: $(TIMED_DEF) $(TIMED_PARASITICS)/%.spef scripts/write_sdf.tcl $(MACRO_LEFS) \
  $(MACRO_LIBS)
	@mkdir -p $(@D)
	SDF_DEF=$(TIMED_DEF) SDF_SPEF=$(TIMED_PARASITICS)/$*.spef \
	  LIBERTY=$(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$*.lib TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	  MACRO_LEFS="$(MACRO_LEFS)" MACRO_LIBS="$(MACRO_LIBS)" SDF_OUT=$@ $(PNR) -exit scripts/write_sdf.tcl \
	  > $(OWNSIM)/timed/$*.sdf.log 2>&1 || { tail -20 $(OWNSIM)/timed/$*.sdf.log; exit 1; }

# One run in two steps: the file list ($(1) netlist, $(2) name of the run), then the run ($(1) name, $(2) SDF,
# $(3) plusargs), which ends with the simulator's status or fails on a violation outside a synchronizer.
define timed_switch_files
	@mkdir -p $(OWNSIM)/timed
	@printf '%s\n' $(TIMED_CELLS) $(1) tests/mux_probe_netlist.sv $(SWITCH_BENCH) > $(OWNSIM)/timed/$(2).f
	rm -f $(OWNSIM)/timed/$(2).violations
endef

timed_switch_check = $(call SIMULATE_TIMED,$(OWNSIM)/timed/$(1).f,rate_switch_tb,$(OWNSIM_SEED),$(2),$(TIMED_SCOPE),\
  $(OWNSIM)/timed/$(1).violations) $(3) > $(OWNSIM)/timed/$(1).log 2>&1; \
  status=$$?; \
  grep -v warning $(OWNSIM)/timed/$(1).log | grep "^FAIL" | head -3; \
  grep "^rate switch\|^RATE_SWITCH" $(OWNSIM)/timed/$(1).log; \
  if ! $(call SDF_COMPLETE,$(OWNSIM)/timed/$(1).log); then \
    echo "$(1): delays not annotated to every cell"; exit 1; fi; \
  if [ ! -f $(OWNSIM)/timed/$(1).violations ]; then echo "$(1): no report of timing check violations"; exit 1; fi; \
  $(call VIOLATING_INSTANCES,$(OWNSIM)/timed/$(1).violations) | sort | uniq -c | sort -rn \
    > $(OWNSIM)/timed/$(1).instances; \
  echo "timing check violations by instance:"; head -5 $(OWNSIM)/timed/$(1).instances; \
  if grep -v '\.meta\(\[[0-9]*\]\)\?\$$_' $(OWNSIM)/timed/$(1).instances; then \
    echo "$(1): timing check violations outside the first stage of a synchronizer"; exit 1; fi; \
  exit $$status

# The SDF of a corner serves both grades, and each grade's runs are named after it.
$(OWNSIM)/timed/rate_switch_$(GRADE)_%.pass: $(OWNSIM)/timed/%.sdf $(FINAL_NETLIST) $(SWITCH_BENCH) $(BENCH_INCLUDES) \
  tests/mux_probe_netlist.sv tests/cell_models_timed.vh
	$(call timed_switch_files,$(FINAL_NETLIST),rate_switch_$(GRADE)_$*)
	$(call timed_switch_check,rate_switch_$(GRADE)_$*,$<,+switches=$(RATE_SWITCHES) +all_switches +timed $(SWITCH_CLOCK))
	touch $@

# Every corner runs with make -k.
rate-switch-timed: $(foreach corner,$(TIMED_CORNERS),$(OWNSIM)/timed/rate_switch_$(GRADE)_$(corner).pass)

# The ungated mux must fail with the fast corner's delays too.
rate-switch-timed-test: $(OWNSIM)/timed/ff_n40C_1v95.sdf $(FINAL_NETLIST) $(SWITCH_BENCH) $(BENCH_INCLUDES) \
  tests/mux_probe_netlist.sv tests/cell_models_timed.vh
	sed -f tests/cases/ungated_mux.sed $(FINAL_NETLIST) > $(OWNSIM)/timed/ungated_mux.v
	! cmp -s $(FINAL_NETLIST) $(OWNSIM)/timed/ungated_mux.v
	$(call timed_switch_files,$(OWNSIM)/timed/ungated_mux.v,ungated_mux_$(GRADE))
	if ( $(call timed_switch_check,ungated_mux_$(GRADE),$<,+switches=4 +timed $(SWITCH_CLOCK)) ); then \
	  echo "the bad input passed"; exit 1; fi
	grep "^RATE_SWITCH FAIL" $(OWNSIM)/timed/ungated_mux_$(GRADE).log
	grep "phase of .* ns at the mux output\|glitched" $(OWNSIM)/timed/ungated_mux_$(GRADE).log

ownsim: reset-x scan-shift rate-switch reset-x-final scan-shift-final rate-switch-final
ownsim-test: reset-x-test scan-shift-test rate-switch-test reset-x-final-test scan-shift-final-test \
  rate-switch-final-test
