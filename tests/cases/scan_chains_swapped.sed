# Bad input for make scan-sim-bad: the first flops of chains 1 and 3 take
# each other's scan input, so both chains keep their lengths but carry the
# wrong pattern. Applied with sed -f to the chip netlist that write_verilog
# gives for 3_2_place.odb or 6_final.odb, where hold delay cells may stand
# between the input delays and the first flop: every load of the two nets
# is swapped, and their drivers (.X) are left alone. The scan simulation
# must fail on chains 1 and 3.
/\.X(/!s/(scan_in_delayed_1_3)/(scan_swap_placeholder)/
/\.X(/!s/(scan_in_delayed_3_3)/(scan_in_delayed_1_3)/
/\.X(/!s/(scan_swap_placeholder)/(scan_in_delayed_3_3)/
