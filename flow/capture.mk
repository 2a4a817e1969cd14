# Scan capture timing of the routed layout
# In a capture cycle clk_scan runs both trees with scan enable low, which no sign-off mode covers. Each corner is
# timed in a session of its own: setup and hold at the slow corner, hold at the typical and fast ones.
# Each grade's run checks that the capture constraints' clk_a covers the grade's rate A clock and writes its own
# reports. The capture constraints are the same for both grades, so their paths and slacks are too.

CAPTURE_DIR ?= $(BUILD)/capture
CAPTURE_OUT := $(CAPTURE_DIR)/grade_$(GRADE)
CAPTURE_DEF ?= $(LAYOUT_DIR)/final.def
CAPTURE_SPEF ?= $(LAYOUT_DIR)/final.spef
CAPTURE_CORNERS := ss_100C_1v60:setup+hold tt_025C_1v80:hold ff_n40C_1v95:hold
CAPTURE_LIB_DIR := $(KIT_DIR)/sky130_fd_sc_hd/lib

# One session: $(1) corner, $(2) checks, $(3) extra constraints, $(4) report, $(5) rate A constraints if not the
# grade's own
capture_run = CAPTURE_DEF=$(CAPTURE_DEF) CAPTURE_SPEF=$(CAPTURE_SPEF) CORNER=$(1) \
  LIBERTY=$(CAPTURE_LIB_DIR)/sky130_fd_sc_hd__$(1).lib CHECKS="$(2)" EXTRA_SDC=$(3) REPORT=$(4) \
  RATE_A_SDC=$(or $(5),$(RATE_A_SDC_$(GRADE))) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
  MACRO_LIBS="$(MACRO_LIBS)" $(PNR) -exit scripts/capture_timing.tcl

.PHONY: capture-timing capture-timing-test

# Every corner runs, and the target fails at the end if any of them failed or left no report.
capture-timing: $(MACRO_LEFS) $(MACRO_LIBS) $(RATE_A_SDC_$(GRADE))
	@mkdir -p $(CAPTURE_OUT)
	@failed=; for entry in $(CAPTURE_CORNERS); do \
	  corner=$${entry%%:*}; checks=$$(echo $${entry#*:} | tr + ' '); \
	  rm -f $(CAPTURE_OUT)/$$corner.txt; \
	  $(call capture_run,$$corner,$$checks,,$(CAPTURE_OUT)/$$corner.txt) > $(CAPTURE_OUT)/$$corner.log 2>&1 \
	    || failed="$$failed $$corner"; \
	  if [ -s $(CAPTURE_OUT)/$$corner.txt ]; then sed -n '1,/^\(PASS\|FAIL\)/p' $(CAPTURE_OUT)/$$corner.txt; \
	  else echo "FAIL $$corner: no report"; tail -3 $(CAPTURE_OUT)/$$corner.log; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL scan capture timing at$$failed"; exit 1; fi; \
	echo "PASS scan capture timing at every corner"

# The check must refuse a layout whose clk_core tree starts 0.9 ns late, for hold from the clk_reg tree, and a grade
# whose clk_a is faster than the capture constraints' own.
capture-timing-test: $(MACRO_LEFS) $(MACRO_LIBS) $(RATE_A_SDC_$(GRADE))
	@mkdir -p $(CAPTURE_OUT)
	rm -f $(CAPTURE_OUT)/late_core_tree.txt
	if $(call capture_run,ff_n40C_1v95,hold,tests/cases/late_core_tree.sdc,$(CAPTURE_OUT)/late_core_tree.txt) \
	  > $(CAPTURE_OUT)/late_core_tree.log 2>&1; then echo "the bad input passed"; exit 1; fi
	grep "^FAIL .*hold, clk_reg tree to clk_core tree: slack -" $(CAPTURE_OUT)/late_core_tree.txt
	sed -f tests/cases/fast_grade_clock.sed $(RATE_A_SDC_$(GRADE)) > $(CAPTURE_OUT)/fast_grade_clock.sdc
	! cmp -s $(RATE_A_SDC_$(GRADE)) $(CAPTURE_OUT)/fast_grade_clock.sdc
	rm -f $(CAPTURE_OUT)/fast_grade_clock.txt
	if $(call capture_run,ff_n40C_1v95,hold,,$(CAPTURE_OUT)/fast_grade_clock.txt,$(CAPTURE_OUT)/fast_grade_clock.sdc) \
	  > $(CAPTURE_OUT)/fast_grade_clock.log 2>&1; then echo "the bad input passed"; exit 1; fi
	grep "^FAIL .*clk_a at .* ns in the capture constraints, slower than 10.0000 ns" $(CAPTURE_OUT)/fast_grade_clock.txt
