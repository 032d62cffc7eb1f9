# ============================================================================
# bench_top.mk
# Build and run the arq_link testbench with Verilator
# ============================================================================

BENCH_TOP_DIR    ?= $(BUILD)/bench_top
BENCH_TOP_JSON   := design.json
BENCH_TOP_RTL    := $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_TOP_JSON)'))['files']))")
BENCH_TOP_TB     := $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_TOP_JSON)'))['bench']['files']))")
BENCH_TOP_RUNS   := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('$(BENCH_TOP_JSON)'))['bench']['plusargs']))")
BENCH_TOP_MODELS := models/sram/sram_model.sv $(filter-out models/sram/sram_model.sv,$(sort $(wildcard models/sram/*.sv))) \
                    models/cells/ICGx1_ASAP7_75t_R.sv
# The sign-off bench takes twelve runs at most, so these two run here only
BENCH_TOP_EXTRA  := +test=rescan_wrap,+seed=12 +test=reset_ports,+seed=10
BENCH_TOP_SELECT ?= $(BENCH_TOP_RUNS) $(BENCH_TOP_EXTRA)
BENCH_TOP_EXE    := $(BENCH_TOP_DIR)/arq_link_tb
BENCH_TOP_PERIOD ?= 1.0

.PHONY: bench bench-top bench-top-build bench-top-run bench-top-extra

bench: bench-top

bench-top: bench-top-run

bench-top-build: $(BENCH_TOP_EXE)

$(BENCH_TOP_EXE): $(BENCH_TOP_MODELS) $(BENCH_TOP_RTL) $(BENCH_TOP_TB) $(BENCH_TOP_JSON) mk/bench_top.mk
	@mkdir -p $(BENCH_TOP_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		-j $(THREADS) --top-module arq_link_tb -Mdir $(BENCH_TOP_DIR)/obj -o ../arq_link_tb \
		$(BENCH_TOP_MODELS) $(BENCH_TOP_RTL) $(BENCH_TOP_TB) > $(BENCH_TOP_DIR)/build.log 2>&1 \
		|| { grep -m 20 Error $(BENCH_TOP_DIR)/build.log; exit 1; }

# One log per run, named by its plusargs. Lines from the simulator's own
# report start with a dash and are skipped when the verdict is read.
bench-top-run: $(BENCH_TOP_EXE)
	@failed=0; \
	for run in $(BENCH_TOP_SELECT); do \
		log=$(BENCH_TOP_DIR)/$$(echo $$run | tr -d '+' | tr ',=' '_-').log; \
		start=$$(date +%s%N); \
		$(BENCH_TOP_EXE) $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_TOP_PERIOD) > $$log 2>&1; \
		seconds=$$(( ($$(date +%s%N) - start) / 1000000000 )); \
		if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then \
			printf "PASS  %-32s %4d s\n" $$run $$seconds; \
		else \
			printf "FAIL  %-32s %4d s\n" $$run $$seconds; failed=1; \
		fi; \
		grep '^FIGURE' $$log | sed 's/^/      /'; \
	done; \
	exit $$failed

bench-top-extra: $(BENCH_TOP_EXE)
	@$(MAKE) --no-print-directory bench-top-run BENCH_TOP_SELECT="$(BENCH_TOP_EXTRA)"

bench-top-%: $(BENCH_TOP_EXE)
	$(BENCH_TOP_EXE) +test=$* +period_ns=$(BENCH_TOP_PERIOD) | tee $(BENCH_TOP_DIR)/$*.log
