# Retimed units in lockstep with their versions before the retiming, outside CI

RETIME_DIR := $(BUILD)/retime
RETIME_CHECK := tb/unit/retime_check
RETIME_BASE ?= ec904e0
RETIME_ROOT ?= .
RETIME_SEEDS ?= 1 2 3 4
RETIME_TIMEOUT ?= 600
RETIME_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-INITIALDLY --x-assign 0 --x-initial 0 -I$(RETIME_CHECK)

# The retimed units and the files they share with their earlier versions,
# which are built once and so must not have changed since RETIME_BASE
RETIME_UNITS := rtl/cluster/playout_factor.sv rtl/cluster/symbol_scheduler.sv rtl/cluster/playout.sv \
  rtl/memory/grid_fetch.sv
RETIME_SHARED := rtl/pkg/dursey_pkg.sv rtl/gen/sine_table.sv rtl/gen/window_table.sv \
  rtl/memory/block_ram_registered.sv
RETIME_EARLIER := $(RETIME_DIR)/earlier

# cycles per seed
RETIME_CYCLES_factor ?= 1000000
RETIME_CYCLES_scheduler ?= 2000000
RETIME_CYCLES_playout ?= 1000000
RETIME_CYCLES_fetch ?= 1000000

RETIME_SOURCES_factor := $(RETIME_ROOT)/rtl/pkg/dursey_pkg.sv $(RETIME_CHECK)/retime_draw.sv \
  $(RETIME_ROOT)/rtl/gen/sine_table.sv $(RETIME_EARLIER)/earlier_playout_factor.sv \
  $(RETIME_ROOT)/rtl/cluster/playout_factor.sv $(RETIME_CHECK)/factor_lockstep_tb.sv
RETIME_SOURCES_scheduler := $(RETIME_ROOT)/rtl/pkg/dursey_pkg.sv $(RETIME_CHECK)/retime_draw.sv \
  $(RETIME_EARLIER)/earlier_symbol_scheduler.sv $(RETIME_ROOT)/rtl/cluster/symbol_scheduler.sv \
  $(RETIME_CHECK)/scheduler_lockstep_tb.sv
RETIME_SOURCES_playout := $(RETIME_ROOT)/rtl/pkg/dursey_pkg.sv $(RETIME_CHECK)/retime_draw.sv \
  $(RETIME_ROOT)/rtl/gen/sine_table.sv $(RETIME_ROOT)/rtl/gen/window_table.sv \
  $(RETIME_EARLIER)/earlier_playout_factor.sv $(RETIME_EARLIER)/earlier_playout.sv \
  $(RETIME_ROOT)/rtl/cluster/playout_factor.sv $(RETIME_ROOT)/rtl/cluster/playout.sv \
  $(RETIME_CHECK)/playout_lockstep_tb.sv
RETIME_SOURCES_fetch := $(RETIME_CHECK)/retime_draw.sv $(RETIME_ROOT)/rtl/memory/block_ram_registered.sv \
  $(RETIME_EARLIER)/earlier_grid_fetch.sv $(RETIME_ROOT)/rtl/memory/grid_fetch.sv \
  $(RETIME_CHECK)/fetch_lockstep_tb.sv

# Build one bench and run it on every seed. A failed build leaves no binary,
# and every run appends its exit status, so the summary sees each failure.
define retime_bench
	@mkdir -p $(RETIME_DIR)/$(1)
	@echo "retime-check: building $(1)"
	@$(RETIME_VERILATOR) --top-module $(1)_lockstep_tb -Mdir $(RETIME_DIR)/$(1)/obj -o tb \
	  $(RETIME_SOURCES_$(1)) > $(RETIME_DIR)/$(1)/build.log 2>&1 || tail -n 20 $(RETIME_DIR)/$(1)/build.log
	@for seed in $(RETIME_SEEDS); do \
	  status=0; timeout $(RETIME_TIMEOUT) $(RETIME_DIR)/$(1)/obj/tb +seed=$$seed +cycles=$(RETIME_CYCLES_$(1)) \
	    > $(RETIME_DIR)/$(1)/seed$$seed.log 2>&1 || status=$$?; \
	  echo "exit status $$status" >> $(RETIME_DIR)/$(1)/seed$$seed.log; \
	done

endef

.PHONY: retime-check

retime-check:
	rm -rf $(RETIME_DIR)
	mkdir -p $(RETIME_DIR)
	@$(PYTHON) $(RETIME_CHECK)/earlier_units.py --commit $(RETIME_BASE) --root $(RETIME_ROOT) \
	  --out $(RETIME_EARLIER) --unit $(RETIME_UNITS) --shared $(RETIME_SHARED) \
	  || { echo "retime-check: 0 passed, 4 failed"; exit 1; }
	$(foreach bench,factor scheduler playout fetch,$(call retime_bench,$(bench)))
	@$(PYTHON) $(RETIME_CHECK)/retime_summary.py --dir $(RETIME_DIR) --seeds $(RETIME_SEEDS) \
	  --bench factor:playout_factor:$(RETIME_CYCLES_factor) scheduler:symbol_scheduler:$(RETIME_CYCLES_scheduler) \
	  playout:playout:$(RETIME_CYCLES_playout) fetch:grid_fetch:$(RETIME_CYCLES_fetch)
