# Bad input for make bench-read-window-mutant, applied with sed -f to a copy of
# the RTL. The register file reloads read_data in every cycle instead of on the
# read request, so edge 16 takes the register as it was one or two cycles
# before that edge. The bench's reads across a change of STATUS, LATE_COUNT and
# ALARM must fail on it.
s/^\(\s*end else\) if (request_read) begin/\1 begin/
