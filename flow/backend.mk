# Layout stages from the placed design to the GDS: clock tree, scan enable tree, routing, ECO, fill and stream-out
# Included after flow/layout.mk, whose stage rule, settings and tools these stages share.

FAST_LIB ?= $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_LIB ?= $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# Routing
# The detailed router runs on more threads than the other stages, and each route stops after the time limit with
# its markers left, so that a route that does not close still ends.
ROUTE_THREADS ?= 8
ROUTE_TIME_LIMIT ?= 3600
WRITE_SPEF ?= 1

# Stream-out
KLAYOUT ?= klayout
CELL_GDS ?= $(KIT_DIR)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
MACRO_GDS ?= $(KIT_DIR)/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

# Slew and capacitance repair on the routed design uses the kit's maximum RC rules, as sign-off's slow corner does.
SLOW_RC_RULES ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

export FAST_LIB ROUTE_THREADS ROUTE_TIME_LIMIT WRITE_SPEF SLOW_RC_RULES
export FINISH_FROM := 12_eco.odb

FAST_INPUTS := $(TIMING_INPUTS) $(FAST_LIB)

$(eval $(call layout_stage,cts,9_clock.odb,flow/cts.tcl flow/clock_targets.tcl $(LAYOUT_DIR)/8_detail.odb $(FAST_INPUTS) $(PLATFORM_DIR)/setRC.tcl,\
  $(MODES)))
$(eval $(call layout_stage,scan_enable,9_scan_enable.odb,flow/scan_enable.tcl $(LAYOUT_DIR)/9_clock.odb $(FAST_INPUTS),\
  $(MODES) $(MACRO_HALO) $(MACRO_CHANNEL)))
$(eval $(call layout_stage,route,11_route.odb,flow/route.tcl flow/detail_route.tcl $(LAYOUT_DIR)/9_scan_enable.odb $(TIMING_INPUTS),\
  $(MODES) $(SIGNAL_LAYERS) $(ROUTE_THREADS) $(ROUTE_TIME_LIMIT)))
$(eval $(call layout_stage,eco,12_eco.odb,flow/eco.tcl flow/detail_route.tcl flow/clock_targets.tcl $(LAYOUT_DIR)/11_route.odb $(FAST_INPUTS) $(SLOW_RC_RULES),\
  $(MODES) $(SIGNAL_LAYERS) $(ROUTE_THREADS) $(ROUTE_TIME_LIMIT)))
$(eval $(call layout_stage,finish,final.odb,flow/finish.tcl $(LAYOUT_DIR)/12_eco.odb,$(WRITE_SPEF)))

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef: $(LAYOUT_DIR)/final.odb ;

# Technology for the stream-out
# The platform's file names its LEF relative to the DEF, so a copy beside the DEF names every LEF by its full path.
# The copy is written again whenever those paths change (a build folder copied from another checkout names that
# checkout's LEFs, and the stream-out then draws the SRAMs as empty cells with only a warning), but keeps its date
# when they don't.
$(LAYOUT_DIR)/$(DESIGN).lyt: $(PLATFORM_DIR)/sky130hd.lyt FORCE
	@mkdir -p $(@D)
	@sed -e 's|<base-path>.*</base-path>|<base-path>$(PLATFORM_DIR)</base-path>|' \
	  -e 's|<lef-files>merged.lef</lef-files>|$(foreach lef,$(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)),<lef-files>$(lef)</lef-files>)|' \
	  $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/$(DESIGN).lyt flow/stream.py scripts/gds_dates.py \
  $(CELL_GDS) $(MACRO_GDS)
	$(KLAYOUT) -zz -r flow/stream.py -rd lyt=$(LAYOUT_DIR)/$(DESIGN).lyt -rd def_file=$(LAYOUT_DIR)/final.def \
	  -rd gds_files="$(CELL_GDS) $(MACRO_GDS)" -rd out=$@ > $(LAYOUT_DIR)/stream.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/stream.log; exit 1; }
	@if grep "not found in LEF" $(LAYOUT_DIR)/stream.log; then rm -f $@; exit 1; fi
	$(PYTHON) scripts/gds_dates.py $@

