# Bad input for the production program, applied with sed -f to a copy of
# tb/kimbolton_fault_production.svh. The read-back of the zero gain words is
# cut, so the four gain faults on A_ADDR[5] and A_DIN are missed and the fault
# check must fail on them.
/production_read(MEM_GAIN, column, PRODUCTION_LOW, 0);/d
