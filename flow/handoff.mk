# Hand-off views of the final layout for chip integration, and their check against the layout
# Included after flow/backend.mk, whose libraries, LEFs and stream-out technology these rules share.

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
FINAL ?= $(LAYOUT_DIR)/final
KIT_LIB_DIR := $(KIT_DIR)/sky130_fd_sc_hd/lib

# Corners and parasitics
# Each corner is extracted with the kit's rules of the same name as sign-off extracts it: maximum RC at the slow
# corner, nominal at the typical one and minimum at the fast one.
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RC_RULES_DIR ?= $(PDK_ROOT)/sky130A/libs.tech/openlane
rc_rules_ss_100C_1v60 := max
rc_rules_tt_025C_1v80 := nom
rc_rules_ff_n40C_1v95 := min
# The technology LEF gives the cuts no resistance, so each gets the kit's value per cut, as in sign-off.
VIA_RESISTANCE ?= mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38

# Timing models by mode and corner; scan shift is signed off at the slow and fast corners alone.
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),rate_a/$(corner) rate_b/$(corner)) \
  scan_shift/ss_100C_1v60 scan_shift/ff_n40C_1v95
HANDOFF_SDC_MODES := rate_a rate_b scan_shift scan_capture

# Grades
# Every grade gets its own set of constraints and timing models, named as its sign-off configuration is: the 75 MHz
# grade keeps the names of releases 1.x and the 90 MHz grade's files start with isere_bam_90. Only rate A's source
# constraints differ between them. The GDS, LEF, pin order, netlists and parasitics serve both grades.
HANDOFF_NAME_75 := $(DESIGN)
HANDOFF_NAME_90 := $(DESIGN)_90
# Source constraints: $(1) grade, $(2) mode
handoff_source = $(if $(filter rate_a,$(2)),$(RATE_A_SDC_$(1)),constraints/$(2).sdc)
# Hand-off SDC and timing model: $(1) grade, $(2) mode, $(3) corner
handoff_sdc = $(HANDOFF_DIR)/sdc/$(HANDOFF_NAME_$(1)).$(2).sdc
handoff_lib = $(HANDOFF_DIR)/lib/$(HANDOFF_NAME_$(1)).$(2).$(3).lib
# The same for a model given as mode/corner: $(1) grade, $(2) model
handoff_model_lib = $(call handoff_lib,$(1),$(word 1,$(subst /, ,$(2))),$(word 2,$(subst /, ,$(2))))

HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(DESIGN).$(corner).spef)
HANDOFF_SDCS := $(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_SDC_MODES),$(call handoff_sdc,$(grade),$(mode))))
HANDOFF_LIBS := $(foreach grade,$(GRADES),$(foreach model,$(HANDOFF_MODELS),$(call handoff_model_lib,$(grade),$(model))))
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).pins \
  $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).pg.v $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_LIBS)

.PHONY: handoff check-handoff check-handoff-test check-netlist check-netlist-test \
  $(foreach grade,$(GRADES),check-handoff-test-$(grade))

handoff: $(HANDOFF_DIR)/SHA256SUMS
	@cat $<

$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$^) > SHA256SUMS

# GDS
$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL).gds $(LAYOUT_DIR)/$(DESIGN).lyt scripts/handoff_gds.py scripts/gds_dates.py
	@mkdir -p $(HANDOFF_WORK)
	$(PYTHON) scripts/handoff_gds.py $< $(LAYOUT_DIR)/$(DESIGN).lyt $(DESIGN) $@ > $(HANDOFF_WORK)/gds.log 2>&1 \
	  || { cat $(HANDOFF_WORK)/gds.log; exit 1; }
	@cat $(HANDOFF_WORK)/gds.log
	$(PYTHON) scripts/gds_dates.py $@

