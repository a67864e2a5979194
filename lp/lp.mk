# Low-power spin of the compact outline (release 2.0)
#
# Interface version 2 as release 1.3's patches make it, synthesized with
# clock gates inferred, and laid out anew in the compact outline's die, pins,
# macro places and power grid. Its build is build/lp; the builds of releases
# 1.2 and 1.3 read none of its settings.

LP_DIR = build/lp
LP_SYNTH_DIR = $(LP_DIR)/synth
LP_SYNTH = $(LP_SYNTH_DIR)/$(TOP).v

include lp/synth.mk

# Sources of the spin (release 2.1): interface version 2 with the power patch
# on top. The copies of the RTL, bench and model under $(LP_SRC_DIR) take
# version 2's patches and then $(LP_PATCHES), and the spin's design file names
# them. The version 2 fixes and the base builds read none of it.
LP_SRC_DIR = build/v2lp

lp-sources: $(LP_SRC_DIR)/design.json

$(LP_SRC_DIR)/design.json: design.json $(V2_SOURCES) $(V2_PATCHES) $(LP_PATCHES) $(wildcard eco/bench_runs.txt) scripts/v2_design.py
	@echo "lp: patching copies of the RTL, bench and model in $(LP_SRC_DIR)"
	rm -rf $(LP_SRC_DIR)/rtl $(LP_SRC_DIR)/tb $(LP_SRC_DIR)/model
	mkdir -p $(LP_SRC_DIR)
	cp -r rtl tb model $(LP_SRC_DIR)/
	set -e; for p in $(V2_PATCHES) $(LP_PATCHES); do echo "lp: $$p"; patch -s -p1 -d $(LP_SRC_DIR) --no-backup-if-mismatch < $$p; done
	python3 scripts/v2_design.py --design design.json --dir $(LP_SRC_DIR) $(if $(wildcard eco/bench_runs.txt),--runs eco/bench_runs.txt) --out $@

.PHONY: lp-sources

lp-synth: $(LP_SYNTH)

$(LP_SYNTH): $(RTL_FILES) $(V2_PATCHES) $(LP_PATCHES) tools/synth.tcl tools/synth_lp.tcl lp/synth.mk $(SDC_FILE) | $(LP_SRC_DIR)/design.json
	$(MAKE) synth RTL_FILES="$(addprefix $(LP_SRC_DIR)/,$(RTL_FILES))" SYNTH_DIR=$(LP_SYNTH_DIR) \
	    SYNTH_HOOK=tools/synth_lp.tcl SYNTH_GATE_MIN_BITS=$(LP_GATE_MIN_BITS) SYNTH_GATE_MAX_BITS=$(LP_GATE_MAX_BITS) \
	    SYNTH_GATE_EXCEPT="$(LP_GATE_EXCEPT)" SYNTH_POWER_WEIGHT=$(LP_POWER_WEIGHT)

.PHONY: lp-synth

# Drive the inferred gates' test enables from the scan enable, as the
# instantiated gates' are. Synthesis ties them low.
LP_NETLIST = $(LP_SYNTH_DIR)/$(TOP)_gated.v

$(LP_NETLIST): $(LP_SYNTH) scripts/gate_test_enable.py
	python3 scripts/gate_test_enable.py --netlist $(LP_SYNTH) --out $@

# Layout in the compact outline's die, with the spin's own settings and steps
LP_LAYOUT = OUTLINE=compact LAYOUT_BUILD=$(LP_DIR) LAYOUT_NETLIST=$(LP_NETLIST) LAYOUT_EXTRA_SETUP=lp/layout.tcl SLACK_MACRO_GATES=10
export LAYOUT_EXTRA_SETUP

$(LP_DIR)/floorplan/$(LAYOUT_DESIGN).odb: lp/layout.tcl lp/frozen_pins.tcl lp/compact_pins.txt
$(LP_DIR)/cts/$(LAYOUT_DESIGN).odb: lp/clock_gates.tcl lp/clock_balance.tcl lp/port_buffers.tcl
$(LP_DIR)/route/$(LAYOUT_DESIGN)_global.odb: lp/power_recovery.tcl
$(LP_DIR)/eco/$(LAYOUT_DESIGN).odb: lp/macro_clock_trim.tcl lp/macro_clock_reference.txt lp/clock_arrival_reference.txt

lp-place: $(LP_NETLIST)
	$(MAKE) $(LP_LAYOUT) place

lp: $(LP_NETLIST)
	$(MAKE) $(LP_LAYOUT) finish views

