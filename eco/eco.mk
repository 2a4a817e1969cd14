# Release 1.2: a metal-only functional change on release 1.1's final database
# The RTL, model and bench changes are patches that are applied to a copy under the build folder, so that the files
# of release 1.1 stay as they are and make still builds its database.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/bench.patch)
ECO_COPIED := $(RTL) $(shell jq -r '.bench.files[]' design.json) design.json tests/reset_x_tb.sv tests/bam_dut.svh

# Patched sources
# The copy holds the design's files at their own paths below ECO_SRC, and its design.json names them there.
$(ECO_SRC)/sources.stamp: $(ECO_COPIED) $(ECO_PATCHES) FORCE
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

# Synthesis of the patched RTL with the same script and settings as release 1.1
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v

$(ECO_SYNTH_DIR)/synth.stamp: $(ECO_SRC)/design.json $(SYNTH_INPUTS) FORCE
	$(call stamp,$(ECO_SRC)/design.json $(ECO_PATCHES) $(SYNTH_INPUTS),$(shell $(SYNTHESIS_VERSION)))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/synth.stamp
	$(SYNTHESIZE) $(ECO_SYNTH_DIR) $(DESIGN) $(SYNTH_SDC) $(MEMORY_LIB) $(MEMORY_LEF) flat $(ECO_RTL) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }

eco-synth: $(ECO_SYNTH_NETLIST)

# The resynthesized netlist against the patched RTL
$(ECO_DIR)/equivalence/synth.stamp: $(ECO_SYNTH_NETLIST) tools/equivalence.tcl $(MEMORY_LIB) FORCE
	$(call stamp,$(ECO_SYNTH_NETLIST) $(ECO_PATCHES) $(EQUIV_INPUTS),$(shell $(EQUIVALENCE_VERSION)))

$(ECO_DIR)/equivalence/synth/proved: $(ECO_DIR)/equivalence/synth.stamp
	$(PROVE) $(@D) $(ECO_SYNTH_NETLIST) $(ECO_SYNTH_DIR)/stages $(DESIGN) $(MEMORY_LIB) $(ECO_RTL) > $(@D).log 2>&1 \
	  || { tail -20 $(@D).log; exit 1; }
	touch $@

eco-equivalence: $(ECO_DIR)/equivalence/synth/proved

.PHONY: eco-sources eco-synth eco-equivalence
