# Tools of each step, for the Makefile and flow/layout.mk

# Synthesis
SYNTHESIS := gatesyn
SYNTHESIZE := $(SYNTHESIS) tools/synthesis.tcl
SYNTHESIS_VERSION := $(SYNTHESIS) --version

# Place and route, which also runs our own timing reports in OpenROAD's Tcl
PNR := laypnr -no_init -no_splash -threads 4
PNR_VERSION := laypnr --version

# Settings that the place-and-route tool's timing model writer takes before each hand-off model
MODEL_WRITER_SETTINGS := tools/model_writer.tcl

# Simulation
SIMULATOR := poppy
SIMULATOR_VERSION := poppy --version
SIMULATE = $(SIMULATOR) sim --threads 4 -nospecify -f $(1) --top $(2) --seed $(3)

# Delay-annotated simulation with the cells' specify blocks: $(4) SDF of one corner, read as its max values, $(5) the
# instance that it annotates, $(6) the report of timing check violations. Notifiers stay at rest, so a violation is
# reported and leaves the flop's value as the simulation gives it. The wires to the output ports are annotated too.
SIMULATE_TIMED = $(SIMULATOR) sim --threads 4 +no_notifier -sdf max:$(5)=$(4) -sdf_port_wires -tchk_report $(6) \
  -f $(1) --top $(2) --seed $(3)

# Whether the log $(1) of a delay-annotated run found every cell of the SDF and read it without an error
SDF_COMPLETE = grep -q '^\[sdf\] .* (0 not found, 0 CELLTYPE mismatch);.* 0 unresolved);.* parse errors 0;' $(1)

# Instances in a report of timing check violations, one line for each violation
VIOLATING_INSTANCES = awk -F '\t' 'NR > 1 { print $$2 }' $(1)

# Equivalence
EQUIVALENCE_VERSION := eqcheck --version
PROVE := tclsh tools/equivalence.tcl

# Commands that the build needs on the path
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

# Cell count by unit, from the synthesis report of the build that keeps module borders
COUNT_UNITS := tclsh tools/cells_by_unit.tcl
