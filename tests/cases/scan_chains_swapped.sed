# Bad input for make scan-sim-bad: the first flops of chains 1 and 3 take
# each other's scan input, so both chains keep their lengths but carry the
# wrong pattern. Applied with sed -f to the chip netlist that write_verilog
# gives for 3_2_place.odb. The scan simulation must fail on chains 1 and 3.
s/\.SCD(scan_in_delayed_1_3)/.SCD(scan_swap_placeholder)/
s/\.SCD(scan_in_delayed_3_3)/.SCD(scan_in_delayed_1_3)/
s/\.SCD(scan_swap_placeholder)/.SCD(scan_in_delayed_3_3)/
