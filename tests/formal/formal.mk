# Formal checks

BUSY_RTL ?= rtl
BUSY_DIR = build/formal
BUSY_TIMEOUT ?= 600

# Prove the |stage_valid term of the engine's busy redundant, and that the
# gate of ring entry 1, real 3 in the smoother loads only its own value when
# no lane result is put, and reach a state of each
busy-proof:
	@mkdir -p $(BUSY_DIR)
	@command -v sby > /dev/null || { echo "busy_proof: sby not found"; echo "busy_proof: FAIL"; exit 1; }
	@echo "busy_proof: k-induction and cover on $(BUSY_RTL), log in $(BUSY_DIR)/busy_term.log"
	@start=$$(date +%s); \
	BUSY_RTL=$(BUSY_RTL) timeout $(BUSY_TIMEOUT) sby -j 4 -f --prefix $(BUSY_DIR)/busy_term tests/formal/busy_term.sby \
	    > $(BUSY_DIR)/busy_term.log 2>&1; \
	code=$$?; \
	grep -E "ERROR|summary: (engine_0|successful|  failed|  reached)|DONE" $(BUSY_DIR)/busy_term.log | sed 's/^SBY *[0-9:]* //'; \
	grep -q "DONE" $(BUSY_DIR)/busy_term.log || tail -5 $(BUSY_DIR)/busy_term.log; \
	echo "busy_proof: sby exit $$code after $$(( $$(date +%s) - start )) s"; \
	if [ $$code -eq 124 ]; then echo "busy_proof: timed out after $(BUSY_TIMEOUT) s"; fi; \
	if [ $$code -eq 0 ] && grep -q "_prove\] summary: successful proof by k-induction" $(BUSY_DIR)/busy_term.log \
	    && grep -q "_prove\] DONE (PASS, rc=0)" $(BUSY_DIR)/busy_term.log \
	    && grep -q "_cover\] DONE (PASS, rc=0)" $(BUSY_DIR)/busy_term.log; then \
	    echo "busy_proof: PASS"; \
	else \
	    echo "busy_proof: FAIL"; exit 1; \
	fi
