# Isere-BAM build: synthesis, layout through global routing, equivalence and sign-off
DESIGN := isere_bam
BUILD := build
RTL := $(shell jq -r '.files[]' design.json)
MEMORY := sky130_sram_2kbyte_1rw1r_32x512_8
MEMORY_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MODES := rate_a rate_b scan_shift

include tools/tools.mk

# Grades of rate A
# One layout, built at the 90 MHz grade, is signed off at both. A check whose figure depends on clk_a's period runs
# for the grade that GRADE names.
GRADES := 75 90
GRADE ?= 75
CLK_A_PERIOD_75 := 13.3333
CLK_A_PERIOD_90 := 11.1111
RATE_A_SDC_75 := constraints/rate_a.sdc
RATE_A_SDC_90 := constraints/rate_a_90.sdc
SIGNOFF_CONFIG_75 := signoff/$(DESIGN).toml
SIGNOFF_CONFIG_90 := signoff/$(DESIGN)_90.toml

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all synth equivalence equivalence-placed installed-tools repair-census timing-synth timing-floorplan timing-placed check-placed signoff-early signoff-front signoff \
  views FORCE
all: synth

# Stamps
# A stamp holds the hashes of a stage's inputs and settings and is rewritten only when they change, so a stage is
# redone when the content of its inputs changes, not their dates.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1) && echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Memory views for the flow
# The run-time Liberty gives the address and mask pins 0.75 ns in place of the 0.04 ns limit, which no cell meets,
# so that repair keeps the macro's inputs sharper than the design's limit. The run-time LEF gives every input a
# gate area, so that antenna repair sees the macro's pins.
VIEWS := $(BUILD)/views
MEMORY_LIB := $(VIEWS)/$(MEMORY)_TT_1p8V_25C.lib
MEMORY_LEF := $(VIEWS)/$(MEMORY).lef

$(VIEWS)/views.stamp: FORCE
	$(call stamp,$(MEMORY_KIT)/lib/$(MEMORY)_TT_1p8V_25C.lib $(MEMORY_KIT)/lef/$(MEMORY).lef,max_transition 0.75 ANTENNAGATEAREA 0.06)

$(MEMORY_LIB): $(VIEWS)/views.stamp
	sed 's/max_transition *: *0\.04 *;/max_transition : 0.75 ;/' $(MEMORY_KIT)/lib/$(MEMORY)_TT_1p8V_25C.lib > $@

$(MEMORY_LEF): $(VIEWS)/views.stamp
	sed '/^ *DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $(MEMORY_KIT)/lef/$(MEMORY).lef > $@

views: $(MEMORY_LIB) $(MEMORY_LEF)

# Synthesis
# One flat netlist at the slow corner against the tightest mode, and a second build that keeps module borders to
# count cells by unit.
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
# Synthesis aims at the tightest mode: rate A at the 90 MHz grade.
SYNTH_SDC := constraints/rate_a_90.sdc
SYNTH_INPUTS := $(RTL) $(SYNTH_SDC) constraints/environment.sdc tools/synthesis.tcl $(MEMORY_LIB) $(MEMORY_LEF)

# Fraction width for a trial at another F (make BUILD=build/F8 FRAC_BITS=8). Left empty, synthesis and the
# equivalence reference keep the RTL's own value, so the RTL stays the one place that sets it.
FRAC_BITS ?=
export FRAC_BITS
PARAMETERS := $(if $(FRAC_BITS),FRAC_BITS=$(FRAC_BITS))

$(SYNTH_DIR)/synth.stamp: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(shell $(SYNTHESIS_VERSION))$(if $(PARAMETERS), $(PARAMETERS)))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	$(SYNTHESIZE) $(SYNTH_DIR) $(DESIGN) $(SYNTH_SDC) $(MEMORY_LIB) $(MEMORY_LEF) flat $(RTL) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

$(SYNTH_DIR)/units/cells.txt: $(SYNTH_DIR)/synth.stamp
	$(SYNTHESIZE) $(SYNTH_DIR)/units $(DESIGN) $(SYNTH_SDC) $(MEMORY_LIB) $(MEMORY_LEF) units $(RTL) \
	  > $(SYNTH_DIR)/units.log 2>&1 || { tail -20 $(SYNTH_DIR)/units.log; exit 1; }

