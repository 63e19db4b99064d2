# ECO GDS
# A metal-only ECO's GDS is release 2.0's final GDS with the ECO layers
# taken from the ECO's routed DEF and filled again. Every other layer, the
# seal ring and every cell definition stay as in the base.
PYTHON_EXE ?= python3
BASE_GDS ?= $(BUILD)/kimbolton/6_final.gds
ECO_DEF ?=
ECO_GDS ?=
ECO_LAYERS ?= Metal1 Via1 Metal2 Via2
GDS_COMPARE_BAD = $(OWN_DIR)/gds_compare_bad

eco-gds:
	@test -n "$(ECO_DEF)" -a -n "$(ECO_GDS)" || { echo "eco_gds: ECO_DEF and ECO_GDS must be given"; exit 1; }
	@mkdir -p $(dir $(ECO_GDS))
	$(call level_env,kimbolton) PYTHON_EXE=$(PYTHON_EXE) scripts/eco_gds.sh $(BASE_GDS) $(ECO_DEF) $(ECO_GDS) "$(ECO_LAYERS)"

# GDS COMPARISON
# The ECO's GDS must equal the base on every layer outside ECO_LAYERS, fill
# included. The bad input is a copy of the base made by
# tests/cases/gds_fill_moved.py with one Activ fill square moved 0.5 um,
# and the comparison must fail on Activ.
gds-compare:
	@test -n "$(ECO_GDS)" || { echo "GDS COMPARE FAIL no ECO_GDS given"; exit 1; }
	$(PYTHON_EXE) scripts/gds_compare.py $(BASE_GDS) $(ECO_GDS) --exclude $(ECO_LAYERS)
gds-compare-bad: tests/cases/gds_fill_moved.py
	@mkdir -p $(GDS_COMPARE_BAD)
	$(KLAYOUT) -zz -r $< -rd input=$(BASE_GDS) -rd output=$(GDS_COMPARE_BAD)/fill_moved.gds
	status=0; $(PYTHON_EXE) scripts/gds_compare.py $(BASE_GDS) $(GDS_COMPARE_BAD)/fill_moved.gds \
	  --exclude $(ECO_LAYERS) || status=$$?; rm -f $(GDS_COMPARE_BAD)/fill_moved.gds; exit $$status
.PHONY: eco-gds gds-compare gds-compare-bad
