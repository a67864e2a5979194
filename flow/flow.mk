# Layout stages

# Outline: wide (release 1.0) or compact (the derivative). Each has its setup
# file under flow/outlines, its build folder and its sign-off configuration.
# A build folder given on the command line overrides the outline's.
# Trial arrangements of the compact outline have setup files of their own,
# build in build/NAME and are judged against the compact outline's limits.
OUTLINE ?= wide
OUTLINES = $(basename $(notdir $(wildcard flow/outlines/*.tcl)))
ifeq ($(filter $(OUTLINE),$(OUTLINES)),)
$(error OUTLINE is $(OUTLINE), not one of $(OUTLINES))
endif
OUTLINE_CONFIG = $(if $(filter wide,$(OUTLINE)),signoff/chest.toml,signoff/chest_compact.toml)
OUTLINE_LIMITS = $(if $(filter wide,$(OUTLINE)),signoff/chest.limits.toml,signoff/chest_compact.limits.toml)
LAYOUT_OUTLINE = $(OUTLINE)
ifneq ($(origin LAYOUT_BUILD),command line)
LAYOUT_BUILD := $(if $(filter wide,$(OUTLINE)),build,build/$(OUTLINE))
endif
OUTLINE_SETUP = flow/outlines/$(OUTLINE).tcl
LAYOUT_NETLIST ?= build/synth/chest.v
LAYOUT_SDC ?= constraints/chest_func.sdc
LAYOUT_SHIFT_SDC ?= constraints/chest_shift.sdc
LAYOUT_DESIGN = chest
LAYOUT_PYTHON ?= python3

# Platform files that the layout reads beside the Liberty and LEF lists
KIT_TRACKS ?= $(KIT_DIR)/openRoad/make_tracks.tcl
KIT_RC ?= $(KIT_DIR)/setRC.tcl
KIT_LYT ?= $(KIT_DIR)/KLayout/asap7.lyt
KIT_RCX ?= $(KIT_DIR)/rcx_patterns.rules
MACRO_GDS ?= $(wildcard $(foreach name,$(MACRO_NAMES),$(KIT_DIR)/gds/$(name).gds))

export LAYOUT_BUILD LAYOUT_OUTLINE LAYOUT_NETLIST LAYOUT_SDC LAYOUT_SHIFT_SDC
export TECH_LEF CELL_LEF MACRO_LEF LIB_SS LIB_FF MACRO_LIB KIT_TRACKS KIT_RC KIT_RCX

FLOORPLAN_DIR = $(LAYOUT_BUILD)/floorplan
PLACE_DIR = $(LAYOUT_BUILD)/place
CTS_DIR = $(LAYOUT_BUILD)/cts
ROUTE_DIR = $(LAYOUT_BUILD)/route
ECO_DIR = $(LAYOUT_BUILD)/eco
FINAL_DIR = $(LAYOUT_BUILD)/final
VIEWS_DIR ?= $(LAYOUT_BUILD)/views
FLOORPLAN_SCRIPTS = $(addprefix flow/,settings.tcl open.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl scan_swap.tcl) $(OUTLINE_SETUP)
PLACE_SCRIPTS = $(addprefix flow/,settings.tcl open.tcl constraints.tcl place.tcl spares.tcl scan_stitch.tcl checks.tcl reports.tcl) $(OUTLINE_SETUP)
TIMED_SCRIPTS = $(addprefix flow/,settings.tcl open.tcl constraints.tcl modes.tcl clocks.tcl timing.tcl area.tcl) $(OUTLINE_SETUP)
LAYOUT_SDCS = $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC)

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

$(PLACE_DIR)/timing_shift.rpt: $(PLACE_DIR)/$(LAYOUT_DESIGN).odb $(LAYOUT_SHIFT_SDC) $(addprefix flow/,settings.tcl open.tcl shift.tcl constraints.tcl reports.tcl) $(OUTLINE_SETUP)
	@echo "place: timing in shift mode"
	$(call run_stage,flow/shift.tcl,$(@D)/shift.log)

# Draw the placed design, which the router cannot do itself
$(PLACE_DIR)/$(LAYOUT_DESIGN).png: $(PLACE_DIR)/$(LAYOUT_DESIGN).odb flow/image.py flow/settings.tcl
	$(LAYOUT_PYTHON) flow/image.py place

cts: $(CTS_DIR)/$(LAYOUT_DESIGN).odb

global-route: $(ROUTE_DIR)/$(LAYOUT_DESIGN)_global.odb

route: $(ROUTE_DIR)/$(LAYOUT_DESIGN).odb

eco: $(ECO_DIR)/$(LAYOUT_DESIGN).odb

finish: $(FINAL_DIR)/$(LAYOUT_DESIGN).odb $(FINAL_DIR)/$(LAYOUT_DESIGN).gds $(FINAL_DIR)/$(LAYOUT_DESIGN).png

$(CTS_DIR)/$(LAYOUT_DESIGN).odb: $(PLACE_DIR)/$(LAYOUT_DESIGN).odb $(LAYOUT_SDCS) $(TIMED_SCRIPTS) flow/cts.tcl flow/macro_clocks.tcl
	@mkdir -p $(@D)
	@echo "cts: $<"
	$(call run_stage,flow/cts.tcl,$(@D)/cts.log)

$(ROUTE_DIR)/$(LAYOUT_DESIGN)_global.odb: $(CTS_DIR)/$(LAYOUT_DESIGN).odb $(LAYOUT_SDCS) $(TIMED_SCRIPTS) flow/global_route.tcl
	@mkdir -p $(@D)
	@echo "global route: $<"
	$(call run_stage,flow/global_route.tcl,$(@D)/global_route.log)

$(ROUTE_DIR)/$(LAYOUT_DESIGN).odb: $(ROUTE_DIR)/$(LAYOUT_DESIGN)_global.odb $(LAYOUT_SDCS) $(TIMED_SCRIPTS) flow/route.tcl
	@echo "detailed route: $<"
	$(call run_stage,flow/route.tcl,$(@D)/route.log)

# Repair on the extracted routed wires what the estimates missed
$(ECO_DIR)/$(LAYOUT_DESIGN).odb: $(ROUTE_DIR)/$(LAYOUT_DESIGN).odb $(LAYOUT_SDCS) $(TIMED_SCRIPTS) flow/eco.tcl
	@mkdir -p $(@D)
	@echo "eco: $<"
	$(call run_stage,flow/eco.tcl,$(@D)/eco.log)

$(FINAL_DIR)/$(LAYOUT_DESIGN).odb: $(ECO_DIR)/$(LAYOUT_DESIGN).odb $(LAYOUT_SDCS) $(TIMED_SCRIPTS) flow/finish.tcl
	@mkdir -p $(@D)
	@echo "finish: $<"
	$(call run_stage,flow/finish.tcl,$(@D)/finish.log)

# Stream the cells' and macros' layouts into the routed DEF
$(FINAL_DIR)/$(LAYOUT_DESIGN).gds: $(FINAL_DIR)/$(LAYOUT_DESIGN).odb flow/gds.py
	$(LAYOUT_PYTHON) flow/gds.py --def $(FINAL_DIR)/$(LAYOUT_DESIGN).def --out $@ \
	    --tech $(KIT_LYT) --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) --gds $(CELL_GDS) $(MACRO_GDS)

$(FINAL_DIR)/$(LAYOUT_DESIGN).png: $(FINAL_DIR)/$(LAYOUT_DESIGN).odb flow/image.py flow/settings.tcl
	$(LAYOUT_PYTHON) flow/image.py final

# Hand-off views: abstract, Liberty at SS and FF, the resolved constraints and copies of the final files
VIEWS_CONSTRAINTS = $(addprefix $(VIEWS_DIR)/$(LAYOUT_DESIGN)_,func.sdc shift.sdc views_timing.rpt)

views: $(VIEWS_DIR)/$(LAYOUT_DESIGN)_ss.lib $(VIEWS_DIR)/$(LAYOUT_DESIGN)_ff.lib $(VIEWS_CONSTRAINTS)
	cp $(FINAL_DIR)/$(LAYOUT_DESIGN).gds $(FINAL_DIR)/$(LAYOUT_DESIGN).v $(FINAL_DIR)/$(LAYOUT_DESIGN).spef $(VIEWS_DIR)/
	@echo "views: $$(ls $(VIEWS_DIR) | grep -v -e '\.log$$' -e '_views_' | tr '\n' ' ')in $(VIEWS_DIR)"

$(VIEWS_DIR)/$(LAYOUT_DESIGN)_%.lib: $(FINAL_DIR)/$(LAYOUT_DESIGN).odb $(LAYOUT_SDC) flow/views.tcl flow/settings.tcl flow/constraints.tcl $(OUTLINE_SETUP)
	@mkdir -p $(@D)
	@echo "views: corner $*"
	VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) $(call run_stage,flow/views.tcl,$(@D)/views_$*.log)

# Write each mode's constraints as the timer resolved them, with the slack they give
$(VIEWS_CONSTRAINTS) &: $(FINAL_DIR)/$(LAYOUT_DESIGN).odb $(LAYOUT_SDCS) \
        $(addprefix flow/,views_sdc.tcl settings.tcl open.tcl constraints.tcl modes.tcl) $(OUTLINE_SETUP)
	@mkdir -p $(VIEWS_DIR)
	@echo "views: constraints of both modes"
	VIEWS_DIR=$(VIEWS_DIR) $(call run_stage,flow/views_sdc.tcl,$(VIEWS_DIR)/views_sdc.log)

check-floorplan:
	python3 scripts/check_floorplan.py --def $(PLACE_DIR)/$(LAYOUT_DESIGN).def \
	    --settings flow/settings.tcl $(OUTLINE_SETUP) --limits $(OUTLINE_LIMITS) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)

.PHONY: floorplan place cts global-route route eco finish views check-floorplan

# Congestion map of the global route: the track demand of its guides by tile
# and layer, drawn beside the route
CONGESTION_CUTS ?=
congestion-map: $(ROUTE_DIR)/$(LAYOUT_DESIGN)_global.odb scripts/route_guides.tcl scripts/congestion_map.py
	GUIDES_DB=$< GUIDES_OUT=$(ROUTE_DIR)/guides.txt $(call run_stage,scripts/route_guides.tcl,$(ROUTE_DIR)/guides.log)
	python3 scripts/congestion_map.py --guides $(ROUTE_DIR)/guides.txt --png $(ROUTE_DIR)/congestion.png \
	    --title $(OUTLINE) $(if $(CONGESTION_CUTS),--cut $(CONGESTION_CUTS))

# Drop map of a sign-off run's ir check (give its folder as IR_DIR)
IR_DIR ?= build/signoff/$(notdir $(basename $(OUTLINE_CONFIG)))/ir
drop-map:
	python3 scripts/drop_map.py --ir-dir $(IR_DIR) --out $(LAYOUT_BUILD)/drop_map

.PHONY: congestion-map drop-map