$(SYNTH_DIR)/cells_by_unit.txt: $(SYNTH_DIR)/units/cells.txt tools/cells_by_unit.tcl
	$(COUNT_UNITS) $< $(DESIGN) > $@

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/cells_by_unit.txt
	@cat $(SYNTH_DIR)/cells_by_unit.txt

# Layout
# A trial build folder (BUILD=build/F8) gets its own layout, so that it never replaces the main one.
LAYOUT_DIR ?= $(BUILD)/pd/main
NETLIST := $(SYNTH_NETLIST)
MACRO_LEFS := $(MEMORY_LEF)
MACRO_LIBS := $(MEMORY_LIB)
include flow/layout.mk
include flow/backend.mk
include flow/capture.mk
include flow/handoff.mk

PLACED_DB := $(LAYOUT_DIR)/8_detail.odb
PLACED_DEF := $(LAYOUT_DIR)/8_detail.def
PLACED_NETLIST := $(LAYOUT_DIR)/8_detail.v

$(PLACED_DEF): $(PLACED_DB) ;

$(PLACED_NETLIST): $(PLACED_DB) scripts/write_netlist.tcl
	DATABASE=$< NETLIST_OUT=$@ $(PNR) -exit scripts/write_netlist.tcl > $(LAYOUT_DIR)/write_netlist.log 2>&1

# Equivalence
# The synthesized netlist, and the last netlist of the flow, each against the RTL
EQUIV_DIR := $(BUILD)/equivalence
EQUIV_INPUTS := $(RTL) tools/equivalence.tcl $(MEMORY_LIB)

$(EQUIV_DIR)/synth.stamp: $(EQUIV_INPUTS) $(SYNTH_NETLIST) FORCE
	$(call stamp,$(EQUIV_INPUTS) $(SYNTH_NETLIST),$(shell $(EQUIVALENCE_VERSION))$(if $(PARAMETERS), $(PARAMETERS)))

$(EQUIV_DIR)/placed.stamp: $(EQUIV_INPUTS) $(PLACED_NETLIST) FORCE
	$(call stamp,$(EQUIV_INPUTS) $(PLACED_NETLIST),$(shell $(EQUIVALENCE_VERSION))$(if $(PARAMETERS), $(PARAMETERS)))

$(EQUIV_DIR)/synth/proved: $(EQUIV_DIR)/synth.stamp
	$(PROVE) $(@D) $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(DESIGN) $(MEMORY_LIB) $(RTL) > $(@D).log 2>&1 \
	  || { tail -20 $(@D).log; exit 1; }
	touch $@

$(EQUIV_DIR)/placed/proved: $(EQUIV_DIR)/placed.stamp
	$(PROVE) $(@D) $(PLACED_NETLIST) $(SYNTH_DIR)/stages $(DESIGN) $(MEMORY_LIB) $(RTL) > $(@D).log 2>&1 \
	  || { tail -20 $(@D).log; exit 1; }
	touch $@

equivalence: $(EQUIV_DIR)/synth/proved
equivalence-placed: $(EQUIV_DIR)/placed/proved

# Every tool that the build runs, with the sign-off command
installed-tools:
	@for tool in $(TOOL_COMMANDS) signoff; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done

# Timing of each mode
# On the synthesized netlist, the scanned floorplan and the placed design. The reports fail on a constraint that
# matches nothing and on an unconstrained endpoint.
TIMING_DIR := $(BUILD)/timing
# Rate A at both grades, named by their constraint files
TIMING_MODES := rate_a rate_a_90 rate_b scan_shift
TIMING_INPUTS_OWN := constraints/environment.sdc constraints/report_modes.tcl $(MEMORY_LEF)
timing_database = $(if $(filter synth,$(1)),$(SYNTH_NETLIST),$(if $(filter floorplan,$(1)),$(LAYOUT_DIR)/6_scan.odb,$(PLACED_DB)))

$(TIMING_DIR)/synth/%.stamp: $(SYNTH_NETLIST) $(TIMING_INPUTS_OWN) FORCE
	$(call stamp,$(TIMING_INPUTS_OWN) constraints/$*.sdc $(SYNTH_NETLIST),)

$(TIMING_DIR)/floorplan/%.stamp: $(LAYOUT_DIR)/6_scan.odb $(TIMING_INPUTS_OWN) FORCE
	$(call stamp,$(TIMING_INPUTS_OWN) constraints/$*.sdc $(LAYOUT_DIR)/6_scan.odb,)