# Prove the placed netlist equal to version 2's RTL, guided by the hints of
# the inferred gates. The layout drives their test enables from scan_en, which
# the job holds at 0, as synthesis ties them.
lp-equiv-placed:
	$(MAKE) equiv-placed PLACED_NETLIST=$(LP_DIR)/place/$(TOP).v SYNTH_DIR=$(LP_SYNTH_DIR) \
	    RTL_FILES="$(addprefix $(LP_SRC_DIR)/,$(RTL_FILES))" EQ_HINTS=$(LP_SYNTH_DIR)/hints EQ_DIR=build/equiv/lp_placed

# Whole sign-off of the spin. The compact base's final DEF holds the frozen
# pins, outline and grid, and the release check reads releases 1.2's and
# 1.3's files, which build beside the spin.
LP_OWN_CHECKS = check-floorplan scan-flush xcheck util-vt spare-report slack-report views-check arrival-check busy-proof release-check

signoff-lp:
	@echo "signoff: releases 1.2 and 1.3 beside the low-power spin, sign-off and the own checks"
	$(MAKE) synth
	$(MAKE) v2-sources
	$(MAKE) lp-sources
	$(MAKE) OUTLINE=compact finish
	mkdir -p $(LP_DIR)
	$(MAKE) lp > $(LP_DIR)/lp.log 2>&1 & spin=$$!; \
	$(MAKE) release-build > $(LP_DIR)/release_build.log 2>&1 & releases=$$!; \
	status=0; \
	wait $$spin || { echo "signoff: the spin's build failed, see $(LP_DIR)/lp.log"; status=1; }; \
	wait $$releases || { echo "signoff: the build of releases 1.2 and 1.3 failed, see $(LP_DIR)/release_build.log"; status=1; }; \
	exit $$status
	status=0; \
	signoff run signoff/chest_lp.toml || status=1; \
	$(MAKE) $(LP_LAYOUT) BUSY_RTL=$(LP_SRC_DIR)/rtl -k $(LP_OWN_CHECKS) || status=1; \
	exit $$status

.PHONY: lp-place lp lp-equiv-placed signoff-lp

# Sources of release 2.2: the spin's with the start and status fix on top, the
# reference of the spin's fix in metal. Its netlist is synthesized with the
# spin's settings and is not laid out.
LPFIX_DIR = build/v2lpfix
LPFIX_SYNTH = $(LPFIX_DIR)/synth/$(TOP).v

lpfix-sources: $(LPFIX_DIR)/design.json

$(LPFIX_DIR)/design.json: design.json $(V2_SOURCES) $(V2_PATCHES) $(LP_PATCHES) $(START_PATCHES) $(START_RUNS) $(wildcard eco/bench_runs.txt) scripts/v2_design.py
	@echo "lp: patching copies of the RTL, bench and model in $(LPFIX_DIR)"
	rm -rf $(LPFIX_DIR)/rtl $(LPFIX_DIR)/tb $(LPFIX_DIR)/model
	mkdir -p $(LPFIX_DIR)
	cp -r rtl tb model $(LPFIX_DIR)/
	set -e; for p in $(V2_PATCHES) $(LP_PATCHES) $(START_PATCHES); do echo "lp: $$p"; patch -s -p1 -d $(LPFIX_DIR) --no-backup-if-mismatch < $$p; done
	python3 scripts/v2_design.py --design design.json --dir $(LPFIX_DIR) \
	    $(foreach runs,$(wildcard eco/bench_runs.txt) $(START_RUNS),--runs $(runs)) --out $@

lpfix-synth: $(LPFIX_SYNTH)

$(LPFIX_SYNTH): $(RTL_FILES) $(V2_PATCHES) $(LP_PATCHES) $(START_RTL_PATCH) tools/synth.tcl tools/synth_lp.tcl lp/synth.mk $(SDC_FILE) | $(LPFIX_DIR)/design.json
	$(MAKE) synth RTL_FILES="$(addprefix $(LPFIX_DIR)/,$(RTL_FILES))" SYNTH_DIR=$(LPFIX_DIR)/synth \
	    SYNTH_HOOK=tools/synth_lp.tcl SYNTH_GATE_MIN_BITS=$(LP_GATE_MIN_BITS) SYNTH_GATE_MAX_BITS=$(LP_GATE_MAX_BITS) \
	    SYNTH_GATE_EXCEPT="$(LP_GATE_EXCEPT)" SYNTH_POWER_WEIGHT=$(LP_POWER_WEIGHT)

