# ============================================================================
# rs_core.mk
# Unit testbench runs of the RS erasure decoder core
# ============================================================================

RS_CORE_BUILD       ?= $(if $(BUILD),$(BUILD),build)/rs_core
RS_CORE_PARALLELISM ?= 4 5 6

RS_CORE_SOURCES := \
	rtl/common/gf256_pkg.sv \
	rtl/lane_decoder/rs_decoder_pkg.sv \
	rtl/common/clock_gate.sv \
	models/cells/ICGx1_ASAP7_75t_R.sv \
	rtl/lane_decoder/rs_syndrome.sv \
	rtl/lane_decoder/rs_erasure_queue.sv \
	rtl/lane_decoder/rs_locator_evaluator.sv \
	rtl/lane_decoder/rs_chien_forney.sv \
	rtl/lane_decoder/rs_erasure_decoder.sv \
	tb/unit/rs_erasure_decoder_tb.sv

RS_CORE_VERILATOR_FLAGS := --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
	--top-module rs_erasure_decoder_tb

# ----------------------------------------------------------------------------
# Builds and runs, one per CHIEN_PARALLELISM
# ----------------------------------------------------------------------------

RS_CORE_BENCHES := $(foreach p,$(RS_CORE_PARALLELISM),$(RS_CORE_BUILD)/p$(p)/rs_erasure_decoder_tb)

.PHONY: unit-rs
unit: unit-rs

unit-rs: $(RS_CORE_BENCHES)
	@for p in $(RS_CORE_PARALLELISM); do \
		$(RS_CORE_BUILD)/p$$p/rs_erasure_decoder_tb +seed=$$p > $(RS_CORE_BUILD)/p$$p/run.log 2>&1; \
		grep -v '^- ' $(RS_CORE_BUILD)/p$$p/run.log | tail -3; \
		tail -n 20 $(RS_CORE_BUILD)/p$$p/run.log | grep -q '^BENCH PASS' || { echo "unit-rs failed at CHIEN_PARALLELISM $$p"; exit 1; }; \
	done

$(RS_CORE_BUILD)/p%/rs_erasure_decoder_tb: $(RS_CORE_SOURCES)
	@mkdir -p $(dir $@)
	verilator $(RS_CORE_VERILATOR_FLAGS) -GCHIEN_PARALLELISM=$* --Mdir $(dir $@) \
		-o rs_erasure_decoder_tb $(RS_CORE_SOURCES) > $(dir $@)build.log 2>&1 \
		|| { tail -n 30 $(dir $@)build.log; exit 1; }
