# ==============================================================================
# checks.mk
# Own checks: scan shift, four-state reset, flat timing
# ==============================================================================

CHECKS_OUT    ?= $(BUILD)/checks
CHECKS_STAGE  ?= 3_place
CHECKS_LEVELS := lane_decoder tx_engine arq_link
PYTHON        ?= python3

# The databases are read where the flow left them and are never rebuilt from
# here, so a missing one fails the check instead of starting the flow. A
# level's own stage (CHECKS_STAGE_arq_link) overrides CHECKS_STAGE.
CHECKS_DB = $(FLOW_BUILD)/$(1)/$(or $(CHECKS_STAGE_$(1)),$(CHECKS_STAGE)).odb

define checks_need
	@for database in $(1); do \
	    [ -f $$database ] || { echo "FAIL $$database is missing"; exit 1; }; \
	done
endef

.PHONY: checks check-scan check-scan-damaged check-four-state check-four-state-short
.PHONY: check-flat-timing flat-netlists budget-table

checks: check-scan check-four-state check-flat-timing

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------

SCAN_DATABASES_lane_decoder = lane_decoder
SCAN_DATABASES_tx_engine    = tx_engine
SCAN_DATABASES_arq_link     = arq_link lane_decoder tx_engine

check-scan: $(foreach level,$(CHECKS_LEVELS),check-scan-$(level))

check-scan-%:
	$(call checks_need,$(foreach level,$(SCAN_DATABASES_$*),$(call CHECKS_DB,$(level))))
	$(PYTHON) scripts/scan_shift.py $* --out $(CHECKS_OUT)/scan/$* \
	    $(foreach level,$(SCAN_DATABASES_$*),--database $(level)=$(call CHECKS_DB,$(level)))
	@echo "PASS scan shift $*"

# Each damaged copy of the lane decoder must fail.
SCAN_DAMAGES := swap cut enable

check-scan-damaged:
	$(call checks_need,$(call CHECKS_DB,lane_decoder))
	@mkdir -p $(CHECKS_OUT)/scan
	@failed=0; \
	for damage in $(SCAN_DAMAGES); do \
	    if $(PYTHON) scripts/scan_shift.py lane_decoder --damage $$damage \
	        --database lane_decoder=$(call CHECKS_DB,lane_decoder) \
	        --out $(CHECKS_OUT)/scan/lane_decoder-$$damage > $(CHECKS_OUT)/scan/lane_decoder-$$damage.log 2>&1; then \
	        echo "FAIL scan shift passed the damaged copy ($$damage)"; failed=1; \
	    elif ! grep -qE "^(FAIL trace|BENCH FAIL)" $(CHECKS_OUT)/scan/lane_decoder-$$damage.log; then \
	        tail -5 $(CHECKS_OUT)/scan/lane_decoder-$$damage.log; \
	        echo "FAIL scan shift did not run on the damaged copy ($$damage)"; failed=1; \
	    else \
	        grep -E "^(damage|FAIL|shift chain .* [1-9][0-9]* mismatches)" $(CHECKS_OUT)/scan/lane_decoder-$$damage.log; \
	        echo "PASS scan shift failed the damaged copy ($$damage)"; \
	    fi; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Four-state reset check in Icarus
# ------------------------------------------------------------------------------

FOUR_STATE_OUT := $(CHECKS_OUT)/four_state
FOUR_STATE_DESIGN_lane_decoder := designs/lane_decoder.json
FOUR_STATE_DESIGN_tx_engine    := designs/tx_engine.json
FOUR_STATE_DESIGN_arq_link     := design.json
FOUR_STATE_MODELS := models/sram/sram_model.sv $(wildcard models/sram/fakeram*.sv) models/cells/ICGx1_ASAP7_75t_R.sv

four_state_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(FOUR_STATE_DESIGN_$(1))'))['files']))")

# Icarus takes no concurrent assertion, so the supported ones are kept.
$(FOUR_STATE_OUT)/%.vvp: tb/four_state/%_four_state_tb.sv $(FOUR_STATE_MODELS) FORCE
	@mkdir -p $(@D)
	iverilog -g2012 -gsupported-assertions -o $@ -s $*_four_state_tb $(call four_state_files,$*) \
	    $(FOUR_STATE_MODELS) $< > $(FOUR_STATE_OUT)/$*.build.log 2>&1 \
	    || { grep -v "sorry: constant selects" $(FOUR_STATE_OUT)/$*.build.log | tail -20; exit 1; }