$(TIMING_DIR)/placed/%.stamp: $(PLACED_DB) $(TIMING_INPUTS_OWN) FORCE
	$(call stamp,$(TIMING_INPUTS_OWN) constraints/$*.sdc $(PLACED_DB),)

$(TIMING_DIR)/%.txt: $(TIMING_DIR)/%.stamp
	DATABASE=$(call timing_database,$(patsubst %/,%,$(dir $*))) TOP=$(DESIGN) MODE=$(notdir $*) \
	  MEMORY_LEF=$(MEMORY_LEF) REPORT=$@ $(PNR) -exit constraints/report_modes.tcl > $(TIMING_DIR)/$*.log 2>&1 \
	  || { tail -20 $(TIMING_DIR)/$*.log; exit 1; }

timing-synth: $(foreach mode,$(TIMING_MODES),$(TIMING_DIR)/synth/$(mode).txt)
	@head -q -n 3 $^
timing-floorplan: $(foreach mode,$(TIMING_MODES),$(TIMING_DIR)/floorplan/$(mode).txt)
	@head -q -n 3 $^
timing-placed: $(foreach mode,$(TIMING_MODES),$(TIMING_DIR)/placed/$(mode).txt)
	@head -q -n 3 $^

# Sign-off
# The front end adds coverage and mutants to the bench, as CI runs them on every landing.
signoff-front:
	signoff run $(SIGNOFF_CONFIG_75) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/front-75
	signoff run $(SIGNOFF_CONFIG_90) --only lock,design,bench --out $(BUILD)/signoff/front-90

# The whole sign-off builds every stage to the GDS, ECO included, runs the sign-off command, then our own checks of
# the targets that the command doesn't measure, then the change in metal that eco/eco.mk gives, or the change checks
# on the final layout against itself when none is given. Every step runs even after a failure, and the target fails
# at the end. SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
OWN_CHECKS := check-floorplan check-floorplan-test reset-x reset-x-test scan-shift scan-shift-test reset-x-final \
  reset-x-final-test scan-shift-final scan-shift-final-test check-handoff check-handoff-test check-netlist \
  check-netlist-test check-spares check-spares-test check-spare-clocks check-spare-clocks-test memory-gates \
  memory-gates-test
# Checks whose figure depends on clk_a's period, run at each grade
GRADE_CHECKS := clock-report clock-report-test capture-timing capture-timing-test duty-cycle duty-cycle-test \
  rate-switch rate-switch-test rate-switch-final rate-switch-final-test

signoff: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.spef
	status=0; \
	for config in $(foreach grade,$(GRADES),$(SIGNOFF_CONFIG_$(grade))); do \
	  signoff run $$config $(SIGNOFF_FLAGS) || status=1; \
	done; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "FAILED: $$check"; status=1; }; done; \
	for grade in $(GRADES); do \
	  for check in $(GRADE_CHECKS); do \
	    $(MAKE) --no-print-directory $$check GRADE=$$grade || { echo "FAILED: $$check at $$grade MHz"; status=1; }; \
	  done; \
	done; \
	$(MAKE) --no-print-directory $(if $(ECO_PLAN),eco-signoff,eco-unchanged) || status=1; \
	exit $$status

signoff-early: $(PLACED_DEF)
	status=0; \
	for config in $(foreach grade,$(GRADES),$(SIGNOFF_CONFIG_$(grade))); do \
	  signoff run $$config --early $(PLACED_DEF) --out $(BUILD)/signoff/early-$$(basename $$config .toml) || status=1; \
	done; \
	exit $$status

# Placed design: legal macros and joined supplies
check-placed: $(PLACED_DB) scripts/check_placed.tcl
	DATABASE=$(PLACED_DB) $(PNR) -exit scripts/check_placed.tcl > $(LAYOUT_DIR)/check_placed.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/check_placed.log; exit 1; }
	@grep "^check_placed:" $(LAYOUT_DIR)/check_placed.log

# Repair census
# Added buffers, inverters and delay cells of the final database, by the stage that added them, the net they split
# and the reason that their names give
CENSUS_DIR := $(LAYOUT_DIR)/census
CENSUS_STAGES := 6_scan 7_global 7_spares 8_detail 9_1_tree 9_clock 9_scan_enable 10_global 11_route 12_eco
census_session = CENSUS_DB=$(LAYOUT_DIR)/$(1).odb CENSUS_LIST=$(CENSUS_DIR)/$(1).cells $(PNR) -exit scripts/repair_census.tcl

