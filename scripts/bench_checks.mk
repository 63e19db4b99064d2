# BIST FAULTS AND MACRO PIN RULES
# The fault bench plants one stuck bit at a time on each macro port and runs
# every main bench run under the macro pin checks, on the RTL and on the
# netlists of BIST_STAGE: the synthesized netlists by default, or those that
# scripts/write_netlist.tcl writes from a stage database (6_final). Faults on
# the read-data and BIST pins must be caught by BIST. BIST passes by the
# functional address and write-data pins, so faults there are judged by the
# production program, SPI writes and reads, DAC words and a science stream
# compared at the pins, as are faults at the inputs of the DAC data pads. Any
# fault that neither finds must be listed in tb/bist_fault_misses.txt.
# BIST_FAULT_MISSES points the check at another list. No macro may
# be enabled while test_mode is high. The scan bursts judge the pins across
# shifts and captures of one to eight cycles, with chain data on a netlist with
# chains (6_final) and random data written into every flop at each shift edge
# elsewhere, and a run leaves test mode under rst_n straight into BIST.
# bist-faults-bad runs it on a copy of the RTL with the enable guard, the
# science port split and the lane pair compare cut, and must fail.
# bist-faults-test-mode-bad-men, -bist-men and -port-b each cut the test_mode
# gate at one macro enable (a lane pair gain SRAM's MEN, the code SRAM's
# BIST_MEN, science port B's MEN), and must fail on the accesses in test mode.
# bist-faults-production-bad builds the bench with one read-back of the
# production program cut, and must fail on the two gain address faults it
# then misses.
# bist-faults-production-dac-bad cuts the program's compare of the DAC words,
# and must fail on the sixteen DAC data pad faults.
BIST_STAGE ?= 1_synth
BIST_CHECK := scripts/bist_fault_sim.sh
BIST_BENCH := tb/kimbolton_fault_tb.sv tb/kimbolton_fault_production.svh tb/sram_guard_check.sv \
  tb/sram_port_check.sv scripts/kit_state_cells.v scripts/kit_models_verilator.sh tb/bist_fault_misses.txt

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
bist-faults-test-mode-bad-men: $(BIST_BENCH) tests/cases/test_mode_gate_cut_men.sed
	$(BIST_CHECK) $(OWN_DIR)/bist_faults_test_mode_bad_men rtl tests/cases/test_mode_gate_cut_men.sed
bist-faults-test-mode-bad-bist-men: $(BIST_BENCH) tests/cases/test_mode_gate_cut_bist_men.sed
	$(BIST_CHECK) $(OWN_DIR)/bist_faults_test_mode_bad_bist_men rtl tests/cases/test_mode_gate_cut_bist_men.sed
bist-faults-test-mode-bad-port-b: $(BIST_BENCH) tests/cases/test_mode_gate_cut_port_b.sed
	$(BIST_CHECK) $(OWN_DIR)/bist_faults_test_mode_bad_port_b rtl tests/cases/test_mode_gate_cut_port_b.sed
bist-faults-production-bad: $(BIST_BENCH) tests/cases/production_compare_cut.sed
	BENCH_EDIT=tests/cases/production_compare_cut.sed $(BIST_CHECK) $(OWN_DIR)/bist_faults_production_bad rtl
bist-faults-production-dac-bad: $(BIST_BENCH) tests/cases/production_dac_compare_cut.sed
	BENCH_EDIT=tests/cases/production_dac_compare_cut.sed $(BIST_CHECK) $(OWN_DIR)/bist_faults_production_dac_bad rtl
.PHONY: bist-faults bist-faults-rtl bist-faults-netlist bist-faults-bad bist-faults-test-mode-bad-men \
  bist-faults-test-mode-bad-bist-men bist-faults-test-mode-bad-port-b bist-faults-production-bad \
  bist-faults-production-dac-bad

# READ WINDOW MUTANT
# bench-read-window-mutant runs the bench on a copy of the RTL whose register
# file reloads read_data in every cycle, so that a read returns the register
# as it was just before edge 16 and not in its window. The bench's reads
# across a change of STATUS, LATE_COUNT and ALARM must fail on it.
bench-read-window-mutant: tests/cases/read_data_reload.sed scripts/bench_sim.sh scripts/kit_models_verilator.sh
	scripts/bench_sim.sh $(OWN_DIR)/bench_read_window_mutant tests/cases/read_data_reload.sed
.PHONY: bench-read-window-mutant

# RECEIVER RESET FRAMING MUTANT
# bench-rx-reset-framing-mutant runs the bench on a copy of the RTL whose
# receiver resets its adc_fco capture flop to 0, so that the receiver frames
# the word in flight when its first sample after a receiver reset has
# adc_fco = 1. The bench's receiver releases in samples 0 to 3 of a word must
# fail on it.
bench-rx-reset-framing-mutant: tests/cases/adc_rx_fco_reset_low.sed scripts/bench_sim.sh scripts/kit_models_verilator.sh
	scripts/bench_sim.sh $(OWN_DIR)/bench_rx_reset_framing_mutant tests/cases/adc_rx_fco_reset_low.sed
.PHONY: bench-rx-reset-framing-mutant
