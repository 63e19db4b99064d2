# HAND-OFF VIEWS
# The views are written from each level's final database, GDS and extraction
# into $(HANDOFF_DIR)/LEVEL and read back in the tools that use them. The
# final files enter through a content stamp, which names no flow target, so
# the hand-off never starts a flow stage and stops at a missing file instead.
# handoff-bad reads the partition's constraints with a port that it does not
# have, and must fail.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_MODES := func bist scan
HANDOFF_RUN = timeout 3600 env
HANDOFF_SCRIPTS := scripts/handoff_views.tcl flow/lib/parasitics.tcl $(LIB_VIEWS)

# A level with one SDC file for all modes is given the mode as sign-off
# gives it, in SIGNOFF_MODE.
handoff_sdc = $(or $(wildcard constraints/$(1)_$(2).sdc),$($(1)_SDC))
handoff_files = $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/6_final_$(corner).spef) \
  $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.gds
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v _power.v \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
handoff_checks = $(addprefix $(HANDOFF_WORK)/$(1)_,gds.txt power.txt \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner).txt)))

# A session prints its own failure line. One that ends without it gets a
# line here.
handoff_session = $(HANDOFF_RUN) $(2) > $(3) 2>&1 \
  || { grep '^HANDOFF FAIL' $(3) || { tail -5 $(3); echo "HANDOFF FAIL $(1): session failed, log $(3)"; }; exit 1; }
handoff_sta = LEVEL=$(1) MODE=$(2) CORNER=$(3) HANDOFF_DIR=$(HANDOFF_DIR) PADS=$($(1)_PADS) MACROS="$($(1)_MACROS)" \
  BLOCKS="$($(1)_BLOCKS)" $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/handoff_sta.tcl
STA ?= sta

define handoff_rules
$(HANDOFF_WORK)/$(1).inputs: FORCE
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)
	@$(STAMP) $$@ $(call handoff_files,$(1)) $$(call block_views,$(1)) $(HANDOFF_SCRIPTS) $$($(1)_SETUP) \
	  $(sort $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(mode)))) -- $$(call kit_values,$(1))

# COPIES
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_WORK)/$(1).inputs
	cp $(BUILD)/$(1)/6_final.gds $$@
$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(HANDOFF_WORK)/$(1).inputs
	cp $(BUILD)/$(1)/6_final_$$*.spef $$@

# ABSTRACT AND TIMING MODELS
# Each Liberty view is written in a session with its one corner loaded,
# because with several loaded the fast view takes the slow clock-to-output.
$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_WORK)/$(1).inputs
	$$(call level_env,$(1)) INPUT=$(BUILD)/$(1)/6_final.odb VIEW=lef CORNERS=slow OUTPUT=$$@ \
	  $(OPENROAD) -threads $(THREADS) -exit flow/lib/run_views.tcl > $(HANDOFF_WORK)/$(1)_lef.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/$(1)_lef.log; exit 1)
$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_WORK)/$(1).inputs
	$$(call level_env,$(1)) INPUT=$(BUILD)/$(1)/6_final.odb VIEW=lib CORNERS=$$* OUTPUT=$$@ \
	  $(OPENROAD) -threads $(THREADS) -exit scripts/handoff_views.tcl > $(HANDOFF_WORK)/$(1)_$$*_lib.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/$(1)_$$*_lib.log; exit 1)

# NETLISTS AND CONSTRAINTS
$(HANDOFF_DIR)/$(1)/$(1)_power.v: $(HANDOFF_DIR)/$(1)/$(1).v ;
$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_WORK)/$(1).inputs
	$$(call level_env,$(1)) INPUT=$(BUILD)/$(1)/6_final.odb VIEW=netlist OUTPUT=$$@ \
	  POWER_OUTPUT=$(HANDOFF_DIR)/$(1)/$(1)_power.v \
	  $(OPENROAD) -threads $(THREADS) -exit scripts/handoff_views.tcl > $(HANDOFF_WORK)/$(1)_netlist.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/$(1)_netlist.log; exit 1)
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_WORK)/$(1).inputs
	$$(call level_env,$(1)) INPUT=$(BUILD)/$(1)/6_final.odb VIEW=sdc SIGNOFF_MODE=$$* \
	  SDC_FILE=$$(call handoff_sdc,$(1),$$*) CORNERS="$(VIEW_CORNERS)" OUTPUT=$$@ \
	  $(OPENROAD) -threads $(THREADS) -exit scripts/handoff_views.tcl > $(HANDOFF_WORK)/$(1)_$$*_sdc.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/$(1)_$$*_sdc.log; exit 1)

