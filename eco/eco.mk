# Changes in metal on the final database, as eco/README.rst describes them

# The change
# None is made unless one is given. ECO_CONFIG may name a configuration for each grade. The first must be named
# isere_bam-eco, because the own checks read its parasitics.
ECO_PLAN ?=
ECO_PATCHES ?=
ECO_CONFIG ?=

# The first step of each chain stops when no change is given.
eco_needs = @test -n "$($(1))" || { echo "eco: $(1) is empty, so no change is given (eco/README.rst)"; exit 1; }

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_COPIED := $(RTL) $(shell jq -r '.bench.files[]' design.json) design.json tests/reset_x_tb.sv tests/bam_dut.svh

# Patched sources
# The RTL, model and bench changes are applied to a copy under the build folder, so that the signed-off files stay
# as they are and make still builds the base database. The copy holds the design's files at their own paths below
# ECO_SRC, and its design.json names them there.
$(ECO_SRC)/sources.stamp: $(ECO_COPIED) $(ECO_PATCHES) FORCE
	$(call eco_needs,ECO_PLAN)
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES),$(ECO_SRC))

$(ECO_SRC)/design.json: $(ECO_SRC)/sources.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb
	tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	find $(ECO_SRC) -name '*.orig' -delete
	jq --arg dir $(ECO_SRC)/ '.files |= map($$dir + .) | .bench.files |= map($$dir + .) | .model = $$dir + .model' \
	  $(ECO_SRC)/design.json > $@.new && mv $@.new $@

ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))

eco-sources: $(ECO_SRC)/design.json

# The change's front end, as CI runs it: the patched copy's lock, design, bench and the mutants of its changed units
eco-front: $(ECO_SRC)/design.json
	for config in $(ECO_CONFIG); do \
	  signoff run $$config --only lock,design,bench,mutants --out $(BUILD)/signoff/eco-front/$$(basename $$config .toml) \
	    || exit 1; \
	done

# Synthesis of the patched RTL with the same script and settings as the base
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v

$(ECO_SYNTH_DIR)/synth.stamp: $(ECO_SRC)/design.json $(SYNTH_INPUTS) FORCE
	$(call stamp,$(ECO_SRC)/design.json $(ECO_PATCHES) $(SYNTH_INPUTS),$(shell $(SYNTHESIS_VERSION)))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/synth.stamp
	$(SYNTHESIZE) $(ECO_SYNTH_DIR) $(DESIGN) $(SYNTH_SDC) $(MEMORY_LIB) $(MEMORY_LEF) flat $(ECO_RTL) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }

eco-synth: $(ECO_SYNTH_NETLIST)

# The registers and outputs whose cones the patch changes, from the two synthesized netlists, which the plan's edits
# must reach (a report by random simulation; the equivalence check of the changed layout is the proof)
eco-cones: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) eco/cones.py
	$(PYTHON) eco/cones.py $(SLOW_LIB) $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) > $(ECO_DIR)/cones.txt
	@cut -c1-160 $(ECO_DIR)/cones.txt

# The resynthesized netlist against the patched RTL
$(ECO_DIR)/equivalence/synth.stamp: $(ECO_SYNTH_NETLIST) tools/equivalence.tcl $(MEMORY_LIB) FORCE
	$(call stamp,$(ECO_SYNTH_NETLIST) $(ECO_PATCHES) $(EQUIV_INPUTS),$(shell $(EQUIVALENCE_VERSION)))

$(ECO_DIR)/equivalence/synth/proved: $(ECO_DIR)/equivalence/synth.stamp
	$(PROVE) $(@D) $(ECO_SYNTH_NETLIST) $(ECO_SYNTH_DIR)/stages $(DESIGN) $(MEMORY_LIB) $(ECO_RTL) > $(@D).log 2>&1 \
	  || { tail -20 $(@D).log; exit 1; }
	touch $@

eco-equivalence: $(ECO_DIR)/equivalence/synth/proved

.PHONY: eco-sources eco-front eco-synth eco-cones eco-equivalence

