# ==============================================================================
# flow.mk
# Flow stages by level, restarted by content
# ==============================================================================

FLOW_BUILD   ?= build
FLOW_THREADS := 8
FLOW_LEVELS  := lane_decoder tx_engine arq_link
FLOW_PARTS   := lane_decoder tx_engine
FLOW_COMMON  := flow/libraries.tcl flow/load.tcl flow/report.tcl

# The stage of each level that is signed off and handed over. The top's
# timing ECO on the partitions' hand-off views (7_eco) took hold at the fast
# corner from -36.0 to -6.3 ps and lost 19 ps of setup on the lane outputs
# (run 022), so the top is signed off after it. The transmit partition's ECO
# took its setup from -81.3 to -36.8 ps and its fast-corner hold from -3.2 to
# +2.2 ps (run 023). The transmit partition takes a second ECO on the first
# one's result (8_eco, run 025), and threshold voltage swaps on that
# (9_eco, run 026). The top takes threshold voltage swaps on its ECO's
# result (8_vt, run 027), a second ECO on those (9_eco, run 028), a
# receive input trim for flat timing (10_eco, run 029) and swaps that time
# its own inputs from the flat reference (11_eco, run 030). The decoder
# takes threshold voltage swaps on its ECO's result (8_vt, run 031), which
# close its receive inputs within the rebudgeted set; its released layout of
# run 024 is 7_eco (make handoff FINAL_STAGE_lane_decoder=7_eco).
FINAL_STAGE ?= 6_final
FINAL_STAGE_lane_decoder ?= 8_vt
FINAL_STAGE_tx_engine    ?= 9_eco
FINAL_STAGE_arq_link     ?= 11_eco
# The top saves its ECO's clock changes (7_eco.clock) between its two routes.
ECO_CLOCK_STAGE_arq_link := yes
# The top's second ECO (9_eco, run 028) works on 8_vt, and its receive
# input trim (10_eco) on 9_eco, and its input swaps (11_eco) on 10_eco.
ECO_AFTER_VT_arq_link := yes
ECO_TRIM_arq_link     := yes
ECO_SKEW_arq_link     := yes
PYTHON       ?= python3

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

