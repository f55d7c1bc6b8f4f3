# Planted RTL faults for the top-level cases, outside CI

TOP_PLANTS_TABLE ?= tests/faults/top_cases.csv

.PHONY: top-case-plants

# Every plant gets its own copy of the tracked tree and its own bench build,
# so the two plants take about ten minutes.
top-case-plants:
	@$(PYTHON) tests/faults/top_cases.py --table $(TOP_PLANTS_TABLE) --work $(BUILD)/top-case-plants