# Layout
# The change is made on the base layout's final database as make builds it: the plan's edits, a route of the touched
# nets alone with every other wire held, the splice of their wiring into the edited DEF, then the database,
# netlist and parasitics of the result. Only the metal and via layers of ECO_LAYERS take new wiring.
ECO_PD := $(ECO_DIR)/pd
ECO_LAYERS ?= met1-met2
BASE_FINAL ?= $(LAYOUT_DIR)/final
ECO_FINAL := $(ECO_PD)/final
ECO_ENV := FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
  MACRO_LEFS="$(MACRO_LEFS)" SLOW_LIB=$(SLOW_LIB) MACRO_LIBS="$(MACRO_LIBS)" THREADS=$(THREADS) ECO_LAYERS=$(ECO_LAYERS)

$(ECO_PD)/edit.stamp: $(BASE_FINAL).odb $(ECO_PLAN) eco/edit.tcl flow/libraries.tcl $(MACRO_LEFS) $(MACRO_LIBS) FORCE
	$(call eco_needs,ECO_PLAN)
	$(call stamp,$(BASE_FINAL).odb $(ECO_PLAN) eco/edit.tcl flow/libraries.tcl,$(ECO_LAYERS))

$(ECO_PD)/1_edit.def $(ECO_PD)/touched.txt &: $(ECO_PD)/edit.stamp
	$(ECO_ENV) BASE_DB=$(BASE_FINAL).odb PLAN=$(ECO_PLAN) OUT_DB=$(ECO_PD)/1_edit.odb OUT_DEF=$(ECO_PD)/1_edit.def \
	  TOUCHED=$(ECO_PD)/touched.txt $(PNR) -exit eco/edit.tcl > $(ECO_PD)/edit.log 2>&1 \
	  || { tail -20 $(ECO_PD)/edit.log; exit 1; }
	@grep "^eco: .* nets change pins" $(ECO_PD)/edit.log

$(ECO_PD)/route.stamp: $(ECO_PD)/1_edit.def $(ECO_PD)/touched.txt eco/route.tcl eco/branch.py FORCE
	$(call stamp,$(ECO_PD)/1_edit.def $(ECO_PD)/touched.txt eco/route.tcl eco/branch.py,$(ECO_LAYERS) $(ROUTE_THREADS))

# The route must end with no violation, since no repair follows it. Each attempt splits the branch nets off anew,
# without the anchors that earlier attempts could not use.
$(ECO_PD)/2_route.def $(ECO_PD)/cuts.txt $(ECO_PD)/branches.txt $(ECO_PD)/route_drc.rpt &: $(ECO_PD)/route.stamp
	excluded=; for attempt in 1 2 3 4 5 6 7 8 9 10 11 12; do \
	  $(PYTHON) eco/branch.py $(ECO_PD)/1_edit.def $(ECO_PD)/touched.txt "$$excluded" $(ECO_PD)/1_scratch.def \
	    $(ECO_PD)/branches.txt $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) || exit 1; \
	  $(ECO_ENV) SCRATCH_DEF=$(ECO_PD)/1_scratch.def TOUCHED=$(ECO_PD)/touched.txt CUTS=$(ECO_PD)/cuts.txt \
	    BRANCHES=$(ECO_PD)/branches.txt DRC_REPORT=$(ECO_PD)/route_drc.rpt ROUTED_DEF=$(ECO_PD)/2_route.def \
	    ROUTE_THREADS=$(ROUTE_THREADS) $(PNR) -exit eco/route.tcl > $(ECO_PD)/route.log 2>&1 \
	    && $(PYTHON) eco/branch.py check $(ECO_PD)/1_scratch.def $(ECO_PD)/2_route.def $(ECO_PD)/branches.txt \
	    >> $(ECO_PD)/route.log && exit 0; \
	  pin=$$(sed -n -e 's/.*DRT-0073. No access point for \([^ ]*\) .*/\1/p' \
	    -e 's/.*eco route: branch .* so \([^ ]*\) is left out as its anchor.*/\1/p' $(ECO_PD)/route.log | head -1); \
	  [ -n "$$pin" ] || { tail -20 $(ECO_PD)/route.log; exit 1; }; \
	  echo "eco route: $$pin left out as a branch's anchor"; excluded="$$excluded $$pin"; \
	done; tail -20 $(ECO_PD)/route.log; exit 1