check-four-state: $(foreach level,$(CHECKS_LEVELS),check-four-state-$(level))

check-four-state-%: $(FOUR_STATE_OUT)/%.vvp
	vvp -n $< > $(FOUR_STATE_OUT)/$*.log
	@grep -E "^(four-state|ERROR)" $(FOUR_STATE_OUT)/$*.log
	@grep "^BENCH" $(FOUR_STATE_OUT)/$*.log | tail -1 | grep -qx "BENCH PASS" || { echo "FAIL four-state $*"; exit 1; }
	@echo "PASS four-state $*"

# A reset of one cycle must leave an unknown output at every level.
check-four-state-short: $(foreach level,$(CHECKS_LEVELS),$(FOUR_STATE_OUT)/$(level).vvp)
	@failed=0; \
	for level in $(CHECKS_LEVELS); do \
	    vvp -n $(FOUR_STATE_OUT)/$$level.vvp +reset_cycles=1 > $(FOUR_STATE_OUT)/$$level-short.log; \
	    grep -E "^(four-state|ERROR)" $(FOUR_STATE_OUT)/$$level-short.log | head -3; \
	    if grep "^BENCH" $(FOUR_STATE_OUT)/$$level-short.log | tail -1 | grep -qx "BENCH FAIL"; then \
	        echo "PASS four-state $$level failed a reset of one cycle"; \
	    else \
	        echo "FAIL four-state $$level did not fail a reset of one cycle"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Flat timing across the hierarchy
# ------------------------------------------------------------------------------

FLAT_OUT      := $(CHECKS_OUT)/flat
FLAT_NETLISTS := $(FLAT_OUT)/netlists
FLAT_CORNERS  := slow fast
FLAT_MODES    := func shift

# From the clock tree on, and always on sign-off's layouts, the clocks are
# propagated.
FLAT_CLOCK = $(if $(FLAT_SIGNOFF),propagated,$(if $(filter 3_%,$(CHECKS_STAGE)),ideal,propagated))

# With FLAT_SIGNOFF set to a folder of sign-off runs (FOLDER/LEVEL), each
# level's final netlist and extracted parasitics are read in place of the
# netlists and estimates written here. Sign-off names its corners SS and FF.
FLAT_SIGNOFF ?=

# Nets that cross a partition pin get one network from both levels' SPEF.
FLAT_STITCH = $(foreach part,lane_decoder tx_engine,--partition $(part)=$(FLAT_NETLISTS)/$(part).spef)

# The netlists are written again when their database or source changes, and
# the stamp moves only then, so the sessions rerun only on a change. A stage
# that wrote its own netlist and extracted SPEF (6_final) is read as it is.
$(FLAT_NETLISTS)/stamp: FORCE
	@mkdir -p $(@D)
ifeq ($(FLAT_SIGNOFF),)
	$(call checks_need,$(foreach level,$(CHECKS_LEVELS),$(call CHECKS_DB,$(level))))
	@changed=0; \
	for level in $(CHECKS_LEVELS); do \
	    database=$(FLOW_BUILD)/$$level/$(CHECKS_STAGE).odb; \
	    if [ "$$(cat $(@D)/$$level.source 2>/dev/null)" != "$$database" -o $$database -nt $(@D)/$$level.source \
	        -o scripts/flat_netlist.tcl -nt $(@D)/$$level.source ]; then \
	        echo "flat netlist $$level from $$database"; \
	        rm -f $(@D)/$$level.v $(@D)/$$level.*spef $(@D)/$$level.odb; \
	        ln -s $(abspath $$database) $(@D)/$$level.odb; \
	        if [ -f $${database%.odb}.v -a -f $${database%.odb}.spef ]; then \
	            ln -s $(abspath $(FLOW_BUILD))/$$level/$(CHECKS_STAGE).v $(@D)/$$level.v; \
	            ln -s $(abspath $(FLOW_BUILD))/$$level/$(CHECKS_STAGE).spef $(@D)/$$level.spef; \
	        else \
	            FLAT_DB=$$database FLAT_NETLIST=$(@D)/$$level.v FLAT_SPEF=$(@D)/$$level.spef \
	                openroad -no_init -exit scripts/flat_netlist.tcl > $(@D)/$$level.log 2>&1 \
	                || { tail -20 $(@D)/$$level.log; exit 1; }; \
	        fi; \
	        echo $$database > $(@D)/$$level.source; \
	        changed=1; \
	    fi; \
	done; \
	if [ $$changed = 1 -o ! -f $@ -o scripts/spef_stitch.py -nt $@ ]; then \
	    $(PYTHON) scripts/spef_stitch.py --top $(@D)/arq_link.spef $(FLAT_STITCH) --out $(@D)/arq_link.boundary.spef \
	        || exit 1; \
	    touch $@; \
	fi
