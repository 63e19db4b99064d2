# Bad input for the production program, applied with sed -f to a copy of
# tb/kimbolton_fault_production.svh. The read-back of the zero gain words is
# cut, so the two gain faults on A_ADDR[5] are missed and the fault check must
# fail on them. The gain write-data faults stuck at 1 still show in the DAC
# words, since the fill writes every gain through the faulty pin.
/production_read(MEM_GAIN, column, PRODUCTION_LOW, 0);/d
