# ============================================================================
# Makefile
# Build and test targets of the link layer
# ============================================================================

SHELL        := /bin/bash
BUILD        ?= build
THREADS      ?= 8
LEVELS       := lane_decoder tx_engine arq_link
export THREADS

.PHONY: all help views

all: help

help:
	@echo "make ci          checks that CI runs (about 30 minutes on a loaded machine)"
	@echo "make model       Murphi models of the ARQ rules (rumur)"
	@echo "make reference   Python reference model tests"
	@echo "make unit        unit testbenches"
	@echo "make bench       level testbenches outside signoff"
	@echo "make flow        every level to GDS, with the timing ECO"
	@echo "make signoff     every level through the sign-off command, then own checks"
	@echo "make checks      scan shift, four-state reset and flat timing checks"
	@echo "make views       timing views and abstracts of the routed levels"
	@echo "make pool-model  staging pool occupancy model"
	@echo "make formal      proof that a deinterleaver mutant changes no output"

-include mk/*.mk

# ----------------------------------------------------------------------------
# Hand-off views of the levels
# ----------------------------------------------------------------------------

PARTITIONS := lane_decoder tx_engine
views: $(foreach part,$(PARTITIONS),handoff-$(part)) handoff-arq_link
