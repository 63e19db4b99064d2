# TARGETS
# The targets that sign-off does not measure, read from both levels' final
# databases and parasitics. Each corner is timed in a session of its own. The
# partition is measured first, because the chip takes its chain lengths and
# its power from there. The IR drop sum is solved on each instance's power
# from the sign-off command's workload run, found under SIGNOFF_DIR.
# targets-bad cuts one chip chain short and targets-workload-bad cuts the
# partition's instance table short, and both must fail.
TARGETS_DIR = $(OWN_DIR)/targets
SIGNOFF_DIR ?= build/signoff
TARGETS_INSTANCES = $(SIGNOFF_DIR)/$(1)/power/instances.tsv
TARGETS_PARTS := structure clock_slow clock_fast power
TARGETS_FILES = $(foreach level,$(LEVELS),$(foreach part,$(TARGETS_PARTS),$(TARGETS_DIR)/$(level)_$(part).txt))
TARGETS_INPUTS = $(foreach level,$(LEVELS),$(OWN_DB)/$(level)/6_final.odb $(PLACE_DB)/$(level)/scan_chains.txt \
  $(foreach corner,slow fast,$(OWN_DB)/$(level)/6_final_$(corner).spef)) \
  $(foreach corner,slow fast,$(OWN_DB)/lane_pair/lane_pair_$(corner).lib) \
  $(foreach level,$(LEVELS),$(call TARGETS_INSTANCES,$(level)))
TARGETS_CHECK = tclsh scripts/targets_check.tcl $(1) $(PLACE_DB)/lane_pair/scan_chains.txt $(PLACE_DB)/kimbolton/scan_chains.txt

# A missing input leaves the session to fail on it, so that no old figure
# stands in for it.
define targets_session
$(TARGETS_DIR)/$(1)_$(2).txt: $(wildcard $(OWN_DB)/$(1)/6_final.odb $(OWN_DB)/$(1)/6_final_$(3).spef $(6)) $(4) \
  scripts/targets_$(5).tcl
	@mkdir -p $(TARGETS_DIR)
	$$(call level_env,$(1)) BUILD_DIR=$(OWN_DB)/$(1) INPUT=$(OWN_DB)/$(1)/6_final.odb CORNERS=$(3) \
	  SPEF=$(OWN_DB)/$(1)/6_final_$(3).spef PARTITION_FIGURES=$(4) INSTANCES=$(6) OUTPUT=$$@ \
	  $(OPENROAD) -threads $(THREADS) -exit scripts/targets_$(5).tcl > $(TARGETS_DIR)/$(1)_$(2).log 2>&1 \
	  || (tail -5 $(TARGETS_DIR)/$(1)_$(2).log; echo "TARGETS FAIL $(1) $(2) session, log $(TARGETS_DIR)/$(1)_$(2).log"; exit 1)
endef
$(eval $(call targets_session,lane_pair,structure,slow,,structure))
$(eval $(call targets_session,kimbolton,structure,slow,$(TARGETS_DIR)/lane_pair_structure.txt,structure))
$(foreach level,$(LEVELS),$(foreach corner,slow fast,\
  $(eval $(call targets_session,$(level),clock_$(corner),$(corner),,clock))))
$(eval $(call targets_session,lane_pair,power,slow,,power,$(call TARGETS_INSTANCES,lane_pair)))
$(eval $(call targets_session,kimbolton,power,slow,$(TARGETS_DIR)/lane_pair_power.txt,power,$(call TARGETS_INSTANCES,kimbolton)))

targets: $(TARGETS_FILES)
	@for file in $(TARGETS_INPUTS); do [ -s $$file ] || { echo "TARGETS FAIL missing $$file"; exit 1; }; done
	$(call TARGETS_CHECK,$(TARGETS_DIR))

targets-bad: $(TARGETS_FILES)
	@mkdir -p $(TARGETS_DIR)/bad
	@for file in $(filter-out %/kimbolton_structure.txt,$(TARGETS_FILES)); do ln -sf $$(realpath $$file) $(TARGETS_DIR)/bad/; done
	$(call level_env,kimbolton) BUILD_DIR=$(OWN_DB)/kimbolton INPUT=$(OWN_DB)/kimbolton/6_final.odb \
	  PARTITION_FIGURES=$(TARGETS_DIR)/lane_pair_structure.txt EDIT=tests/cases/targets_chain_cut.tcl \
	  OUTPUT=$(TARGETS_DIR)/bad/kimbolton_structure.txt \
	  $(OPENROAD) -threads $(THREADS) -exit scripts/targets_structure.tcl > $(TARGETS_DIR)/bad/kimbolton_structure.log 2>&1 \
	  || (tail -5 $(TARGETS_DIR)/bad/kimbolton_structure.log; echo "TARGETS FAIL kimbolton structure session"; exit 1)
	$(call TARGETS_CHECK,$(TARGETS_DIR)/bad)

targets-workload-bad: $(TARGETS_FILES)
	@mkdir -p $(TARGETS_DIR)/workload_bad
	@for file in $(filter-out %/lane_pair_power.txt,$(TARGETS_FILES)); do ln -sf $$(realpath $$file) $(TARGETS_DIR)/workload_bad/; done
	sed -f tests/cases/instances_truncated.sed $(call TARGETS_INSTANCES,lane_pair) > $(TARGETS_DIR)/workload_bad/instances.tsv
	$(call level_env,lane_pair) BUILD_DIR=$(OWN_DB)/lane_pair INPUT=$(OWN_DB)/lane_pair/6_final.odb CORNERS=slow \
	  SPEF=$(OWN_DB)/lane_pair/6_final_slow.spef INSTANCES=$(TARGETS_DIR)/workload_bad/instances.tsv \
	  OUTPUT=$(TARGETS_DIR)/workload_bad/lane_pair_power.txt \
	  $(OPENROAD) -threads $(THREADS) -exit scripts/targets_power.tcl > $(TARGETS_DIR)/workload_bad/lane_pair_power.log 2>&1 \
	  || (tail -5 $(TARGETS_DIR)/workload_bad/lane_pair_power.log; echo "TARGETS FAIL lane_pair power session"; exit 1)
	$(call TARGETS_CHECK,$(TARGETS_DIR)/workload_bad)
.PHONY: targets targets-bad targets-workload-bad
