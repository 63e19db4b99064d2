THREADS ?= 8
OPENROAD ?= openroad
YOSYS ?= yosys
KLAYOUT ?= klayout
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# STANDARD-CELL AND PAD LIBERTY
# Synthesis, every layout stage and the views read the kit's own Liberty
# (standard cells revision 0.1.4), the tables that the flat timing check and
# the sign-off configurations read. The OpenROAD platform keeps an older copy
# (revision 0.1.3) that times the slow corner about 2% faster, and a layout
# repaired on it can miss on the kit's tables.
CELL_LIB_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
PAD_LIB_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
RTL_DIR ?= rtl
RTL_TAG ?= rtl
OUTPUT_LOAD_DIODES ?= 1
CLOCK_PERIOD_NS := 7.2727
BUILD := build

# RELEASES
# Release 2.5, the default, is built whole from this checkout. An earlier
# release is built and signed off from its own commit (eco/release_VERSION).
RELEASE ?= 2.5
ifeq ($(filter $(RELEASE),2.5 2.4 2.3 2.2 2.1 2.0 1.3),)
$(error RELEASE is 2.5, 2.4, 2.3, 2.2, 2.1, 2.0 or 1.3)
endif
RTL_READY :=

RTL_FILES = $(addprefix $(RTL_DIR)/,$(notdir $(sort $(wildcard rtl/*.sv))))
STAMP := scripts/content_stamp

.DELETE_ON_ERROR:
.PHONY: FORCE ci images clean

# LEVELS
lane_pair_MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist
lane_pair_BLOCKS :=
lane_pair_PADS := 0
lane_pair_SDC ?= constraints/lane_pair.sdc
lane_pair_VIEW_STAGE ?= 6_final
lane_pair_SETUP := flow/lane_pair/setup.tcl

lane_pair_FINAL_SOURCE := 5_3_fix

kimbolton_MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
kimbolton_BLOCKS := lane_pair
kimbolton_PADS := 1
kimbolton_FINISH := scripts/chip_finish.sh
kimbolton_SDC ?= constraints/kimbolton_func.sdc
kimbolton_SETUP := flow/kimbolton/setup.tcl flow/kimbolton/interfaces.tcl flow/kimbolton/scan.tcl \
  constraints/kimbolton.sdc constraints/kimbolton_scan.sdc
kimbolton_FINAL_SOURCE := 5_3_fix

LEVELS := lane_pair kimbolton
VIEW_CORNERS := slow typ fast

# SHARED SCRIPTS
LIB_COMMON := flow/lib/setup.tcl flow/lib/report.tcl
LIB_FLOORPLAN := $(LIB_COMMON) flow/lib/floorplan.tcl flow/lib/pads.tcl flow/lib/scan.tcl flow/lib/spares.tcl flow/lib/run_floorplan.tcl
LIB_PLACE_GLOBAL := $(LIB_COMMON) flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/run_place_global.tcl
LIB_PLACE := $(LIB_COMMON) flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/spares.tcl flow/lib/run_place.tcl
LIB_CTS := $(LIB_COMMON) flow/lib/floorplan.tcl flow/lib/clock.tcl flow/lib/names.tcl flow/lib/run_cts.tcl
LIB_GLOBAL_ROUTE := $(LIB_COMMON) flow/lib/floorplan.tcl flow/lib/parasitics.tcl flow/lib/repair.tcl flow/lib/run_global_route.tcl flow/lib/run_ports.tcl
LIB_ROUTE := $(LIB_COMMON) flow/lib/parasitics.tcl flow/lib/run_route.tcl
LIB_ECO := $(LIB_COMMON) flow/lib/parasitics.tcl flow/lib/repair.tcl flow/lib/changes.tcl flow/lib/run_eco.tcl
LIB_FIX := $(LIB_COMMON) flow/lib/parasitics.tcl flow/lib/repair.tcl flow/lib/changes.tcl flow/lib/run_fix.tcl
LIB_FINAL := $(LIB_COMMON) flow/lib/parasitics.tcl flow/lib/names.tcl flow/lib/spares.tcl flow/lib/run_final.tcl scripts/merge_gds.py
LIB_VIEWS := $(LIB_COMMON) flow/lib/run_views.tcl

level_env = LEVEL=$(1) DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) CELL_LIB_DIR=$(CELL_LIB_DIR) PAD_LIB_DIR=$(PAD_LIB_DIR) MACRO_LEF_DIR=$(MACRO_LEF_DIR) PADS=$($(1)_PADS) \
  MACROS="$($(1)_MACROS)" BLOCKS="$($(1)_BLOCKS)" SDC_FILE=$($(1)_SDC) \
  RTL_TAG=$(RTL_TAG) OUTPUT_LOAD_DIODES=$(OUTPUT_LOAD_DIODES) TMPDIR=/tmp
block_views = $(foreach block,$($(1)_BLOCKS),$(BUILD)/$(block)/$(block).lef \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(block)/$(block)_$(corner).lib $(BUILD)/$(block)/$(block)_$(corner).clock))
block_gds = $(foreach block,$($(1)_BLOCKS),$(BUILD)/$(block)/6_final.gds)
block_chains = $(foreach block,$($(1)_BLOCKS),$(BUILD)/$(block)/scan_chains.txt)
macro_libs = $(foreach macro,$($(1)_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
macro_lefs = $(foreach macro,$($(1)_MACROS),$(MACRO_LEF_DIR)/$(macro).lef)

# MACRO ANTENNA VIEWS
# OpenROAD's antenna checker and repair leave out the metal inside an SRAM
# between an input pin and its gates, which the kit's deck counts, and run
# full-20's chip read 245.2 in the stricter antenna reading behind the
# science SRAM's A_BIST_ADDR[4] (the router 171.9, the macro's own ratio
# 72.9). The floorplan reads a copy of each SRAM LEF whose gate areas make
# the router's ratio pass the kit's limit of 200 where the deck's does
# (flow/lib/macro_antenna_lef.py).
MACRO_LEF_DIR := $(BUILD)/macro_lef
$(MACRO_LEF_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef flow/lib/macro_antenna_lef.py
	@mkdir -p $(MACRO_LEF_DIR)
	python3 flow/lib/macro_antenna_lef.py --ratio 200 $< $@ > $@.log
kit_values = $(PLATFORM_DIR) $(SRAM_DIR) $(CELL_LIB_DIR) $(PAD_LIB_DIR) MACROS=$($(1)_MACROS) BLOCKS=$($(1)_BLOCKS)

# STAGES
# Every stage reads the database of the one before and writes its own. A
# stage runs again only when the content of one of its inputs changed.
define level_rules
$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-place_global: $(BUILD)/$(1)/3_1_place_global.odb
$(1)-place: $(BUILD)/$(1)/3_2_place.odb
$(1)-cts: $(BUILD)/$(1)/4_cts.odb
$(1)-grt: $(BUILD)/$(1)/5_1_grt.odb
$(1)-route: $(BUILD)/$(1)/5_route.odb
$(1)-eco: $(BUILD)/$(1)/5_2_eco.odb
$(1)-gds: $(BUILD)/$(1)/6_final.gds
.PHONY: $(1)-synth $(1)-floorplan $(1)-place_global $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-gds

$(BUILD)/$(1)/1_synth.inputs: $(RTL_READY) FORCE
	@mkdir -p $(BUILD)/$(1)
	@$(STAMP) $$@ $$(RTL_FILES) flow/synth.tcl -- $$(call kit_values,$(1)) $(CLOCK_PERIOD_NS)
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.inputs
	$$(call level_env,$(1)) TOP=$(1) NETLIST=$$@ CLOCK_PERIOD_NS=$(CLOCK_PERIOD_NS) \
	  MACRO_LIBS="$$(call macro_libs,$(1))" BLACKBOXES="$($(1)_BLOCKS)" RTL_FILES="$$(RTL_FILES)" \
	  $(YOSYS) -q -c flow/synth.tcl -l $(BUILD)/$(1)/synth.log > /dev/null 2>&1

$(BUILD)/$(1)/2_floorplan.inputs: $(BUILD)/$(1)/1_synth.v $$(call block_views,$(1)) $$(call macro_lefs,$(1)) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^) $(LIB_FLOORPLAN) $$($(1)_SDC) \
	  $$($(1)_SETUP) flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl -- $$(call kit_values,$(1))
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.inputs
	$$(call level_env,$(1)) NETLIST=$(BUILD)/$(1)/1_synth.v OUTPUT=$$@ \
	  $(OPENROAD) -threads $(THREADS) -exit flow/lib/run_floorplan.tcl > $(BUILD)/$(1)/floorplan.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/floorplan.log; exit 1)

$(BUILD)/$(1)/3_1_place_global.inputs: $(BUILD)/$(1)/2_floorplan.odb FORCE
	@$(STAMP) $$@ $$< $(LIB_PLACE_GLOBAL) $$($(1)_SDC) $$($(1)_SETUP) flow/$(1)/place.tcl \
	  $$(call block_chains,$(1))
$(BUILD)/$(1)/3_1_place_global.odb: $(BUILD)/$(1)/3_1_place_global.inputs
	$$(call level_env,$(1)) INPUT=$(BUILD)/$(1)/2_floorplan.odb OUTPUT=$$@ \
	  $(OPENROAD) -threads $(THREADS) -exit flow/lib/run_place_global.tcl > $(BUILD)/$(1)/place_global.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/place_global.log; exit 1)

$(BUILD)/$(1)/3_2_place.inputs: $(BUILD)/$(1)/3_1_place_global.odb FORCE
	@$(STAMP) $$@ $$< $(LIB_PLACE) $$($(1)_SDC) $$($(1)_SETUP)
$(BUILD)/$(1)/3_2_place.odb: $(BUILD)/$(1)/3_2_place.inputs
	$$(call level_env,$(1)) INPUT=$(BUILD)/$(1)/3_1_place_global.odb OUTPUT=$$@ \
	  $(OPENROAD) -threads $(THREADS) -exit flow/lib/run_place.tcl > $(BUILD)/$(1)/place.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/place.log; exit 1)

$(BUILD)/$(1)/4_cts.inputs: $(BUILD)/$(1)/3_2_place.odb FORCE
	@$(STAMP) $$@ $$< $(LIB_CTS) $$($(1)_SDC) $$($(1)_SETUP) flow/$(1)/clock.tcl
$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/4_cts.inputs
	$$(call level_env,$(1)) INPUT=$(BUILD)/$(1)/3_2_place.odb OUTPUT=$$@ \
	  $(OPENROAD) -threads $(THREADS) -exit flow/lib/run_cts.tcl > $(BUILD)/$(1)/cts.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/cts.log; exit 1)

$(BUILD)/$(1)/5_1_grt.inputs: $(BUILD)/$(1)/4_cts.odb FORCE
	@$(STAMP) $$@ $$< $(LIB_GLOBAL_ROUTE) $$($(1)_SDC) $$($(1)_SETUP) flow/$(1)/eco.tcl -- $(OUTPUT_LOAD_DIODES)
$(BUILD)/$(1)/5_1_grt.odb: $(BUILD)/$(1)/5_1_grt.inputs
	$$(call level_env,$(1)) INPUT=$(BUILD)/$(1)/4_cts.odb OUTPUT=$$@ \
	  $(OPENROAD) -threads $(THREADS) -exit flow/lib/run_global_route.tcl > $(BUILD)/$(1)/global_route.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/global_route.log; exit 1)
	$$(call level_env,$(1)) INPUT=$$@ OUTPUT=$$@ CORNERS=slow \
	  $(OPENROAD) -threads $(THREADS) -exit flow/lib/run_ports.tcl > $(BUILD)/$(1)/ports_slow.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/ports_slow.log; exit 1)
	$$(call level_env,$(1)) INPUT=$$@ OUTPUT=$$@ CORNERS=fast \
	  $(OPENROAD) -threads $(THREADS) -exit flow/lib/run_ports.tcl > $(BUILD)/$(1)/ports_fast.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/ports_fast.log; exit 1)

$(BUILD)/$(1)/5_route.inputs: $(BUILD)/$(1)/5_1_grt.odb FORCE
	@$(STAMP) $$@ $$< $(LIB_ROUTE) $$($(1)_SDC) $$($(1)_SETUP)
$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/5_route.inputs
	$$(call level_env,$(1)) INPUT=$(BUILD)/$(1)/5_1_grt.odb OUTPUT=$$@ \
	  $(OPENROAD) -threads $(THREADS) -exit flow/lib/run_route.tcl > $(BUILD)/$(1)/route.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/route.log; exit 1)

$(BUILD)/$(1)/5_2_eco.inputs: $(BUILD)/$(1)/5_route.odb FORCE
	@$(STAMP) $$@ $$< $(LIB_ECO) $$($(1)_SDC) $$($(1)_SETUP)
$(BUILD)/$(1)/5_2_eco.odb: $(BUILD)/$(1)/5_2_eco.inputs
	$$(call level_env,$(1)) INPUT=$(BUILD)/$(1)/5_route.odb OUTPUT=$$@ \
	  $(OPENROAD) -threads $(THREADS) -exit flow/lib/run_eco.tcl > $(BUILD)/$(1)/eco.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/eco.log; exit 1)

$(BUILD)/$(1)/6_final.inputs: $(BUILD)/$(1)/$($(1)_FINAL_SOURCE).odb $$(call block_gds,$(1)) FORCE
	@$(STAMP) $$@ $$(filter-out FORCE,$$^) $(LIB_FINAL) $$($(1)_FINISH) $$($(1)_SDC) $$($(1)_SETUP)
$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/6_final.gds ;
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.inputs
	$$(call level_env,$(1)) INPUT=$(BUILD)/$(1)/$($(1)_FINAL_SOURCE).odb OUTPUT=$(BUILD)/$(1)/6_final.odb \
	  $(OPENROAD) -threads $(THREADS) -exit flow/lib/run_final.tcl > $(BUILD)/$(1)/final.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/final.log; exit 1)
	$$(call level_env,$(1)) $(KLAYOUT) -zz -r scripts/merge_gds.py -rd routed=$(BUILD)/$(1)/6_final.def \
	  -rd out=$$(if $$($(1)_PADS:0=),$(BUILD)/$(1)/6_merged.gds,$$@) >> $(BUILD)/$(1)/final.log 2>&1
	$$(if $$($(1)_PADS:0=),scripts/chip_finish.sh $(BUILD)/$(1)/6_merged.gds $(BUILD)/$(1)/6_final.def $$@ \
	  > $(BUILD)/$(1)/finish.log 2>&1 || (tail -20 $(BUILD)/$(1)/finish.log; exit 1))
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ROUTED FIX
# The last setup misses and register clock edges after the routed repair are
# fixed on each level's database by a scripted stage of its own
# (flow/lib/run_fix.tcl).
define fix_rules
$(BUILD)/$(1)/5_3_fix.inputs: $(BUILD)/$(1)/5_2_eco.odb FORCE
	@$(STAMP) $$@ $$< $(LIB_FIX) $$($(1)_SDC) $$($(1)_SETUP)
$(BUILD)/$(1)/5_3_fix.odb: $(BUILD)/$(1)/5_3_fix.inputs
	$$(call level_env,$(1)) INPUT=$(BUILD)/$(1)/5_2_eco.odb OUTPUT=$$@ \
	  $(OPENROAD) -threads $(THREADS) -exit flow/lib/run_fix.tcl > $(BUILD)/$(1)/fix.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/fix.log; exit 1)
$(1)-fix: $(BUILD)/$(1)/5_3_fix.odb
.PHONY: $(1)-fix
endef
$(foreach level,$(LEVELS),$(eval $(call fix_rules,$(level))))

# LANE PAIR VIEWS
# The chip reads the partition as a black box. Each timing view is written in
# a session with one corner loaded, because with several loaded the fast
# view takes the slow clock-to-output and hides hold misses at the top.
LANE_PAIR_VIEW_DB = $(BUILD)/lane_pair/$(lane_pair_VIEW_STAGE).odb
# The abstract carries each pin's gate, diffusion and partial metal areas
# from the routed partition, for the chip's antenna repair.
$(BUILD)/lane_pair/views.inputs: $(LANE_PAIR_VIEW_DB) FORCE
	@$(STAMP) $@ $< $(LIB_VIEWS) $(lane_pair_SDC) flow/lane_pair/setup.tcl flow/lib/abstract_antenna.py
$(BUILD)/lane_pair/lane_pair.lef: $(BUILD)/lane_pair/views.inputs
	$(call level_env,lane_pair) INPUT=$(LANE_PAIR_VIEW_DB) VIEW=lef CORNERS=slow OUTPUT=$@ \
	  $(OPENROAD) -threads $(THREADS) -exit flow/lib/run_views.tcl > $(BUILD)/lane_pair/views_lef.log 2>&1
	python3 flow/lib/abstract_antenna.py --def $(BUILD)/lane_pair/lane_pair.def \
	  --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef --cells $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(lane_pair_MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
	  --abstract $@ --report $(BUILD)/lane_pair/reports/abstract_antenna.txt >> $(BUILD)/lane_pair/views_lef.log 2>&1 \
	  || (tail -5 $(BUILD)/lane_pair/views_lef.log; exit 1)
$(BUILD)/lane_pair/lane_pair_%.lib $(BUILD)/lane_pair/lane_pair_%.clock: $(BUILD)/lane_pair/views.inputs
	$(call level_env,lane_pair) INPUT=$(LANE_PAIR_VIEW_DB) VIEW=lib CORNERS=$* OUTPUT=$@ \
	  $(OPENROAD) -threads $(THREADS) -exit flow/lib/run_views.tcl > $(BUILD)/lane_pair/views_$*.log 2>&1
lane_pair-views: $(BUILD)/lane_pair/lane_pair.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/lane_pair/lane_pair_$(corner).lib $(BUILD)/lane_pair/lane_pair_$(corner).clock)
.PHONY: lane_pair-views

# CHECKS AND PICTURES
# CI runs the main partition through global placement and holds that
# database and the flow settings to the floorplan targets, then reads each
# level's constraints against its limits before routing.
# CI
# The gate fails on a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro or an unconnected supply pin.
GATE_SDC ?= $(lane_pair_SDC)
lane_pair-gate: $(BUILD)/lane_pair/3_1_place_global.odb
	$(call level_env,lane_pair) SDC_FILE=$(GATE_SDC) INPUT=$< $(OPENROAD) -exit flow/lib/run_gate.tcl
lane_pair-floorplan_check: $(BUILD)/lane_pair/3_1_place_global.odb
	tclsh scripts/floorplan_check.tcl lane_pair $(BUILD)/lane_pair/floorplan_summary_place_global.txt
# The chip is held to its floorplan targets on its placed database, with
# each partition copy counted as the cells and SRAMs of the database that its
# views come from (scripts/floorplan_check.tcl, PARTITION CONTENT).
PARTITION_STRUCTURE = $(BUILD)/lane_pair/view_structure.txt
FLOORPLAN_PARTITION_BAD = tests/cases/floorplan_partition_fill_counted.txt
$(PARTITION_STRUCTURE): $(LANE_PAIR_VIEW_DB) scripts/targets_structure.tcl
	$(call level_env,lane_pair) INPUT=$< OUTPUT=$@ \
	  $(OPENROAD) -threads $(THREADS) -exit scripts/targets_structure.tcl > $(BUILD)/lane_pair/view_structure.log 2>&1 \
	  || (tail -5 $(BUILD)/lane_pair/view_structure.log; rm -f $@; exit 1)
kimbolton-floorplan_check: $(PARTITION_STRUCTURE)
	tclsh scripts/floorplan_check.tcl kimbolton $(BUILD)/kimbolton/floorplan_summary_place.txt $(PARTITION_STRUCTURE)
kimbolton-floorplan_check-bad:
	tclsh scripts/floorplan_check.tcl kimbolton $(BUILD)/kimbolton/floorplan_summary_place.txt $(FLOORPLAN_PARTITION_BAD)
.PHONY: lane_pair-gate lane_pair-floorplan_check kimbolton-floorplan_check kimbolton-floorplan_check-bad ci

ci:
	scripts/ci.sh

signoff:
	scripts/signoff_all.sh
.PHONY: signoff

runs/%_place.png: $(BUILD)/%/3_2_place.odb scripts/layout_image.tcl scripts/layout_image.py
	$(call level_env,$*) INPUT=$< OUTPUT=$(BUILD)/$*/3_2_place.def \
	  $(OPENROAD) -exit scripts/layout_image.tcl > $(BUILD)/$*/image.log 2>&1
	$(call level_env,$*) $(KLAYOUT) -zz -r scripts/layout_image.py -rd layout=$(BUILD)/$*/3_2_place.def \
	  -rd out=$@ >> $(BUILD)/$*/image.log 2>&1
ROUTED_STAGE := 5_2_eco
runs/%_route.png: $(BUILD)/%/$(ROUTED_STAGE).odb scripts/layout_image.tcl scripts/layout_image.py
	$(call level_env,$*) INPUT=$< OUTPUT=$(BUILD)/$*/$(ROUTED_STAGE).def \
	  $(OPENROAD) -exit scripts/layout_image.tcl > $(BUILD)/$*/route_image.log 2>&1
	$(call level_env,$*) $(KLAYOUT) -zz -r scripts/layout_image.py -rd layout=$(BUILD)/$*/$(ROUTED_STAGE).def \
	  -rd out=$@ >> $(BUILD)/$*/route_image.log 2>&1
runs/kimbolton_place_small.png: runs/kimbolton_place.png
	convert $< -filter point -resize 400x400 -colors 32 PNG8:$@
images: runs/lane_pair_place.png runs/kimbolton_place.png runs/kimbolton_place_small.png

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

# OWN CHECKS
# OWN_DB is the folder whose level databases and netlists the checks read,
# the build by default. Each source gets its own work folder. The -bad
# targets run a check on a broken copy of the chip netlist and must fail.
OWN_DB ?= $(BUILD)
OWN_DIR := $(BUILD)/ownchecks/$(notdir $(abspath $(OWN_DB)))
SCAN_STAGE ?= 3_2_place
# The reset simulation reads the synthesized netlists unless RESET_STAGE
# names a stage database (6_final), whose netlists are then written as for
# the scan simulation.
RESET_STAGE ?= 1_synth

define netlist_rule
$(OWN_DIR)/%_$(1).v: $(OWN_DB)/%/$(1).odb scripts/write_netlist.tcl flow/lib/names.tcl
	@mkdir -p $(OWN_DIR)
	INPUT=$$< OUTPUT=$$@ $(OPENROAD) -threads $(THREADS) -exit scripts/write_netlist.tcl > $(OWN_DIR)/$$*_$(1)_netlist.log 2>&1 \
	  || (tail -20 $(OWN_DIR)/$$*_$(1)_netlist.log; exit 1)
endef
$(foreach stage,$(filter-out 1_synth,$(sort $(SCAN_STAGE) $(RESET_STAGE))),$(eval $(call netlist_rule,$(stage))))

PLACE_DB := $(OWN_DB)
SCAN_PLACE_DB := $(OWN_DB)
SCAN_SIM_FILES = $(OWN_DIR)/kimbolton_$(SCAN_STAGE).v $(OWN_DIR)/lane_pair_$(SCAN_STAGE).v \
  $(SCAN_PLACE_DB)/kimbolton/floorplan_summary_place.txt
ifeq ($(RESET_STAGE),1_synth)
RESET_SIM_FILES = $(OWN_DB)/kimbolton/1_synth.v $(OWN_DB)/lane_pair/1_synth.v
RESET_DIR = $(OWN_DIR)/reset
else
RESET_SIM_FILES = $(OWN_DIR)/kimbolton_$(RESET_STAGE).v $(OWN_DIR)/lane_pair_$(RESET_STAGE).v
RESET_DIR = $(OWN_DIR)/reset_$(RESET_STAGE)
endif

# STRICTER ANTENNA READING
# The bad input is a layout made by tests/cases/antenna_gate.py with three
# gates of 0.5 um2 on wires of ratio 1000.6 and 80.6 (Metal2) and 210.0
# (Metal1). Only the first may be reported over the limit.
antenna-strict: $(OWN_DB)/lane_pair/6_final.gds $(OWN_DB)/kimbolton/6_final.gds
	scripts/antenna_strict.sh $(OWN_DIR)/antenna_lane_pair $(OWN_DB)/lane_pair/6_final.gds lane_pair
	scripts/antenna_strict.sh $(OWN_DIR)/antenna_kimbolton $(OWN_DB)/kimbolton/6_final.gds kimbolton
antenna-strict-bad: tests/cases/antenna_gate.py
	@mkdir -p $(OWN_DIR)/antenna_bad
	$(KLAYOUT) -zz -r $< -rd output=$(OWN_DIR)/antenna_bad/antenna_gate.gds
	scripts/antenna_strict.sh $(OWN_DIR)/antenna_bad $(OWN_DIR)/antenna_bad/antenna_gate.gds antenna_gate
.PHONY: antenna-strict antenna-strict-bad

# OWN DECK
# The chip's sign-off runs signoff/rules/tm2_wide_space.drc on its GDS
# (decks.own). Its bad input, made by tests/cases/tm2_wide_space.py, holds
# four pairs of TopMetal2 lines, and only the first, two 8 um lines 2 um apart
# over 100 um, may be reported, once from each line.
TM2_SPACE_DECK := signoff/rules/tm2_wide_space.drc
own-deck-bad: tests/cases/tm2_wide_space.py $(TM2_SPACE_DECK)
	@mkdir -p $(OWN_DIR)/own_deck_bad
	$(KLAYOUT) -zz -r $< -rd output=$(OWN_DIR)/own_deck_bad/tm2_wide_space.gds
	scripts/own_deck.sh $(TM2_SPACE_DECK) $(OWN_DIR)/own_deck_bad $(OWN_DIR)/own_deck_bad/tm2_wide_space.gds tm2_wide_space
.PHONY: own-deck-bad

scan-sim: $(SCAN_SIM_FILES)
	scripts/scan_sim.sh $^ $(OWN_DIR)/scan_$(SCAN_STAGE)
scan-sim-bad: $(SCAN_SIM_FILES)
	scripts/scan_sim.sh $^ $(OWN_DIR)/scan_bad tests/cases/scan_chains_swapped.sed
reset-sim: $(RESET_SIM_FILES)
	scripts/reset_sim.sh $^ $(RESET_DIR)
reset-sim-bad: $(RESET_SIM_FILES)
	scripts/reset_sim.sh $^ $(RESET_DIR)_bad tests/cases/reset_removed.sed
.PHONY: scan-sim scan-sim-bad reset-sim reset-sim-bad
include scripts/targets.mk
include scripts/timing_checks.mk
include scripts/handoff.mk
include scripts/bench_checks.mk
include scripts/io_budget.mk
include scripts/antenna_checks.mk
