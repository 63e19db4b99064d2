# Bad input for make abstract-antenna-bad: the partition pin error_even[0]
# shows almost no gate behind it, so each chip net into it reads far over the
# kit's ratio. The chip's antenna repair must put a diode on both of them.
/^  PIN error_even\[0\]$/,/^  END error_even\[0\]$/s/ANTENNAGATEAREA [0-9.]* ;/ANTENNAGATEAREA 0.0001 ;/
