# ============================================================================
# pool.mk
# Staging pool occupancy model of the transmit partition
# ============================================================================

PYTHON           ?= python3
POOL_MODEL_FLAGS ?=

# The model exits with an error when a peak is over the pool or a bank
.PHONY: pool-model

pool-model:
	$(PYTHON) model/staging_pool.py $(POOL_MODEL_FLAGS)
