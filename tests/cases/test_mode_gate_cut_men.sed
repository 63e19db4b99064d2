# Bad input for make bist-faults-test-mode-bad-men, applied with sed -f to a
# copy of the RTL. The gain SRAM of each lane pair loses the test_mode gate on
# its functional enable, so the check must fail on MEN high in test mode.
s/^\(\s*\.men\s*(gain_men\) & ~macro_hold),/\1),/
