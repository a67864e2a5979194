# Project checks

include tools/checks_tools.mk

CHECK_DIR ?= build/checks
CHECK_THREADS ?= 3
CELL_MODEL_DIR ?= $(KIT_DIR)/verilog/stdcell
SRAM_MODELS = sim/fakeram7_256x256.v sim/fakeram7_64x256.v

# Check the final layout once it exists, and the placed one until then
checked_layout = $(firstword $(wildcard build/final/$(1)) build/place/$(1))
SCAN_NETLIST ?= $(call checked_layout,chest.v)
XCHECK_NETLIST ?= $(call checked_layout,chest.v)
UTIL_DEF ?= $(call checked_layout,chest.def)
SLACK_DB ?= build/final/chest.odb
SLACK_SPEF ?= build/final/chest.spef

export CHECK_THREADS SLACK_DB SLACK_SPEF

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

# Report the worst slack of the accumulator loops and the detector ports
slack-report:
	@mkdir -p $(CHECK_DIR)/slack_report
	$(call run_stage,scripts/slack_report.tcl,$(CHECK_DIR)/slack_report/slack_report.log)

.PHONY: scan-flush xcheck util-vt slack-report
