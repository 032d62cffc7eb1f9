# ==============================================================================
# handoff.mk
# Hand-off views of every level, collected
# ==============================================================================

HANDOFF_DIR    ?= $(FLOW_BUILD)/handoff
HANDOFF_LEVELS := lane_decoder tx_engine arq_link

# Flat timing on sign-off's layouts (make check-flat-timing FLAT_SIGNOFF=...),
# whose reports and budget table go with the views
HANDOFF_FLAT   ?= $(CHECKS_OUT)/flat

# The collection names the flow's files in its recipe and not as
# prerequisites, so that make never starts a layout stage for it. The script
# fails on a missing view or flat timing report, or on a view older than the
# database it was made from.
.PHONY: handoff handoff-check
handoff:
	$(PYTHON) scripts/handoff.py --build $(FLOW_BUILD) --out $(HANDOFF_DIR) --flat $(HANDOFF_FLAT) \
	    $(foreach level,$(HANDOFF_LEVELS),--stage $(level)=$(FINAL_STAGE_$(level)))
	$(PYTHON) scripts/check_views.py $(HANDOFF_DIR) --top arq_link

handoff-check:
	$(PYTHON) scripts/check_views.py $(HANDOFF_DIR) --top arq_link --hashes