# Netlists and the tool's abstract, whose antenna figures the LEF takes over
$(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).pg.v $(HANDOFF_WORK)/antenna.lef &: $(FINAL).odb \
  scripts/handoff_database.tcl $(MACRO_LIBS)
	@mkdir -p $(HANDOFF_WORK)
	LIBERTY=$(SLOW_LIB) MACRO_LIBS="$(MACRO_LIBS)" DATABASE=$(FINAL).odb NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
	  POWER_NETLIST=$(HANDOFF_DIR)/$(DESIGN).pg.v ABSTRACT=$(HANDOFF_WORK)/antenna.lef \
	  $(PNR) -exit scripts/handoff_database.tcl > $(HANDOFF_WORK)/database.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/database.log; exit 1; }

# LEF and pin order, both from the final DEF
$(HANDOFF_DIR)/$(DESIGN).lef: $(FINAL).def $(TECH_LEF) $(HANDOFF_WORK)/antenna.lef scripts/block_abstract.py
	$(PYTHON) scripts/block_abstract.py lef $(FINAL).def $(TECH_LEF) $(HANDOFF_WORK)/antenna.lef $@

$(HANDOFF_DIR)/$(DESIGN).pins: $(FINAL).def scripts/block_abstract.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/block_abstract.py pins $< $@

# Parasitics
# The place-and-route tool's own extractor read 5% more capacitance than sign-off from the same rules on this
# layout, so the corners are extracted by OpenROAD as sign-off extracts them.
$(HANDOFF_DIR)/spef/$(DESIGN).%.spef: $(FINAL).def scripts/handoff_spef.tcl $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" DEF=$(FINAL).def \
	  RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.$(rc_rules_$*).calibre VIA_RESISTANCE="$(VIA_RESISTANCE)" OUT=$@ \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/handoff_spef.tcl > $(HANDOFF_WORK)/spef.$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/spef.$*.log; exit 1; }

# Constraints for the chip, resolved on the final layout at every corner: $(1) grade, $(2) mode
define handoff_constraints
$(call handoff_sdc,$(1),$(2)): $(call handoff_source,$(1),$(2)) constraints/environment.sdc scripts/handoff_sdc.tcl \
  $(FINAL).odb $(HANDOFF_SPEFS) $(MACRO_LIBS)
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	MODE=$(2) GRADE=$(1) SDC=$$< DATABASE=$(FINAL).odb SLOW_LIB=$(SLOW_LIB) TYPICAL_LIB=$(TYPICAL_LIB) \
	  FAST_LIB=$(FAST_LIB) MACRO_LIBS="$(MACRO_LIBS)" SPEF_SLOW=$(HANDOFF_DIR)/spef/$(DESIGN).ss_100C_1v60.spef \
	  SPEF_TYPICAL=$(HANDOFF_DIR)/spef/$(DESIGN).tt_025C_1v80.spef \
	  SPEF_FAST=$(HANDOFF_DIR)/spef/$(DESIGN).ff_n40C_1v95.spef OUT=$$@ \
	  $(PNR) -exit scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc.$(HANDOFF_NAME_$(1)).$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc.$(HANDOFF_NAME_$(1)).$(2).log; exit 1; }
endef
$(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_SDC_MODES),$(eval $(call handoff_constraints,$(grade),$(mode)))))

# Timing models, each in a session with its one corner loaded: $(1) grade, $(2) mode, $(3) corner
define handoff_model
$(call handoff_lib,$(1),$(2),$(3)): $(call handoff_sdc,$(1),$(2)) \
  $(HANDOFF_DIR)/spef/$(DESIGN).$(3).spef $(FINAL).odb scripts/handoff_model.tcl $(MODEL_WRITER_SETTINGS) $(MACRO_LIBS)
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	LIBRARY=$(HANDOFF_NAME_$(1))_$(2)_$(3) LIBERTY=$(KIT_LIB_DIR)/sky130_fd_sc_hd__$(3).lib MACRO_LIBS="$(MACRO_LIBS)" \
	  DATABASE=$(FINAL).odb SPEF=$(HANDOFF_DIR)/spef/$(DESIGN).$(3).spef SDC=$$< \
	  MODEL_SDC=$(HANDOFF_WORK)/model.$(HANDOFF_NAME_$(1)).$(2).$(3).sdc WRITER_SETTINGS=$(MODEL_WRITER_SETTINGS) \
	  OUT=$$@ $(PNR) -exit scripts/handoff_model.tcl > $(HANDOFF_WORK)/model.$(HANDOFF_NAME_$(1)).$(2).$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/model.$(HANDOFF_NAME_$(1)).$(2).$(3).log; exit 1; }