repair-census: $(LAYOUT_DIR)/final.odb $(SYNTH_NETLIST) scripts/repair_census.tcl
	@mkdir -p $(CENSUS_DIR)
	for stage in $(CENSUS_STAGES); do \
	  $(call census_session,$$stage) > $(CENSUS_DIR)/$$stage.log 2>&1 || { tail -5 $(CENSUS_DIR)/$$stage.log; exit 1; }; \
	done
	CENSUS_STAGES="$(foreach stage,$(CENSUS_STAGES),$(stage) $(CENSUS_DIR)/$(stage).cells)" CENSUS_STAGE=final \
	  SYNTH_NETLIST=$(SYNTH_NETLIST) CENSUS_REPORT=$(CENSUS_DIR)/census.txt CENSUS_CELLS=$(CENSUS_DIR)/cells.csv \
	  $(call census_session,final) > $(CENSUS_DIR)/final.log 2>&1 || { tail -5 $(CENSUS_DIR)/final.log; exit 1; }
	@cat $(CENSUS_DIR)/census.txt

include tests/tests.mk
include eco/eco.mk

# Reach of a spare cell
# The delay that a fix through a spare adds at ss for a wire length to the group, from which the specification
# derives the bound in the spare cell plan, and what a spare flop adds to a clock leaf
spare-reach: scripts/spare_reach.tcl
	@mkdir -p $(BUILD)/spares
	WORK=$(BUILD)/spares SLOW_LIB=$(SLOW_LIB) $(PNR) -exit scripts/spare_reach.tcl > $(BUILD)/spares/reach.log 2>&1 \
	  || { tail -5 $(BUILD)/spares/reach.log; exit 1; }
	@grep "^driver \|^inv_1 \|^leaf \|^clk" $(BUILD)/spares/reach.log

# Setup slack of the clk_core register endpoints at ss in rate A at 90 MHz, from which the specification derives the
# fix allowance of the spare cell plan. It reads sign-off's parasitics of the layout.
SPARE_SLACK_DB ?= $(LAYOUT_DIR)/final.odb
SPARE_SLACK_SPEF ?= $(BUILD)/signoff/$(DESIGN)/parasitics/ss_100C_1v60.spef

spare-slack: $(SPARE_SLACK_DB) $(SPARE_SLACK_SPEF) scripts/spare_slack.tcl $(RATE_A_SDC_90) $(MACRO_LIBS)
	@mkdir -p $(BUILD)/spares
	LIBERTY=$(SLOW_LIB) MACRO_LIBS="$(MACRO_LIBS)" DATABASE=$(SPARE_SLACK_DB) SPEF=$(SPARE_SLACK_SPEF) \
	  SDC=$(RATE_A_SDC_90) OUT=$(BUILD)/spares/slack_rate_a_90.txt $(PNR) -exit scripts/spare_slack.tcl \
	  > $(BUILD)/spares/slack_rate_a_90.log 2>&1 || { tail -5 $(BUILD)/spares/slack_rate_a_90.log; exit 1; }
	@cat $(BUILD)/spares/slack_rate_a_90.txt

# Where the spare groups stand in the final layout, for the integration notes (generated, committed with its run)
spare-table: $(LAYOUT_DIR)/final.def flow/spares.txt scripts/spare_table.py
	$(PYTHON) scripts/spare_table.py flow/spares.txt $(LAYOUT_DIR)/final.def doc/spare_groups.inc

.PHONY: spare-reach spare-slack spare-table

# Endpoints whose setup and hold slacks are both under 0.2 ns, as the closing plan of the 90 MHz grade lists them
# (the specification, "Closing plan"), from the timing tables of the grade's last sign-off run: a report, which
# fails only on a missing or unreadable table
TIGHT_SETUP_NS ?= 0.2
TIGHT_HOLD_NS ?= 0.2
tight-endpoints:
	$(PYTHON) scripts/tight_endpoints.py $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG_$(GRADE))))/timing \
	  $(TIGHT_SETUP_NS) $(TIGHT_HOLD_NS)

.PHONY: tight-endpoints

# Workload power by class, by unit and by SRAM port, from the last sign-off run of each grade and the routed
# netlist: a report, which fails on a missing or unreadable input
power-breakdown:
	$(PYTHON) scripts/power_breakdown.py $(foreach grade,$(GRADES), \
	  $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG_$(grade)))) $(LAYOUT_DIR)/final.v)

.PHONY: power-breakdown
