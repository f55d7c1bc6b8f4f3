# Top-level testbench: dursey_top with the host-port model, SDRAMs, tester and DAC receivers

TOP_TB_DIR := $(BUILD)/tb/top
TOP_TB_SEED ?= 1
TOP_TB_TIMEOUT ?= 280
TOP_TB_MID_TIMEOUT ?= 1500
TOP_TB_LONG_TIMEOUT ?= 14400
TOP_TB_CASES ?= tests/cases/top
TOP_TB_PACKAGE := rtl/pkg/dursey_pkg.sv
TOP_TB_RTL := $(TOP_TB_PACKAGE) \
  $(filter-out $(TOP_TB_PACKAGE) rtl/top/host_port.sv,$(sort $(wildcard rtl/*/*.sv)))
TOP_TB_MODELS := tb/top/top_bench_pkg.sv tb/models/ecp5_prims.sv tb/models/sdram_model.sv \
  tb/models/clock_sources.sv tb/models/frame_sync_gen.sv tb/models/host_port_bfm.sv
TOP_TB_SOURCES := $(TOP_TB_RTL) $(TOP_TB_MODELS) tb/models/lvds_receiver.sv tb/top/tb_top.sv
TOP_TB_BINARY := $(TOP_TB_DIR)/obj/tb_top
TOP_TB_MODEL := PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m model.vectors top
TOP_TB_SWAP := PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tb/top/swap_vectors.py

# Flops start at zero, as they do after configuration. The unknown values
# of a four-state start are the subject of tb-top-xcheck. The model files
# report protocol errors with $error, so the error limit is raised to let
# the run reach its summary, which counts them.
TOP_TB_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY

.PHONY: tb-top tb-top-binary tb-top-mix tb-top-numerology tb-top-dmrs tb-top-oneblock \
  tb-top-latency tb-top-swap tb-top-framesync tb-top-resets tb-top-fullload tb-top-refloss \
  tb-top-xcheck tb-top-dac-unlock tb-top-late-pulse tb-top-early-pulse tb-top-launch-backlog

tb-top: tb-top-mix tb-top-numerology tb-top-dmrs tb-top-oneblock tb-top-latency tb-top-swap \
  tb-top-framesync tb-top-resets tb-top-xcheck tb-top-dac-unlock tb-top-late-pulse \
  tb-top-early-pulse tb-top-launch-backlog

# One build serves every case. Cases run side by side in CI, so the build
# runs under a lock and the sub-make checks the binary's age only once it
# holds it.
tb-top-binary:
	@mkdir -p $(TOP_TB_DIR)
	@flock $(TOP_TB_DIR)/build.lock $(MAKE) --no-print-directory -s $(TOP_TB_BINARY)

$(TOP_TB_BINARY): $(TOP_TB_SOURCES)
	@echo "tb-top: building the bench"
	@rm -rf $(TOP_TB_DIR)/obj
	@$(TOP_TB_VERILATOR) --top-module tb_top -Mdir $(TOP_TB_DIR)/obj -o tb_top \
	  $(TOP_TB_SOURCES) > $(TOP_TB_DIR)/build.log 2>&1 \
	  || { grep -E '%Error' $(TOP_TB_DIR)/build.log | head -n 20; tail -n 5 $(TOP_TB_DIR)/build.log; \
	       echo "tb-top: build failed, see $(TOP_TB_DIR)/build.log"; exit 1; }

# Run one case and end with its summary line. A failed build or vector run,
# a crash, a time-out, a missing summary or a summary with nothing passed
# all count as failures. Arguments: case, vector command, script, plusargs,
# time-out in seconds.
define top_case
	@rm -rf $(TOP_TB_DIR)/$(1)
	@mkdir -p $(TOP_TB_DIR)/$(1)
	@$(2) > $(TOP_TB_DIR)/$(1)/vectors.log 2>&1 \
	  || { tail -n 20 $(TOP_TB_DIR)/$(1)/vectors.log; echo "$(1): model vectors failed"; \
	       echo "$(1): 0 passed, 1 failed"; exit 1; }
	@$(MAKE) --no-print-directory tb-top-binary \
	  || { echo "$(1): 0 passed, 1 failed"; exit 1; }
	@status=0; log=$(TOP_TB_DIR)/$(1)/run.log; \
	timeout $(5) $(TOP_TB_BINARY) +case=$(1) +vectors=$(TOP_TB_DIR)/$(1) \
	  +host_script=$(TOP_TB_CASES)/$(3) +verilator+seed+$(TOP_TB_SEED) +verilator+error+limit+1000000 \
	  $(4) > $$log 2>&1 || status=$$?; \
	grep -E '^(FAIL|.*playout start|.*: [0-9]+ starts|.*host port: [A-Z_]+ =|.*sample mismatches, the first)' $$log | head -n 60; \
	summary=$$(grep -E '^$(1): [0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); \
	passed=$$(echo "$$summary" | sed -n 's/^.*: \([0-9]*\) passed.*$$/\1/p'); \
	failed=$$(echo "$$summary" | sed -n 's/^.* \([0-9]*\) failed$$/\1/p'); \
	if [ $$status -eq 124 ]; then echo "$(1): time-out after $(5) s"; fi; \
	if [ -z "$$summary" ]; then tail -n 20 $$log; echo "$(1): no summary (exit status $$status)"; \
	  summary="$(1): 0 passed, 1 failed"; status=1; fi; \
	if [ "$$passed" = "0" ] || [ "$$failed" != "0" ]; then status=1; fi; \
	echo "$$summary"; exit $$status
endef

TOP_TB_SHORT := 20480
TOP_TB_FRAME_PLUS := 327680
TOP_TB_ONE_FRAME := 311296
TOP_TB_TWO_FRAMES := 622592

tb-top-mix:
	$(call top_case,tb-top-mix,$(TOP_TB_MODEL) $(TOP_TB_DIR)/tb-top-mix --seed $(TOP_TB_SEED) \
	  --scenario cluster-mix --samples $(TOP_TB_SHORT),play.txt,+ref_ppm=37 +ref_drift=-20 \
	  +osc_ppm=-45 +osc_drift=30,$(TOP_TB_TIMEOUT))

tb-top-numerology:
	$(call top_case,tb-top-numerology,$(TOP_TB_MODEL) $(TOP_TB_DIR)/tb-top-numerology \
	  --seed $(TOP_TB_SEED) --scenario numerology-change --samples $(TOP_TB_SHORT),play.txt,\
	  +ref_ppm=-25 +ref_drift=15 +osc_ppm=50 +osc_drift=-40,$(TOP_TB_TIMEOUT))

tb-top-dmrs:
	$(call top_case,tb-top-dmrs,$(TOP_TB_MODEL) $(TOP_TB_DIR)/tb-top-dmrs --seed $(TOP_TB_SEED) \
	  --scenario dmrs-ptrs --samples $(TOP_TB_SHORT),play.txt,+ref_ppm=12 +osc_ppm=-80 \
	  +osc_drift=60,$(TOP_TB_TIMEOUT))

tb-top-oneblock:
	$(call top_case,tb-top-oneblock,$(TOP_TB_MODEL) $(TOP_TB_DIR)/tb-top-oneblock \
	  --seed $(TOP_TB_SEED) --scenario one-block --samples $(TOP_TB_SHORT),play.txt,\
	  +ref_ppm=-60 +ref_drift=25 +osc_ppm=20,$(TOP_TB_TIMEOUT))

tb-top-launch-backlog:
	$(call top_case,tb-top-launch-backlog,$(TOP_TB_MODEL) $(TOP_TB_DIR)/tb-top-launch-backlog \
	  --seed $(TOP_TB_SEED) --scenario launch-backlog --samples $(TOP_TB_SHORT),launch_backlog.txt,\
	  +ref_ppm=-48 +ref_drift=22 +osc_ppm=41 +osc_drift=-27,$(TOP_TB_TIMEOUT))

tb-top-latency:
	$(call top_case,tb-top-latency,$(TOP_TB_MODEL) $(TOP_TB_DIR)/tb-top-latency \
	  --seed $(TOP_TB_SEED) --scenario cluster-mix --samples 4096,latency.txt,\
	  +ref_ppm=40 +ref_drift=-30 +osc_ppm=-35 +osc_drift=20 +max_us=120000,$(TOP_TB_MID_TIMEOUT))

tb-top-swap:
	$(call top_case,tb-top-swap,$(TOP_TB_SWAP) $(TOP_TB_DIR)/tb-top-swap --seed $(TOP_TB_SEED) \
	  --scenario cluster-mix --samples $(TOP_TB_TWO_FRAMES),swap.txt,+ref_ppm=-15 +osc_ppm=70 +osc_drift=-25 +max_us=40000,\
	  $(TOP_TB_MID_TIMEOUT))

tb-top-framesync:
	$(call top_case,tb-top-framesync,$(TOP_TB_MODEL) $(TOP_TB_DIR)/tb-top-framesync \
	  --seed $(TOP_TB_SEED) --scenario cluster-mix --samples $(TOP_TB_ONE_FRAME),framesync.txt,\
	  +ref_ppm=28 +ref_drift=10 +osc_ppm=-55 +max_us=60000,$(TOP_TB_MID_TIMEOUT))

tb-top-resets:
	$(call top_case,tb-top-resets,$(TOP_TB_MODEL) $(TOP_TB_DIR)/tb-top-resets \
	  --seed $(TOP_TB_SEED) --scenario cluster-mix --samples $(TOP_TB_SHORT),resets.txt,\
	  +ref_ppm=-33 +ref_drift=18 +osc_ppm=64 +osc_drift=-22 +max_us=60000,$(TOP_TB_MID_TIMEOUT))

tb-top-dac-unlock:
	$(call top_case,tb-top-dac-unlock,$(TOP_TB_MODEL) $(TOP_TB_DIR)/tb-top-dac-unlock \
	  --seed $(TOP_TB_SEED) --scenario cluster-mix --samples 4096,dac_unlock.txt,\
	  +ref_ppm=-18 +ref_drift=12 +osc_ppm=36 +osc_drift=-14 +max_us=30000,$(TOP_TB_MID_TIMEOUT))

tb-top-late-pulse:
	$(call top_case,tb-top-late-pulse,$(TOP_TB_MODEL) $(TOP_TB_DIR)/tb-top-late-pulse \
	  --seed $(TOP_TB_SEED) --scenario cluster-mix --samples 4096,late_pulse.txt,\
	  +ref_ppm=28 +ref_drift=10 +osc_ppm=-55 +max_us=60000,$(TOP_TB_LONG_TIMEOUT))

tb-top-early-pulse:
	$(call top_case,tb-top-early-pulse,$(TOP_TB_MODEL) $(TOP_TB_DIR)/tb-top-early-pulse \
	  --seed $(TOP_TB_SEED) --scenario cluster-mix --samples 4096,early_pulse.txt,\
	  +ref_ppm=28 +osc_ppm=-55 +max_us=60000,$(TOP_TB_LONG_TIMEOUT))

# outside CI
tb-top-fullload:
	$(call top_case,tb-top-fullload,$(TOP_TB_MODEL) $(TOP_TB_DIR)/tb-top-fullload \
	  --seed $(TOP_TB_SEED) --scenario cluster-mix --samples $(TOP_TB_FRAME_PLUS),fullload.txt,\
	  +ref_ppm=20 +osc_ppm=-50 +osc_drift=35 +max_us=40000,$(TOP_TB_LONG_TIMEOUT))
	@$(MEMORY_WAIT_MARGIN) $(TOP_TB_DIR)/tb-top-fullload/run.log --name tb-top-fullload

# The same frame on the mixes of the grid wait derivation: a 2,048-point
# stream in every cluster, and twelve 512-point streams with either CP
FULLLOAD_MIXES := worst-mix all-512 all-512e
.PHONY: $(addprefix tb-top-fullload-,$(FULLLOAD_MIXES))

$(addprefix tb-top-fullload-,$(FULLLOAD_MIXES)): tb-top-fullload-%:
	$(call top_case,tb-top-fullload-$*,$(TOP_TB_MODEL) $(TOP_TB_DIR)/tb-top-fullload-$* \
	  --seed $(TOP_TB_SEED) --scenario $* --samples $(TOP_TB_FRAME_PLUS),fullload.txt,\
	  +ref_ppm=20 +osc_ppm=-50 +osc_drift=35 +max_us=40000,$(TOP_TB_LONG_TIMEOUT))
	@$(MEMORY_WAIT_MARGIN) $(TOP_TB_DIR)/tb-top-fullload-$*/run.log --name tb-top-fullload-$*

tb-top-refloss:
	$(call top_case,tb-top-refloss,$(TOP_TB_MODEL) $(TOP_TB_DIR)/tb-top-refloss \
	  --seed $(TOP_TB_SEED) --scenario cluster-mix --samples $(TOP_TB_FRAME_PLUS),refloss.txt,\
	  +ref_ppm=-20 +osc_ppm=45 +osc_drift=-30 +max_us=200000,$(TOP_TB_LONG_TIMEOUT))

# Four-state run in Icarus. The SDRAM content is not needed, because the
# run ends before the datapath may start.
TOP_XCHECK_DIR := $(TOP_TB_DIR)/tb-top-xcheck
TOP_XCHECK_SOURCES := $(TOP_TB_RTL) $(TOP_TB_MODELS) tb/top/tb_xcheck.sv

tb-top-xcheck:
	@rm -rf $(TOP_XCHECK_DIR)
	@mkdir -p $(TOP_XCHECK_DIR)
	@iverilog -g2012 -o $(TOP_XCHECK_DIR)/sim -s tb_xcheck $(TOP_XCHECK_SOURCES) \
	  > $(TOP_XCHECK_DIR)/build.log 2>&1 \
	  || { grep -v 'sorry: constant selects\|cannot be synthesized' $(TOP_XCHECK_DIR)/build.log | head -n 30; \
	       echo "tb-top-xcheck: build failed"; \
	       echo "tb-top-xcheck: 0 passed, 1 failed"; exit 1; }
	@status=0; log=$(TOP_XCHECK_DIR)/run.log; \
	timeout $(TOP_TB_TIMEOUT) vvp -n $(TOP_XCHECK_DIR)/sim +case=tb-top-xcheck \
	  +host_script=$(TOP_TB_CASES)/xcheck.txt +max_us=1000 > $$log 2>&1 || status=$$?; \
	grep -E '^FAIL' $$log | head -n 20; \
	summary=$$(grep -E '^tb-top-xcheck: [0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); \
	passed=$$(echo "$$summary" | sed -n 's/^.*: \([0-9]*\) passed.*$$/\1/p'); \
	failed=$$(echo "$$summary" | sed -n 's/^.* \([0-9]*\) failed$$/\1/p'); \
	if [ $$status -eq 124 ]; then echo "tb-top-xcheck: time-out after $(TOP_TB_TIMEOUT) s"; fi; \
	if [ -z "$$summary" ]; then tail -n 20 $$log; echo "tb-top-xcheck: no summary (exit status $$status)"; \
	  summary="tb-top-xcheck: 0 passed, 1 failed"; status=1; fi; \
	if [ "$$passed" = "0" ] || [ "$$failed" != "0" ]; then status=1; fi; \
	echo "$$summary"; exit $$status