endef
$(foreach grade,$(GRADES),$(foreach model,$(HANDOFF_MODELS),\
  $(eval $(call handoff_model,$(grade),$(word 1,$(subst /, ,$(model))),$(word 2,$(subst /, ,$(model)))))))

# Check of the models and the LEF against the layout
# Each model is timed at its ports in a small top that holds the block as one instance, and the same ports are
# timed flat on the routed layout with the parasitics of the same corner. The tolerance is derived in the
# integration notes, section "Timing models".
HANDOFF_CHECK := $(HANDOFF_DIR)/check
HANDOFF_TOLERANCE ?= 0.06
HANDOFF_OPTIMISM ?= 0.005

$(HANDOFF_CHECK)/top.v: $(FINAL).def scripts/check_handoff.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_handoff.py top $< $@

# Each grade is checked in a folder of its own: $(1) grade
handoff_grade_check = $(HANDOFF_CHECK)/$(1)

# One flat session: $(1) grade, $(2) mode, $(3) corner
define handoff_flat
$(call handoff_grade_check,$(1))/flat.$(2).$(3).txt: $(call handoff_sdc,$(1),$(2)) \
  $(HANDOFF_DIR)/spef/$(DESIGN).$(3).spef $(FINAL).odb scripts/port_timing.tcl $(MODEL_WRITER_SETTINGS) $(MACRO_LIBS)
	@mkdir -p $$(@D)
	SESSION=flat MODE=$(2) CORNER=$(3) SDC=$$< LIBERTY=$(KIT_LIB_DIR)/sky130_fd_sc_hd__$(3).lib \
	  MACRO_LIBS="$(MACRO_LIBS)" DATABASE=$(FINAL).odb SPEF=$(HANDOFF_DIR)/spef/$(DESIGN).$(3).spef \
	  TIMER_SETTINGS=$(MODEL_WRITER_SETTINGS) OUT=$$@ \
	  $(PNR) -exit scripts/port_timing.tcl > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }
endef
$(foreach grade,$(GRADES),$(foreach model,$(HANDOFF_MODELS),\
  $(eval $(call handoff_flat,$(grade),$(word 1,$(subst /, ,$(model))),$(word 2,$(subst /, ,$(model)))))))

# The layout timed with the project's constraints and with the hand-off SDC: $(1) grade, $(2) mode, $(3) corner
define handoff_sdc_timing
$(call handoff_grade_check,$(1))/sdc.$(2).$(3).txt: $(call handoff_source,$(1),$(2)) constraints/environment.sdc \
  $(HANDOFF_DIR)/spef/$(DESIGN).$(3).spef $(FINAL).odb scripts/sdc_timing.tcl $(MACRO_LIBS)
	@mkdir -p $$(@D)
	LIBERTY=$(KIT_LIB_DIR)/sky130_fd_sc_hd__$(3).lib MACRO_LIBS="$(MACRO_LIBS)" DATABASE=$(FINAL).odb \
	  SPEF=$(HANDOFF_DIR)/spef/$(DESIGN).$(3).spef SDC=$$< OUT=$$@ \
	  $(PNR) -exit scripts/sdc_timing.tcl > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }

$(call handoff_grade_check,$(1))/sdc.handoff.$(2).$(3).txt: $(call handoff_sdc,$(1),$(2)) \
  $(HANDOFF_DIR)/spef/$(DESIGN).$(3).spef $(FINAL).odb scripts/sdc_timing.tcl $(MACRO_LIBS)
	@mkdir -p $$(@D)
	LIBERTY=$(KIT_LIB_DIR)/sky130_fd_sc_hd__$(3).lib MACRO_LIBS="$(MACRO_LIBS)" DATABASE=$(FINAL).odb \
	  SPEF=$(HANDOFF_DIR)/spef/$(DESIGN).$(3).spef SDC=$$< OUT=$$@ \
	  $(PNR) -exit scripts/sdc_timing.tcl > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }
