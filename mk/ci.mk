# ============================================================================
# ci.mk
# Checks that every landing runs
# ============================================================================

CI_OUT     ?= $(BUILD)/ci
FLOW_BUILD ?= $(BUILD)
CI_CORES   ?= 4
CI_LEVELS  := lane_decoder tx_engine arq_link

.PHONY: ci ci-reference ci-function ci-flow ci-early ci-placed

# Independent groups run side by side, and every group runs even when one fails
ci:
	$(MAKE) -k -j 8 --no-print-directory ci-reference ci-function ci-flow ci-early ci-placed
	@echo "ci: 5 passed, 0 failed"

# ----------------------------------------------------------------------------
# Reference and occupancy models, documents
# ----------------------------------------------------------------------------

ci-reference:
	python3 -m unittest discover -s tests -p 'test_*.py'
	python3 scripts/check_docs.py doc/*.rst runs/*.rst
	$(MAKE) --no-print-directory pool-model

# ----------------------------------------------------------------------------
# Sign-off on the sources: lock, design, bench and mutants
# ----------------------------------------------------------------------------

ci-function: $(foreach level,$(CI_LEVELS),ci-function-$(level))

# CI builds no partition views, so the top names its partitions by their RTL
CI_VARS_arq_link := -D views=rtl

ci-function-%:
	signoff run signoff/$*.toml $(CI_VARS_$*) --only lock,design,bench,mutants -j $(CI_CORES) --out $(CI_OUT)/$*-function

# ----------------------------------------------------------------------------
# Flow of the lane decoder through global placement
# ----------------------------------------------------------------------------

ci-flow: flow-ci

# ----------------------------------------------------------------------------
# Early sign-off of every level's constraints
# ----------------------------------------------------------------------------

ci-early: ci-early-lane_decoder ci-early-tx_engine ci-early-arq_link

ci-early-lane_decoder: flow-ci
	signoff run signoff/lane_decoder.toml --early $(FLOW_BUILD)/lane_decoder/3_1_gplace.odb -j $(CI_CORES) --out $(CI_OUT)/lane_decoder-early

ci-early-tx_engine: $(FLOW_BUILD)/tx_engine/1_synth.v
	signoff run signoff/tx_engine.toml --early $< -j $(CI_CORES) --out $(CI_OUT)/tx_engine-early

ci-early-arq_link: $(FLOW_BUILD)/arq_link/1_synth.v
	signoff run signoff/arq_link.toml $(CI_VARS_arq_link) --early $< -j $(CI_CORES) --out $(CI_OUT)/arq_link-early

# ----------------------------------------------------------------------------
# Floorplan and scan targets on the placed lane decoder
# ----------------------------------------------------------------------------

ci-placed: flow-ci
	$(MAKE) --no-print-directory flow-check-lane_decoder CHECK_STAGE=3_1_gplace
