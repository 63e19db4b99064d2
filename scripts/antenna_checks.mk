# PARTITION ABSTRACT ANTENNA FIGURES
# The chip's antenna repair judges each net into a partition input by the
# gate and diffusion areas in the partition's abstract. OpenROAD does not
# read the abstract's partial metal areas, so the partition's own wire is
# never added to a chip net. The check writes the chip's DEF after global
# routing, reads it again under the abstract, and routes and repairs as the
# flow does. abstract-antenna-bad lowers one pin's gate area, and repair must
# put a diode on each net into that pin. abstract-antenna-plain-bad gives the
# abstract without figures, and the check must stop on it.
ABSTRACT_ANTENNA_DB ?= $(OWN_DB)/kimbolton/5_1_grt.odb
ABSTRACT_ANTENNA_LEF ?= $(OWN_DB)/lane_pair/lane_pair.lef
ABSTRACT_ANTENNA = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) MACRO_LEF_DIR=$(MACRO_LEF_DIR) MACROS="$(kimbolton_MACROS)" \
  BLOCKS="$(kimbolton_BLOCKS)" THREADS=$(THREADS) scripts/abstract_antenna_check.sh

abstract-antenna: $(ABSTRACT_ANTENNA_DB) $(ABSTRACT_ANTENNA_LEF) $(call macro_lefs,kimbolton)
	$(ABSTRACT_ANTENNA) $(OWN_DIR)/abstract_antenna $(ABSTRACT_ANTENNA_DB) $(ABSTRACT_ANTENNA_LEF)
abstract-antenna-bad: $(ABSTRACT_ANTENNA_DB) $(ABSTRACT_ANTENNA_LEF) $(call macro_lefs,kimbolton)
	$(ABSTRACT_ANTENNA) $(OWN_DIR)/abstract_antenna_bad $(ABSTRACT_ANTENNA_DB) $(ABSTRACT_ANTENNA_LEF) tests/cases/abstract_antenna_gate_lowered.sed
abstract-antenna-plain-bad: $(ABSTRACT_ANTENNA_DB) $(ABSTRACT_ANTENNA_LEF) $(call macro_lefs,kimbolton)
	$(ABSTRACT_ANTENNA) $(OWN_DIR)/abstract_antenna_plain $(ABSTRACT_ANTENNA_DB) $(ABSTRACT_ANTENNA_LEF) tests/cases/abstract_antenna_figures_removed.sed
.PHONY: abstract-antenna abstract-antenna-bad abstract-antenna-plain-bad