endef
$(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_timing,$(grade),$(mode),$(corner))))))

HANDOFF_SDC_CHECKS := $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)/$(corner)))
# Both timings of one check: $(1) grade, $(2) mode/corner
handoff_sdc_pair = $(call handoff_grade_check,$(1))/sdc.$(subst /,.,$(2)).txt \
  $(call handoff_grade_check,$(1))/sdc.handoff.$(subst /,.,$(2)).txt

# One session of a model in the small top: $(1) grade, $(2) mode, $(3) corner, $(4) model, $(5) table
handoff_model_timing = SESSION=model MODE=$(2) CORNER=$(3) SDC=$(call handoff_sdc,$(1),$(2)) MODEL=$(4) \
  TOP_NETLIST=$(HANDOFF_CHECK)/top.v OUT=$(5) $(PNR) -exit scripts/port_timing.tcl > $(basename $(5)).log 2>&1 \
  || { tail -20 $(basename $(5)).log; exit 1; }

# $(1) grade, $(2) mode, $(3) corner
define handoff_model_check
$(call handoff_grade_check,$(1))/model.$(2).$(3).txt: $(call handoff_lib,$(1),$(2),$(3)) $(call handoff_sdc,$(1),$(2)) \
  $(HANDOFF_CHECK)/top.v scripts/port_timing.tcl
	@mkdir -p $$(@D)
	$$(call handoff_model_timing,$(1),$(2),$(3),$$<,$$@)
endef
$(foreach grade,$(GRADES),$(foreach model,$(HANDOFF_MODELS),\
  $(eval $(call handoff_model_check,$(grade),$(word 1,$(subst /, ,$(model))),$(word 2,$(subst /, ,$(model)))))))

# A set_max_delay with -ignore_clock_latency bounds the reset pins, and in the rate modes also scan_in[0], whose
# first flop is on the clk_reg tree. A model folds the clock latency into its arcs and cannot leave it out, so it
# reads that latency as extra slack on these ports. They are left out of the comparison, and the integration notes
# give their flat figures.
HANDOFF_UNCOMPARED ?= core_rst_n reg_rst_n rate_a:scan_in[0] rate_b:scan_in[0]

handoff_compare = $(PYTHON) scripts/check_handoff.py compare --tolerance $(HANDOFF_TOLERANCE) \
  --optimism $(HANDOFF_OPTIMISM) --skip "$(HANDOFF_UNCOMPARED)"

# Arguments of the comparison for one grade, each labelled GRADE/MODE/CORNER: $(1) grade
handoff_grade_arguments = \
  $(foreach model,$(HANDOFF_MODELS),--timing $(1)/$(model) $(call handoff_grade_check,$(1))/flat.$(subst /,.,$(model)).txt \
    $(call handoff_grade_check,$(1))/model.$(subst /,.,$(model)).txt $(call handoff_model_lib,$(1),$(model))) \
  $(foreach check,$(HANDOFF_SDC_CHECKS),--constraints $(1)/$(check) $(call handoff_sdc_pair,$(1),$(check)) \
    $(call handoff_sdc,$(1),$(word 1,$(subst /, ,$(check)))))
handoff_grade_inputs = \
  $(foreach model,$(HANDOFF_MODELS),$(call handoff_grade_check,$(1))/flat.$(subst /,.,$(model)).txt \
    $(call handoff_grade_check,$(1))/model.$(subst /,.,$(model)).txt) \
  $(foreach check,$(HANDOFF_SDC_CHECKS),$(call handoff_sdc_pair,$(1),$(check)))

check-handoff: $(foreach grade,$(GRADES),$(call handoff_grade_inputs,$(grade))) $(HANDOFF_DIR)/$(DESIGN).lef
	$(handoff_compare) $(foreach grade,$(GRADES),$(call handoff_grade_arguments,$(grade))) \
	  --pins $(FINAL).def $(HANDOFF_DIR)/$(DESIGN).lef

