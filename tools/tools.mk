# Tools of each step, for the Makefile and flow/layout.mk

# Synthesis
SYNTHESIS := gatesyn
SYNTHESIZE := $(SYNTHESIS) tools/synthesis.tcl
SYNTHESIS_VERSION := $(SYNTHESIS) --version

# Place and route, which also runs our own timing reports in OpenROAD's Tcl
PNR := laypnr -no_init -no_splash -threads 4
PNR_VERSION := laypnr --version

# Simulation
SIMULATOR := poppy
SIMULATOR_VERSION := poppy --version
SIMULATE = $(SIMULATOR) sim --threads 4 -nospecify -f $(1) --top $(2) --seed $(3)

# Equivalence
EQUIVALENCE_VERSION := eqcheck --version
PROVE := tclsh tools/equivalence.tcl

# Commands that the build needs on the path
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

# Cell count by unit, from the synthesis report of the build that keeps module borders
COUNT_UNITS := tclsh tools/cells_by_unit.tcl
