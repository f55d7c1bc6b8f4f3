# Out-of-context timing of one cluster, and the back-of-cluster self-check
BACK_DIR := $(BUILD)/back
BACK_FILES := rtl/pkg/dursey_pkg.sv $(sort $(wildcard rtl/gen/*.sv)) $(sort $(wildcard rtl/cluster/*.sv))
BACK_SPEED ?= 8
BACK_SEED ?= 1

.PHONY: back-synth back-ooc back-generated back-selfcheck back-planted

$(BACK_DIR)/cluster.json: $(BACK_FILES)
	mkdir -p $(BACK_DIR)
	yosys -q -l $(BACK_DIR)/yosys.log \
	  -p "read_slang $(BACK_FILES) --top cluster; synth_ecp5 -nowidelut -top cluster -json $@; tee -q -o $(BACK_DIR)/stat.txt stat"

back-synth: $(BACK_DIR)/cluster.json

# clk_dp runs at 92.16 MHz and clk_sys at 125 MHz, and both get a third on
# top. An LPF would ask for every port's site, which an out-of-context run
# has none of, so the clocks are set from a pre-pack script.
$(BACK_DIR)/clocks.py:
	mkdir -p $(BACK_DIR)
	printf 'ctx.addClock("clk_dp", 123)\nctx.addClock("clk_sys", 167)\n' > $@

back-ooc: $(BACK_DIR)/cluster.json $(BACK_DIR)/clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed $(BACK_SPEED) --out-of-context \
	  --placer static --seed $(BACK_SEED) --json $(BACK_DIR)/cluster.json \
	  --pre-pack $(BACK_DIR)/clocks.py --report $(BACK_DIR)/report.json \
	  --log $(BACK_DIR)/nextpnr.log
	$(PYTHON) scripts/pnr_summary.py $(BACK_DIR)/report.json | tee $(BACK_DIR)/summary.md

# the ROMs in rtl/gen must be what their generators write
back-generated:
	mkdir -p $(BACK_DIR)
	$(PYTHON) scripts/gen_sine_table.py --out $(BACK_DIR)/sine_table.sv
	$(PYTHON) scripts/gen_window_table.py --out $(BACK_DIR)/window_table.sv
	cmp $(BACK_DIR)/sine_table.sv rtl/gen/sine_table.sv
	cmp $(BACK_DIR)/window_table.sv rtl/gen/window_table.sv

back-selfcheck: back-generated
	$(PYTHON) tb/unit/back_selfcheck/check_back.py --work $(BACK_DIR)/selfcheck
	$(PYTHON) tb/unit/back_selfcheck/check_back.py --work $(BACK_DIR)/selftest --self-test
	$(PYTHON) tb/unit/back_selfcheck/check_back.py --work $(BACK_DIR)/fourstate \
	  --simulator icarus reset launch_offset

back-planted:
	$(PYTHON) tb/unit/back_selfcheck/plant_bugs.py --work $(BACK_DIR)/planted
