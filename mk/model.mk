# ============================================================================
# model.mk
# Murphi models and Python reference model checks
# ============================================================================

MODEL_BUILD   ?= $(if $(BUILD),$(BUILD),build)/protocol
MODEL_THREADS ?= 2
MODELS        := arq_messages scoreboard_pipeline
PYTHON        ?= python3

# ----------------------------------------------------------------------------
# Murphi models (rumur), outside CI
# ----------------------------------------------------------------------------

# The pipeline model ends every run in a drained pipeline that keeps
# clocking, which rumur would report as stuttering, so it checks its own
# drain time instead.
MODEL_FLAGS_arq_messages        :=
MODEL_FLAGS_scoreboard_pipeline := --deadlock-detection off

.PHONY: model-arq_messages model-scoreboard_pipeline
model: $(addprefix model-,$(MODELS))

$(addprefix model-,$(MODELS)): model-%: $(MODEL_BUILD)/%
	@echo "model $*"
	@$(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; echo "model $* failed"; exit 1; }
	@grep -A 4 "State Space Explored" $(MODEL_BUILD)/$*.log | grep -v '^$$'
	@grep -q "No error found" $(MODEL_BUILD)/$*.log

$(MODEL_BUILD)/%: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --pack-state off $(MODEL_FLAGS_$*) --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

# ----------------------------------------------------------------------------
# Python reference model
# ----------------------------------------------------------------------------

.PHONY: reference-vectors

reference:
	PYTHONPATH=. $(PYTHON) -m unittest discover -s tests -p 'test_reference.py'

reference-vectors:
	PYTHONPATH=. $(PYTHON) -m model.reference.make_vectors
