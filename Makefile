# ============================================================================
# Makefile
# Build, test and sign-off targets of the link layer
# ============================================================================

SHELL        := /bin/bash
BUILD        ?= build
THREADS      ?= 8
LEVELS       := lane_decoder tx_engine arq_link
export THREADS

.PHONY: all help ci test model reference unit bench flow signoff views clean

all: help

help:
	@echo "make ci          checks that CI runs (about 20 minutes)"
	@echo "make model       Murphi models of the ARQ rules (rumur)"
	@echo "make reference   Python reference model tests"
	@echo "make unit        unit testbenches"
	@echo "make bench       level testbenches outside signoff"
	@echo "make signoff     every level to GDS and the full sign-off"

-include mk/*.mk
