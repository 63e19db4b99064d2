# I/O BUDGET TABLE
# doc/io_budget.rst is written from the SDC and the chip's sign-off timing
# run. io-budget-bad drops one port from a copy of that run's tables, and the
# script must stop on it.
IO_BUDGET_RUN ?= $(SIGNOFF_DIR)/kimbolton
IO_BUDGET_BAD = $(OWN_DIR)/io_budget_bad

io-budget:
	python3 scripts/io_budget.py --run $(IO_BUDGET_RUN) --output doc/io_budget.rst
io-budget-bad:
	rm -rf $(IO_BUDGET_BAD)
	mkdir -p $(IO_BUDGET_BAD)
	cp $(IO_BUDGET_RUN)/report.json $(IO_BUDGET_BAD)/
	cd $(IO_BUDGET_RUN) && find timing -name sta.tsv | while read table; do \
	  mkdir -p $(abspath $(IO_BUDGET_BAD))/$$(dirname $$table); \
	  sed -f $(abspath tests/cases/io_budget_port_removed.sed) $$table > $(abspath $(IO_BUDGET_BAD))/$$table; done
	! python3 scripts/io_budget.py --run $(IO_BUDGET_BAD) --output $(IO_BUDGET_BAD)/io_budget.rst 2> $(IO_BUDGET_BAD)/fail.txt
	grep -q "IO BUDGET FAIL .*dac_load" $(IO_BUDGET_BAD)/fail.txt && cat $(IO_BUDGET_BAD)/fail.txt
.PHONY: io-budget io-budget-bad