# READ-BACK
# The abstract in OpenROAD against the Liberty, then the GDS in KLayout
# against the abstract's name and outline.
$(HANDOFF_WORK)/$(1)_gds.txt: $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.lef .gds _slow.lib) scripts/handoff_lef.tcl scripts/handoff_gds.py
	@$$(call handoff_session,$(1) LEF,LEVEL=$(1) HANDOFF_DIR=$(HANDOFF_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  OUTLINE=$(HANDOFF_WORK)/$(1)_outline.txt $(OPENROAD) -no_init -exit scripts/handoff_lef.tcl,$(HANDOFF_WORK)/$(1)_lef_check.log)
	@grep '^HANDOFF PASS' $(HANDOFF_WORK)/$(1)_lef_check.log
	@$$(call handoff_session,$(1) GDS,$(KLAYOUT) -zz -r scripts/handoff_gds.py -rd level=$(1) \
	  -rd gds=$(HANDOFF_DIR)/$(1)/$(1).gds -rd outline=$(HANDOFF_WORK)/$(1)_outline.txt -rd result=$$@,$(HANDOFF_WORK)/$(1)_gds.log)
	@cat $$@

$(HANDOFF_WORK)/$(1)_power.txt: $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.v _power.v .lef) scripts/handoff_power.tcl
	@$$(call handoff_session,$(1) supply netlist,LEVEL=$(1) HANDOFF_DIR=$(HANDOFF_DIR) WORK=$(HANDOFF_WORK) \
	  $(YOSYS) -q -c scripts/handoff_power.tcl,$(HANDOFF_WORK)/$(1)_power.log)
	@grep '^HANDOFF PASS' $(HANDOFF_WORK)/$(1)_power.log > $$@
	@cat $$@
endef

# The netlist, Liberty, constraints and parasitics in OpenSTA, one session a
# mode and corner.
define handoff_sta_rule
$(HANDOFF_WORK)/$(1)_$(2)_$(3).txt: $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.v .lef _$(3).lib _$(3).spef _$(2).sdc) \
  $(foreach block,$($(1)_BLOCKS),$(HANDOFF_DIR)/$(block)/$(block)_$(3).lib) scripts/handoff_sta.tcl
	@$$(call handoff_session,$(1) $(2) $(3),RESULT=$$@ $$(call handoff_sta,$(1),$(2),$(3)),$(HANDOFF_WORK)/$(1)_$(2)_$(3).log)
	@cat $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_sta_rule,$(level),$(mode),$(corner))))))

$(foreach level,$(LEVELS),$(eval $(level)-handoff: $(call handoff_views,$(level)) $(call handoff_checks,$(level))))
handoff: $(foreach level,$(LEVELS),$(call handoff_views,$(level)) $(call handoff_checks,$(level)))
	@echo "HANDOFF PASS $(words $(foreach level,$(LEVELS),$(call handoff_checks,$(level)))) read-back checks, views in $(HANDOFF_DIR)"

handoff-bad: $(addprefix $(HANDOFF_DIR)/lane_pair/lane_pair,.v .lef _slow.lib _slow.spef _func.sdc)
	@mkdir -p $(HANDOFF_WORK)/bad
	@$(call handoff_session,lane_pair func slow,RESULT=$(HANDOFF_WORK)/bad/lane_pair_func_slow.txt \
	  EXTRA_SDC=tests/cases/handoff_missing_port.sdc $(call handoff_sta,lane_pair,func,slow),$(HANDOFF_WORK)/bad/lane_pair_func_slow.log)
.PHONY: handoff handoff-bad $(foreach level,$(LEVELS),$(level)-handoff)
