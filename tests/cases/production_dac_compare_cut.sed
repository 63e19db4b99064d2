# Bad input for make bist-faults-production-dac-bad, applied with sed -f to a
# copy of tb/kimbolton_fault_production.svh. The compare of the DAC words is
# cut, so the sixteen faults on the DAC data pads are missed and the fault
# check must fail on them.
/production_dac_check(4);/d
