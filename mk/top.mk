# ============================================================================
# top.mk
# Unit testbenches of the top level's own logic
# ============================================================================

TOP_UNIT_BUILD  := $(BUILD)/top/unit

TOP_UNIT_FILES  := rtl/arq_link/arq_pkg.sv \
                   rtl/common/reset_pipeline.sv \
                   rtl/common/clock_gate.sv \
                   models/cells/ICGx1_ASAP7_75t_R.sv \
                   rtl/common/sram_128x64.sv \
                   rtl/common/sram_256x32.sv \
                   models/sram/sram_model.sv \
                   models/sram/fakeram7_128x64.sv \
                   models/sram/fakeram7_256x32.sv \
                   rtl/arq_link/arq_ingress.sv \
                   rtl/arq_link/arq_config.sv \
                   rtl/arq_link/arq_registers.sv \
                   rtl/arq_link/arq_lane.sv \
                   rtl/arq_link/arq_egress.sv \
                   rtl/arq_link/arq_scoreboard.sv \
                   rtl/arq_link/arq_request_list.sv \
                   rtl/arq_link/arq_rescan.sv \
                   rtl/arq_link/arq_control.sv \
                   tb/unit/arq_control_tb.sv

TOP_UNIT_TESTS  := config ingress overflow sequence idle untrusted list rescan lockloss reset pipeline \
                   reset_duplicate unset_claim_release claim_on_lost scan_spin phases reset_edge

.PHONY: unit-top xcheck-top
unit: unit-top

$(TOP_UNIT_BUILD)/arq_control_tb: $(TOP_UNIT_FILES) tb/unit/arq_control_tests.svh
	@mkdir -p $(TOP_UNIT_BUILD)/obj
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --x-assign unique --x-initial unique -Itb/unit --top-module arq_control_tb \
	    -Mdir $(TOP_UNIT_BUILD)/obj -o ../arq_control_tb -j 2 $(TOP_UNIT_FILES)

# The reset test starts from random register and memory contents
unit-top: $(TOP_UNIT_BUILD)/arq_control_tb
	@failed=0; \
	for test in $(TOP_UNIT_TESTS); do \
	    seed="+verilator+rand+reset+2 +verilator+seed+$$(( $${#test} + 7 ))"; \
	    $(TOP_UNIT_BUILD)/arq_control_tb +test=$$test $$seed > $(TOP_UNIT_BUILD)/$$test.log 2>&1; \
	    if grep -q "^BENCH PASS" $(TOP_UNIT_BUILD)/$$test.log; then \
	        echo "PASS $$test"; \
	    else \
	        echo "FAIL $$test"; failed=1; \
	    fi; \
	    grep "^FIGURE" $(TOP_UNIT_BUILD)/$$test.log || true; \
	done; \
	exit $$failed

# Run records of the rescan against the runs of each lost mask
TOP_RESCAN_FILES := rtl/arq_link/arq_pkg.sv rtl/arq_link/arq_rescan.sv tb/unit/arq_rescan_tb.sv

.PHONY: unit-top-rescan
unit: unit-top-rescan

$(TOP_UNIT_BUILD)/arq_rescan_tb: $(TOP_RESCAN_FILES)
	@mkdir -p $(TOP_UNIT_BUILD)/rescan
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module arq_rescan_tb -Mdir $(TOP_UNIT_BUILD)/rescan -o ../arq_rescan_tb -j 2 $(TOP_RESCAN_FILES)

unit-top-rescan: $(TOP_UNIT_BUILD)/arq_rescan_tb
	@$(TOP_UNIT_BUILD)/arq_rescan_tb > $(TOP_UNIT_BUILD)/rescan.log 2>&1; \
	grep "^FIGURE" $(TOP_UNIT_BUILD)/rescan.log; \
	if grep -q "^BENCH PASS" $(TOP_UNIT_BUILD)/rescan.log; then echo "PASS rescan records"; \
	else echo "FAIL rescan records"; grep -m 5 "^ERROR" $(TOP_UNIT_BUILD)/rescan.log; exit 1; fi

# Icarus four-state run of the whole top: no control output unknown after reset
TOP_XCHECK_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

xcheck-top:
	@mkdir -p $(TOP_UNIT_BUILD)
	iverilog -g2012 -gsupported-assertions -s arq_link_xcheck_tb -o $(TOP_UNIT_BUILD)/xcheck.vvp \
	    $(TOP_XCHECK_FILES) $(filter-out $(TOP_XCHECK_FILES),rtl/arq_link/arq_scoreboard.sv) models/sram/sram_model.sv \
	    $(filter-out models/sram/sram_model.sv,$(wildcard models/sram/*.sv)) \
	    models/cells/ICGx1_ASAP7_75t_R.sv tb/unit/arq_link_xcheck_tb.sv
	vvp -n $(TOP_UNIT_BUILD)/xcheck.vvp | tee $(TOP_UNIT_BUILD)/xcheck.log
	@grep -q "^BENCH PASS" $(TOP_UNIT_BUILD)/xcheck.log

# Requests of the unit runs against the Python reference scoreboard. Scan
# requests are left out, since the reference runs its scan at other moments.
TOP_REFERENCE_TESTS := sequence idle untrusted lockloss pipeline rescan

.PHONY: unit-top-reference
reference: unit-top-reference

unit-top-reference: $(TOP_UNIT_BUILD)/arq_control_tb
	@failed=0; \
	for test in $(TOP_REFERENCE_TESTS); do \
	    $(TOP_UNIT_BUILD)/arq_control_tb +test=$$test +trace > $(TOP_UNIT_BUILD)/trace_$$test.log 2>&1; \
	    printf "%-10s " $$test; \
	    python3 tb/unit/compare_reference.py $(TOP_UNIT_BUILD)/trace_$$test.log || failed=1; \
	done; \
	exit $$failed
