# ============================================================================
# dec_front.mk
# Unit testbenches of the lane decoder front
# ============================================================================

DEC_FRONT_BUILD ?= $(if $(BUILD),$(BUILD),build)/dec_front

DEC_FRONT_MODELS := models/sram/sram_model.sv models/sram/fakeram_256x64.sv models/sram/fakeram7_256x34.sv \
                    models/cells/ICGx1_ASAP7_75t_R.sv

DEC_FRONT_COMMON := rtl/common/gf256_pkg.sv rtl/common/crc32_pkg.sv rtl/common/clock_gate.sv \
                    rtl/common/reset_pipeline.sv rtl/common/sram_256x64.sv rtl/common/sram_256x34.sv

DEC_FRONT_DEINTERLEAVER := $(DEC_FRONT_COMMON) $(DEC_FRONT_MODELS) \
                           rtl/lane_decoder/commutator.sv rtl/lane_decoder/deinterleaver.sv \
                           rtl/lane_decoder/flag_deinterleaver.sv tb/unit/deinterleaver_tb.sv

DEC_FRONT_LANE := $(DEC_FRONT_COMMON) $(DEC_FRONT_MODELS) rtl/lane_decoder/rs_decoder_pkg.sv \
                  $(filter-out %_pkg.sv,$(wildcard rtl/lane_decoder/*.sv)) tb/unit/lane_decoder_front_tb.sv

DEC_FRONT_REGISTERS := rtl/lane_decoder/decoder_registers.sv tb/unit/decoder_registers_tb.sv

DEC_FRONT_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2

DEC_DEINTERLEAVER_RUNS := gap=20 gap=0 gap=60
DEC_FRONT_RUNS         := test=clean,seed=1 test=erasures,seed=3 test=fade test=fade_status,seed=7 \
                          test=relock,seed=4 test=registers,seed=8 test=reset,seed=9

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

$(DEC_FRONT_BUILD)/deinterleaver_tb: $(DEC_FRONT_DEINTERLEAVER)
	@mkdir -p $(DEC_FRONT_BUILD)/deinterleaver
	$(DEC_FRONT_VERILATOR) --top-module deinterleaver_tb -Mdir $(DEC_FRONT_BUILD)/deinterleaver \
	    -o ../deinterleaver_tb $(DEC_FRONT_DEINTERLEAVER) > $(DEC_FRONT_BUILD)/deinterleaver.log 2>&1 \
	    || { tail -n 30 $(DEC_FRONT_BUILD)/deinterleaver.log; exit 1; }

$(DEC_FRONT_BUILD)/decoder_registers_tb: $(DEC_FRONT_REGISTERS)
	@mkdir -p $(DEC_FRONT_BUILD)/registers
	$(DEC_FRONT_VERILATOR) --top-module decoder_registers_tb -Mdir $(DEC_FRONT_BUILD)/registers \
	    -o ../decoder_registers_tb $(DEC_FRONT_REGISTERS) > $(DEC_FRONT_BUILD)/registers.log 2>&1 \
	    || { tail -n 30 $(DEC_FRONT_BUILD)/registers.log; exit 1; }

$(DEC_FRONT_BUILD)/lane_decoder_front_tb: $(DEC_FRONT_LANE)
	@mkdir -p $(DEC_FRONT_BUILD)/lane
	$(DEC_FRONT_VERILATOR) --top-module lane_decoder_front_tb -Mdir $(DEC_FRONT_BUILD)/lane \
	    -o ../lane_decoder_front_tb $(DEC_FRONT_LANE) > $(DEC_FRONT_BUILD)/lane.log 2>&1 \
	    || { tail -n 30 $(DEC_FRONT_BUILD)/lane.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

.PHONY: unit-dec icarus-dec
unit: unit-dec

unit-dec: $(DEC_FRONT_BUILD)/deinterleaver_tb $(DEC_FRONT_BUILD)/decoder_registers_tb \
          $(DEC_FRONT_BUILD)/lane_decoder_front_tb
	@failed=0; \
	$(DEC_FRONT_BUILD)/decoder_registers_tb > $(DEC_FRONT_BUILD)/registers_run.log 2>&1; \
	result=$$(grep -E '^BENCH (PASS|FAIL)' $(DEC_FRONT_BUILD)/registers_run.log | tail -1); \
	echo "decoder_registers: $${result:-BENCH FAIL (no result)}"; \
	[ "$$result" = "BENCH PASS" ] || failed=1; \
	for run in $(DEC_DEINTERLEAVER_RUNS); do \
	    $(DEC_FRONT_BUILD)/deinterleaver_tb +$$run > $(DEC_FRONT_BUILD)/deinterleaver_$$run.log 2>&1; \
	    result=$$(grep -E '^BENCH (PASS|FAIL)' $(DEC_FRONT_BUILD)/deinterleaver_$$run.log | tail -1); \
	    echo "deinterleaver $$run: $${result:-BENCH FAIL (no result)}"; \
	    [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; \
	for run in $(DEC_FRONT_RUNS); do \
	    args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	    $(DEC_FRONT_BUILD)/lane_decoder_front_tb $$args > $(DEC_FRONT_BUILD)/front_$$run.log 2>&1; \
	    result=$$(grep -E '^BENCH (PASS|FAIL)' $(DEC_FRONT_BUILD)/front_$$run.log | tail -1); \
	    figure=$$(grep '^FIGURE decode_latency_cycles' $(DEC_FRONT_BUILD)/front_$$run.log | cut -d' ' -f3); \
	    echo "lane_decoder_front $$run: $${result:-BENCH FAIL (no result)} latency $$figure"; \
	    [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# Four-state run: no control output is unknown after reset
icarus-dec: $(DEC_FRONT_LANE)
	@mkdir -p $(DEC_FRONT_BUILD)
	iverilog -g2012 -o $(DEC_FRONT_BUILD)/lane_decoder_xcheck -s lane_decoder_front_tb $(DEC_FRONT_LANE) \
	    > $(DEC_FRONT_BUILD)/xcheck_build.log 2>&1 || { tail -n 30 $(DEC_FRONT_BUILD)/xcheck_build.log; exit 1; }
	vvp -n $(DEC_FRONT_BUILD)/lane_decoder_xcheck +test=xcheck +seed=11 | tee $(DEC_FRONT_BUILD)/xcheck.log | tail -5
	@tail -n 5 $(DEC_FRONT_BUILD)/xcheck.log | grep -q '^BENCH PASS'
