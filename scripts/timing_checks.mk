# FLAT TIMING AND MACRO SLACK
# Both checks link the chip's final netlist with the partition's final
# netlist under both copies and read both levels' extracted parasitics. The
# -bad targets run a check on a broken input and must fail.
FLAT_CHECK := scripts/flat_check.sh
FLAT_INPUTS = $(OWN_DB)/kimbolton/6_final.v $(OWN_DB)/lane_pair/6_final.v \
  $(OWN_DB)/kimbolton/6_final $(OWN_DB)/lane_pair/6_final

flat-timing:
	$(FLAT_CHECK) flat-timing $(OWN_DIR)/flat_timing $(FLAT_INPUTS)
flat-timing-bad:
	$(FLAT_CHECK) flat-timing $(OWN_DIR)/flat_timing_bad $(FLAT_INPUTS) tests/cases/flat_timing_black_box.sed
macro-slack:
	$(FLAT_CHECK) macro-slack $(OWN_DIR)/macro_slack $(FLAT_INPUTS)
macro-slack-bad:
	$(FLAT_CHECK) macro-slack $(OWN_DIR)/macro_slack_bad $(FLAT_INPUTS) tests/cases/macro_slack_fast_clock.sdc
.PHONY: flat-timing flat-timing-bad macro-slack macro-slack-bad

# TRIAL RUNS BEFORE THE CHIP IS ROUTED
# The chip's clock tree database stands in for its final netlist, with
# placement estimates in place of extracted parasitics. These figures are
# estimates and never sign-off results. The database is read directly and
# is no prerequisite, so that a trial run never starts a flow stage.
FLAT_TRIAL_DIR = $(OWN_DIR)/flat_trial
FLAT_TRIAL_INPUTS = $(FLAT_TRIAL_DIR)/kimbolton_4_cts.v $(OWN_DB)/lane_pair/6_final.v \
  $(FLAT_TRIAL_DIR)/kimbolton_4_cts $(OWN_DB)/lane_pair/6_final

flat-trial-netlist:
	@mkdir -p $(FLAT_TRIAL_DIR)
	INPUT=$(OWN_DB)/kimbolton/4_cts.odb OUTPUT=$(FLAT_TRIAL_DIR)/kimbolton_4_cts.v SPEF=$(FLAT_TRIAL_DIR)/kimbolton_4_cts \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -threads 2 -exit scripts/estimate_spef.tcl > $(FLAT_TRIAL_DIR)/estimate.log 2>&1 \
	  || (tail -20 $(FLAT_TRIAL_DIR)/estimate.log; exit 1)

flat-timing-trial: flat-trial-netlist
	$(FLAT_CHECK) flat-timing $(FLAT_TRIAL_DIR)/flat_timing $(FLAT_TRIAL_INPUTS)
flat-timing-trial-bad: flat-trial-netlist
	$(FLAT_CHECK) flat-timing $(FLAT_TRIAL_DIR)/flat_timing_bad $(FLAT_TRIAL_INPUTS) tests/cases/flat_timing_black_box.sed
macro-slack-trial: flat-trial-netlist
	$(FLAT_CHECK) macro-slack $(FLAT_TRIAL_DIR)/macro_slack $(FLAT_TRIAL_INPUTS)
macro-slack-trial-bad: flat-trial-netlist
	$(FLAT_CHECK) macro-slack $(FLAT_TRIAL_DIR)/macro_slack_bad $(FLAT_TRIAL_INPUTS) tests/cases/macro_slack_fast_clock.sdc
.PHONY: flat-trial-netlist flat-timing-trial flat-timing-trial-bad macro-slack-trial macro-slack-trial-bad

# TIMED ENDPOINTS
# Counts by mode and pin class on each level's final database, to explain a
# change of the timed endpoints in the record of figures.
ENDPOINT_FILES = $(foreach level,$(LEVELS),$(OWN_DIR)/endpoints/$(level).txt)
$(OWN_DIR)/endpoints/%.txt: $(OWN_DB)/%/6_final.odb scripts/endpoint_classes.tcl
	@mkdir -p $(OWN_DIR)/endpoints
	$(call level_env,$*) BUILD_DIR=$(OWN_DB)/$* INPUT=$< CORNERS=slow OUTPUT=$@ \
	  $(OPENROAD) -threads $(THREADS) -exit scripts/endpoint_classes.tcl > $(OWN_DIR)/endpoints/$*.log 2>&1 \
	  || (tail -5 $(OWN_DIR)/endpoints/$*.log; exit 1)
endpoint-classes: $(ENDPOINT_FILES)
	@cat $^
.PHONY: endpoint-classes

# READ WINDOW
# How far the SPI read request leads clk at the synchronizer's first flop,
# one session a corner on the chip's final database in its functional mode
# (interface specification, Read window). read-window-bad loads the request
# flop's output with 2 pF, which makes the request arrive after clk, and
# must fail.
READ_WINDOW_CORNERS := slow typ fast
define read_window_session
$(OWN_DIR)/read_window$(1)/$(2).txt: $(OWN_DB)/kimbolton/6_final.odb $(OWN_DB)/kimbolton/6_final_$(2).spef \
  scripts/read_window.tcl $(3)
	@mkdir -p $(OWN_DIR)/read_window$(1)
	$$(call level_env,kimbolton) BUILD_DIR=$(OWN_DB)/kimbolton INPUT=$(OWN_DB)/kimbolton/6_final.odb CORNERS=$(2) \
	  SPEF=$(OWN_DB)/kimbolton/6_final_$(2).spef MODE_SDC=constraints/kimbolton_func.sdc EDIT=$(3) OUTPUT=$$@ \
	  $(OPENROAD) -threads $(THREADS) -exit scripts/read_window.tcl > $(OWN_DIR)/read_window$(1)/$(2).log 2>&1 \
	  || (tail -5 $(OWN_DIR)/read_window$(1)/$(2).log; rm -f $$@; echo "READ WINDOW FAIL $(2) session"; exit 1)
endef
$(foreach corner,$(READ_WINDOW_CORNERS),$(eval $(call read_window_session,,$(corner),)))
$(foreach corner,$(READ_WINDOW_CORNERS),\
  $(eval $(call read_window_session,_bad,$(corner),tests/cases/read_window_late_request.tcl)))
read-window: $(foreach corner,$(READ_WINDOW_CORNERS),$(OWN_DIR)/read_window/$(corner).txt)
	tclsh scripts/read_window_check.tcl $^
read-window-bad: $(foreach corner,$(READ_WINDOW_CORNERS),$(OWN_DIR)/read_window_bad/$(corner).txt)
	tclsh scripts/read_window_check.tcl $^
.PHONY: read-window read-window-bad
