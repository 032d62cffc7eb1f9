# ============================================================================
# formal.mk
# SymbiYosys proofs on generated copies of the RTL
# ============================================================================

FORMAL_OUT     ?= $(BUILD)/formal
FORMAL_TIMEOUT ?= 60
PYTHON         ?= python3

.PHONY: formal formal-deinterleaver

formal: formal-deinterleaver

# ----------------------------------------------------------------------------
# Deinterleaver read request with stage_valid stuck at 1
# ----------------------------------------------------------------------------

# The proof must pass and the copy with the wrong shadow must fail. sby
# expects FAIL of the wrong copy, so each run ends 0 only with its expected
# status, and an error, a timeout or an undecided induction fails the target.
# The runs go one after the other to keep to two cores.
FORMAL_DEINTERLEAVER := $(FORMAL_OUT)/deinterleaver
FORMAL_EXPECTED      := proof=PASS wrong=FAIL

formal-deinterleaver:
	$(PYTHON) scripts/deinterleaver_proof.py --out $(FORMAL_DEINTERLEAVER) --timeout $(FORMAL_TIMEOUT)
	@cd $(FORMAL_DEINTERLEAVER) && \
	for run in $(FORMAL_EXPECTED); do \
	    task=$${run%=*}; expected=$${run#*=}; \
	    rm -f deinterleaver_$$task/status; \
	    sby -f deinterleaver.sby $$task > $$task.log 2>&1; code=$$?; \
	    status=$$(cut -d ' ' -f 1 deinterleaver_$$task/status 2>/dev/null); \
	    grep -E "summary: (engine_|successful|  failed)" $$task.log | sed 's/^SBY [0-9:]* //'; \
	    if [ $$code -ne 0 ] || [ "$$status" != "$$expected" ]; then \
	        tail -n 20 $$task.log; \
	        echo "FAIL formal deinterleaver $$task: $${status:-no status}, sby exit $$code, expected $$expected"; \
	        exit 1; \
	    fi; \
	    echo "PASS formal deinterleaver $$task ended $$status, as expected"; \
	done
