# Bad input for make flat-timing-bad: the second partition copy names a
# module that no netlist defines, so it links as a black box with none of
# the partition's cells. Applied with sed -f to the chip's final netlist. The
# flat timing check must fail on the black box.
s/^ lane_pair u_pair1 / lane_pair_abstract u_pair1 /
