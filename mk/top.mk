# Constraints and the self-check of the top level

.PHONY: lpf constraints-check top-selfcheck

lpf:
	$(PYTHON) scripts/gen_lpf.py

# the committed LPF must be what the tables give, and the check must reject planted faults
constraints-check:
	mkdir -p $(BUILD)/constraints
	$(PYTHON) scripts/gen_lpf.py --out $(BUILD)/constraints/dursey.lpf
	diff -u constraints/dursey.lpf $(BUILD)/constraints/dursey.lpf
	$(PYTHON) scripts/check_constraints.py
	$(PYTHON) tb/unit/top_selfcheck/constraints_faults.py --work $(BUILD)/constraints/faults

top-selfcheck:
	$(PYTHON) tb/unit/top_selfcheck/run_selfcheck.py --work $(BUILD)/top_selfcheck