# The check must refuse, in each grade, a slow-corner model handed over as the fast one and a rate_a SDC with rate
# B's budget on the sample bus, and a LEF with one pin moved along the notch's east edge.
HANDOFF_BAD := $(HANDOFF_CHECK)/bad

# $(1) grade
define handoff_test
check-handoff-test-$(1): $(call handoff_grade_check,$(1))/flat.rate_a.ff_n40C_1v95.txt \
  $(call handoff_lib,$(1),rate_a,ss_100C_1v60) $(call handoff_sdc,$(1),rate_a) $(HANDOFF_CHECK)/top.v \
  $(call handoff_grade_check,$(1))/sdc.rate_a.ss_100C_1v60.txt
	@mkdir -p $(HANDOFF_BAD)/$(1)
	sed -f tests/cases/wrong_corner_model.sed $(call handoff_lib,$(1),rate_a,ss_100C_1v60) \
	  > $(HANDOFF_BAD)/$(1)/wrong_corner.lib
	! cmp -s $(call handoff_lib,$(1),rate_a,ss_100C_1v60) $(HANDOFF_BAD)/$(1)/wrong_corner.lib
	$(call handoff_model_timing,$(1),rate_a,ff_n40C_1v95,$(HANDOFF_BAD)/$(1)/wrong_corner.lib,$(HANDOFF_BAD)/$(1)/model.rate_a.ff_n40C_1v95.txt)
	if $(handoff_compare) --timing $(1)/rate_a/ff_n40C_1v95 $(call handoff_grade_check,$(1))/flat.rate_a.ff_n40C_1v95.txt \
	  $(HANDOFF_BAD)/$(1)/model.rate_a.ff_n40C_1v95.txt $(HANDOFF_BAD)/$(1)/wrong_corner.lib \
	  > $(HANDOFF_BAD)/$(1)/wrong_corner.log 2>&1; then \
	  cat $(HANDOFF_BAD)/$(1)/wrong_corner.log; echo "the wrong-corner model of grade $(1) passed"; exit 1; fi
	grep "^FAIL $(1)/rate_a/ff_n40C_1v95: the model differs from the flat timing" $(HANDOFF_BAD)/$(1)/wrong_corner.log
	sed -f tests/cases/rate_b_budget.sed $(call handoff_sdc,$(1),rate_a) > $(HANDOFF_BAD)/$(1)/wrong_budget.sdc
	! cmp -s $(call handoff_sdc,$(1),rate_a) $(HANDOFF_BAD)/$(1)/wrong_budget.sdc
	LIBERTY=$(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib MACRO_LIBS="$(MACRO_LIBS)" DATABASE=$(FINAL).odb \
	  SPEF=$(HANDOFF_DIR)/spef/$(DESIGN).ss_100C_1v60.spef SDC=$(HANDOFF_BAD)/$(1)/wrong_budget.sdc \
	  OUT=$(HANDOFF_BAD)/$(1)/sdc.rate_a.txt $(PNR) -exit scripts/sdc_timing.tcl > $(HANDOFF_BAD)/$(1)/sdc.rate_a.log 2>&1 \
	  || { tail -20 $(HANDOFF_BAD)/$(1)/sdc.rate_a.log; exit 1; }
	if $(handoff_compare) --constraints $(1)/rate_a/ss_100C_1v60 $(call handoff_grade_check,$(1))/sdc.rate_a.ss_100C_1v60.txt \
	  $(HANDOFF_BAD)/$(1)/sdc.rate_a.txt $(HANDOFF_BAD)/$(1)/wrong_budget.sdc > $(HANDOFF_BAD)/$(1)/wrong_budget.log 2>&1; then \
	  cat $(HANDOFF_BAD)/$(1)/wrong_budget.log; echo "the SDC of grade $(1) with a wrong budget passed"; exit 1; fi
	grep "^FAIL $(1)/rate_a/ss_100C_1v60: adc_data\[0\] setup slack without derates" $(HANDOFF_BAD)/$(1)/wrong_budget.log
endef
$(foreach grade,$(GRADES),$(eval $(call handoff_test,$(grade))))

check-handoff-test: $(foreach grade,$(GRADES),check-handoff-test-$(grade)) $(HANDOFF_DIR)/$(DESIGN).lef
	@mkdir -p $(HANDOFF_BAD)
	sed -f tests/cases/moved_pin.sed $(HANDOFF_DIR)/$(DESIGN).lef > $(HANDOFF_BAD)/moved_pin.lef
	! cmp -s $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_BAD)/moved_pin.lef
	if $(handoff_compare) --pins $(FINAL).def $(HANDOFF_BAD)/moved_pin.lef > $(HANDOFF_BAD)/moved_pin.log 2>&1; then \
	  cat $(HANDOFF_BAD)/moved_pin.log; echo "the LEF with a moved pin passed"; exit 1; fi
	grep "^FAIL pin tdc_code\[300\]: moved" $(HANDOFF_BAD)/moved_pin.log

