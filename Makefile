# Tubesnout-CHEST build

TOP = chest
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/kit.mk
include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk
include lp/lp.mk
include lp/arrival.mk
include tests/formal/formal.mk

# RTL in the order of design.json
RTL_FILES = $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.v))

# Synthesis
SYNTH_DIR ?= build/synth
SDC_FILE = constraints/chest_func.sdc
LANES ?=
UNITS = u_anchor u_interp u_matrix_out u_cov.u_resid u_cov.u_engine u_cov.u_engine.g_lane* \
        u_cov.u_smoother u_cov.u_cov_out u_apb u_ctrl u_reset_core u_reset_apb u_reset_core_p

# Equivalence
CLOCKS = clk pclk
SCAN_ENABLE = scan_en
SCAN_OUTPUTS = scan_out
NETLIST ?= $(SYNTH_DIR)/$(TOP).v
PLACED_NETLIST ?= build/place/$(TOP).v

help:
	@echo "make synth          synthesize $(TOP) into $(SYNTH_DIR) (LANES=n overrides the RTL)"
	@echo "make equiv          prove NETLIST (default $(SYNTH_DIR)/$(TOP).v) equal to the RTL"
	@echo "make equiv-placed   prove the placed netlist $(PLACED_NETLIST) equal to the RTL"
	@echo "make kit-check      check that the ASAP7 platform files are present"
	@echo "make ci             run the checks of every landing"
	@echo "make signoff        rebuild to GDS and the hand-off views, then run the whole sign-off and the own checks"
	@echo "make signoff-compact the same for the compact outline, from the same synthesis"
	@echo "make signoff-lp     build releases 1.2 and 1.3 and the low-power spin, then sign off the spin with the own checks"
	@echo "make lp             synthesize the low-power spin with inferred clock gates and lay it out in build/lp"
	@echo "make signoff-lp-fix build releases 1.2, 1.3 and 2.1, put the start and status fix on 2.1 (release 2.2), sign it off"
	@echo "make signoff-fix    put the start and status fix on release 1.3's wide layout (release 1.4) and sign it off"
	@echo "make signoff-compact-fix the same for the compact outline"
	@echo "make release-check  compare the build with releases 1.2's and 1.3's checksums"
	@echo "make arrival-check  compare the mean clock arrival with release 1.3's compact layout (OUTLINE=compact LAYOUT_BUILD=build/lp)"
	@echo "OUTLINE=compact     builds the compact outline's layout in build/compact (default: wide, in build)"
	@echo "Layout stages come from flow/flow.mk."

synth: kit-check
	@echo "synth: $(TOP) from $(words $(RTL_FILES)) RTL files into $(SYNTH_DIR)"
	$(synth_recipe)

equiv: EQ_NETLIST = $(NETLIST)
equiv: EQ_DIR = build/equiv/$(notdir $(patsubst %/,%,$(dir $(NETLIST))))_$(basename $(notdir $(NETLIST)))
equiv: kit-check
	$(equivalence_recipe)

equiv-placed: EQ_NETLIST = $(PLACED_NETLIST)
equiv-placed: EQ_DIR = build/equiv/placed
equiv-placed: kit-check
	$(equivalence_recipe)

ci:
	@echo "ci: running scripts/ci.sh"
	scripts/ci.sh

# Whole sign-off from the RTL, of the wide outline (release 1.0) or the
# compact one. The own checks run even when the sign-off command fails, so
# that one run shows every miss.
OWN_CHECKS = check-floorplan scan-flush xcheck util-vt spare-report slack-report views-check

define signoff_recipe
	@echo "signoff: synthesis, $(1) layout to GDS, hand-off views, sign-off and the own checks"
	$(MAKE) synth
	$(MAKE) OUTLINE=$(1) finish views
	status=0; \
	signoff run $(2) || status=1; \
	$(MAKE) OUTLINE=$(1) -k $(OWN_CHECKS) || status=1; \
	exit $$status
endef

signoff:
	$(call signoff_recipe,wide,signoff/chest.toml)

signoff-compact:
	$(call signoff_recipe,compact,signoff/chest_compact.toml)

.PHONY: help synth equiv equiv-placed ci signoff signoff-compact
