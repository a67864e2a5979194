# Project checks

include tools/checks_tools.mk

CHECK_DIR ?= $(LAYOUT_BUILD)/checks
CHECK_THREADS ?= 3
CELL_MODEL_DIR ?= $(KIT_DIR)/verilog/stdcell
SRAM_MODELS = sim/fakeram7_256x256.v sim/fakeram7_64x256.v

# Check the final layout once it exists, and the placed one until then
checked_layout = $(firstword $(wildcard $(LAYOUT_BUILD)/final/$(1)) $(LAYOUT_BUILD)/place/$(1))
SCAN_NETLIST ?= $(call checked_layout,chest.v)
XCHECK_NETLIST ?= $(call checked_layout,chest.v)
UTIL_DEF ?= $(call checked_layout,chest.def)
SPARE_DEF ?= $(call checked_layout,chest.def)
# The slack report's database follows the outline's build folder. It is
# passed to its recipe alone and never exported, so that a check started from
# another outline's recipe (a sign-off fault, or the own checks of make
# signoff-compact) does not inherit it; give it on the command line to judge
# another database.
ifneq ($(origin SLACK_DB),command line)
SLACK_DB := $(LAYOUT_BUILD)/final/chest.odb
endif
ifneq ($(origin SLACK_SPEF),command line)
SLACK_SPEF := $(LAYOUT_BUILD)/final/chest.spef
endif

export CHECK_THREADS

# Flush a pattern through every scan chain
scan-flush:
	@mkdir -p $(CHECK_DIR)/scan_flush
	python3 scripts/cell_models.py --netlist $(SCAN_NETLIST) --model-dir $(CELL_MODEL_DIR) \
	    --out $(CHECK_DIR)/scan_flush/cells.v
	python3 scripts/scan_flush.py --netlist $(SCAN_NETLIST) --cells $(CHECK_DIR)/scan_flush/cells.v \
	    --macros $(SRAM_MODELS) --sim $(CURDIR)/$(CHECK_SIM) --run-dir $(CHECK_DIR)/scan_flush

# Hold the control outputs to known values after reset
xcheck:
	@mkdir -p $(CHECK_DIR)/xcheck
	python3 scripts/cell_models.py --netlist $(XCHECK_NETLIST) --model-dir $(CELL_MODEL_DIR) \
	    --out $(CHECK_DIR)/xcheck/cells.v
	python3 scripts/xcheck.py --netlist $(XCHECK_NETLIST) --cells $(CHECK_DIR)/xcheck/cells.v \
	    --macros $(SRAM_MODELS) --sim $(CURDIR)/$(CHECK_SIM) --run-dir $(CHECK_DIR)/xcheck

# Report the utilization and the Vt mix
util-vt:
	python3 scripts/util_vt.py --def $(UTIL_DEF) --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)

# Report the spare cells and check their ties, clocks, chains and reach
spare-report:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/spare_report.py --def $(SPARE_DEF) --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) \
	    --tsv $(CHECK_DIR)/spares.tsv

# Report the worst slack of the accumulator loops and the detector ports
slack-report:
	@mkdir -p $(CHECK_DIR)/slack_report
	SLACK_DB=$(SLACK_DB) SLACK_SPEF=$(SLACK_SPEF) SLACK_MACRO_GATES=$(SLACK_MACRO_GATES) $(call run_stage,scripts/slack_report.tcl,$(CHECK_DIR)/slack_report/slack_report.log)

# Time the hand-off views alone and read them back into the layout tool
VIEWS_CHECK_DIR = $(VIEWS_DIR)/$(LAYOUT_DESIGN)_views_check

# Allow 2 ps between the layout tool's timer and plain OpenSTA, whose delays of
# single stages on the extracted wires differed by up to 0.5 ps
VIEWS_TOLERANCE ?= 2.0

# Read shift mode without comparing its slack. Plain OpenSTA passes no rising
# edge through a clock gate whose SE is held at 1, as in shift, and the
# reference pin of the port delays sits behind one.
VIEWS_COMPARED ?= func
VIEWS_TIMING_RUNS = func:ss func:ff shift:ss shift:ff

# Compare setup at SS and hold at FF, the corners where each binds. At SS the
# two timers took different arcs of an AO32 cell for its least delay (12.8
# against 17.9 ps), and the compact layout's hold there read 2.75 ps apart,
# while plain OpenSTA matched sign-off within 0.4 ps.
VIEWS_BINDING ?= setup:ss hold:ff
views_check_env = VIEWS_DIR=$(VIEWS_DIR) VIEWS_TOLERANCE=$(VIEWS_TOLERANCE) VIEWS_COMPARED="$(VIEWS_COMPARED)" \
                  VIEWS_BINDING="$(VIEWS_BINDING)" \
                  FINAL_DEF=$(FINAL_DIR)/$(LAYOUT_DESIGN).def

views-check:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@echo "views_check: hand-off files in $(VIEWS_DIR), logs in $(VIEWS_CHECK_DIR)"
	@status=0; \
	for run in $(VIEWS_TIMING_RUNS); do \
	    mode=$${run%:*}; corner=$${run#*:}; log=$(VIEWS_CHECK_DIR)/timing_$${mode}_$$corner.log; \
	    $(views_check_env) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner timeout 1200 sta -no_init -exit scripts/views_timing.tcl > $$log 2>&1; \
	    code=$$?; grep "^views_check:" $$log; \
	    if [ $$code -ne 0 ] || ! grep -q -e "PASS within" -e "read cleanly" $$log; then \
	        echo "views_check: FAIL, timing of $$mode at $$corner ended with exit $$code, see $$log"; status=1; \
	    fi; \
	done; \
	log=$(VIEWS_CHECK_DIR)/readback.log; \
	$(views_check_env) timeout 600 $(PNR_RUN) scripts/views_readback.tcl > $$log 2>&1; \
	code=$$?; grep "^views_readback:" $$log; \
	if [ $$code -ne 0 ] || ! grep -q "^views_readback: PASS" $$log; then \
	    echo "views_readback: FAIL, readback ended with exit $$code, see $$log"; status=1; \
	fi; \
	if [ $$status -ne 0 ]; then echo "views_check: FAIL"; exit 1; fi; \
	echo "views_check: PASS"

.PHONY: scan-flush xcheck util-vt spare-report slack-report views-check
