# BIST FAULTS AND MACRO PIN RULES
# The fault bench plants one stuck bit at a time on each macro port and runs
# every main bench run under the macro pin checks, on the RTL and on the
# netlists of BIST_STAGE: the synthesized netlists by default, or those that
# scripts/write_netlist.tcl writes from a stage database (6_final). Faults on
# the read-data and BIST pins must be caught. Faults on the functional address
# and write-data pins run side by side with them and must stay missed, as
# tb/bist_fault_misses.txt lists, because the macro ignores those pins while
# BIST runs. BIST_FAULT_MISSES points the check at another list. No macro may
# be enabled in scan shift, and the scan bursts judge the pins across shift and
# capture, which only a netlist with chains (6_final) fills with chain data.
# bist-faults-bad runs it on a copy of the RTL with the enable guard, the
# science port split and the lane pair compare cut, and must fail.
# bist-faults-shift-bad runs it with scan_en taken out of the macro hold-off,
# and must fail on the accesses in shift.
BIST_STAGE ?= 1_synth
BIST_CHECK := scripts/bist_fault_sim.sh
BIST_BENCH := tb/kimbolton_fault_tb.sv tb/sram_guard_check.sv tb/sram_port_check.sv scripts/kit_state_cells.v \
  tb/bist_fault_misses.txt

ifeq ($(BIST_STAGE),1_synth)
BIST_NETLISTS = $(OWN_DB)/kimbolton/1_synth.v $(OWN_DB)/lane_pair/1_synth.v
else
BIST_NETLISTS = $(OWN_DIR)/kimbolton_$(BIST_STAGE).v $(OWN_DIR)/lane_pair_$(BIST_STAGE).v
ifeq ($(filter $(BIST_STAGE),$(SCAN_STAGE) $(RESET_STAGE)),)
$(eval $(call netlist_rule,$(BIST_STAGE)))
endif
endif

bist-faults: bist-faults-rtl bist-faults-netlist
bist-faults-rtl: $(BIST_BENCH)
	$(BIST_CHECK) $(OWN_DIR)/bist_faults_rtl rtl
bist-faults-netlist: $(BIST_NETLISTS) $(BIST_BENCH)
	$(BIST_CHECK) $(OWN_DIR)/bist_faults_$(BIST_STAGE) $(BIST_NETLISTS)
bist-faults-bad: $(BIST_BENCH)
	$(BIST_CHECK) $(OWN_DIR)/bist_faults_bad rtl tests/cases/bist_guard_cut.sed
bist-faults-shift-bad: $(BIST_BENCH)
	$(BIST_CHECK) $(OWN_DIR)/bist_faults_shift_bad rtl tests/cases/macro_hold_shift_cut.sed
.PHONY: bist-faults bist-faults-rtl bist-faults-netlist bist-faults-bad bist-faults-shift-bad
