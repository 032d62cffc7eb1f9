# ==============================================================================
# signoff.mk
# Full sign-off of every level from a clean checkout
# ==============================================================================

SIGNOFF_OUT   ?= $(BUILD)/signoff
SIGNOFF_CORES ?= 8

.PHONY: signoff signoff-lane_decoder signoff-tx_engine signoff-arq_link signoff-checks

# The partitions are signed off first, because the top's check of its levels
# reads their reports.
signoff: signoff-lane_decoder signoff-tx_engine
	$(MAKE) --no-print-directory signoff-arq_link
	$(MAKE) --no-print-directory signoff-checks

signoff-lane_decoder: $(FLOW_BUILD)/lane_decoder/$(FINAL_STAGE_lane_decoder).gds
	signoff run signoff/lane_decoder.toml -D stage=$(FINAL_STAGE_lane_decoder) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/lane_decoder

signoff-tx_engine: $(FLOW_BUILD)/tx_engine/$(FINAL_STAGE_tx_engine).gds
	signoff run signoff/tx_engine.toml -D stage=$(FINAL_STAGE_tx_engine) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/tx_engine

signoff-arq_link: $(FLOW_BUILD)/arq_link/$(FINAL_STAGE_arq_link).gds handoff-lane_decoder handoff-tx_engine
	signoff run signoff/arq_link.toml -D stage=$(FINAL_STAGE_arq_link) \
	    -D decoder_stage=$(FINAL_STAGE_lane_decoder) -D tx_stage=$(FINAL_STAGE_tx_engine) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/arq_link

# Own checks of what the command does not measure, on the final layouts:
# floorplan, scan and Vt targets, scan shift, four-state reset, flat timing
# and the budget table
signoff-checks:
	$(foreach level,$(FLOW_LEVELS),$(MAKE) --no-print-directory flow-check-$(level) CHECK_STAGE=$(FINAL_STAGE_$(level)) &&) true
	$(MAKE) --no-print-directory check-scan check-four-state \
	    $(foreach level,$(FLOW_LEVELS),CHECKS_STAGE_$(level)=$(FINAL_STAGE_$(level)))
	$(MAKE) --no-print-directory check-flat-timing budget-table CHECKS_STAGE=$(FINAL_STAGE) FLAT_SIGNOFF=$(SIGNOFF_OUT)
