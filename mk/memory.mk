# Memory side: lint, self-check and out-of-context timing of clk_sys
MEMORY_BUILD := $(BUILD)/memory
MEMORY_CHECK := tb/unit/memory_selfcheck
MEMORY_CORE_RTL := rtl/memory/block_ram_registered.sv rtl/memory/sdram_ctrl.sv rtl/memory/host_access.sv rtl/memory/grid_fetch.sv \
                   rtl/memory/memory_core.sv
MEMORY_RTL := $(MEMORY_CORE_RTL) rtl/memory/sdram_phy.sv rtl/memory/memory_top.sv
MEMORY_CELLS := $(MEMORY_CHECK)/ecp5_io_cells.sv
MEMORY_TB := $(MEMORY_CELLS) tb/models/sdram_model.sv $(MEMORY_CHECK)/memory_selfcheck_tb.sv
MEMORY_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                    --top-module memory_selfcheck_tb
MEMORY_RESULT := $(PYTHON) $(MEMORY_CHECK)/check_result.py

# Grid wait bound of the memory section of the specification, in clk_sys cycles,
# and what the top-level full-load runs add to it: the release step before the
# room, the two register stages to each cluster and the clusters' tolerance in
# clk_dp cycles from the cluster section
MEMORY_WAIT_BOUND := 4461
MEMORY_WAIT_MARGIN := $(PYTHON) tb/unit/memory_selfcheck/wait_margin.py --bound $(MEMORY_WAIT_BOUND) \
                      --release 133 --stages 2 --tolerance 4793

.PHONY: memory memory-lint memory-selfcheck memory-ooc sdram-ctrl-ooc sdram-model-check

memory: memory-lint memory-selfcheck sdram-model-check

# lint -----------------------------------------------------------------------

memory-lint:
	mkdir -p $(MEMORY_BUILD)
	verilator --lint-only -Wall --timing --timescale 1ns/1ps $(MEMORY_CHECK)/lint.vlt $(MEMORY_CELLS) \
	    $(MEMORY_RTL) --top-module memory_top
	verilator --lint-only -Wall --timing $(MEMORY_CHECK)/lint.vlt tb/models/sdram_model.sv \
	    --top-module sdram_model
	iverilog -g2012 -o $(MEMORY_BUILD)/lint.vvp -s memory_top $(MEMORY_CELLS) $(MEMORY_RTL)
	iverilog -g2012 -o $(MEMORY_BUILD)/model.vvp -s sdram_model tb/models/sdram_model.sv
	yosys -q -l $(MEMORY_BUILD)/lint_yosys.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
	    read_slang $(MEMORY_RTL); synth_ecp5 -top memory_top"

# self-check -----------------------------------------------------------------

$(MEMORY_BUILD)/%/content.hex: $(MEMORY_CHECK)/make_content.py
	$(PYTHON) $< --mode $* --out $(MEMORY_BUILD)/$*

# corners of the interface budget: I/O clock-to-out and board flight in ns, the
# slow corner at grade 7
MEMORY_CORNER_nominal := -DIO_TCO=3.5 -DBOARD_FLIGHT=0.5
MEMORY_CORNER_fast := -DIO_TCO=2.5 -DBOARD_FLIGHT=0.3
MEMORY_CORNER_slow := -DIO_TCO=4.86 -DBOARD_FLIGHT=0.7

$(MEMORY_BUILD)/%/obj/tb: $(MEMORY_TB) $(MEMORY_RTL)
	mkdir -p $(MEMORY_BUILD)/$*
	$(MEMORY_VERILATOR) $(MEMORY_CORNER_$*) -Mdir $(MEMORY_BUILD)/$*/obj -o tb \
	    $(MEMORY_TB) $(MEMORY_RTL) > $(MEMORY_BUILD)/$*/build.log 2>&1

$(MEMORY_BUILD)/icarus.vvp: $(MEMORY_TB) $(MEMORY_RTL)
	mkdir -p $(MEMORY_BUILD)
	iverilog -g2012 -o $@ -s memory_selfcheck_tb $(MEMORY_TB) $(MEMORY_RTL)