# Put the start and status fix on the spin's routed layout
LPFIX_BUILD = build/lp_sfix

lp-sfix:
	$(MAKE) OUTLINE=compact SFIX_BASE=$(LP_DIR) SFIX_BUILD=$(LPFIX_BUILD) \
	    SFIX_LAYOUT="OUTLINE=compact LAYOUT_NETLIST=$(LP_NETLIST) SLACK_MACRO_GATES=10" sfix

# Whole sign-off of release 2.2: releases 1.2 and 1.3 and the spin's release
# 2.1 built beside each other, the fix on release 2.1, the sign-off command
# and the own checks. The floorplan check reads release 2.1's placed DEF,
# which the fix does not move.
LPFIX_OWN_CHECKS = scan-flush xcheck util-vt spare-report slack-report views-check arrival-check busy-proof release-check

signoff-lp-fix:
	@echo "signoff: releases 1.2, 1.3 and 2.1, the start and status fix on 2.1, sign-off and the own checks"
	$(MAKE) synth
	$(MAKE) v2-sources
	$(MAKE) lp-sources
	$(MAKE) lpfix-sources
	$(MAKE) OUTLINE=compact finish
	mkdir -p $(LP_DIR)
	$(MAKE) lp > $(LP_DIR)/lp.log 2>&1 & spin=$$!; \
	$(MAKE) release-build > $(LP_DIR)/release_build.log 2>&1 & releases=$$!; \
	$(MAKE) lpfix-synth > $(LP_DIR)/lpfix_synth.log 2>&1 & reference=$$!; \
	status=0; \
	wait $$spin || { echo "signoff: the spin's build failed, see $(LP_DIR)/lp.log"; status=1; }; \
	wait $$releases || { echo "signoff: the build of releases 1.2 and 1.3 failed, see $(LP_DIR)/release_build.log"; status=1; }; \
	wait $$reference || { echo "signoff: the fixed RTL's synthesis failed, see $(LP_DIR)/lpfix_synth.log"; status=1; }; \
	exit $$status
	$(MAKE) lp-sfix
	status=0; \
	signoff run signoff/chest_lp_fix.toml || status=1; \
	$(MAKE) $(LP_LAYOUT) -k check-floorplan || status=1; \
	$(MAKE) OUTLINE=compact LAYOUT_BUILD=$(LPFIX_BUILD) LAYOUT_NETLIST=$(LP_NETLIST) SLACK_MACRO_GATES=10 \
	    BUSY_RTL=$(LPFIX_DIR)/rtl -k $(LPFIX_OWN_CHECKS) || status=1; \
	exit $$status

.PHONY: lpfix-sources lpfix-synth lp-sfix signoff-lp-fix

# Measurement build of the power patch's first part alone: the gated SRAM
# clocks, with the anchor write data register loading every cycle as in
# version 2. Sign-off's power figure on it, against run 38 and the whole
# patch, gives each part's gain. Its sources, synthesis and layout go to
# build/v2lp_gates and build/lp_gates; the spin's build reads none of them.
LP_GATES_ONLY = LP_DIR=build/lp_gates LP_SRC_DIR=build/v2lp_gates LP_PATCHES=eco/power_gates.patch

lp-gates-only:
	$(MAKE) $(LP_GATES_ONLY) lp-sources
	$(MAKE) $(LP_GATES_ONLY) lp

lp-gates-only-power:
	signoff run signoff/chest_lp.toml --only power -D build=build/lp_gates --out build/signoff/lp_gates_only_power

.PHONY: lp-gates-only lp-gates-only-power

# Sources of release 2.3: release 2.2's with the busy status fix on top, the
# reference of the spin's second fix in metal
LPBUSY_DIR = build/v2lpbusy
LPBUSY_SYNTH = $(LPBUSY_DIR)/synth/$(TOP).v

lpbusy-sources: $(LPBUSY_DIR)/design.json

$(LPBUSY_DIR)/design.json: design.json $(V2_SOURCES) $(V2_PATCHES) $(LP_PATCHES) $(START_PATCHES) $(BFIX_PATCHES) $(START_RUNS) $(BFIX_RUNS) \
        $(wildcard eco/bench_runs.txt) scripts/v2_design.py
	@echo "lp: patching copies of the RTL, bench and model in $(LPBUSY_DIR)"
	rm -rf $(LPBUSY_DIR)/rtl $(LPBUSY_DIR)/tb $(LPBUSY_DIR)/model
	mkdir -p $(LPBUSY_DIR)
	cp -r rtl tb model $(LPBUSY_DIR)/
	set -e; for p in $(V2_PATCHES) $(LP_PATCHES) $(START_PATCHES) $(BFIX_PATCHES); do echo "lp: $$p"; patch -s -p1 -d $(LPBUSY_DIR) --no-backup-if-mismatch < $$p; done
	python3 scripts/v2_design.py --design design.json --dir $(LPBUSY_DIR) \
	    $(foreach runs,$(wildcard eco/bench_runs.txt) $(START_RUNS) $(BFIX_RUNS),--runs $(runs)) --out $@