else
	$(call checks_need,$(foreach level,$(CHECKS_LEVELS),$(FLAT_SIGNOFF)/$(level)/layout/final.v))
	@for level in $(CHECKS_LEVELS); do \
	    rm -f $(@D)/$$level.v $(@D)/$$level.*spef $(@D)/$$level.odb; \
	    ln -s $(abspath $(FLAT_SIGNOFF))/$$level/layout/final.v $(@D)/$$level.v; \
	    ln -s $(abspath $(FLAT_SIGNOFF))/$$level/layout/final.odb $(@D)/$$level.odb; \
	    for corner in $(FLAT_CORNERS); do \
	        case $$corner in slow) name=SS;; fast) name=FF;; esac; \
	        ln -s $(abspath $(FLAT_SIGNOFF))/$$level/parasitics/$$name.spef $(@D)/$$level.$$corner.spef; \
	    done; \
	    echo $(FLAT_SIGNOFF)/$$level > $(@D)/$$level.source; \
	done; \
	for corner in $(FLAT_CORNERS); do \
	    $(PYTHON) scripts/spef_stitch.py --top $(@D)/arq_link.$$corner.spef \
	        $(subst .spef,.$$corner.spef,$(FLAT_STITCH)) --out $(@D)/arq_link.boundary.$$corner.spef || exit 1; \
	done; \
	touch $@
endif

flat-netlists: $(FLAT_NETLISTS)/stamp

# One session for each level, mode and corner: the top flat in both modes,
# the partitions alone in func for their side of the port budgets. A
# partition alone is read from its database in openroad, so that its budget
# reference is sign-off's (scripts/flat_timing.tcl).
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),arq_link/$(mode)_$(corner))) \
                 $(foreach part,lane_decoder tx_engine,$(foreach corner,$(FLAT_CORNERS),$(part)/func_$(corner)))

$(FLAT_OUT)/%/summary.txt: $(FLAT_NETLISTS)/stamp scripts/flat_timing.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	@session=$*; level=$${session%/*}; mode=$${session#*/}; \
	if [ $$level = arq_link ]; then timer="sta -no_init -exit"; \
	else timer="env FLAT_DB=$(FLAT_NETLISTS)/$$level.odb openroad -no_init -exit"; fi; \
	FLAT_LEVEL=$$level FLAT_MODE=$${mode%_*} FLAT_CORNER=$${mode#*_} FLAT_CLOCK=$(FLAT_CLOCK) FLAT_DIR=$(FLAT_NETLISTS) \
	    FLAT_OUT=$(@D) $$timer scripts/flat_timing.tcl > $(@D).log 2>&1 \
	    || { rm -f $@; tail -20 $(@D).log; exit 1; }; \
	grep "^flat timing" $(@D).log

check-flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session)/summary.txt)
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
	    setup=$$(awk '$$1 == "setup_wns_ps" {print $$2}' $(FLAT_OUT)/$$session/summary.txt); \
	    hold=$$(awk '$$1 == "hold_wns_ps" {print $$2}' $(FLAT_OUT)/$$session/summary.txt); \
	    printf "%-26s setup %9s ps  hold %9s ps\n" $$session $$setup $$hold; \
	    for slack in $$setup $$hold; do \
	        case $$slack in -*) failed=1;; none) ;; esac; \
	    done; \
	done; \
	if [ $$failed = 1 ]; then echo "FAIL flat timing"; exit 1; fi; \
	echo "PASS flat timing"

budget-table: $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session)/summary.txt)
	$(PYTHON) scripts/budget_table.py --flat $(FLAT_OUT) --out $(FLAT_OUT)/budget_table.rst --csv $(FLAT_OUT)/budget_table.csv
