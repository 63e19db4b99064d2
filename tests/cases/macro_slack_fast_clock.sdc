# Bad input for make macro-slack-bad: 3 ns more setup uncertainty on clk,
# which takes as much from every clk path as a 3 ns shorter period. Read
# after constraints/kimbolton_func.sdc. The macro slack check must fail on
# the read paths of every macro.
set_clock_uncertainty -setup 3.22 [get_clocks clk]
