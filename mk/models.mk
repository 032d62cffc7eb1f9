# ============================================================================
# models.mk
# Unit testbench of the SRAM models
# ============================================================================

MODELS_BUILD ?= $(BUILD)/models

.PHONY: unit-sram
unit: unit-sram

$(MODELS_BUILD)/sram_model_tb: tb/unit/sram_model_tb.sv models/sram/sram_model.sv models/sram/fakeram_256x64.sv
	@mkdir -p $(MODELS_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 2 --top-module sram_model_tb \
	    --Mdir $(MODELS_BUILD)/obj -o ../sram_model_tb $^ > $(MODELS_BUILD)/build.log 2>&1

unit-sram: $(MODELS_BUILD)/sram_model_tb
	$< > $(MODELS_BUILD)/run.log 2>&1
	@grep -v "^- " $(MODELS_BUILD)/run.log | tail -n 1 | grep -qx "BENCH PASS" || { tail -5 $(MODELS_BUILD)/run.log; exit 1; }
	@echo "PASS sram models"