memory-selfcheck: $(MEMORY_BUILD)/functional/content.hex $(MEMORY_BUILD)/load-512/content.hex \
                  $(MEMORY_BUILD)/load-mixed/content.hex $(MEMORY_BUILD)/nominal/obj/tb \
                  $(MEMORY_BUILD)/fast/obj/tb $(MEMORY_BUILD)/slow/obj/tb $(MEMORY_BUILD)/icarus.vvp
	-timeout 600 $(MEMORY_BUILD)/nominal/obj/tb +content=$(MEMORY_BUILD)/functional +mode=functional \
	    > $(MEMORY_BUILD)/functional_nominal.log 2>&1
	-timeout 600 $(MEMORY_BUILD)/fast/obj/tb +content=$(MEMORY_BUILD)/functional +mode=functional \
	    > $(MEMORY_BUILD)/functional_fast.log 2>&1
	-timeout 600 $(MEMORY_BUILD)/slow/obj/tb +content=$(MEMORY_BUILD)/functional +mode=functional \
	    > $(MEMORY_BUILD)/functional_slow.log 2>&1
	-timeout 900 vvp -n $(MEMORY_BUILD)/icarus.vvp +content=$(MEMORY_BUILD)/functional +mode=functional \
	    > $(MEMORY_BUILD)/functional_icarus.log 2>&1
	-timeout 900 $(MEMORY_BUILD)/nominal/obj/tb +content=$(MEMORY_BUILD)/load-512 +mode=load \
	    +wait_bound=$(MEMORY_WAIT_BOUND) > $(MEMORY_BUILD)/load_512.log 2>&1
	-timeout 900 $(MEMORY_BUILD)/nominal/obj/tb +content=$(MEMORY_BUILD)/load-mixed +mode=load \
	    +wait_bound=$(MEMORY_WAIT_BOUND) > $(MEMORY_BUILD)/load_mixed.log 2>&1
	$(MEMORY_RESULT) functional $(MEMORY_BUILD)/functional_nominal.log $(MEMORY_BUILD)/functional_fast.log \
	    $(MEMORY_BUILD)/functional_slow.log $(MEMORY_BUILD)/functional_icarus.log
	$(MEMORY_RESULT) --wait-bound $(MEMORY_WAIT_BOUND) --row-crossings none load $(MEMORY_BUILD)/load_512.log $(MEMORY_BUILD)/load_mixed.log

# planted violations against the SDRAM model -----------------------------------

MEMORY_MODEL_CHECK := tb/unit/sdram_model_check/sdram_model_check_tb.sv

sdram-model-check: tb/models/sdram_model.sv $(MEMORY_MODEL_CHECK)
	mkdir -p $(MEMORY_BUILD)/model-check
	iverilog -g2012 -o $(MEMORY_BUILD)/model-check/tb.vvp -s sdram_model_check_tb $^
	-timeout 120 vvp -n $(MEMORY_BUILD)/model-check/tb.vvp > $(MEMORY_BUILD)/model-check/run.log 2>&1
	grep -E '^(PASS|FAIL)' $(MEMORY_BUILD)/model-check/run.log
	grep -qE '^sdram_model_check: [1-9][0-9]* passed, 0 failed$$' $(MEMORY_BUILD)/model-check/run.log

# out-of-context timing ------------------------------------------------------

# grade 7 since release 2.0, seed 1 unless told otherwise
MEMORY_OOC_SPEED ?= 7
MEMORY_OOC_SEED ?= 1
MEMORY_OOC_RUN := $(MEMORY_BUILD)/ooc/g$(MEMORY_OOC_SPEED)-s$(MEMORY_OOC_SEED)

$(MEMORY_BUILD)/ooc/memory_core.json: $(MEMORY_CORE_RTL)
	mkdir -p $(MEMORY_BUILD)/ooc
	yosys -q -l $(MEMORY_BUILD)/ooc/synth.log -p "read_slang $(MEMORY_CORE_RTL); \
	    synth_ecp5 -nowidelut -top memory_core -json $@"