lpbusy-synth: $(LPBUSY_SYNTH)

$(LPBUSY_SYNTH): $(RTL_FILES) $(V2_PATCHES) $(LP_PATCHES) $(START_RTL_PATCH) $(BFIX_RTL_PATCH) tools/synth.tcl tools/synth_lp.tcl lp/synth.mk $(SDC_FILE) | $(LPBUSY_DIR)/design.json
	$(MAKE) synth RTL_FILES="$(addprefix $(LPBUSY_DIR)/,$(RTL_FILES))" SYNTH_DIR=$(LPBUSY_DIR)/synth \
	    SYNTH_HOOK=tools/synth_lp.tcl SYNTH_GATE_MIN_BITS=$(LP_GATE_MIN_BITS) SYNTH_GATE_MAX_BITS=$(LP_GATE_MAX_BITS) \
	    SYNTH_GATE_EXCEPT="$(LP_GATE_EXCEPT)" SYNTH_POWER_WEIGHT=$(LP_POWER_WEIGHT)

# Put the busy status fix on release 2.2's routed layout
LPBUSY_BUILD = build/lp_bfix

lp-bfix:
	$(MAKE) OUTLINE=compact SFIX_BASE=$(LPFIX_BUILD) SFIX_BUILD=$(LPBUSY_BUILD) SFIX_ECO=busy \
	    SFIX_LAYOUT="OUTLINE=compact LAYOUT_NETLIST=$(LP_NETLIST) SLACK_MACRO_GATES=10" sfix

# Whole sign-off of release 2.3: releases 1.2, 1.3 and 2.1 built beside each
# other, release 2.2's fix on 2.1, the busy status fix on 2.2, the sign-off
# command and the own checks
signoff-lp-busy:
	@echo "signoff: releases 1.2, 1.3, 2.1 and 2.2, the busy status fix on 2.2, sign-off and the own checks"
	$(MAKE) synth
	$(MAKE) v2-sources
	$(MAKE) lp-sources
	$(MAKE) lpfix-sources
	$(MAKE) lpbusy-sources
	$(MAKE) OUTLINE=compact finish
	mkdir -p $(LP_DIR)
	$(MAKE) lp > $(LP_DIR)/lp.log 2>&1 & spin=$$!; \
	$(MAKE) release-build > $(LP_DIR)/release_build.log 2>&1 & releases=$$!; \
	$(MAKE) lpfix-synth > $(LP_DIR)/lpfix_synth.log 2>&1 & reference=$$!; \
	$(MAKE) lpbusy-synth > $(LP_DIR)/lpbusy_synth.log 2>&1 & busy=$$!; \
	status=0; \
	wait $$spin || { echo "signoff: the spin's build failed, see $(LP_DIR)/lp.log"; status=1; }; \
	wait $$releases || { echo "signoff: the build of releases 1.2 and 1.3 failed, see $(LP_DIR)/release_build.log"; status=1; }; \
	wait $$reference || { echo "signoff: release 2.2's synthesis failed, see $(LP_DIR)/lpfix_synth.log"; status=1; }; \
	wait $$busy || { echo "signoff: the fixed RTL's synthesis failed, see $(LP_DIR)/lpbusy_synth.log"; status=1; }; \
	exit $$status
	$(MAKE) lp-sfix
	$(MAKE) lp-bfix
	status=0; \
	signoff run signoff/chest_lp_busy.toml || status=1; \
	$(MAKE) $(LP_LAYOUT) -k check-floorplan || status=1; \
	$(MAKE) OUTLINE=compact LAYOUT_BUILD=$(LPBUSY_BUILD) LAYOUT_NETLIST=$(LP_NETLIST) SLACK_MACRO_GATES=10 \
	    BUSY_RTL=$(LPBUSY_DIR)/rtl -k $(LPFIX_OWN_CHECKS) || status=1; \
	exit $$status

.PHONY: lpbusy-sources lpbusy-synth lp-bfix signoff-lp-busy
