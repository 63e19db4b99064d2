# Bad input for make targets-workload-bad: the partition's instance table
# from the sign-off command's power run is cut after line 1,000, as a copy
# that stopped partway would be. The targets report must fail on the
# partition's workload power.
1001,$d
