# ============================================================================
# tx.mk
# Unit testbenches of the transmit partition
# ============================================================================

TX_BUILD ?= $(if $(BUILD),$(BUILD),build)/tx

TX_MODELS := models/sram/sram_model.sv models/sram/fakeram_256x64.sv models/cells/ICGx1_ASAP7_75t_R.sv

TX_RTL := rtl/common/gf256_pkg.sv rtl/common/crc32_pkg.sv rtl/tx_engine/tx_engine_pkg.sv \
          rtl/common/clock_gate.sv rtl/common/reset_pipeline.sv rtl/common/sram_256x64.sv \
          $(filter-out %_pkg.sv,$(wildcard rtl/tx_engine/*.sv))

TX_UNIT  := $(TX_RTL) $(TX_MODELS) tb/unit/tx_engine_unit_tb.sv
TX_RESET := $(TX_RTL) $(TX_MODELS) tb/unit/tx_engine_reset_tb.sv

# Assertions are on, so the single-access check of every bank runs
TX_VERILATOR := verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 1

TX_RUNS := test=workload test=pauses,seed=1 test=pauses,seed=2 test=pauses,seed=3 test=faults,seed=4

# Slot patterns of the staging pool model that filled a bank
TX_POOL  := 1049 1888 2751 2882 2902 2956 3185
TX_RUNS  += $(foreach pattern,$(TX_POOL),test=pool,pattern=$(pattern))

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

$(TX_BUILD)/tx_engine_unit_tb: $(TX_UNIT)
	@mkdir -p $(TX_BUILD)/unit
	$(TX_VERILATOR) --top-module tx_engine_unit_tb -Mdir $(TX_BUILD)/unit -o ../tx_engine_unit_tb \
	    $(TX_UNIT) > $(TX_BUILD)/unit.log 2>&1 || { tail -n 30 $(TX_BUILD)/unit.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

.PHONY: unit-tx icarus-tx
unit: unit-tx

unit-tx: $(TX_BUILD)/tx_engine_unit_tb
	@failed=0; \
	for run in $(TX_RUNS); do \
	    args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	    $(TX_BUILD)/tx_engine_unit_tb $$args > $(TX_BUILD)/$$run.log 2>&1; \
	    result=$$(grep -E '^BENCH (PASS|FAIL)' $(TX_BUILD)/$$run.log | tail -1); \
	    figure=$$(grep '^FIGURE payload_gbps' $(TX_BUILD)/$$run.log | cut -d' ' -f3); \
	    echo "tx_engine_unit $$run: $${result:-BENCH FAIL (no result)} payload $$figure Gb/s"; \
	    [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# Four-state run: seg_ready, txk_valid and cfg_rdata are never unknown after reset
icarus-tx: $(TX_RESET)
	@mkdir -p $(TX_BUILD)
	iverilog -g2012 -gno-assertions -o $(TX_BUILD)/tx_engine_reset -s tx_engine_reset_tb $(TX_RESET) \
	    > $(TX_BUILD)/reset_build.log 2>&1 || { tail -n 30 $(TX_BUILD)/reset_build.log; exit 1; }
	vvp -n $(TX_BUILD)/tx_engine_reset | tee $(TX_BUILD)/reset.log | tail -3
	@tail -n 3 $(TX_BUILD)/reset.log | grep -q '^BENCH PASS'