.PHONY: cts scan-enable route eco gds clock-report clock-report-test
cts: $(LAYOUT_DIR)/9_clock.odb
scan-enable: $(LAYOUT_DIR)/9_scan_enable.odb
route: $(LAYOUT_DIR)/11_route.odb
eco: $(LAYOUT_DIR)/12_eco.odb
gds: $(LAYOUT_DIR)/final.gds

# Clock tree against the specification's insertion, source-match and skew limits at every corner
# Each grade's run reads its own rate A constraints and writes its own report. The period sets none of the tree's
# figures, so the two reports give the same ones.
CLOCK_DEF ?= $(LAYOUT_DIR)/final.def
CLOCK_DIR ?= $(LAYOUT_DIR)
CLOCK_REPORT := $(CLOCK_DIR)/clock_report_$(GRADE)
clock_report = CLOCK_DEF=$(1) RATE_A_SDC=$(RATE_A_SDC_$(GRADE)) REPORT=$(2) TECH_LEF=$(TECH_LEF) \
  CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" SLOW_LIB=$(SLOW_LIB) TYPICAL_LIB=$(TYPICAL_LIB) FAST_LIB=$(FAST_LIB) \
  MACRO_LIBS="$(MACRO_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) -exit scripts/clock_report.tcl

clock-report: $(CLOCK_DEF) $(RATE_A_SDC_$(GRADE))
	rm -f $(CLOCK_REPORT).txt
	$(call clock_report,$(CLOCK_DEF),$(CLOCK_REPORT).txt) > $(CLOCK_REPORT).log 2>&1 \
	  || { cat $(CLOCK_REPORT).txt; tail -3 $(CLOCK_REPORT).log; exit 1; }
	@cat $(CLOCK_REPORT).txt

# The report must refuse a tree whose B-side gate stands far from its pin
CLOCK_MISMATCH := $(CLOCK_DIR)/clock_mismatch_$(GRADE)

clock-report-test: $(CLOCK_DEF) $(RATE_A_SDC_$(GRADE))
	sed -f tests/cases/clock_source_mismatch.sed $(CLOCK_DEF) > $(CLOCK_MISMATCH).def
	rm -f $(CLOCK_MISMATCH).txt
	if $(call clock_report,$(CLOCK_MISMATCH).def,$(CLOCK_MISMATCH).txt) > $(CLOCK_MISMATCH).log 2>&1; then \
	  echo "the bad input passed"; exit 1; fi
	grep "source paths differ" $(CLOCK_MISMATCH).txt

# Duty cycle of clk_core at the SRAM clock pins and the falling-edge registers, at every corner, for clk_a at the
# grade's period and for clk_b. The arrivals come from sign-off's extracted parasitics of each corner, so sign-off
# must have run on this layout.
DUTY_DEF ?= $(LAYOUT_DIR)/final.def
DUTY_PARASITICS ?= $(BUILD)/signoff/$(DESIGN)/parasitics
DUTY_DIR ?= $(BUILD)/duty_cycle
DUTY_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
DUTY_REPORT := $(DUTY_DIR)/duty_cycle_$(GRADE).txt

