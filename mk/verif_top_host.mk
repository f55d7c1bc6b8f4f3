# Top-level cases with the real host port, driven over RGMII by a host and PHY model

TOP_HOST_DIR = $(BUILD)/tb/top-host
TOP_HOST_TIMEOUT ?= 900
TOP_HOST_MID_TIMEOUT ?= 1500
TOP_HOST_LONG_TIMEOUT ?= 14400
TOP_HOST_RTL = rtl/pkg/dursey_pkg.sv $(filter-out rtl/pkg/dursey_pkg.sv,$(sort $(wildcard rtl/*/*.sv)))
TOP_HOST_SOURCES = $(TOP_HOST_RTL) tb/top/top_bench_pkg.sv tb/models/ecp5_prims.sv \
  tb/models/sdram_model.sv tb/models/clock_sources.sv tb/models/frame_sync_gen.sv \
  tb/models/lvds_receiver.sv tb/models/rgmii_host.sv tb/top/tb_top_host.sv
TOP_HOST_BINARY = $(TOP_HOST_DIR)/obj/tb_top_host
TOP_HOST_VECTORS = PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m model.vectors top

# Flops start at zero as in the other top-level cases.
TOP_HOST_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY

.PHONY: tb-top-host-binary tb-top-host tb-top-host-refloss tb-top-host-upload tb-top-host-overflow \
  tb-top-host-protocol tb-top-host-duplicates tb-top-host-preamble tb-top-host-memory-reset

tb-top-host-binary:
	@mkdir -p $(TOP_HOST_DIR)
	@flock $(TOP_HOST_DIR)/build.lock $(MAKE) --no-print-directory -s $(TOP_HOST_BINARY)

$(TOP_HOST_BINARY): $(TOP_HOST_SOURCES)
	@echo "tb-top-host: building the bench"
	@rm -rf $(TOP_HOST_DIR)/obj
	@$(TOP_HOST_VERILATOR) --top-module tb_top_host -Mdir $(TOP_HOST_DIR)/obj -o tb_top_host \
	  $(TOP_HOST_SOURCES) > $(TOP_HOST_DIR)/build.log 2>&1 \
	  || { grep -E '%Error' $(TOP_HOST_DIR)/build.log | head -n 20; tail -n 5 $(TOP_HOST_DIR)/build.log; \
	       echo "tb-top-host: build failed, see $(TOP_HOST_DIR)/build.log"; exit 1; }

# One case: vectors, the shared build, the run, and its summary line. A failed
# vector run or build, a crash, a time-out, a missing summary or a summary
# with nothing passed all fail. The log is written line by line, so that a
# run stopped by its time-out still shows how far it got. Arguments: case,
# vector arguments, script, plusargs, time-out in seconds.
define top_host_case
	@rm -rf $(TOP_HOST_DIR)/$(1)
	@mkdir -p $(TOP_HOST_DIR)/$(1)
	@$(TOP_HOST_VECTORS) $(TOP_HOST_DIR)/$(1) --seed $(TOP_TB_SEED) $(2) > $(TOP_HOST_DIR)/$(1)/vectors.log 2>&1 \
	  || { tail -n 20 $(TOP_HOST_DIR)/$(1)/vectors.log; echo "$(1): model vectors failed"; \
	       echo "$(1): 0 passed, 1 failed"; exit 1; }
	@$(MAKE) --no-print-directory tb-top-host-binary || { echo "$(1): 0 passed, 1 failed"; exit 1; }
	@status=0; log=$(TOP_HOST_DIR)/$(1)/run.log; \
	timeout $(5) stdbuf -oL $(TOP_HOST_BINARY) +case=$(1) +vectors=$(TOP_HOST_DIR)/$(1) \
	  +host_script=tests/cases/top/$(3) +verilator+seed+$(TOP_TB_SEED) +verilator+error+limit+1000000 \
	  $(4) $(TOP_HOST_ARGS) > $$log 2>&1 || status=$$?; \
	grep -E '^(FAIL|.*playout start|.*: [0-9]+ starts|.*host: (uploaded|uploads|[0-9]+ (frames|time-outs|reads|uploaded))|.*image:)' \
	  $$log | head -n 60; \
	summary=$$(grep -E '^$(1): [0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); \
	passed=$$(echo "$$summary" | sed -n 's/^.*: \([0-9]*\) passed.*$$/\1/p'); \
	failed=$$(echo "$$summary" | sed -n 's/^.* \([0-9]*\) failed$$/\1/p'); \
	if [ $$status -eq 124 ]; then echo "$(1): time-out after $(5) s"; fi; \
	if [ -z "$$summary" ]; then tail -n 20 $$log; echo "$(1): no summary (exit status $$status)"; \
	  summary="$(1): 0 passed, 1 failed"; status=1; fi; \
	if [ "$$passed" = "0" ] || [ "$$failed" != "0" ]; then status=1; fi; \
	echo "$$summary"; exit $$status
endef

tb-top-host:
	$(call top_host_case,tb-top-host,--scenario numerology-change --samples 20480,host.txt,\
	  +ref_ppm=31 +ref_drift=-18 +osc_ppm=-42 +osc_drift=26 +phy_ppm=-120 +max_us=40000,$(TOP_HOST_TIMEOUT))

tb-top-host-refloss:
	$(call top_host_case,tb-top-host-refloss,--scenario cluster-mix --samples 12288,host_refloss.txt,\
	  +preload_sdram +ref_ppm=-22 +ref_drift=12 +osc_ppm=48 +osc_drift=-20 +phy_ppm=90 +max_us=60000,\
	  $(TOP_HOST_MID_TIMEOUT))

tb-top-host-overflow:
	$(call top_host_case,tb-top-host-overflow,--scenario all-512 --samples 65536,host_overflow.txt,\
	  +preload_sdram +ref_ppm=15 +osc_ppm=-60 +osc_drift=30 +phy_ppm=100 +max_us=40000,$(TOP_HOST_TIMEOUT))

tb-top-host-protocol:
	$(call top_host_case,tb-top-host-protocol,--scenario cluster-mix --samples 8192,host_protocol.txt,\
	  +preload_sdram +ref_ppm=-35 +osc_ppm=25 +osc_drift=-15 +phy_ppm=-80 +max_us=40000,$(TOP_HOST_TIMEOUT))

tb-top-host-duplicates:
	$(call top_host_case,tb-top-host-duplicates,--scenario cluster-mix --samples 8192,host_duplicates.txt,\
	  +preload_sdram +ref_ppm=-35 +osc_ppm=25 +osc_drift=-15 +phy_ppm=95 +max_us=40000,$(TOP_HOST_TIMEOUT))

tb-top-host-preamble:
	$(call top_host_case,tb-top-host-preamble,--scenario cluster-mix --samples 4096,host_preamble.txt,\
	  +preload_sdram +ref_ppm=24 +osc_ppm=-30 +osc_drift=18 +phy_ppm=-90 +max_us=40000,$(TOP_HOST_TIMEOUT))

tb-top-host-memory-reset:
	$(call top_host_case,tb-top-host-memory-reset,--scenario cluster-mix --samples 4096,host_memory_reset.txt,\
	  +preload_sdram +ref_ppm=-26 +osc_ppm=40 +osc_drift=-22 +phy_ppm=110 +max_us=40000,$(TOP_HOST_TIMEOUT))

# outside CI
tb-top-host-upload:
	$(call top_host_case,tb-top-host-upload,--scenario all-512 --samples 327680,host_upload.txt,\
	  +preload_sdram +ref_ppm=20 +osc_ppm=-50 +osc_drift=35 +phy_ppm=100 +max_us=60000,$(TOP_HOST_LONG_TIMEOUT))