$(ECO_FINAL).def: $(ECO_PD)/1_edit.def $(ECO_PD)/2_route.def $(ECO_PD)/touched.txt eco/splice.py
	$(PYTHON) eco/splice.py $(ECO_PD)/1_edit.def $(ECO_PD)/2_route.def $(ECO_PD)/touched.txt $(ECO_PD)/cuts.txt \
	  $(ECO_PD)/branches.txt $(ECO_PD)/route_drc.rpt $@

$(ECO_FINAL).odb $(ECO_FINAL).v $(ECO_FINAL).spef &: $(ECO_FINAL).def eco/finish.tcl flow/libraries.tcl
	$(ECO_ENV) FINAL_DEF=$(ECO_FINAL).def FINAL_DB=$(ECO_FINAL).odb FINAL_NETLIST=$(ECO_FINAL).v \
	  FINAL_SPEF=$(ECO_FINAL).spef $(PNR) -exit eco/finish.tcl > $(ECO_PD)/finish.log 2>&1 \
	  || { tail -20 $(ECO_PD)/finish.log; exit 1; }

$(ECO_PD)/$(DESIGN).lyt: $(LAYOUT_DIR)/$(DESIGN).lyt
	cp $< $@

$(ECO_FINAL).gds: $(ECO_FINAL).def $(ECO_PD)/$(DESIGN).lyt flow/stream.py scripts/gds_dates.py $(CELL_GDS) $(MACRO_GDS)
	$(KLAYOUT) -zz -r flow/stream.py -rd lyt=$(ECO_PD)/$(DESIGN).lyt -rd def_file=$(ECO_FINAL).def \
	  -rd gds_files="$(CELL_GDS) $(MACRO_GDS)" -rd out=$@ > $(ECO_PD)/stream.log 2>&1 \
	  || { tail -20 $(ECO_PD)/stream.log; exit 1; }
	@if grep "not found in LEF" $(ECO_PD)/stream.log; then rm -f $@; exit 1; fi
	$(PYTHON) scripts/gds_dates.py $@

eco-layout: $(ECO_FINAL).gds $(ECO_FINAL).odb

# The changed netlist against the patched RTL
$(ECO_DIR)/equivalence/final.stamp: $(ECO_FINAL).v tools/equivalence.tcl $(MEMORY_LIB) FORCE
	$(call stamp,$(ECO_FINAL).v $(ECO_PATCHES) $(EQUIV_INPUTS),$(shell $(EQUIVALENCE_VERSION)))

$(ECO_DIR)/equivalence/final/proved: $(ECO_DIR)/equivalence/final.stamp
	$(PROVE) $(@D) $(ECO_FINAL).v $(SYNTH_DIR)/stages $(DESIGN) $(MEMORY_LIB) $(ECO_RTL) > $(@D).log 2>&1 \
	  || { tail -20 $(@D).log; exit 1; }
	touch $@

eco-equivalence-final: $(ECO_DIR)/equivalence/final/proved

.PHONY: eco-layout eco-equivalence-final

# Own checks on the changed layout
# Sign-off writes the changed layout's parasitics under the configuration's name, isere_bam-eco.
ECO_PARASITICS ?= $(BUILD)/signoff/$(DESIGN)-eco/parasitics
BASE_PARASITICS ?= $(BUILD)/signoff/$(DESIGN)/parasitics

