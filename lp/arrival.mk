# Clock arrival check

ARRIVAL_DIR = $(CHECK_DIR)/clock_arrival
ARRIVAL_CORNERS = SS TT FF
ARRIVAL_REFERENCE = lp/clock_arrival_reference.txt
ARRIVAL_MACRO_REFERENCE = lp/macro_clock_reference.txt
ARRIVAL_MACRO_TOLERANCE ?= 5.0
ARRIVAL_TOLERANCE ?= 5.0
ARRIVAL_PORT_LIMIT ?= 30.0
ARRIVAL_TIMEOUT ?= 1200

# Take the final DEF of the build folder unless the command line names another
ifneq ($(origin ARRIVAL_DB),command line)
ARRIVAL_DB = $(LAYOUT_BUILD)/final/$(LAYOUT_DESIGN).def
endif
ARRIVAL_SPEF = $(ARRIVAL_DIR)/$(LAYOUT_DESIGN).spef

# Extract the wires as sign-off does, in OpenROAD with the kit's resistances.
# The kit has a single set of extraction rules, so every corner is timed on
# one SPEF.
EXTRACT_RUN = openroad -no_init -no_splash -exit

# Measure each corner in a session of its own, then compare the means
# A session that fails loses its table, so that the comparison fails too.
arrival-check:
	@mkdir -p $(ARRIVAL_DIR)
	@rm -f $(ARRIVAL_DIR)/clock_arrival_*.tsv $(ARRIVAL_DIR)/clock_macro_*.tsv $(ARRIVAL_SPEF)
	@echo "clock_arrival: extracting $(ARRIVAL_DB), logs in $(ARRIVAL_DIR)"
	@EXTRACT_DB=$(ARRIVAL_DB) EXTRACT_SPEF=$(ARRIVAL_SPEF) KIT_RC=$(KIT_RC) timeout $(ARRIVAL_TIMEOUT) \
	    $(EXTRACT_RUN) scripts/extract_parasitics.tcl > $(ARRIVAL_DIR)/extract.log 2>&1 \
	    || { tail -5 $(ARRIVAL_DIR)/extract.log; rm -f $(ARRIVAL_SPEF); echo "clock_arrival: extraction failed, see $(ARRIVAL_DIR)/extract.log"; }
	@for corner in $(ARRIVAL_CORNERS); do \
	    name=$$(echo $$corner | tr A-Z a-z); log=$(ARRIVAL_DIR)/clock_arrival_$$name.log; start=$$(date +%s%N); \
	    ARRIVAL_CORNER=$$corner ARRIVAL_DB=$(ARRIVAL_DB) ARRIVAL_SPEF=$(ARRIVAL_SPEF) ARRIVAL_DIR=$(ARRIVAL_DIR) \
	        LIB_TT="$(LIB_TT)" timeout $(ARRIVAL_TIMEOUT) $(PNR_RUN) scripts/clock_arrival.tcl > $$log 2>&1; \
	    code=$$?; elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    grep -e "^clock_arrival:" -e "^Error" $$log; \
	    if [ $$code -ne 0 ]; then \
	        rm -f $(ARRIVAL_DIR)/clock_arrival_$$name.tsv $(ARRIVAL_DIR)/clock_macro_$$name.tsv; \
	        echo "clock_arrival: $$corner session failed with exit $$code, see $$log"; \
	    fi; \
	    echo "clock_arrival: $$corner session took $$((elapsed / 1000)).$$((elapsed % 1000 / 100)) s"; \
	done
	python3 scripts/clock_arrival.py --tables $(ARRIVAL_DIR) --reference $(ARRIVAL_REFERENCE) \
	    --database $(ARRIVAL_DB) --spef $(ARRIVAL_SPEF) --tolerance $(ARRIVAL_TOLERANCE) --port-limit $(ARRIVAL_PORT_LIMIT) \
	    --macro-reference $(ARRIVAL_MACRO_REFERENCE) --macro-tolerance $(ARRIVAL_MACRO_TOLERANCE)

.PHONY: arrival-check
