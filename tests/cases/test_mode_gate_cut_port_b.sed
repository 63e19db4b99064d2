# Bad input for make bist-faults-test-mode-bad-port-b, applied with sed -f to a
# copy of the RTL. Port B of the science SRAM loses the test_mode gate on its
# functional enable, so the check must fail on B_MEN high in test mode.
s/^\(\s*\.b_men\s*(b_men\) & ~macro_hold),/\1),/