$(MEMORY_OOC_RUN)/report.json: $(MEMORY_BUILD)/ooc/memory_core.json
	mkdir -p $(MEMORY_OOC_RUN)
	-nextpnr-ecp5 --85k --package CABGA554 --speed $(MEMORY_OOC_SPEED) --out-of-context --placer static \
	    --seed $(MEMORY_OOC_SEED) --json $< --freq 166 --report $@ --log $(MEMORY_OOC_RUN)/pnr.log > /dev/null 2>&1

# packing of the I/O cells, with scratch pins in the SDRAM banks
$(MEMORY_BUILD)/ooc/probe.json: rtl/memory/sdram_phy.sv $(MEMORY_CHECK)/memory_phy_probe.sv
	mkdir -p $(MEMORY_BUILD)/ooc
	yosys -q -l $(MEMORY_BUILD)/ooc/synth_probe.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v \
	    +/ecp5/cells_bb.v; read_slang $^; synth_ecp5 -nowidelut -top memory_phy_probe -json $@"

$(MEMORY_BUILD)/ooc/pack.log: $(MEMORY_BUILD)/ooc/probe.json $(MEMORY_CHECK)/scratch_pins.py
	$(PYTHON) $(MEMORY_CHECK)/scratch_pins.py > $(MEMORY_BUILD)/ooc/scratch.lpf
	-nextpnr-ecp5 --85k --package CABGA554 --speed $(MEMORY_OOC_SPEED) --pack-only --json $< \
	    --lpf $(MEMORY_BUILD)/ooc/scratch.lpf --log $@ > /dev/null 2>&1

memory-ooc: $(MEMORY_OOC_RUN)/report.json $(MEMORY_BUILD)/ooc/pack.log
	$(PYTHON) $(MEMORY_CHECK)/check_ooc.py --report $(MEMORY_OOC_RUN)/report.json \
	    --synth-log $(MEMORY_BUILD)/ooc/synth.log --pack-log $(MEMORY_BUILD)/ooc/pack.log \
	    --clock clk_sys --mhz 166

# The controller and the host access alone, without the grid fetch, so that their own
# paths are seen. Paths to and from the fetch end at the wrapper's ports and are not timed.
MEMORY_CTRL_RUN := $(MEMORY_BUILD)/ctrl-ooc/g$(MEMORY_OOC_SPEED)-s$(MEMORY_OOC_SEED)
MEMORY_CTRL_RTL := rtl/memory/block_ram_registered.sv rtl/memory/sdram_ctrl.sv rtl/memory/host_access.sv $(MEMORY_CHECK)/sdram_ctrl_ooc.sv

$(MEMORY_BUILD)/ctrl-ooc/sdram_ctrl_ooc.json: $(MEMORY_CTRL_RTL)
	mkdir -p $(MEMORY_BUILD)/ctrl-ooc
	yosys -q -l $(MEMORY_BUILD)/ctrl-ooc/synth.log -p "read_slang $(MEMORY_CTRL_RTL); \
	    synth_ecp5 -nowidelut -top sdram_ctrl_ooc -json $@"

$(MEMORY_CTRL_RUN)/pnr.log: $(MEMORY_BUILD)/ctrl-ooc/sdram_ctrl_ooc.json
	mkdir -p $(MEMORY_CTRL_RUN)
	-nextpnr-ecp5 --85k --package CABGA554 --speed $(MEMORY_OOC_SPEED) --out-of-context --placer static \
	    --seed $(MEMORY_OOC_SEED) --json $< --freq 166 --log $@ > /dev/null 2>&1

sdram-ctrl-ooc: $(MEMORY_CTRL_RUN)/pnr.log
	grep -E "Max frequency for clock 'clk_sys'" $< | tail -1
	grep -qE "Max frequency for clock 'clk_sys': [0-9.]+ MHz \(PASS at 166.00 MHz\)" $<