# The base layout's own checks run again with the changed design's files: the patched RTL and its netlist, the changed
# layout, its parasitics and hand-off views, each in a folder of its own. Placement is unchanged (sign-off's frozen
# check holds every cell in place), so the placed-design checks are not repeated.
ECO_CHECK_SETTINGS := CLOCK_DEF=$(ECO_FINAL).def CLOCK_DIR=$(ECO_PD) \
  CAPTURE_DEF=$(ECO_FINAL).def CAPTURE_SPEF=$(ECO_FINAL).spef CAPTURE_DIR=$(ECO_DIR)/capture \
  OWNSIM=$(ECO_DIR)/ownsim OWNSIM_RTL="$(ECO_RTL)" OWNSIM_SYNTH=$(ECO_SYNTH_NETLIST) FINAL_NETLIST=$(ECO_FINAL).v \
  SWITCH_BENCH="tests/sram_model.sv $(ECO_SRC)/model/bam_model.sv tests/rate_switch_tb.sv" \
  RESET_BENCH="tests/sram_model.sv $(ECO_SRC)/tests/reset_x_tb.sv" \
  HANDOFF_DIR=$(ECO_DIR)/handoff FINAL=$(ECO_FINAL) \
  TIMED_DEF=$(ECO_FINAL).def TIMED_PARASITICS=$(ECO_PARASITICS)

ECO_OWN_CHECKS := clock-report clock-report-test capture-timing capture-timing-test reset-x reset-x-test \
  reset-x-final reset-x-final-test scan-shift-final scan-shift-final-test rate-switch rate-switch-test \
  rate-switch-final rate-switch-final-test check-handoff check-handoff-test check-netlist check-netlist-test

# Checks of the change itself, after the own checks above
ECO_CHANGE_CHECKS := eco-equivalence-final check-spares-eco check-spares-eco-test eco-masks eco-masks-test \
  $(if $(ECO_LEAF),eco-leaf) eco-paths

# One own check on the changed design: make eco-check CHECK=clock-report
eco-check: $(ECO_SRC)/design.json $(ECO_SYNTH_NETLIST) $(ECO_FINAL).odb $(ECO_FINAL).gds
	$(MAKE) --no-print-directory $(CHECK) $(ECO_CHECK_SETTINGS)

eco-handoff: $(ECO_FINAL).odb $(ECO_FINAL).gds
	$(MAKE) --no-print-directory handoff $(ECO_CHECK_SETTINGS)

.PHONY: eco-check eco-handoff

# The clock leaf that a new flop joins (ECO_LEAF, the flop's clock pin ECO_LEAF_SINK), in the base layout and in the
# changed one
ECO_LEAF ?=
ECO_LEAF_SINK ?=
leaf_report = LEAF_DEF=$(1) LEAF_NET=$(ECO_LEAF) REPORT=$(2) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
  MACRO_LEFS="$(MACRO_LEFS)" SLOW_LIB=$(SLOW_LIB) TYPICAL_LIB=$(TYPICAL_LIB) FAST_LIB=$(FAST_LIB) \
  MACRO_LIBS="$(MACRO_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) -exit eco/leaf_report.tcl

eco-leaf: $(BASE_FINAL).def $(ECO_FINAL).def eco/leaf_report.tcl
	$(call leaf_report,$(BASE_FINAL).def,$(ECO_PD)/leaf_before.txt) > $(ECO_PD)/leaf_before.log 2>&1 \
	  || { tail -5 $(ECO_PD)/leaf_before.log; exit 1; }
	$(if $(ECO_LEAF_SINK),LEAF_SINK=$(ECO_LEAF_SINK)) $(call leaf_report,$(ECO_FINAL).def,$(ECO_PD)/leaf_after.txt) \
	  > $(ECO_PD)/leaf_after.log 2>&1 || { tail -5 $(ECO_PD)/leaf_after.log; exit 1; }
	@cat $(ECO_PD)/leaf_before.txt $(ECO_PD)/leaf_after.txt

.PHONY: eco-leaf

# Slack of the paths that the change creates or changes, in the base layout and in the changed one
# Each mode and corner is a session of its own, with sign-off's parasitics of that layout: setup at the slow corner,
# hold at the fast one. The changed layout finds the endpoints, and the base layout is timed at the same ones. Sign-off
# must have run on both layouts. The loss of setup slack is set against the 1.0 ns that the spare plan allows a fix.
ECO_PATH_CHECKS := $(foreach mode,$(MODES),$(mode).ss_100C_1v60.max $(mode).ff_n40C_1v95.min)
ECO_FIX_ALLOWANCE ?= 1.0

