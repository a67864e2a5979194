# Team tools and their command lines

SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

# Layout and simulation
PNR_RUN = $(PNR) -no_init -no_splash -exit
SIM_RUN = $(SIM) sim

# Synthesis
SYNTH_THREADS ?= 6
SYNTH_HELPER_DIR ?= /opt/signoff
synth_env = TOP=$(TOP) SYNTH_THREADS=$(SYNTH_THREADS) LANES=$(LANES) \
            SYNTH_LIBS="$(LIB_SS)" SYNTH_MACRO_LIBS="$(MACRO_LIB)" \
            SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)" \
            RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC_FILE) SDC_HELPER_DIR=$(SYNTH_HELPER_DIR) \
            SYNTH_HOOK=$(SYNTH_HOOK) SYNTH_GATE_MIN_BITS=$(SYNTH_GATE_MIN_BITS) \
            SYNTH_GATE_MAX_BITS=$(SYNTH_GATE_MAX_BITS) SYNTH_GATE_EXCEPT="$(SYNTH_GATE_EXCEPT)" SYNTH_POWER_WEIGHT=$(SYNTH_POWER_WEIGHT)

define synth_recipe
	@mkdir -p $(SYNTH_DIR)/units
	@echo "synth: main run, log in $(SYNTH_DIR)/synth.log"
	@$(synth_env) SYNTH_DIR=$(SYNTH_DIR) SYNTH_UNITS=0 $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; echo "synth: main run FAILED"; exit 1; }
	@grep -E "^(synth:|Note: \[FLOW-04[0-2]\])" $(SYNTH_DIR)/synth.log
	@echo "synth: counting run by unit, log in $(SYNTH_DIR)/units/synth.log"
	@$(synth_env) SYNTH_DIR=$(SYNTH_DIR)/units SYNTH_UNITS=1 $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/units/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/units/synth.log; echo "synth: counting run FAILED"; exit 1; }
	@python3 tools/synth_report.py --title "synthesis, LANES $(or $(LANES),as in the RTL)" \
	    --log $(SYNTH_DIR)/synth.log --results $(SYNTH_DIR)/results.txt --netlist $(SYNTH_DIR)/$(TOP).v --cells $(SYNTH_DIR)/cells.txt \
	    --units-netlist $(SYNTH_DIR)/units/$(TOP)_units.v --units $(foreach unit,$(UNITS),'$(unit)') --out $(SYNTH_DIR)/report.txt
endef

# Equivalence
EQUIV_THREADS ?= 6
EQUIV_BUDGET ?= 3600

define equivalence_recipe
	@python3 tools/eqcheck/prepare.py --synth $(SYNTH) --top $(TOP) --netlist $(EQ_NETLIST) \
	    --run-dir $(EQ_DIR) --stages $(SYNTH_DIR)/stages $(if $(EQ_HINTS),--hints $(EQ_HINTS)) \
	    --rtl $(RTL_FILES) --lib $(LIB_SS) $(MACRO_LIB) \
	    --clock $(CLOCKS) --scan-outputs $(SCAN_OUTPUTS) --scan-enable $(SCAN_ENABLE) --lanes "$(LANES)" \
	    --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET)
	@echo "eqcheck: proving $(EQ_NETLIST) against the RTL, log in $(EQ_DIR)/eqcheck.out"
	@cd $$(realpath $(EQ_DIR)) && start=$$(date +%s) && \
	    { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; } ; \
	    grep -E "Verdict|differen" eqcheck.out | tail -5; \
	    echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s"; \
	    if [ $$status -ne 0 ]; then echo "eqcheck: FAILED"; exit 1; fi
endef
