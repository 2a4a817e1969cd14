# Hand-off views of the final layout for chip integration
# Included after flow/backend.mk, whose libraries, LEFs and stream-out technology these rules share.

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
FINAL := $(LAYOUT_DIR)/final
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

HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(DESIGN).$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_SDC_MODES),$(HANDOFF_DIR)/sdc/$(DESIGN).$(mode).sdc)
HANDOFF_LIBS := $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_DIR)/lib/$(DESIGN).$(subst /,.,$(model)).lib)
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).pins \
  $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).pg.v $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_LIBS)

.PHONY: handoff

handoff: $(HANDOFF_DIR)/SHA256SUMS
	@cat $<

$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$^) > SHA256SUMS

# GDS
$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL).gds $(LAYOUT_DIR)/$(DESIGN).lyt scripts/handoff_gds.py
	@mkdir -p $(HANDOFF_WORK)
	$(PYTHON) scripts/handoff_gds.py $< $(LAYOUT_DIR)/$(DESIGN).lyt $(DESIGN) $@ > $(HANDOFF_WORK)/gds.log 2>&1 \
	  || { cat $(HANDOFF_WORK)/gds.log; exit 1; }
	@cat $(HANDOFF_WORK)/gds.log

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

# Constraints for the chip, resolved on the final layout at every corner
$(HANDOFF_DIR)/sdc/$(DESIGN).%.sdc: constraints/%.sdc constraints/environment.sdc scripts/handoff_sdc.tcl \
  $(FINAL).odb $(HANDOFF_SPEFS) $(MACRO_LIBS)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	MODE=$* SDC=$< DATABASE=$(FINAL).odb SLOW_LIB=$(SLOW_LIB) TYPICAL_LIB=$(TYPICAL_LIB) FAST_LIB=$(FAST_LIB) \
	  MACRO_LIBS="$(MACRO_LIBS)" SPEF_SLOW=$(HANDOFF_DIR)/spef/$(DESIGN).ss_100C_1v60.spef \
	  SPEF_TYPICAL=$(HANDOFF_DIR)/spef/$(DESIGN).tt_025C_1v80.spef \
	  SPEF_FAST=$(HANDOFF_DIR)/spef/$(DESIGN).ff_n40C_1v95.spef OUT=$@ \
	  $(PNR) -exit scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc.$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc.$*.log; exit 1; }

# Timing models, each in a session with its one corner loaded
# $(1) mode, $(2) corner
define handoff_model
$(HANDOFF_DIR)/lib/$(DESIGN).$(1).$(2).lib: $(HANDOFF_DIR)/sdc/$(DESIGN).$(1).sdc \
  $(HANDOFF_DIR)/spef/$(DESIGN).$(2).spef $(FINAL).odb scripts/handoff_model.tcl $(MACRO_LIBS)
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	MODE=$(1) CORNER=$(2) LIBERTY=$(KIT_LIB_DIR)/sky130_fd_sc_hd__$(2).lib MACRO_LIBS="$(MACRO_LIBS)" \
	  DATABASE=$(FINAL).odb SPEF=$(HANDOFF_DIR)/spef/$(DESIGN).$(2).spef SDC=$$< \
	  MODEL_SDC=$(HANDOFF_WORK)/model.$(1).$(2).sdc OUT=$$@ $(PNR) -exit scripts/handoff_model.tcl \
	  > $(HANDOFF_WORK)/model.$(1).$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/model.$(1).$(2).log; exit 1; }
endef
$(foreach model,$(HANDOFF_MODELS),$(eval $(call handoff_model,$(word 1,$(subst /, ,$(model))),$(word 2,$(subst /, ,$(model))))))