# One corner: $(1) corner, $(2) memory Liberty, $(3) report
duty_cycle = DUTY_DEF=$(DUTY_DEF) DUTY_SPEF=$(DUTY_PARASITICS)/$(1).spef CORNER=$(1) \
  LIBERTY=$(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib RATE_A_SDC=$(RATE_A_SDC_$(GRADE)) \
  TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" MACRO_LIBS="$(2)" REPORT=$(3) \
  $(PNR) -exit scripts/duty_cycle.tcl

# Every corner runs, and the target fails at the end if any of them failed or left no report. The table of every
# corner comes first in the grade's report, then each corner's details.
duty-cycle: $(DUTY_DEF) $(foreach corner,$(DUTY_CORNERS),$(DUTY_PARASITICS)/$(corner).spef) $(MACRO_LEFS) \
  $(MACRO_LIBS) $(RATE_A_SDC_$(GRADE))
	@mkdir -p $(DUTY_DIR)
	@failed=; for corner in $(DUTY_CORNERS); do \
	  report=$(DUTY_DIR)/duty_cycle_$(GRADE)_$$corner.txt; rm -f $$report; \
	  $(call duty_cycle,$$corner,$(MACRO_LIBS),$$report) > $$report.log 2>&1 || failed="$$failed $$corner"; \
	  [ -s $$report ] || { echo "FAIL $$corner: no report"; tail -3 $$report.log; failed="$$failed $$corner"; }; \
	done; \
	{ echo "duty cycle of clk_core, grade $(GRADE): clk_a from $(RATE_A_SDC_$(GRADE)), clk_b from rate_b.sdc"; \
	  echo "phases and needs in ns, loss against half the period with on-chip variation, lag of the falling edge"; \
	  echo "from the middle of early and late"; \
	  header=; for corner in $(DUTY_CORNERS); do \
	    file=$(DUTY_DIR)/duty_cycle_$(GRADE)_$$corner.txt; [ -s $$file ] || continue; \
	    [ -n "$$header" ] || { sed -n 3p $$file; header=1; }; \
	    sed -n '4,/^$$/p' $$file | sed '/^$$/d'; \
	  done; \
	  for corner in $(DUTY_CORNERS); do grep -h "^\(PASS\|FAIL\)" $(DUTY_DIR)/duty_cycle_$(GRADE)_$$corner.txt; done; \
	  for corner in $(DUTY_CORNERS); do echo; cat $(DUTY_DIR)/duty_cycle_$(GRADE)_$$corner.txt; done; \
	} > $(DUTY_REPORT) 2>&1; \
	sed -n '1,/^$$/p' $(DUTY_REPORT); \
	if [ -n "$$failed" ]; then echo "FAIL duty cycle at$$failed"; exit 1; fi; \
	echo "PASS duty cycle at every corner"

# The check must refuse a memory whose minimum pulse width is half the 75 MHz period, which any loss of the low
# phase breaks.
duty-cycle-test: $(DUTY_DEF) $(DUTY_PARASITICS)/ss_100C_1v60.spef $(MACRO_LEFS) $(MACRO_LIBS) \
  $(RATE_A_SDC_$(GRADE))
	@mkdir -p $(DUTY_DIR)
	sed -f tests/cases/long_sram_pulse.sed $(MACRO_LIBS) > $(DUTY_DIR)/long_sram_pulse.lib
	! cmp -s $(MACRO_LIBS) $(DUTY_DIR)/long_sram_pulse.lib
	rm -f $(DUTY_DIR)/long_sram_pulse_$(GRADE).txt
	if $(call duty_cycle,ss_100C_1v60,$(DUTY_DIR)/long_sram_pulse.lib,$(DUTY_DIR)/long_sram_pulse_$(GRADE).txt) \
	  > $(DUTY_DIR)/long_sram_pulse_$(GRADE).log 2>&1; then echo "the bad input passed"; exit 1; fi
	grep "^FAIL .*clk_a SRAM clock pins: [0-9]* phases under their minimum pulse width" \
	  $(DUTY_DIR)/long_sram_pulse_$(GRADE).txt

.PHONY: duty-cycle duty-cycle-test

# Small picture of the routed layout for the README, generated here and committed with the run that made it. The
# viewer draws no cells below about 1,400 pixels, so the picture is drawn at that width and then scaled down.
ROUTED_PICTURE ?= doc/layout.png

routed-picture: $(LAYOUT_DIR)/final.def
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" PICTURE_DEF=$< \
	  PICTURE_PNG=$(LAYOUT_DIR)/routed_full.png PICTURE_WIDTH=1400 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -threads $(THREADS) -exit flow/picture.tcl \
	  > $(LAYOUT_DIR)/routed_picture.log 2>&1
	convert $(LAYOUT_DIR)/routed_full.png -resize 800x -colors 64 $(ROUTED_PICTURE)

.PHONY: routed-picture

# Spare cells against the plan: every group in place, tied and open, and near enough to every logic cell
SPARES_DEF ?= $(LAYOUT_DIR)/final.def
SPARES_DIR ?= $(LAYOUT_DIR)
check_spares = $(PYTHON) scripts/check_spares.py flow/spares.txt $(1) $(CELL_LEF) $(MACRO_LEFS)

check-spares: $(SPARES_DEF) $(MACRO_LEFS)
	$(call check_spares,$(SPARES_DEF)) > $(SPARES_DIR)/check_spares.txt; status=$$?; \
	  cat $(SPARES_DIR)/check_spares.txt; exit $$status

# The check must refuse a layout with one spare cell removed, and one with a spare flop's clock taken off its tie net
check-spares-test: $(SPARES_DEF) $(MACRO_LEFS)
	sed -f tests/cases/removed_spare.sed $(SPARES_DEF) > $(SPARES_DIR)/removed_spare.def
	! cmp -s $(SPARES_DEF) $(SPARES_DIR)/removed_spare.def
	if $(call check_spares,$(SPARES_DIR)/removed_spare.def) > $(SPARES_DIR)/removed_spare.txt; then \
	  echo "removed_spare.def: the bad input passed"; exit 1; fi
	grep "^FAIL spare_front2_4: missing" $(SPARES_DIR)/removed_spare.txt
	sed -f tests/cases/floating_spare_input.sed $(SPARES_DEF) > $(SPARES_DIR)/floating_spare_input.def
	! cmp -s $(SPARES_DEF) $(SPARES_DIR)/floating_spare_input.def
	if $(call check_spares,$(SPARES_DIR)/floating_spare_input.def) > $(SPARES_DIR)/floating_spare_input.txt; then \
	  echo "floating_spare_input.def: the bad input passed"; exit 1; fi
	grep "^FAIL spare_regs_12 CLK: floating" $(SPARES_DIR)/floating_spare_input.txt

# Spare flops against the clock rule: every group within reach of an ungated leaf of each of its flops' domains
check_spare_clocks = $(PYTHON) scripts/check_spare_clocks.py flow/spares.txt $(1) $(CELL_LEF) $(MACRO_LEFS)

check-spare-clocks: $(SPARES_DEF) $(MACRO_LEFS)
	$(call check_spare_clocks,$(SPARES_DEF)) > $(SPARES_DIR)/check_spare_clocks.txt; status=$$?; \
	  cat $(SPARES_DIR)/check_spare_clocks.txt; exit $$status

# The check must refuse a layout with one spare flop far from every leaf, and one with a gated leaf named as ungated
check-spare-clocks-test: $(SPARES_DEF) $(MACRO_LEFS)
	sed -f tests/cases/spare_flop_far.sed $(SPARES_DEF) > $(SPARES_DIR)/spare_flop_far.def
	! cmp -s $(SPARES_DEF) $(SPARES_DIR)/spare_flop_far.def
	if $(call check_spare_clocks,$(SPARES_DIR)/spare_flop_far.def) > $(SPARES_DIR)/spare_flop_far.txt; then \
	  echo "spare_flop_far.def: the bad input passed"; exit 1; fi
	grep "^FAIL group front2: spare_front2_12 .* beyond" $(SPARES_DIR)/spare_flop_far.txt
	sed -f tests/cases/spare_gated_leaf.sed $(SPARES_DEF) > $(SPARES_DIR)/spare_gated_leaf.def
	! cmp -s $(SPARES_DEF) $(SPARES_DIR)/spare_gated_leaf.def
	if $(call check_spare_clocks,$(SPARES_DIR)/spare_gated_leaf.def) > $(SPARES_DIR)/spare_gated_leaf.txt; then \
	  echo "spare_gated_leaf.def: the bad input passed"; exit 1; fi
	grep "^FAIL clock_front_leaf_gated: named as a clk_core leaf, behind a clock gate" \
	  $(SPARES_DIR)/spare_gated_leaf.txt

.PHONY: check-spares check-spares-test check-spare-clocks check-spare-clocks-test
