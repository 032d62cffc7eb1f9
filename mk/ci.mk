# ============================================================================
# ci.mk
# Checks that every landing runs
# ============================================================================

CI_OUT     ?= $(BUILD)/ci
FLOW_BUILD ?= $(BUILD)

# ----------------------------------------------------------------------------
# Cores and queues
# ----------------------------------------------------------------------------

# CI takes 15 cores in five queues, each a chain of steps. The top's mutant
# check repeats the top's bench for some fifty mutants and is the longest
# step, so it has a queue and the most cores of its own and starts first.
CI_CORES_MUTANTS := 7
CI_CORES_TOP     := 2
CI_CORES_LEVEL   := 3
CI_CORES_TX      := 2
CI_CORES_SMALL   := 2

# Under make ci, a step that fails is noted and its queue goes on, so that
# every check reports, and ci fails at the end. A step made alone fails as
# usual.
CI_FAILED := $(CI_OUT)/failed.txt
CI_NOTE    = $(if $(CI_QUEUED),|| echo "$@" >> $(CI_FAILED))

CI_STEPS := ci-mutants-arq_link ci-early-arq_link ci-function-lane_decoder ci-formal ci-early-lane_decoder

.PHONY: ci $(CI_STEPS) ci-reference ci-formal ci-synth-tx_engine ci-synth-arq_link ci-mutants-arq_link
.PHONY: ci-function-arq_link ci-function-tx_engine ci-flow ci-placed ci-early-tx_engine

ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_FAILED)
	$(MAKE) -k -j 16 --no-print-directory $(CI_STEPS) CI_QUEUED=1 || echo make >> $(CI_FAILED)
	@if [ -s $(CI_FAILED) ]; then echo "ci: failed: $$(sort -u $(CI_FAILED) | xargs)"; exit 1; fi
	@echo "ci: every step passed"

# Mutant queue: the top's mutant check alone.
# Top queue: bench and coverage, the runs outside sign-off's bench, then
# synthesis and the early run
ci-synth-arq_link: | ci-function-arq_link
ci-early-arq_link: | ci-synth-arq_link

# Flow queue: the decoder through global placement, its checks and early run
ci-placed: | ci-flow
ci-early-lane_decoder: | ci-placed

# Transmit queue, beside its synthesis, then the small checks
ci-early-tx_engine: | ci-function-tx_engine ci-synth-tx_engine
ci-reference: | ci-early-tx_engine
ci-formal: | ci-reference

# ----------------------------------------------------------------------------
# Reference and occupancy models, documents
# ----------------------------------------------------------------------------

ci-reference:
	python3 -m unittest discover -s tests -p 'test_*.py' $(CI_NOTE)
	python3 scripts/check_docs.py doc/*.rst runs/*.rst $(CI_NOTE)
	$(MAKE) --no-print-directory pool-model $(CI_NOTE)

# ----------------------------------------------------------------------------
# Proofs on generated copies of the RTL
# ----------------------------------------------------------------------------

ci-formal:
	$(MAKE) --no-print-directory formal $(CI_NOTE)

# ----------------------------------------------------------------------------
# Sign-off on the sources: lock, design, bench, coverage and mutants
# ----------------------------------------------------------------------------

# CI builds no partition views, so the top names its partitions by their RTL
CI_VARS_arq_link := -D views=rtl

ci-function-lane_decoder:
	signoff run signoff/lane_decoder.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES_LEVEL) --out $(CI_OUT)/lane_decoder-function $(CI_NOTE)
	$(MAKE) --no-print-directory bench-lane_decoder BENCH_RUNS_lane_decoder="test=idle_lock,seed=13" BENCH_JOBS=$(CI_CORES_LEVEL) BENCH_BUILD=$(CI_OUT)/bench $(CI_NOTE)

ci-function-tx_engine:
	signoff run signoff/tx_engine.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES_TX) --out $(CI_OUT)/tx_engine-function $(CI_NOTE)

ci-function-arq_link:
	signoff run signoff/arq_link.toml $(CI_VARS_arq_link) --only lock,design,bench,coverage -j $(CI_CORES_TOP) --out $(CI_OUT)/arq_link-function $(CI_NOTE)
	$(MAKE) --no-print-directory bench-top-extra THREADS=$(CI_CORES_TOP) BENCH_TOP_DIR=$(CI_OUT)/bench_top $(CI_NOTE)

ci-mutants-arq_link:
	signoff run signoff/arq_link.toml $(CI_VARS_arq_link) --only mutants -j $(CI_CORES_MUTANTS) --out $(CI_OUT)/arq_link-mutants $(CI_NOTE)

# ----------------------------------------------------------------------------
# Flow of the lane decoder through global placement, and its own checks
# ----------------------------------------------------------------------------

CI_PLACED := $(FLOW_BUILD)/lane_decoder/3_1_gplace.odb

ci-flow:
	$(MAKE) --no-print-directory flow-ci $(CI_NOTE)

# A failed flow leaves no database, and the checks on it fail without
# starting the flow again
ci-placed:
	test -f $(CI_PLACED) && $(MAKE) --no-print-directory flow-check-lane_decoder CHECK_STAGE=3_1_gplace $(CI_NOTE)

# ----------------------------------------------------------------------------
# Early sign-off of every level's constraints
# ----------------------------------------------------------------------------

ci-synth-tx_engine ci-synth-arq_link:
	$(MAKE) --no-print-directory $(FLOW_BUILD)/$(@:ci-synth-%=%)/1_synth.v $(CI_NOTE)

ci-early-lane_decoder:
	test -f $(CI_PLACED) && signoff run signoff/lane_decoder.toml --early $(CI_PLACED) -j $(CI_CORES_SMALL) --out $(CI_OUT)/lane_decoder-early $(CI_NOTE)

ci-early-tx_engine ci-early-arq_link:
	test -f $(FLOW_BUILD)/$(@:ci-early-%=%)/1_synth.v && signoff run signoff/$(@:ci-early-%=%).toml $(CI_VARS_$(@:ci-early-%=%)) --early $(FLOW_BUILD)/$(@:ci-early-%=%)/1_synth.v -j $(CI_CORES_SMALL) --out $(CI_OUT)/$(@:ci-early-%=%)-early $(CI_NOTE)
