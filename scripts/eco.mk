# RELEASE 2.1
# Release 2.1 is a metal-only ECO on release 2.0's final chip database. The
# head's RTL and flow build release 2.0 in $(BUILD), which must match the
# released DEF files before the ECO runs. The patched copy of the checkout
# in $(ECO_TREE) holds the 2.1 RTL, bench and model, and its build folder
# holds the partition as built, the patched RTL's synthesis and the ECO's
# final chip database and GDS. The ECO's own scripts run from this
# checkout on the frozen flow's library.
ECO_VERSION := 2.1
ECO_DIR := eco/release_$(ECO_VERSION)
ECO_OUT := $(BUILD)/release_$(ECO_VERSION)
ECO_TREE := $(ECO_OUT)/tree
ECO_BUILD := $(ECO_OUT)/build
ECO_BASE_THREADS := $(shell sed -n 's/^# threads //p' $(ECO_DIR)/base.sha256)
ECO_LAYERS := Metal1 Via1 Metal2 Via2 Metal3
ECO_DEF := $(ECO_BUILD)/kimbolton/6_final.def
ECO_GDS := $(ECO_BUILD)/kimbolton/6_final.gds
ECO_SCRIPTS := $(addprefix $(ECO_DIR)/,eco.sh edit.tcl route.tcl def_wiring.py splice.py final.tcl)

eco-base-check:
	scripts/eco_base_check.sh $(ECO_DIR)/base.sha256 $(BUILD)
eco-base-check-bad:
	scripts/eco_base_check.sh tests/cases/eco_base_changed.sha256 $(BUILD)

eco-tree:
	scripts/eco_tree.sh $(ECO_VERSION) $(ECO_TREE)
	mkdir -p $(ECO_BUILD)/kimbolton
	ln -sfn $(abspath $(BUILD)/lane_pair) $(ECO_BUILD)/lane_pair
	ln -sfn $(abspath $(BUILD)) $(ECO_BUILD)/base

# The patched RTL's synthesis, against which equiv proves the ECO.
eco-synth:
	$(MAKE) --no-print-directory -C $(ECO_TREE) kimbolton-synth THREADS=$(THREADS)

# The ECO stage runs only on a base that matches the release.
$(ECO_BUILD)/kimbolton/6_final.odb: $(BUILD)/kimbolton/6_final.odb $(ECO_SCRIPTS) $(LIB_FINAL)
	scripts/eco_base_check.sh $(ECO_DIR)/base.sha256 $(BUILD)
	@mkdir -p $(ECO_BUILD)/kimbolton
	$(call level_env,kimbolton) BUILD_DIR=$(ECO_BUILD)/kimbolton \
	  $(ECO_DIR)/eco.sh $(BUILD)/kimbolton/6_final.odb $(ECO_BUILD)/kimbolton > $(ECO_BUILD)/kimbolton/eco.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/kimbolton/eco.log; exit 1)
	grep '^ECO' $(ECO_BUILD)/kimbolton/eco.log
	cp $(BUILD)/kimbolton/scan_chains.txt $(BUILD)/kimbolton/floorplan_summary_*.txt $(ECO_BUILD)/kimbolton/
eco-layout: $(ECO_BUILD)/kimbolton/6_final.odb
.PHONY: eco-base-check eco-base-check-bad eco-tree eco-synth eco-layout

# PATHS THROUGH THE NEW GATES
# In every mode, setup at the slow corner and hold at the fast one, each in
# a session of its own, for the record.
ECO_PATH_REPORTS := $(foreach mode,func bist scan,$(foreach corner,slow fast,$(ECO_BUILD)/kimbolton/eco/paths_$(mode)_$(corner).txt))
$(ECO_BUILD)/kimbolton/eco/paths_%.txt: $(ECO_BUILD)/kimbolton/6_final.odb $(ECO_DIR)/paths.tcl
	$(call level_env,kimbolton) BUILD_DIR=$(ECO_BUILD)/kimbolton INPUT=$< \
	  MODE_SDC=constraints/kimbolton_$(word 1,$(subst _, ,$*)).sdc CORNERS=$(word 2,$(subst _, ,$*)) \
	  SPARES="$$(cat $(ECO_BUILD)/kimbolton/eco_cells.txt)" \
	  $(OPENROAD) -threads $(THREADS) -exit $(ECO_DIR)/paths.tcl > $@ 2>&1 || (tail -5 $@; exit 1)
	grep -q 'slack (' $@ || (echo "ECO PATHS FAIL no path in $@"; exit 1)
eco-paths: $(ECO_PATH_REPORTS)
	@for file in $^; do printf '%-40s %s\n' $$(basename $$file) "$$(grep 'slack (' $$file | sort -n | head -1)"; done
.PHONY: eco-paths

# PICTURES
# The whole chip of release 2.1, with its spare groups, and a close view of
# the nets that the ECO routed, in red.
ECO_IMAGE_DIR := $(ECO_BUILD)/kimbolton/images
runs/kimbolton_2.1_route.png: $(ECO_BUILD)/kimbolton/6_final.odb scripts/layout_image.tcl scripts/layout_image.py
	@mkdir -p $(ECO_IMAGE_DIR)
	$(call level_env,kimbolton) BUILD_DIR=$(ECO_BUILD)/kimbolton INPUT=$< OUTPUT=$(ECO_IMAGE_DIR)/route.def \
	  $(OPENROAD) -exit scripts/layout_image.tcl > $(ECO_IMAGE_DIR)/route.log 2>&1
	$(call level_env,kimbolton) BUILD_DIR=$(ECO_BUILD)/kimbolton $(KLAYOUT) -zz -r scripts/layout_image.py \
	  -rd layout=$(ECO_IMAGE_DIR)/route.def -rd out=$@ >> $(ECO_IMAGE_DIR)/route.log 2>&1
runs/kimbolton_2.1_eco.png: $(ECO_BUILD)/kimbolton/6_final.odb scripts/eco_image.py
	@mkdir -p $(ECO_IMAGE_DIR)
	$(call level_env,kimbolton) BUILD_DIR=$(ECO_BUILD)/kimbolton $(KLAYOUT) -zz -r scripts/eco_image.py \
	  -rd layout=$(ECO_BUILD)/kimbolton/6_final.def -rd nets=$(ECO_BUILD)/kimbolton/eco/changed.txt \
	  -rd out=$(ECO_IMAGE_DIR)/eco.png
	convert $(ECO_IMAGE_DIR)/eco.png -resize 40% -colors 64 PNG8:$@
runs/kimbolton_2.1_route_small.png: runs/kimbolton_2.1_route.png
	convert $< -filter point -resize 400x400 -colors 32 PNG8:$@
eco-images: runs/kimbolton_2.1_route.png runs/kimbolton_2.1_route_small.png runs/kimbolton_2.1_eco.png
.PHONY: eco-images
