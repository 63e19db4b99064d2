# Bad input for make bench-rx-reset-framing-mutant, applied with sed -f to a
# copy of the RTL. The receiver's adc_fco capture flop resets to 0 again, so
# after a receiver reset a first sample with adc_fco = 1 is taken for a rise
# and the word in flight is framed. The bench's receiver releases in the first
# four samples of a word must fail on it.
s/^\(\s*sample_fco <= \)1'b1;/\11'b0;/
