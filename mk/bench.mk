# ============================================================================
# bench.mk
# Partition testbenches under Verilator, outside signoff
# ============================================================================

BENCH_BUILD    ?= $(BUILD)/bench
BENCH_PERIOD   ?= 1.0
BENCH_JOBS     ?= 2

BENCH_MODELS   := models/sram/sram_model.sv $(filter-out models/sram/sram_model.sv,$(wildcard models/sram/*.sv)) \
                  models/cells/ICGx1_ASAP7_75t_R.sv

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

BENCH_COMMON   := $(wildcard rtl/common/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv))

BENCH_FILES_lane_decoder := $(BENCH_COMMON) \
                            $(wildcard rtl/lane_decoder/*_pkg.sv) \
                            $(filter-out %_pkg.sv,$(wildcard rtl/lane_decoder/*.sv)) \
                            $(BENCH_MODELS) tb/link_ref_pkg.sv tb/lane_decoder_tb.sv

BENCH_FILES_tx_engine    := $(BENCH_COMMON) \
                            $(wildcard rtl/tx_engine/*_pkg.sv) \
                            $(filter-out %_pkg.sv,$(wildcard rtl/tx_engine/*.sv)) \
                            $(BENCH_MODELS) tb/link_ref_pkg.sv tb/tx_engine_tb.sv

# ----------------------------------------------------------------------------
# Runs, as in designs/NAME.json
# ----------------------------------------------------------------------------

BENCH_RUNS_lane_decoder := test=workload,seed=1 test=lock_clean,seed=2 test=lock_erasures,seed=3 \
                           test=lock_loss,seed=4 test=review,seed=5 test=gaps,seed=6 \
                           test=reset_mid,seed=7 test=reset_minimum,seed=8 test=registers,seed=9 \
                           test=relock,seed=10 test=vectors,seed=11 test=hunt_wrap,seed=12 \
                           test=idle_lock,seed=13

BENCH_RUNS_tx_engine    := test=workload,seed=1 test=pauses,seed=2 test=idles,seed=3 \
                           test=malformed,seed=4 test=reset_mid,seed=5 test=reset_minimum,seed=6 \
                           test=registers,seed=7 test=stalls,seed=8 test=malformed_end,seed=9

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: bench bench-lane_decoder bench-tx_engine
bench: bench-lane_decoder bench-tx_engine

define bench_level
$(BENCH_BUILD)/$(1)/$(1)_tb: $(BENCH_FILES_$(1))
	mkdir -p $(BENCH_BUILD)/$(1)/obj
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(1)_tb -Mdir $(BENCH_BUILD)/$(1)/obj -o ../$(1)_tb -j $(BENCH_JOBS) \
	    $(BENCH_FILES_$(1))

# Each run starts from the project root, as under signoff
bench-$(1): $(BENCH_BUILD)/$(1)/$(1)_tb
	@failed=0; \
	for run in $(BENCH_RUNS_$(1)); do \
	    args=$$$$(echo $$$$run | sed 's/^/+/; s/,/ +/g'); \
	    start=$$$$(date +%s.%N); \
	    $(BENCH_BUILD)/$(1)/$(1)_tb $$$$args +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/$(1)/$$$$run.log 2>&1; \
	    seconds=$$$$(printf "%.2f" $$$$(echo "$$$$(date +%s.%N) - $$$$start" | bc)); \
	    if [ "$$$$(grep -v "^- " $(BENCH_BUILD)/$(1)/$$$$run.log | tail -n 1)" = "BENCH PASS" ]; then \
	        echo "PASS $(1) $$$$run ($$$${seconds} s)"; \
	    else \
	        echo "FAIL $(1) $$$$run ($$$${seconds} s)"; failed=1; \
	        grep -m 5 "ERROR" $(BENCH_BUILD)/$(1)/$$$$run.log || true; \
	    fi; \
	    grep "^FIGURE" $(BENCH_BUILD)/$(1)/$$$$run.log || true; \
	done; \
	exit $$$$failed
endef

$(eval $(call bench_level,lane_decoder))
$(eval $(call bench_level,tx_engine))
