# Layout stages from the synthesized netlist to global routing
# Each stage restarts only when the content of its inputs or settings changes: a stamp holds their hashes, and is
# rewritten only when they differ.

PNR ?= $(error PNR is not set: tools/tools.mk names the place and route tool)
OPENROAD ?= openroad

DESIGN ?= isere_bam
NETLIST ?= build/synth/$(DESIGN).v
LAYOUT_DIR ?= build/pd/main
SDC_DIR ?= constraints

# Technology
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
KIT_DIR ?= $(PDK_ROOT)/sky130A/libs.ref
TECH_LEF ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
# The SRAM's run-time views, which the top Makefile builds (make views): the LEF gives every input a gate area for
# antenna repair, and the Liberty drops the pin limit that stops repair at the slow corner.
MACRO_LEFS ?= build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SLOW_LIB ?= $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
MACRO_LIBS ?= build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
PLACE_SITE ?= unithd
THREADS ?= 4

# Floorplan
# The placed cell area is the routed area of the run that RTL freeze names (run 76: taps, tree, repair and antenna
# cells, without fill), so that the core is 45% utilized once routed.
CELL_AREA_UM2 ?= 636377
UTILIZATION ?= 0.45
MACRO_HALO ?= 10
# Vertical channels between macro columns carry one read-modify-write loop and the end pins in each row.
MACRO_CHANNEL ?= 45
# Density cap, in percent, in the horizontal channels above and below the macros
# The inner channels have 47 um of rows between the halos, so 32% leaves them the cell room that 40% gave the 37 um
# of the first grid, and their extra height goes to wires.
CHANNEL_DENSITY ?= 32
TAP_CELL ?= sky130_fd_sc_hd__tapvpwrvgnd_1
STRAP_PITCH ?= 54.4

# Scan
SCAN_CHAINS ?= 16
SCAN_CHAIN_MAX ?= 850
SCAN_LOCKUP_CELL ?= sky130_fd_sc_hd__dlxtn_1

# Placement
MODES ?= rate_a rate_b scan_shift
SIGNAL_LAYERS ?= met1-met4
PLACE_DENSITY ?= 0.6

# Floorplan check
UTILIZATION_TOLERANCE ?= 6

# Picture
PICTURE_PNG ?= doc/placement.png
PICTURE_WIDTH ?= 1400
PYTHON ?= python3

export DESIGN NETLIST SDC_DIR PLATFORM_DIR TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIB MACRO_LIBS PLACE_SITE THREADS
export CELL_AREA_UM2 UTILIZATION MACRO_HALO MACRO_CHANNEL CHANNEL_DENSITY TAP_CELL STRAP_PITCH
export SCAN_CHAINS SCAN_CHAIN_MAX SCAN_LOCKUP_CELL MODES SIGNAL_LAYERS PLACE_DENSITY UTILIZATION_TOLERANCE
export FLOW_DIR := flow
export RESULTS := $(LAYOUT_DIR)

# Constraints of each mode. Rate A is laid out at the 90 MHz grade, whose budgets are the tighter ones, so that one
# layout signs off both grades (the specification, section "The 90 MHz grade").
RATE_A_SDC ?= $(SDC_DIR)/rate_a_90.sdc
mode_sdc = $(if $(filter rate_a,$(1)),$(RATE_A_SDC),$(SDC_DIR)/$(1).sdc)
MODE_SDCS := $(foreach mode,$(MODES),$(mode) $(call mode_sdc,$(mode)))
export MODE_SDCS

SDC_FILES := $(foreach mode,$(MODES),$(call mode_sdc,$(mode))) $(wildcard $(SDC_DIR)/environment.sdc)
TIMING_INPUTS := flow/libraries.tcl flow/timing.tcl $(SDC_FILES) $(SLOW_LIB) $(MACRO_LIBS)

# Stage, database it writes, inputs, settings
# $(1) stage, $(2) database, $(3) input files, $(4) settings
define layout_stage
$(LAYOUT_DIR)/$(1).stamp: $(3) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(3); echo '$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_DIR)/$(2): $(LAYOUT_DIR)/$(1).stamp
	$$(PNR) -exit flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -20 $(LAYOUT_DIR)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,1_floorplan.odb,flow/floorplan.tcl flow/libraries.tcl $(NETLIST) \
  $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),$(CELL_AREA_UM2) $(UTILIZATION) $(PLACE_SITE)))