RTL_COMMON       := $(sort $(wildcard rtl/common/*.sv))
RTL_lane_decoder ?= $(RTL_COMMON) $(sort $(wildcard rtl/lane_decoder/*.sv))
RTL_tx_engine    ?= $(RTL_COMMON) $(sort $(wildcard rtl/tx_engine/*.sv))
RTL_arq_link     ?= $(RTL_COMMON) $(sort $(wildcard rtl/lane_decoder/*.sv rtl/tx_engine/*.sv rtl/arq_link/*.sv))

# Outlines: the tx_engine height follows the decoder column, the top both
OUTLINE_lane_decoder := lane_decoder
OUTLINE_tx_engine    := lane_decoder tx_engine
OUTLINE_arq_link     := lane_decoder tx_engine arq_link

# The floorplan reads the partitions' abstracts, and timing starts with
# global placement, so a new timing view reruns the top from placement on.
VIEWS_lane_decoder     :=
VIEWS_tx_engine        :=
VIEWS_arq_link         := $(foreach part,$(FLOW_PARTS),$(FLOW_BUILD)/$(part)/$(part).lef)
VIEW_LIBS_lane_decoder :=
VIEW_LIBS_tx_engine    :=
VIEW_LIBS_arq_link     := $(foreach part,$(FLOW_PARTS),$(addprefix $(FLOW_BUILD)/$(part)/$(part),_slow.lib _fast.lib))

# The ECO times the top on the hand-off views of the routed partitions.
HANDOFF_LIBS_lane_decoder :=
HANDOFF_LIBS_tx_engine    :=
HANDOFF_LIBS_arq_link     := $(foreach part,$(FLOW_PARTS),$(addprefix $(FLOW_BUILD)/$(part)/handoff/$(part),_slow.lib _fast.lib))

# The top is built on views of the partitions after their clock trees and
# repair, so that it starts while they are routed. The hand-off views of the
# routed partitions, which sign-off and integration read, go to handoff/.
VIEW_STAGE ?= 4_2_repair

# The top's clock stage also feeds and balances its partitions' clock pins.
CTS_SCRIPT_lane_decoder := flow/4_1_cts.tcl
CTS_SCRIPT_tx_engine    := flow/4_1_cts.tcl
CTS_SCRIPT_arq_link     := flow/4_1_cts_top.tcl

# Layout streaming
KIT_DIR        := $(FLOW_HOME)/platforms/asap7
GDS_TECH_LEF   := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
GDS_CELL_LEFS  := $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(foreach ram,fakeram_256x64 fakeram7_256x34 fakeram7_128x64 fakeram7_256x32,$(KIT_DIR)/lef/$(ram).lef)
GDS_CELLS      := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS_lane_decoder :=
GDS_LEFS_tx_engine    :=
GDS_LEFS_arq_link     := $(foreach part,$(FLOW_PARTS),$(FLOW_BUILD)/$(part)/$(part).lef)
GDS_PARTS_lane_decoder :=
GDS_PARTS_tx_engine    :=
GDS_PARTS_arq_link     := $(foreach part,$(FLOW_PARTS),$(FLOW_BUILD)/$(part)/$(FINAL_STAGE_$(part)).gds)

# ------------------------------------------------------------------------------
# Stage runner
# ------------------------------------------------------------------------------

# Each stage keeps the hash of its inputs, and the hash file is rewritten only
# when the hash changes, so a stage reruns when an input's content changes.
define flow_hash
	@mkdir -p $(@D)/logs
	@{ echo "$(FLOW_THREADS) $(2)"; sha256sum $(filter-out FORCE,$(1)) | cut -d' ' -f1; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage that keeps its input's parasitics copies them with their time, so
# its .spef is given the stage's end time, or the next make would find it
# older than the stage's hash and run the stage again.
define flow_tool
	@echo "flow $(1) $(2)"
	@start=$$(date +%s); \
	FLOW_LEVEL=$(1) FLOW_OUT=$(FLOW_BUILD)/$(1) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_RTL="$(RTL_$(1))" FLOW_CORNER=$(4) $(3) > $(FLOW_BUILD)/$(1)/logs/$(2).log 2>&1 \
	|| { tail -30 $(FLOW_BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	if grep -E "WARNING STA-[0-9]+\].*' not found" $(FLOW_BUILD)/$(1)/logs/$(2).log; then \
	    echo "a constraint matches nothing"; exit 1; fi; \
	echo "$(2) $$(( $$(date +%s) - start ))" >> $(FLOW_BUILD)/$(1)/logs/seconds.txt; \
	touch -c $(FLOW_BUILD)/$(1)/$(subst _clock,.clock,$(2)).spef
endef

OPENROAD := openroad -no_init -exit
YOSYS    := yosys -c

# ------------------------------------------------------------------------------
# Stages of one level
# ------------------------------------------------------------------------------

define flow_level
B_$(1) := $(FLOW_BUILD)/$(1)
LEVEL_INPUTS_$(1) := $(FLOW_COMMON) flow/config/$(1).tcl constraints/$(1).sdc

$$(B_$(1))/.1_synth.sha: $$(RTL_$(1)) flow/1_synth.tcl flow/libraries.tcl flow/config/$(1).tcl FORCE
	$$(call flow_hash,$$^,$$(RTL_$(1)))
$$(B_$(1))/1_synth.v: $$(B_$(1))/.1_synth.sha
	@mkdir -p $$(@D)/reports
	$$(call flow_tool,$(1),1_synth,$(YOSYS) flow/1_synth.tcl)

$$(B_$(1))/.outline.sha: $$(foreach level,$$(OUTLINE_$(1)),$(FLOW_BUILD)/$$(level)/1_synth.v) scripts/outline.py FORCE
	$$(call flow_hash,$$^)
$$(B_$(1))/outline.tcl: $$(B_$(1))/.outline.sha
	$(PYTHON) scripts/outline.py $(1) --build $(FLOW_BUILD) > $$(@D)/logs/outline.log

$$(B_$(1))/.2_1_floorplan.sha: $$(B_$(1))/1_synth.v $$(B_$(1))/outline.tcl $$(VIEWS_$(1)) flow/2_1_floorplan.tcl $$(LEVEL_INPUTS_$(1)) FORCE
	$$(call flow_hash,$$^)
$$(B_$(1))/2_1_floorplan.odb: $$(B_$(1))/.2_1_floorplan.sha
	$$(call flow_tool,$(1),2_1_floorplan,$(OPENROAD) flow/2_1_floorplan.tcl)

$$(B_$(1))/.2_2_macros.sha: $$(B_$(1))/2_1_floorplan.odb $$(B_$(1))/outline.tcl flow/2_2_macros.tcl flow/$(1)/macros.tcl $$(LEVEL_INPUTS_$(1)) FORCE
	$$(call flow_hash,$$^)
$$(B_$(1))/2_2_macros.odb: $$(B_$(1))/.2_2_macros.sha
	$$(call flow_tool,$(1),2_2_macros,$(OPENROAD) flow/2_2_macros.tcl)

$$(B_$(1))/.2_3_pins.sha: $$(B_$(1))/2_2_macros.odb $$(B_$(1))/outline.tcl flow/2_3_pins.tcl flow/$(1)/pins.tcl $$(LEVEL_INPUTS_$(1)) FORCE
	$$(call flow_hash,$$^)
$$(B_$(1))/2_3_pins.odb: $$(B_$(1))/.2_3_pins.sha
	$$(call flow_tool,$(1),2_3_pins,$(OPENROAD) flow/2_3_pins.tcl)

$$(B_$(1))/.2_4_pdn.sha: $$(B_$(1))/2_3_pins.odb flow/2_4_pdn.tcl $$(LEVEL_INPUTS_$(1)) FORCE
	$$(call flow_hash,$$^)
$$(B_$(1))/2_4_pdn.odb: $$(B_$(1))/.2_4_pdn.sha
	$$(call flow_tool,$(1),2_4_pdn,$(OPENROAD) flow/2_4_pdn.tcl)

$$(B_$(1))/.3_1_gplace.sha: $$(B_$(1))/2_4_pdn.odb $$(VIEW_LIBS_$(1)) flow/3_1_gplace.tcl $$(LEVEL_INPUTS_$(1)) FORCE
	$$(call flow_hash,$$^)
$$(B_$(1))/3_1_gplace.odb: $$(B_$(1))/.3_1_gplace.sha
	$$(call flow_tool,$(1),3_1_gplace,$(OPENROAD) flow/3_1_gplace.tcl)

$$(B_$(1))/.3_2_resize.sha: $$(B_$(1))/3_1_gplace.odb flow/3_2_resize.tcl $$(LEVEL_INPUTS_$(1)) FORCE
	$$(call flow_hash,$$^)
$$(B_$(1))/3_2_resize.odb: $$(B_$(1))/.3_2_resize.sha
	$$(call flow_tool,$(1),3_2_resize,$(OPENROAD) flow/3_2_resize.tcl)

$$(B_$(1))/.3_place.sha: $$(B_$(1))/3_2_resize.odb flow/3_3_dplace.tcl $$(LEVEL_INPUTS_$(1)) FORCE
	$$(call flow_hash,$$^)
$$(B_$(1))/3_place.odb: $$(B_$(1))/.3_place.sha
	$$(call flow_tool,$(1),3_place,$(OPENROAD) flow/3_3_dplace.tcl)

CLOSURE_INPUTS_$(1) := $$(LEVEL_INPUTS_$(1)) flow/config/$(1)_closure.tcl flow/budgets.tcl

$$(B_$(1))/.4_1_cts.sha: $$(B_$(1))/3_place.odb $$(CTS_SCRIPT_$(1)) flow/clock_gates.tcl $$(CLOSURE_INPUTS_$(1)) FORCE
	$$(call flow_hash,$$^)
$$(B_$(1))/4_1_cts.odb: $$(B_$(1))/.4_1_cts.sha
	$$(call flow_tool,$(1),4_1_cts,$(OPENROAD) $$(CTS_SCRIPT_$(1)))

$$(B_$(1))/.4_2_repair.sha: $$(B_$(1))/4_1_cts.odb flow/4_2_repair.tcl flow/hold_trim.tcl $$(CLOSURE_INPUTS_$(1)) FORCE
	$$(call flow_hash,$$^)
$$(B_$(1))/4_2_repair.odb: $$(B_$(1))/.4_2_repair.sha
	$$(call flow_tool,$(1),4_2_repair,$(OPENROAD) flow/4_2_repair.tcl)

$$(B_$(1))/.5_1_grt.sha: $$(B_$(1))/4_2_repair.odb flow/5_1_grt.tcl flow/hold_trim.tcl $$(CLOSURE_INPUTS_$(1)) FORCE
	$$(call flow_hash,$$^)
$$(B_$(1))/5_1_grt.odb: $$(B_$(1))/.5_1_grt.sha
	$$(call flow_tool,$(1),5_1_grt,$(OPENROAD) flow/5_1_grt.tcl)

$$(B_$(1))/.5_2_drt.sha: $$(B_$(1))/5_1_grt.odb flow/5_2_drt.tcl flow/config/$(1)_route.tcl $$(CLOSURE_INPUTS_$(1)) FORCE
	$$(call flow_hash,$$^)
$$(B_$(1))/5_2_drt.odb: $$(B_$(1))/.5_2_drt.sha
	$$(call flow_tool,$(1),5_2_drt,$(OPENROAD) flow/5_2_drt.tcl)

$$(B_$(1))/.5_3_drt.sha: $$(B_$(1))/5_2_drt.odb flow/5_3_drt_repair.tcl flow/config/$(1)_route_repair.tcl $$(CLOSURE_INPUTS_$(1)) FORCE
	$$(call flow_hash,$$^)
$$(B_$(1))/5_3_drt.odb: $$(B_$(1))/.5_3_drt.sha
	$$(call flow_tool,$(1),5_3_drt,$(OPENROAD) flow/5_3_drt_repair.tcl)

$$(B_$(1))/.6_final.sha: $$(B_$(1))/5_3_drt.odb flow/6_1_final.tcl $$(CLOSURE_INPUTS_$(1)) FORCE
	$$(call flow_hash,$$^)
$$(B_$(1))/6_final.odb $$(B_$(1))/6_final.def $$(B_$(1))/6_final.v $$(B_$(1))/6_final.spef &: $$(B_$(1))/.6_final.sha
	$$(call flow_tool,$(1),6_final,$(OPENROAD) flow/6_1_final.tcl)

ECO_SCRIPTS := flow/7_eco.tcl flow/eco_route.tcl flow/clock_split.tcl flow/clock_balance.tcl flow/clock_eco.tcl flow/buffer_chains.tcl flow/extract.tcl flow/hold_trim.tcl scripts/spef_keep.py

ifeq ($$(ECO_CLOCK_STAGE_$(1)),yes)
# The ECO's clock changes, routed and extracted, saved as a stage of their
# own (7_eco.clock), and its repair on them
$$(B_$(1))/.7_eco.clock.sha: $$(B_$(1))/6_final.odb $$(B_$(1))/6_final.spef $$(HANDOFF_LIBS_$(1)) $$(ECO_SCRIPTS) flow/config/$(1)_route.tcl $$(wildcard flow/config/$(1)_eco.tcl) $$(CLOSURE_INPUTS_$(1)) FORCE
	$$(call flow_hash,$$^)
$$(B_$(1))/7_eco.clock.odb $$(B_$(1))/7_eco.clock.spef &: $$(B_$(1))/.7_eco.clock.sha
	$$(call flow_tool,$(1),7_eco_clock,FLOW_ECO_PART=clock $(OPENROAD) flow/7_eco.tcl)
$$(B_$(1))/.7_eco.sha: $$(B_$(1))/7_eco.clock.odb $$(B_$(1))/7_eco.clock.spef $$(HANDOFF_LIBS_$(1)) $$(ECO_SCRIPTS) flow/config/$(1)_route.tcl $$(wildcard flow/config/$(1)_eco.tcl) $$(CLOSURE_INPUTS_$(1)) FORCE
	$$(call flow_hash,$$^)
$$(B_$(1))/7_eco.odb $$(B_$(1))/7_eco.def $$(B_$(1))/7_eco.v $$(B_$(1))/7_eco.spef &: $$(B_$(1))/.7_eco.sha
	$$(call flow_tool,$(1),7_eco,FLOW_ECO_PART=repair FLOW_ECO_FROM=7_eco.clock $(OPENROAD) flow/7_eco.tcl)
else
$$(B_$(1))/.7_eco.sha: $$(B_$(1))/6_final.odb $$(B_$(1))/6_final.spef $$(HANDOFF_LIBS_$(1)) $$(ECO_SCRIPTS) flow/config/$(1)_route.tcl $$(wildcard flow/config/$(1)_eco.tcl) $$(CLOSURE_INPUTS_$(1)) FORCE
	$$(call flow_hash,$$^)
$$(B_$(1))/7_eco.odb $$(B_$(1))/7_eco.def $$(B_$(1))/7_eco.v $$(B_$(1))/7_eco.spef &: $$(B_$(1))/.7_eco.sha
	$$(call flow_tool,$(1),7_eco,$(OPENROAD) flow/7_eco.tcl)
endif

# A second ECO on the first one's routed and extracted result, where a level
# takes it as its final stage
$$(B_$(1))/.8_eco.sha: $$(B_$(1))/7_eco.odb $$(B_$(1))/7_eco.spef $$(HANDOFF_LIBS_$(1)) flow/7_eco.tcl flow/eco_route.tcl flow/clock_split.tcl flow/clock_balance.tcl flow/buffer_chains.tcl flow/extract.tcl flow/hold_trim.tcl scripts/spef_keep.py flow/config/$(1)_route.tcl $$(wildcard flow/config/$(1)_eco.tcl) $$(CLOSURE_INPUTS_$(1)) FORCE
	$$(call flow_hash,$$^)
$$(B_$(1))/8_eco.odb $$(B_$(1))/8_eco.def $$(B_$(1))/8_eco.v $$(B_$(1))/8_eco.spef &: $$(B_$(1))/.8_eco.sha
	$$(call flow_tool,$(1),8_eco,FLOW_ECO_FROM=7_eco FLOW_ECO_STAGE=8_eco $(OPENROAD) flow/7_eco.tcl)

ifeq ($$(ECO_AFTER_VT_$(1)),yes)
# A second ECO on the threshold voltage swaps of the first (8_vt), with its
# clock changes saved as 9_eco.clock ahead of its repair
$$(B_$(1))/.9_eco.clock.sha: $$(B_$(1))/8_vt.odb $$(B_$(1))/8_vt.spef $$(HANDOFF_LIBS_$(1)) $$(ECO_SCRIPTS) flow/config/$(1)_route.tcl $$(wildcard flow/config/$(1)_eco.tcl) $$(CLOSURE_INPUTS_$(1)) FORCE
	$$(call flow_hash,$$^)
$$(B_$(1))/9_eco.clock.odb $$(B_$(1))/9_eco.clock.spef &: $$(B_$(1))/.9_eco.clock.sha
	$$(call flow_tool,$(1),9_eco_clock,FLOW_ECO_PART=clock FLOW_ECO_FROM=8_vt FLOW_ECO_STAGE=9_eco $(OPENROAD) flow/7_eco.tcl)
$$(B_$(1))/.9_eco.sha: $$(B_$(1))/9_eco.clock.odb $$(B_$(1))/9_eco.clock.spef $$(HANDOFF_LIBS_$(1)) $$(ECO_SCRIPTS) flow/config/$(1)_route.tcl $$(wildcard flow/config/$(1)_eco.tcl) $$(CLOSURE_INPUTS_$(1)) FORCE
	$$(call flow_hash,$$^)
$$(B_$(1))/9_eco.odb $$(B_$(1))/9_eco.def $$(B_$(1))/9_eco.v $$(B_$(1))/9_eco.spef &: $$(B_$(1))/.9_eco.sha
	$$(call flow_tool,$(1),9_eco,FLOW_ECO_PART=repair FLOW_ECO_FROM=9_eco.clock FLOW_ECO_STAGE=9_eco $(OPENROAD) flow/7_eco.tcl)
else
# Threshold voltage swaps on the second ECO's result, which keep every place
# and wire (flow/vt_eco.tcl), where a level takes them as its final stage
$$(B_$(1))/.9_eco.sha: $$(B_$(1))/8_eco.odb $$(B_$(1))/8_eco.spef flow/vt_eco.tcl $$(wildcard flow/config/$(1)_eco.tcl flow/config/$(1)_vt.tcl) $$(CLOSURE_INPUTS_$(1)) FORCE
	$$(call flow_hash,$$^)
$$(B_$(1))/9_eco.odb $$(B_$(1))/9_eco.def $$(B_$(1))/9_eco.v $$(B_$(1))/9_eco.spef &: $$(B_$(1))/.9_eco.sha
	$$(call flow_tool,$(1),9_eco,FLOW_ECO_FROM=8_eco FLOW_ECO_STAGE=9_eco $(OPENROAD) flow/vt_eco.tcl)
endif

ifeq ($$(ECO_TRIM_$(1)),yes)
# Receive input hold buffers trimmed on the second ECO's result for flat
# timing (flow/10_trim.tcl)
$$(B_$(1))/.10_eco.sha: $$(B_$(1))/9_eco.odb $$(B_$(1))/9_eco.spef $$(HANDOFF_LIBS_$(1)) flow/10_trim.tcl flow/input_trim.tcl flow/config/$(1)_route.tcl flow/config/$(1)_trim.tcl flow/eco_common.tcl $$(CLOSURE_INPUTS_$(1)) FORCE
	$$(call flow_hash,$$^)
$$(B_$(1))/10_eco.odb $$(B_$(1))/10_eco.def $$(B_$(1))/10_eco.v $$(B_$(1))/10_eco.spef &: $$(B_$(1))/.10_eco.sha
	$$(call flow_tool,$(1),10_eco,FLOW_ECO_FROM=9_eco FLOW_ECO_STAGE=10_eco $(OPENROAD) flow/10_trim.tcl)

endif

ifeq ($$(ECO_SKEW_$(1)),yes)
# The top's own inputs timed from the flat reference by threshold voltage
# swaps on the input trim's result (flow/11_skew.tcl)
$$(B_$(1))/.11_eco.sha: $$(B_$(1))/10_eco.odb $$(B_$(1))/10_eco.spef $$(HANDOFF_LIBS_$(1)) flow/11_skew.tcl flow/config/$(1)_skew.tcl flow/eco_common.tcl $$(CLOSURE_INPUTS_$(1)) FORCE
	$$(call flow_hash,$$^)
$$(B_$(1))/11_eco.odb $$(B_$(1))/11_eco.def $$(B_$(1))/11_eco.v $$(B_$(1))/11_eco.spef &: $$(B_$(1))/.11_eco.sha
	$$(call flow_tool,$(1),11_eco,FLOW_ECO_FROM=10_eco FLOW_ECO_STAGE=11_eco $(OPENROAD) flow/11_skew.tcl)

endif

# Threshold voltage swaps on the routed 6_final, where a level takes them as
# its final stage in place of 7_eco
$$(B_$(1))/.7_vt.sha: $$(B_$(1))/6_final.odb $$(B_$(1))/6_final.spef $$(HANDOFF_LIBS_$(1)) flow/vt_eco.tcl $$(wildcard flow/config/$(1)_eco.tcl flow/config/$(1)_vt.tcl) $$(CLOSURE_INPUTS_$(1)) FORCE
	$$(call flow_hash,$$^)
$$(B_$(1))/7_vt.odb $$(B_$(1))/7_vt.def $$(B_$(1))/7_vt.v $$(B_$(1))/7_vt.spef &: $$(B_$(1))/.7_vt.sha
	$$(call flow_tool,$(1),7_vt,FLOW_ECO_FROM=6_final FLOW_ECO_STAGE=7_vt $(OPENROAD) flow/vt_eco.tcl)

# Threshold voltage swaps on the first ECO's result, where a level takes them
# as its final stage
$$(B_$(1))/.8_vt.sha: $$(B_$(1))/7_eco.odb $$(B_$(1))/7_eco.spef $$(HANDOFF_LIBS_$(1)) flow/vt_eco.tcl $$(wildcard flow/config/$(1)_eco.tcl flow/config/$(1)_vt.tcl) $$(CLOSURE_INPUTS_$(1)) FORCE
	$$(call flow_hash,$$^)
$$(B_$(1))/8_vt.odb $$(B_$(1))/8_vt.def $$(B_$(1))/8_vt.v $$(B_$(1))/8_vt.spef &: $$(B_$(1))/.8_vt.sha
	$$(call flow_tool,$(1),8_vt,FLOW_ECO_FROM=7_eco FLOW_ECO_STAGE=8_vt $(OPENROAD) flow/vt_eco.tcl)

# The layout of a routed stage is streamed by the flow's own merge script with
# a technology file that names this level's LEFs relative to the DEF's folder.
# Each level's vias are then named after it, and library cells that the merge
# read more than once are cleared of their repeated shapes.
$$(B_$(1))/6_final.gds $$(B_$(1))/7_eco.gds $$(B_$(1))/8_eco.gds $$(B_$(1))/9_eco.gds $$(B_$(1))/10_eco.gds $$(B_$(1))/11_eco.gds $$(B_$(1))/7_vt.gds $$(B_$(1))/8_vt.gds: $$(B_$(1))/%.gds: $$(B_$(1))/%.def $$(GDS_PARTS_$(1))
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $$(@D)/klayout.lyt \
	    --reference-dir $$(@D) --lef-files $(GDS_TECH_LEF) $(GDS_CELL_LEFS) $$(GDS_LEFS_$(1))
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$$< \
	    -rd in_files="$(GDS_CELLS) $$(GDS_PARTS_$(1))" -rd seal_file="" -rd out_file=$$@ \
	    -rd tech_file=$$(@D)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $$(@D)/logs/$$*_gds.log 2>&1 || { tail -20 $$(@D)/logs/$$*_gds.log; rm -f $$@; exit 1; }
	$(PYTHON_EXE) scripts/gds_cells.py $(1) $$@ $$@.cells > $$(@D)/logs/$$*_gds_cells.log 2>&1 \
	    && mv $$@.cells $$@ || { tail -5 $$(@D)/logs/$$*_gds_cells.log; rm -f $$@ $$@.cells; exit 1; }

.PHONY: flow-$(1) place-$(1)
place-$(1): $$(B_$(1))/3_place.odb
flow-$(1): $$(B_$(1))/$(FINAL_STAGE_$(1)).gds
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# ------------------------------------------------------------------------------
# Partition views for the top
# ------------------------------------------------------------------------------

define flow_views
$$(B_$(1))/.views.sha: $$(B_$(1))/$(VIEW_STAGE).odb flow/6_2_views.tcl $$(LEVEL_INPUTS_$(1)) FORCE
	$$(call flow_hash,$$^)
$$(B_$(1))/$(1).lef $$(B_$(1))/$(1)_slow.lib $$(B_$(1))/$(1)_fast.lib &: $$(B_$(1))/.views.sha
	$$(call flow_tool,$(1),views_slow,FLOW_VIEW_STAGE=$(VIEW_STAGE) FLOW_VIEW_DIR=$$(B_$(1)) $(OPENROAD) flow/6_2_views.tcl,slow)
	$$(call flow_tool,$(1),views_fast,FLOW_VIEW_STAGE=$(VIEW_STAGE) FLOW_VIEW_DIR=$$(B_$(1)) $(OPENROAD) flow/6_2_views.tcl,fast)

$$(B_$(1))/.handoff.sha: $$(B_$(1))/$(FINAL_STAGE_$(1)).odb $$(B_$(1))/$(FINAL_STAGE_$(1)).spef flow/6_2_views.tcl $$(CLOSURE_INPUTS_$(1)) FORCE
	$$(call flow_hash,$$^,$(FINAL_STAGE_$(1)))
$$(B_$(1))/handoff/$(1).lef $$(B_$(1))/handoff/$(1)_slow.lib $$(B_$(1))/handoff/$(1)_typical.lib $$(B_$(1))/handoff/$(1)_fast.lib &: $$(B_$(1))/.handoff.sha
	$$(call flow_tool,$(1),6_2_handoff_slow,FLOW_VIEW_STAGE=$(FINAL_STAGE_$(1)) FLOW_VIEW_DIR=$$(B_$(1))/handoff $(OPENROAD) flow/6_2_views.tcl,slow)
	$$(call flow_tool,$(1),6_2_handoff_typical,FLOW_VIEW_STAGE=$(FINAL_STAGE_$(1)) FLOW_VIEW_DIR=$$(B_$(1))/handoff $(OPENROAD) flow/6_2_views.tcl,typical)
	$$(call flow_tool,$(1),6_2_handoff_fast,FLOW_VIEW_STAGE=$(FINAL_STAGE_$(1)) FLOW_VIEW_DIR=$$(B_$(1))/handoff $(OPENROAD) flow/6_2_views.tcl,fast)

.PHONY: handoff-$(1)
handoff-$(1): $$(B_$(1))/handoff/$(1).lef $$(B_$(1))/$(FINAL_STAGE_$(1)).gds
endef

$(foreach part,$(FLOW_PARTS),$(eval $(call flow_views,$(part))))

# Timing views of the top at its final stage, on the partitions' hand-off
# views, each corner in a session of its own. The top's abstract comes from
# scripts/handoff.py.
TOP_HANDOFF_LIBS := $(foreach corner,slow typical fast,$(B_arq_link)/handoff/arq_link_$(corner).lib)
PART_HANDOFF_LIBS := $(foreach part,$(FLOW_PARTS),$(foreach corner,slow typical fast,$(FLOW_BUILD)/$(part)/handoff/$(part)_$(corner).lib))

$(B_arq_link)/.handoff.sha: $(B_arq_link)/$(FINAL_STAGE_arq_link).odb $(B_arq_link)/$(FINAL_STAGE_arq_link).spef \
        flow/6_2_views.tcl $(PART_HANDOFF_LIBS) $(CLOSURE_INPUTS_arq_link) FORCE
	$(call flow_hash,$^,$(FINAL_STAGE_arq_link))
$(TOP_HANDOFF_LIBS) &: $(B_arq_link)/.handoff.sha
	$(call flow_tool,arq_link,6_2_handoff_slow,FLOW_VIEW_STAGE=$(FINAL_STAGE_arq_link) FLOW_VIEW_DIR=$(B_arq_link)/handoff $(OPENROAD) flow/6_2_views.tcl,slow)
	$(call flow_tool,arq_link,6_2_handoff_typical,FLOW_VIEW_STAGE=$(FINAL_STAGE_arq_link) FLOW_VIEW_DIR=$(B_arq_link)/handoff $(OPENROAD) flow/6_2_views.tcl,typical)
	$(call flow_tool,arq_link,6_2_handoff_fast,FLOW_VIEW_STAGE=$(FINAL_STAGE_arq_link) FLOW_VIEW_DIR=$(B_arq_link)/handoff $(OPENROAD) flow/6_2_views.tcl,fast)

.PHONY: handoff-arq_link
handoff-arq_link: $(TOP_HANDOFF_LIBS)

# ------------------------------------------------------------------------------
# Entry points
# ------------------------------------------------------------------------------

.PHONY: flow flow-ci FORCE
flow: $(foreach level,$(FLOW_LEVELS),flow-$(level))
flow-ci: $(FLOW_BUILD)/lane_decoder/3_1_gplace.odb
FORCE:

.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Own checks of the floorplan, scan and Vt targets
# ------------------------------------------------------------------------------

CHECK_STAGE ?= 3_place

.PHONY: flow-check-%
flow-check-%: $(FLOW_BUILD)/%/$(CHECK_STAGE).odb
	openroad -python -exit scripts/check_floorplan.py $* $< $(FLOW_BUILD)/$*/outline.json
	openroad -python -exit scripts/check_slvt.py $<

# ------------------------------------------------------------------------------
# Layout pictures
# ------------------------------------------------------------------------------

# Drawn large, as save_image leaves out cells of a few pixels, then shrunk.
IMAGE_WIDTH_lane_decoder  := 900
IMAGE_WIDTH_tx_engine     := 540
IMAGE_WIDTH_arq_link      := 2000
IMAGE_SHRINK_lane_decoder := 2
IMAGE_SHRINK_tx_engine    := 3
IMAGE_SHRINK_arq_link     := 4

.PHONY: flow-image-%
IMAGE_STAGE ?= $(FINAL_STAGE)
flow-image-%: $(FLOW_BUILD)/%/$(IMAGE_STAGE).odb
	IMAGE_DB=$< IMAGE_PNG=$(FLOW_BUILD)/$*/placed-large.png IMAGE_WIDTH=$(IMAGE_WIDTH_$*) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit scripts/layout_image.tcl > $(FLOW_BUILD)/$*/logs/image.log 2>&1
	$(PYTHON_EXE) scripts/shrink_png.py $(FLOW_BUILD)/$*/placed-large.png runs/$*-placed.png $(IMAGE_SHRINK_$*)