# Netlists against the layout
# Both netlists are compared with the final DEF as sign-off reads it: instances and masters, every pin and port on
# its net, and in the netlist with supply pins every supply pin on its supply net.
NETLIST_CHECK := $(HANDOFF_DIR)/netlist_check
HANDOFF_NETLISTS := $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).pg.v
check_netlist = $(PYTHON) scripts/check_netlist.py --def $(FINAL).def --lef $(CELL_LEF) $(MACRO_LEFS) \
  --liberty $(MACRO_LIBS) --netlist

check-netlist: $(FINAL).def $(HANDOFF_NETLISTS) scripts/check_netlist.py $(MACRO_LEFS) $(MACRO_LIBS)
	status=0; \
	$(check_netlist) $(HANDOFF_DIR)/$(DESIGN).v || status=1; \
	$(check_netlist) $(HANDOFF_DIR)/$(DESIGN).pg.v --supplies || status=1; \
	exit $$status

# The check must refuse a netlist in which the driver of at_time[1] also drives at_time[0], and one in which two
# pins of an arrival-time flop are swapped.
check-netlist-test: $(FINAL).def $(HANDOFF_NETLISTS) scripts/check_netlist.py $(MACRO_LEFS) $(MACRO_LIBS)
	@mkdir -p $(NETLIST_CHECK)
	sed -f tests/cases/second_port_driver.sed $(HANDOFF_DIR)/$(DESIGN).v > $(NETLIST_CHECK)/second_port_driver.v
	! cmp -s $(HANDOFF_DIR)/$(DESIGN).v $(NETLIST_CHECK)/second_port_driver.v
	if $(check_netlist) $(NETLIST_CHECK)/second_port_driver.v > $(NETLIST_CHECK)/second_port_driver.log 2>&1; then \
	  cat $(NETLIST_CHECK)/second_port_driver.log; echo "the netlist with a second port driver passed"; exit 1; fi
	grep "^FAIL port at_time\[0\]: 2 drivers" $(NETLIST_CHECK)/second_port_driver.log
	grep "^check_netlist: FAIL" $(NETLIST_CHECK)/second_port_driver.log
	sed -f tests/cases/swapped_pins.sed $(HANDOFF_DIR)/$(DESIGN).pg.v > $(NETLIST_CHECK)/swapped_pins.pg.v
	! cmp -s $(HANDOFF_DIR)/$(DESIGN).pg.v $(NETLIST_CHECK)/swapped_pins.pg.v
	if $(check_netlist) $(NETLIST_CHECK)/swapped_pins.pg.v --supplies > $(NETLIST_CHECK)/swapped_pins.log 2>&1; then \
	  cat $(NETLIST_CHECK)/swapped_pins.log; echo "the netlist with swapped pins passed"; exit 1; fi
	grep "^FAIL pin g_channel\[2\]\.u_channel\.u_combiner\.at_time\[5\].*/D: on net" $(NETLIST_CHECK)/swapped_pins.log
	grep "^check_netlist: FAIL" $(NETLIST_CHECK)/swapped_pins.log
