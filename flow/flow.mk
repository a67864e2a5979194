# Layout stages

LAYOUT_BUILD ?= build
LAYOUT_NETLIST ?= build/synth/chest.v
LAYOUT_SDC ?= constraints/chest_func.sdc
LAYOUT_SHIFT_SDC ?= constraints/chest_shift.sdc
LAYOUT_DESIGN = chest
LAYOUT_PYTHON ?= python3

# Platform files that the layout reads beside the Liberty and LEF lists
KIT_TRACKS ?= $(KIT_DIR)/openRoad/make_tracks.tcl
KIT_RC ?= $(KIT_DIR)/setRC.tcl

export LAYOUT_BUILD LAYOUT_NETLIST LAYOUT_SDC LAYOUT_SHIFT_SDC
export TECH_LEF CELL_LEF MACRO_LEF LIB_SS LIB_FF MACRO_LIB KIT_TRACKS KIT_RC

FLOORPLAN_DIR = $(LAYOUT_BUILD)/floorplan
PLACE_DIR = $(LAYOUT_BUILD)/place
FLOORPLAN_SCRIPTS = $(addprefix flow/,settings.tcl open.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl scan_swap.tcl)
PLACE_SCRIPTS = $(addprefix flow/,settings.tcl open.tcl constraints.tcl place.tcl scan_stitch.tcl checks.tcl reports.tcl)

# Run one stage script and keep its log
# Pipe through tee under pipefail so that a failing stage still fails make.
run_stage = bash -o pipefail -c '$(PNR_RUN) $(1) 2>&1 | tee $(2)'

floorplan: $(FLOORPLAN_DIR)/$(LAYOUT_DESIGN).odb

place: $(PLACE_DIR)/$(LAYOUT_DESIGN).odb $(PLACE_DIR)/timing_shift.rpt $(PLACE_DIR)/$(LAYOUT_DESIGN).png

$(FLOORPLAN_DIR)/$(LAYOUT_DESIGN).odb: $(LAYOUT_NETLIST) $(FLOORPLAN_SCRIPTS)
	@mkdir -p $(@D)
	@echo "floorplan: $(LAYOUT_NETLIST)"
	$(call run_stage,flow/floorplan.tcl,$(@D)/floorplan.log)

$(PLACE_DIR)/$(LAYOUT_DESIGN).odb: $(FLOORPLAN_DIR)/$(LAYOUT_DESIGN).odb $(LAYOUT_SDC) $(PLACE_SCRIPTS)
	@mkdir -p $(@D)
	@echo "place: $<"
	$(call run_stage,flow/place.tcl,$(@D)/place.log)

$(PLACE_DIR)/timing_shift.rpt: $(PLACE_DIR)/$(LAYOUT_DESIGN).odb $(LAYOUT_SHIFT_SDC) $(addprefix flow/,settings.tcl open.tcl shift.tcl constraints.tcl reports.tcl)
	@echo "place: timing in shift mode"
	$(call run_stage,flow/shift.tcl,$(@D)/shift.log)

# Draw the placed design, which the router cannot do itself
$(PLACE_DIR)/$(LAYOUT_DESIGN).png: $(PLACE_DIR)/$(LAYOUT_DESIGN).odb flow/image.py flow/settings.tcl
	$(LAYOUT_PYTHON) flow/image.py

check-floorplan:
	python3 scripts/check_floorplan.py --def $(PLACE_DIR)/$(LAYOUT_DESIGN).def \
	    --settings flow/settings.tcl --limits signoff/chest.limits.toml \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)

.PHONY: floorplan place check-floorplan
