# Bad input, applied with sed -f to a copy of the RTL. The macro hold-off
# keeps its two cycles after shift but loses scan_en itself. On the RTL the
# logic runs on in function through scan shift, so the macros are accessed
# in shift, and the check must fail.
s/assign macro_hold = scan_en[a-z_]* | macro_hold_q\[0\] | macro_hold_q\[1\];/assign macro_hold = macro_hold_q[0] | macro_hold_q[1];/
