# Register fix in metal only (release 1.3): interface version 2
#
# The frozen RTL, bench and model stay as release 1.2 made them. The patches
# in eco/ are applied to copies under $(V2_DIR), and the design file of
# version 2 names those copies.

V2_DIR = build/v2
# The spin's power patch is applied only to the spin's copy in lp/lp.mk, so
# that the version 2 fixes never read it. It comes in two parts, applied in
# this order: the gated SRAM clocks, and the anchor write data register that
# holds between written beats. A measurement build may name the first alone.
LP_PATCHES ?= eco/power_gates.patch eco/power_write_data.patch
V2_PATCHES = $(filter-out eco/power_%.patch,$(sort $(wildcard eco/*.patch)))
V2_SOURCES = $(wildcard rtl/*.v) tb/chest_tb.sv $(wildcard model/*.py)

v2-sources: $(V2_DIR)/design.json

$(V2_DIR)/design.json: design.json $(V2_SOURCES) $(V2_PATCHES) $(wildcard eco/bench_runs.txt) scripts/v2_design.py
	@echo "v2: patching copies of the RTL, bench and model in $(V2_DIR)"
	rm -rf $(V2_DIR)/rtl $(V2_DIR)/tb $(V2_DIR)/model
	mkdir -p $(V2_DIR)
	cp -r rtl tb model $(V2_DIR)/
	set -e; for p in $(V2_PATCHES); do echo "v2: $$p"; patch -s -p1 -d $(V2_DIR) --no-backup-if-mismatch < $$p; done
	python3 scripts/v2_design.py --design design.json --dir $(V2_DIR) $(if $(wildcard eco/bench_runs.txt),--runs eco/bench_runs.txt) --out $@

.PHONY: v2-sources

# Synthesize the patched RTL with the frozen design's settings. This netlist
# is not laid out: it is the reference of the fixed layouts' equivalence.
V2_SYNTH = $(V2_DIR)/synth/$(TOP).v

v2-synth: $(V2_SYNTH)

$(V2_SYNTH): $(RTL_FILES) eco/rtl.patch tools/synth.tcl $(SDC_FILE) | $(V2_DIR)/design.json
	$(MAKE) synth RTL_FILES="$(addprefix $(V2_DIR)/,$(RTL_FILES))" SYNTH_DIR=$(V2_DIR)/synth

.PHONY: v2-synth

# Start and status fix (releases 1.4 and 2.2)
#
# The patches in eco/start/ make a start that waits for a held slot or
# symbol take effect when a TUSER beat ends that unit, and let the APB status
# synchronizers follow the core reset alone. They go on top of version 2 in
# the copies under $(FIX_DIR), the reference of the wide outline's fix in
# metal, and on top of the power patches in the spin's copies. Release 1.3's
# copies under $(V2_DIR) read none of them.
START_RTL_PATCH = eco/start/rtl.patch
START_PATCHES = $(START_RTL_PATCH) $(wildcard eco/start/bench.patch)
START_RUNS = $(wildcard eco/start/bench_runs.txt)
FIX_DIR = build/v2fix
FIX_SYNTH = $(FIX_DIR)/synth/$(TOP).v

fix-sources: $(FIX_DIR)/design.json

$(FIX_DIR)/design.json: design.json $(V2_SOURCES) $(V2_PATCHES) $(START_PATCHES) $(START_RUNS) $(wildcard eco/bench_runs.txt) scripts/v2_design.py
	@echo "fix: patching copies of the RTL, bench and model in $(FIX_DIR)"
	rm -rf $(FIX_DIR)/rtl $(FIX_DIR)/tb $(FIX_DIR)/model
	mkdir -p $(FIX_DIR)
	cp -r rtl tb model $(FIX_DIR)/
	set -e; for p in $(V2_PATCHES) $(START_PATCHES); do echo "fix: $$p"; patch -s -p1 -d $(FIX_DIR) --no-backup-if-mismatch < $$p; done
	python3 scripts/v2_design.py --design design.json --dir $(FIX_DIR) \
	    $(foreach runs,$(wildcard eco/bench_runs.txt) $(START_RUNS),--runs $(runs)) --out $@

fix-synth: $(FIX_SYNTH)

$(FIX_SYNTH): $(RTL_FILES) $(V2_PATCHES) $(START_RTL_PATCH) tools/synth.tcl $(SDC_FILE) | $(FIX_DIR)/design.json
	$(MAKE) synth RTL_FILES="$(addprefix $(FIX_DIR)/,$(RTL_FILES))" SYNTH_DIR=$(FIX_DIR)/synth

.PHONY: fix-sources fix-synth

# Hold the base layouts to release 1.2's files
BASE_SUMS = eco/base_checksums.txt
BASE_BUILD = $(if $(filter wide,$(OUTLINE)),build,build/$(OUTLINE))

base-check:
	python3 scripts/base_check.py --sums $(BASE_SUMS) --build build --outline $(OUTLINE)

# Hold a build to releases 1.2, 1.3 and 2.1: both outlines' base files against
# release 1.2's sums, the version 2 netlist and both outlines' fixed final
# DEF, netlist and SPEF against release 1.3's (eco/release_checksums.txt, made
# by scripts/release_reference.sh), and the spin's netlist and final DEF,
# netlist and SPEF against release 2.1's (eco/spin_checksums.txt, made by
# scripts/spin_reference.sh). It only reads files and builds nothing: a
# missing file fails it. RELEASE_BUILD names another build folder to check.
RELEASE_SUMS = eco/release_checksums.txt
SPIN_SUMS = eco/spin_checksums.txt
RELEASE_BUILD = build

release-check:
	python3 scripts/base_check.py --sums $(BASE_SUMS) --release $(RELEASE_SUMS) --spin $(SPIN_SUMS) --build $(RELEASE_BUILD)

# Build what the release check reads, one step after the other. Synthesis
# runs only when its netlist is missing, so that a build beside it keeps its
# base layouts.
release-build:
	[ -f $(SYNTH_DIR)/$(TOP).v ] || $(MAKE) synth
	$(MAKE) OUTLINE=wide finish
	$(MAKE) OUTLINE=compact finish
	$(MAKE) v2-synth
	$(MAKE) OUTLINE=wide mfix
	$(MAKE) OUTLINE=compact mfix

# Map the fix onto the base layout's spares and route it
MFIX_BUILD = $(BASE_BUILD)/mfix
MFIX_MAP = $(MFIX_BUILD)/map
MFIX_SCRIPTS = flow/mfix.tcl $(addprefix flow/,settings.tcl open.tcl clocks.tcl modes.tcl timing.tcl area.tcl) $(OUTLINE_SETUP)
MFIX_LIBS = $(LIB_SS)

mfix: $(MFIX_BUILD)/final/$(LAYOUT_DESIGN).odb
	$(MAKE) OUTLINE=$(OUTLINE) LAYOUT_BUILD=$(MFIX_BUILD) -o $(MFIX_BUILD)/final/$(LAYOUT_DESIGN).odb \
	    $(MFIX_BUILD)/final/$(LAYOUT_DESIGN).gds $(MFIX_BUILD)/final/$(LAYOUT_DESIGN).png views

$(MFIX_BUILD)/final/$(LAYOUT_DESIGN).odb: $(BASE_BUILD)/final/$(LAYOUT_DESIGN).odb $(BASE_SUMS) scripts/base_check.py \
        scripts/eco_map.py scripts/logic_sim.py $(MFIX_SCRIPTS) $(LAYOUT_SDCS) | $(V2_SYNTH)
	$(MAKE) OUTLINE=$(OUTLINE) base-check
	rm -rf $(MFIX_BUILD)/final $(MFIX_BUILD)/views $(MFIX_MAP)
	mkdir -p $(MFIX_MAP) $(MFIX_BUILD)/final
	python3 scripts/eco_map.py --netlist $(BASE_BUILD)/final/$(LAYOUT_DESIGN).v --def $(BASE_BUILD)/final/$(LAYOUT_DESIGN).def \
	    --lib $(MFIX_LIBS) --tcl $(MFIX_MAP)/connect.tcl --record $(MFIX_MAP)/mapping.tsv | tee $(MFIX_MAP)/eco_map.log
	@grep -q "^eco_map: PASS" $(MFIX_MAP)/eco_map.log
	LAYOUT_BUILD=$(MFIX_BUILD) MFIX_BASE=$(BASE_BUILD) MFIX_CONNECT=$(MFIX_MAP)/connect.tcl \
	    $(call run_stage,flow/mfix.tcl,$(MFIX_BUILD)/final/mfix.log)

.PHONY: base-check release-check release-build mfix

# Report the wiring that the fix changed, by layer
MASK_LAYERS = M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9

mask-report:
	@mkdir -p $(MFIX_BUILD)/checks
	python3 scripts/mask_diff.py --base $(BASE_BUILD)/final/$(LAYOUT_DESIGN).def --fixed $(MFIX_BUILD)/final/$(LAYOUT_DESIGN).def \
	    --layers $(MASK_LAYERS) --nets $(MFIX_BUILD)/checks/mask_nets.tsv

# Whole sign-off of a fixed layout: the base rebuilt and held to release 1.2,
# the fix, the sign-off command and the own checks. The floorplan check reads
# the base's placed DEF, which the fix leaves as it is.
MFIX_OWN_CHECKS = scan-flush xcheck util-vt spare-report slack-report views-check

define signoff_eco_recipe
	@echo "signoff: $(1) base held to release 1.2, register fix, sign-off and the own checks"
	$(MAKE) synth
	$(MAKE) OUTLINE=$(1) finish
	$(MAKE) v2-synth
	$(MAKE) OUTLINE=$(1) mfix
	status=0; \
	signoff run $(2) || status=1; \
	$(MAKE) OUTLINE=$(1) -k base-check check-floorplan mask-report || status=1; \
	$(MAKE) OUTLINE=$(1) LAYOUT_BUILD=$(3) -k $(MFIX_OWN_CHECKS) || status=1; \
	exit $$status
endef

signoff-eco:
	$(call signoff_eco_recipe,wide,signoff/chest_eco.toml,build/mfix)

signoff-compact-eco:
	$(call signoff_eco_recipe,compact,signoff/chest_compact_eco.toml,build/compact/mfix)

.PHONY: mask-report signoff-eco signoff-compact-eco

# Start and status fix on the routed layouts (releases 1.4 and 2.2): add its
# gates beside the registers that they feed, take a spare flop for the new
# register, route the touched nets, and run the ECO and finish stages on the
# result. Each outline's fix goes on release 1.3's layout, and lp/lp.mk puts
# it on the spin's.
SFIX_BASE ?= $(MFIX_BUILD)
SFIX_BUILD ?= $(BASE_BUILD)/sfix
SFIX_MAP = $(SFIX_BUILD)/map
SFIX_LAYOUT ?= OUTLINE=$(OUTLINE)
# The script that writes the edits, scripts/$(SFIX_ECO)_eco.py; the busy
# status fix below names its own
SFIX_ECO ?= start

sfix: $(SFIX_BUILD)/route/$(LAYOUT_DESIGN).odb
	$(MAKE) $(SFIX_LAYOUT) LAYOUT_BUILD=$(SFIX_BUILD) -o $(SFIX_BUILD)/route/$(LAYOUT_DESIGN).odb finish views

$(SFIX_BUILD)/route/$(LAYOUT_DESIGN).odb: $(SFIX_BASE)/final/$(LAYOUT_DESIGN).odb scripts/$(SFIX_ECO)_eco.py scripts/start_eco.py \
        scripts/logic_sim.py scripts/netlist.py flow/sfix.tcl $(MFIX_SCRIPTS) $(LAYOUT_SDCS)
	rm -rf $(SFIX_BUILD)
	mkdir -p $(SFIX_MAP) $(SFIX_BUILD)/route
	python3 scripts/$(SFIX_ECO)_eco.py --netlist $(SFIX_BASE)/final/$(LAYOUT_DESIGN).v --def $(SFIX_BASE)/final/$(LAYOUT_DESIGN).def \
	    --lib $(MFIX_LIBS) --tcl $(SFIX_MAP)/connect.tcl --record $(SFIX_MAP)/mapping.tsv \
	    | tee $(SFIX_MAP)/$(SFIX_ECO)_eco.log
	@grep -q "^$(SFIX_ECO)_eco: PASS" $(SFIX_MAP)/$(SFIX_ECO)_eco.log
	LAYOUT_BUILD=$(SFIX_BUILD) SFIX_BASE=$(SFIX_BASE) SFIX_CONNECT=$(SFIX_MAP)/connect.tcl \
	    $(call run_stage,flow/sfix.tcl,$(SFIX_BUILD)/route/sfix.log)

# Whole sign-off of an outline's start and status fix: release 1.3's layout
# rebuilt on its base, which make mfix holds to release 1.2, the fix, the
# sign-off command and the own checks. The floorplan check reads release
# 1.2's placed DEF, which neither fix moves.
SFIX_OWN_CHECKS = scan-flush xcheck util-vt spare-report slack-report views-check

define signoff_fix_recipe
	@echo "signoff: $(1) release 1.3 rebuilt and held, start and status fix, sign-off and the own checks"
	$(MAKE) synth
	$(MAKE) OUTLINE=$(1) finish
	$(MAKE) v2-synth
	$(MAKE) OUTLINE=$(1) mfix
	$(MAKE) fix-sources
	$(MAKE) fix-synth
	$(MAKE) OUTLINE=$(1) sfix
	status=0; \
	signoff run $(2) || status=1; \
	$(MAKE) OUTLINE=$(1) -k check-floorplan || status=1; \
	$(MAKE) OUTLINE=$(1) LAYOUT_BUILD=$(3) -k $(SFIX_OWN_CHECKS) || status=1; \
	exit $$status
endef

signoff-fix:
	$(call signoff_fix_recipe,wide,signoff/chest_fix.toml,build/sfix)

signoff-compact-fix:
	$(call signoff_fix_recipe,compact,signoff/chest_compact_fix.toml,build/compact/sfix)

.PHONY: sfix signoff-fix signoff-compact-fix

# Busy status fix (releases 1.5 and 2.3)
#
# The patches in eco/busy/ make SLOT_BUSY and SYMBOL_BUSY count a unit that
# the start and status fix parks as held, while the adoption still sees the
# path as idle. They go on top of the start and status fix in the copies
# under $(BFIX_DIR), the reference of the outlines' second fix in metal, and
# lp/lp.mk puts them on the spin's.
BFIX_RTL_PATCH = eco/busy/rtl.patch
BFIX_PATCHES = $(BFIX_RTL_PATCH) $(wildcard eco/busy/bench.patch)
BFIX_RUNS = $(wildcard eco/busy/bench_runs.txt)
BFIX_DIR = build/v2busy
BFIX_SYNTH = $(BFIX_DIR)/synth/$(TOP).v

busy-sources: $(BFIX_DIR)/design.json

$(BFIX_DIR)/design.json: design.json $(V2_SOURCES) $(V2_PATCHES) $(START_PATCHES) $(BFIX_PATCHES) $(START_RUNS) $(BFIX_RUNS) \
        $(wildcard eco/bench_runs.txt) scripts/v2_design.py
	@echo "busy: patching copies of the RTL, bench and model in $(BFIX_DIR)"
	rm -rf $(BFIX_DIR)/rtl $(BFIX_DIR)/tb $(BFIX_DIR)/model
	mkdir -p $(BFIX_DIR)
	cp -r rtl tb model $(BFIX_DIR)/
	set -e; for p in $(V2_PATCHES) $(START_PATCHES) $(BFIX_PATCHES); do echo "busy: $$p"; patch -s -p1 -d $(BFIX_DIR) --no-backup-if-mismatch < $$p; done
	python3 scripts/v2_design.py --design design.json --dir $(BFIX_DIR) \
	    $(foreach runs,$(wildcard eco/bench_runs.txt) $(START_RUNS) $(BFIX_RUNS),--runs $(runs)) --out $@

busy-synth: $(BFIX_SYNTH)

$(BFIX_SYNTH): $(RTL_FILES) $(V2_PATCHES) $(START_RTL_PATCH) $(BFIX_RTL_PATCH) tools/synth.tcl $(SDC_FILE) | $(BFIX_DIR)/design.json
	$(MAKE) synth RTL_FILES="$(addprefix $(BFIX_DIR)/,$(RTL_FILES))" SYNTH_DIR=$(BFIX_DIR)/synth

# Put the fix on release 1.4's routed layout of an outline: two gates beside
# each status register, and the touched nets routed
BFIX_BUILD = $(BASE_BUILD)/bfix

bfix:
	$(MAKE) OUTLINE=$(OUTLINE) SFIX_BASE=$(SFIX_BUILD) SFIX_BUILD=$(BFIX_BUILD) SFIX_ECO=busy sfix

# Whole sign-off of an outline's busy status fix: releases 1.3 and 1.4
# rebuilt, each on the layout before it, the fix, the sign-off command and
# the own checks. The floorplan check reads release 1.2's placed DEF, which
# none of the fixes moves.
define signoff_busy_recipe
	@echo "signoff: $(1) releases 1.3 and 1.4 rebuilt, busy status fix, sign-off and the own checks"
	$(MAKE) synth
	$(MAKE) OUTLINE=$(1) finish
	$(MAKE) v2-synth
	$(MAKE) OUTLINE=$(1) mfix
	$(MAKE) fix-sources
	$(MAKE) fix-synth
	$(MAKE) OUTLINE=$(1) sfix
	$(MAKE) busy-sources
	$(MAKE) busy-synth
	$(MAKE) OUTLINE=$(1) bfix
	status=0; \
	signoff run $(2) || status=1; \
	$(MAKE) OUTLINE=$(1) -k check-floorplan || status=1; \
	$(MAKE) OUTLINE=$(1) LAYOUT_BUILD=$(3) -k $(SFIX_OWN_CHECKS) || status=1; \
	exit $$status
endef

signoff-busy:
	$(call signoff_busy_recipe,wide,signoff/chest_busy.toml,build/bfix)

signoff-compact-busy:
	$(call signoff_busy_recipe,compact,signoff/chest_compact_busy.toml,build/compact/bfix)

.PHONY: busy-sources busy-synth bfix signoff-busy signoff-compact-busy
