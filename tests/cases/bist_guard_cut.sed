# Bad input for make bist-faults-bad, applied with sed -f to a copy of the
# RTL. Three cuts, each caught by its own part of the check:
# - the lane pairs start their memory fill one cycle after BIST_EN falls at
#   the macros, so the enable guard fails on all six lane pair macros,
# - BIST keeps science port A enabled through the port B pass, so both ports
#   write one address in one cycle,
# - the lane pair collars never flag a mismatch, so the twenty-four lane
#   pair faults on the read-data and BIST pins are missed.
s/assign init_write = init_active & ~bist_en_q & ~bist_en_d;/assign init_write = init_active \& ~bist_en_q;/
s/bist_en_a <= pass == WORDS;/bist_en_a <= pass != PORT_B;/
s/end else if (check_pipe\[1\] && read_data != /end else if (1'b0 \&\& check_pipe[1] \&\& read_data != /
