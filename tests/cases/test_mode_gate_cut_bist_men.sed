# Bad input for make bist-faults-test-mode-bad-bist-men, applied with sed -f to
# a copy of the RTL. The code SRAM loses the test_mode gate on its BIST enable,
# which only random flop state raises in test mode, so the check must fail on
# BIST_MEN high in the scan bursts.
s/^\(\s*\.bist_men\s*(bist_men\) & ~macro_hold),/\1),/