$(eval $(call layout_stage,macros,2_macros.odb,flow/macros.tcl $(LAYOUT_DIR)/1_floorplan.odb,$(MACRO_HALO) $(MACRO_CHANNEL) \
  $(CHANNEL_DENSITY)))
$(eval $(call layout_stage,taps,3_taps.odb,flow/taps.tcl $(LAYOUT_DIR)/2_macros.odb,$(MACRO_HALO) $(MACRO_CHANNEL) $(TAP_CELL)))
$(eval $(call layout_stage,pins,4_pins.odb,flow/pins.tcl $(LAYOUT_DIR)/3_taps.odb,$(MACRO_HALO)))
$(eval $(call layout_stage,grid,5_grid.odb,flow/grid.tcl $(LAYOUT_DIR)/4_pins.odb,$(MACRO_HALO) $(STRAP_PITCH)))
$(eval $(call layout_stage,scan_swap,6_scan.odb,flow/scan_swap.tcl $(LAYOUT_DIR)/5_grid.odb,))
$(eval $(call layout_stage,place_global,7_global.odb,flow/place_global.tcl flow/scan_stitch.tcl \
  $(LAYOUT_DIR)/6_scan.odb $(TIMING_INPUTS),$(MODES) $(SIGNAL_LAYERS) $(PLACE_DENSITY) $(SCAN_CHAINS) \
  $(SCAN_CHAIN_MAX) $(SCAN_LOCKUP_CELL)))
$(eval $(call layout_stage,spares,7_spares.odb,flow/spares.tcl flow/spares.txt flow/libraries.tcl $(LAYOUT_DIR)/7_global.odb,))
$(eval $(call layout_stage,place_detail,8_detail.odb,flow/place_detail.tcl $(LAYOUT_DIR)/7_spares.odb \
  $(TIMING_INPUTS),$(MODES) $(SIGNAL_LAYERS)))
$(eval $(call layout_stage,route_global,9_route_global.odb,flow/route_global.tcl $(LAYOUT_DIR)/8_detail.odb \
  $(TIMING_INPUTS),$(MODES) $(SIGNAL_LAYERS)))

.PHONY: floorplan place route-global layout-picture congestion-picture placed-cells check-floorplan check-floorplan-test FORCE
FORCE:

floorplan: $(LAYOUT_DIR)/6_scan.odb
place: $(LAYOUT_DIR)/8_detail.odb
route-global: $(LAYOUT_DIR)/9_route_global.odb

# Small picture of the placed layout, to be committed with the run that made it
layout-picture: $(LAYOUT_DIR)/8_detail.odb
	PICTURE_DEF=$(LAYOUT_DIR)/8_detail.def PICTURE_PNG=$(PICTURE_PNG) PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -threads $(THREADS) -exit flow/picture.tcl \
	  > $(LAYOUT_DIR)/picture.log 2>&1

# Overflowing gcells of the last global route over the placed macros, also after a route that failed
congestion-picture:
	$(PYTHON) scripts/congestion_picture.py $(LAYOUT_DIR)/8_detail.def $(LAYOUT_DIR)/congestion.rpt \
	  $(LAYOUT_DIR)/congestion.png $(CELL_LEF) $(MACRO_LEFS)

# Placed cells without taps and fill, and their area, of a DEF as it stands
COUNT_DEF ?= $(LAYOUT_DIR)/8_detail.def
placed-cells:
	COUNT_DEF=$(COUNT_DEF) $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/placed_cells.tcl

# Placed design against the floorplan and scan targets
check-floorplan: $(LAYOUT_DIR)/8_detail.odb
	CHECK_DEF=$(LAYOUT_DIR)/8_detail.def $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl

# The check must refuse a placed design with one macro turned
check-floorplan-test: $(LAYOUT_DIR)/8_detail.odb
	sed -f tests/cases/turned_macro.sed $(LAYOUT_DIR)/8_detail.def > $(LAYOUT_DIR)/turned_macro.def
	if CHECK_DEF=$(LAYOUT_DIR)/turned_macro.def $(OPENROAD) -no_init -threads $(THREADS) \
	  -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/turned_macro.log 2>&1; then exit 1; fi
	grep "is turned" $(LAYOUT_DIR)/turned_macro.log