path_session = DATABASE=$(1) SPEF=$(2)/$(word 2,$(subst ., ,$(3))).spef \
  LIBERTY=$(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(word 2,$(subst ., ,$(3))).lib MACRO_LIBS="$(MACRO_LIBS)" \
  SDC=constraints/$(word 1,$(subst ., ,$(3))).sdc CHECK=$(word 3,$(subst ., ,$(3))) TOUCHED=$(ECO_PD)/touched.txt \
  LEAF=$(ECO_LEAF) ENDPOINTS=$(4) OUT=$(5) $(PNR) -exit eco/paths.tcl

$(ECO_DIR)/paths/eco.%.txt: $(ECO_PD)/touched.txt eco/paths.tcl $(ECO_FINAL).odb
	@mkdir -p $(@D)
	$(call path_session,$(ECO_FINAL).odb,$(ECO_PARASITICS),$*,find,$@) \
	  > $(ECO_DIR)/paths/eco.$*.log 2>&1 || { tail -5 $(ECO_DIR)/paths/eco.$*.log; exit 1; }

$(ECO_DIR)/paths/base.%.txt: $(ECO_DIR)/paths/eco.%.txt eco/paths.tcl $(BASE_FINAL).odb
	$(call path_session,$(BASE_FINAL).odb,$(BASE_PARASITICS),$*,$<.endpoints,$@) \
	  > $(ECO_DIR)/paths/base.$*.log 2>&1 || { tail -5 $(ECO_DIR)/paths/base.$*.log; exit 1; }

eco-paths: $(foreach check,$(ECO_PATH_CHECKS),$(ECO_DIR)/paths/base.$(check).txt) eco/paths_table.py
	$(PYTHON) eco/paths_table.py $(ECO_FIX_ALLOWANCE) $(foreach check,$(ECO_PATH_CHECKS),$(check) \
	  $(ECO_DIR)/paths/base.$(check).txt $(ECO_DIR)/paths/eco.$(check).txt) > $(ECO_DIR)/paths/table.txt
	@grep "^==\|^worst\|allowance" $(ECO_DIR)/paths/table.txt

.PHONY: eco-paths

# Masks that the change touched: the base layout's GDS against the changed one, layer by layer
# Any pair of layouts can be given.
ECO_MASKS ?= mcon met1 via met2
MASKS_BASE_GDS ?= $(BASE_FINAL).gds
MASKS_ECO_GDS ?= $(if $(ECO_PLAN),$(ECO_FINAL).gds)

eco-masks: $(MASKS_BASE_GDS) $(MASKS_ECO_GDS) eco/masks.py
	@mkdir -p $(ECO_PD)
	$(PYTHON) eco/masks.py $(MASKS_BASE_GDS) $(MASKS_ECO_GDS) $(DESIGN) $(ECO_MASKS) > $(ECO_PD)/masks.txt; \
	  status=$$?; cat $(ECO_PD)/masks.txt; exit $$status

# The check must refuse a changed layout with one met3 shape more.
eco-masks-test: $(MASKS_BASE_GDS) $(MASKS_ECO_GDS) eco/masks.py tests/cases/eco_extra_met3.py
	@mkdir -p $(ECO_PD)
	$(PYTHON) tests/cases/eco_extra_met3.py $(MASKS_ECO_GDS) $(ECO_PD)/extra_met3.gds $(DESIGN)
	if $(PYTHON) eco/masks.py $(MASKS_BASE_GDS) $(ECO_PD)/extra_met3.gds $(DESIGN) $(ECO_MASKS) \
	  > $(ECO_PD)/extra_met3.txt; then echo "extra_met3.gds: the bad input passed"; exit 1; fi
	grep "^masks: met3 .*FAIL changed" $(ECO_PD)/extra_met3.txt

.PHONY: eco-masks eco-masks-test

# Spare cells after the change
# Unused spares must still be placed, tied and open, and used ones connected as the plan says, with its names
# resolved on the base layout. Distances beyond the spare plan's bound are reported, not failed, because the bound
# was planned for complete groups and the base layout is held to it with every group complete. Any pair of layouts
# can be given with its plan, which is "nets 0" alone for a layout against itself.
SPARES_ECO_DEF ?= $(if $(ECO_PLAN),$(ECO_FINAL).def)
SPARES_BASE_DEF ?= $(BASE_FINAL).def
SPARES_ECO_CASES := $(ECO_PD)/spares_cases
UNMADE := tests/cases/eco_unmade_change.txt
check_spares_eco = $(PYTHON) scripts/check_spares.py --eco $(or $(4),$(ECO_PLAN)) --base-def $(2) $(3) flow/spares.txt \
  $(1) $(CELL_LEF) $(MACRO_LEFS)
spares_eco_damage = sed -f tests/cases/$(1).sed $(2) > $(3) && ! cmp -s $(2) $(3)
spares_eco_refused = if $(call check_spares_eco,$(1),$(2),,$(4)) > $(3); then \
  echo "$(notdir $(3)): the bad input passed"; exit 1; fi

check-spares-eco: $(SPARES_ECO_DEF) $(SPARES_BASE_DEF) $(ECO_PLAN) $(MACRO_LEFS)
	@mkdir -p $(ECO_PD)
	$(call check_spares_eco,$(SPARES_ECO_DEF),$(SPARES_BASE_DEF),--beyond $(ECO_PD)/spares_beyond.txt) \
	  > $(ECO_PD)/check_spares.txt; status=$$?; cat $(ECO_PD)/check_spares.txt; exit $$status

# Bad inputs: the base check's two on the changed layout, a tie cell moved, a pin moved outside the plan, a plan
# that the layout does not carry out (a spare taken and a pin moved, on the base layout), and a spare removed from
# the base layout
check-spares-eco-test: $(SPARES_ECO_DEF) $(SPARES_BASE_DEF) $(ECO_PLAN) $(MACRO_LEFS) tests/cases/eco_stray_pin.py \
  $(UNMADE)
	@mkdir -p $(SPARES_ECO_CASES)
	$(call spares_eco_damage,removed_spare,$(SPARES_ECO_DEF),$(SPARES_ECO_CASES)/removed_spare.def)
	$(call spares_eco_refused,$(SPARES_ECO_CASES)/removed_spare.def,$(SPARES_BASE_DEF),$(SPARES_ECO_CASES)/removed_spare.txt)
	grep "^FAIL spare_front2_4: missing" $(SPARES_ECO_CASES)/removed_spare.txt

	$(call spares_eco_damage,floating_spare_input,$(SPARES_ECO_DEF),$(SPARES_ECO_CASES)/floating_spare_input.def)
	$(call spares_eco_refused,$(SPARES_ECO_CASES)/floating_spare_input.def,$(SPARES_BASE_DEF),$(SPARES_ECO_CASES)/floating_spare_input.txt)
	grep "^FAIL spare_regs_12 CLK: floating" $(SPARES_ECO_CASES)/floating_spare_input.txt

	$(call spares_eco_damage,eco_moved_tie,$(SPARES_ECO_DEF),$(SPARES_ECO_CASES)/moved_tie.def)
	$(call spares_eco_refused,$(SPARES_ECO_CASES)/moved_tie.def,$(SPARES_BASE_DEF),$(SPARES_ECO_CASES)/moved_tie.txt)
	grep "^FAIL spare_regs_tie: .* at (10.000, [0-9.]*) .* in the base layout" $(SPARES_ECO_CASES)/moved_tie.txt

	$(PYTHON) tests/cases/eco_stray_pin.py $(SPARES_ECO_DEF) $(SPARES_ECO_CASES)/stray_pin.def
	$(call spares_eco_refused,$(SPARES_ECO_CASES)/stray_pin.def,$(SPARES_BASE_DEF),$(SPARES_ECO_CASES)/stray_pin.txt)
	grep "^FAIL .* in the base layout, and the plan moves no such pin" $(SPARES_ECO_CASES)/stray_pin.txt
	grep "^FAIL [0-9]* nets change pins, the ECO plan gives" $(SPARES_ECO_CASES)/stray_pin.txt

	$(call spares_eco_refused,$(SPARES_BASE_DEF),$(SPARES_BASE_DEF),$(SPARES_ECO_CASES)/unmade_change.txt,$(UNMADE))
	grep -F "FAIL move u_tracking.track_drift[12]/SCD: on net" $(SPARES_ECO_CASES)/unmade_change.txt
	grep "^FAIL spare_regs_6 Y: on no net, planned eco_probe" $(SPARES_ECO_CASES)/unmade_change.txt

	$(call spares_eco_damage,removed_spare,$(SPARES_BASE_DEF),$(SPARES_ECO_CASES)/base_removed_spare.def)
	$(call spares_eco_refused,$(SPARES_ECO_DEF),$(SPARES_ECO_CASES)/base_removed_spare.def,$(SPARES_ECO_CASES)/base_removed_spare.txt)
	grep "^FAIL base layout: spare_front2_4: missing" $(SPARES_ECO_CASES)/base_removed_spare.txt

.PHONY: check-spares-eco check-spares-eco-test

# Small picture of the changed layout for the README, as routed-picture draws the base layout
eco-picture: $(ECO_FINAL).def
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" PICTURE_DEF=$< \
	  PICTURE_PNG=$(ECO_PD)/routed_full.png PICTURE_WIDTH=1400 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -threads $(THREADS) -exit flow/picture.tcl \
	  > $(ECO_PD)/routed_picture.log 2>&1
	convert $(ECO_PD)/routed_full.png -resize 800x -colors 64 $(ROUTED_PICTURE)

.PHONY: eco-picture

# The change's part of make signoff: its layout, its sign-off, the base layout's own checks on it and the checks of
# the change itself
eco-signoff:
	status=0; \
	$(MAKE) --no-print-directory eco-sources eco-synth eco-layout || { echo "FAILED: the change's layout"; exit 1; }; \
	for config in $(ECO_CONFIG); do signoff run $$config $(SIGNOFF_FLAGS) || status=1; done; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory eco-check CHECK=$$check || { echo "FAILED: $$check on the change"; status=1; }; \
	done; \
	for check in $(ECO_CHANGE_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "FAILED: $$check"; status=1; }; done; \
	exit $$status

# With no change, the mask comparison and the spare check run on the final layout against itself with their bad
# inputs, so that both keep working for the next change.
ECO_UNCHANGED_CHECKS := eco-masks eco-masks-test check-spares-eco check-spares-eco-test

eco-unchanged:
	status=0; \
	for check in $(ECO_UNCHANGED_CHECKS); do \
	  $(MAKE) --no-print-directory $$check MASKS_ECO_GDS=$(BASE_FINAL).gds SPARES_ECO_DEF=$(BASE_FINAL).def \
	    ECO_PLAN=tests/cases/eco_no_change.txt || { echo "FAILED: $$check with no change"; status=1; }; \
	done; \
	exit $$status

.PHONY: eco-signoff eco-unchanged

# A goal whose setting is empty stops before anything is built.
eco_goal_needs = $(if $(filter $(1),$(MAKECMDGOALS)),$(if $($(2)),,$(error $(filter $(1),$(MAKECMDGOALS)) needs \
  $(2), which is empty (eco/README.rst))))

$(call eco_goal_needs,eco-sources eco-front eco-synth eco-cones eco-equivalence eco-layout eco-equivalence-final \
  eco-check eco-handoff eco-leaf eco-paths eco-picture eco-signoff check-spares-eco check-spares-eco-test,ECO_PLAN)
$(call eco_goal_needs,eco-front eco-signoff,ECO_CONFIG)
$(call eco_goal_needs,eco-leaf,ECO_LEAF)
$(call eco_goal_needs,eco-masks eco-masks-test,MASKS_ECO_GDS)
