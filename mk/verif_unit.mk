# Unit testbenches against the bit-exact model

UNIT_SEED ?= 1
UNIT_TIMEOUT ?= 170
UNIT_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY
UNIT_PYTHON := PYTHONDONTWRITEBYTECODE=1 $(PYTHON)
UNIT_MODEL := $(UNIT_PYTHON) -m model.vectors

.PHONY: tb-unit tb-ifft tb-framer tb-cluster

tb-unit: tb-ifft tb-framer tb-cluster

# Run a bench binary and end with its summary line. A crash, a time-out or a
# missing summary counts as a failure, and so does a summary with nothing
# compared. Arguments: bench name, log file, command.
define unit_run
	@status=0; timeout $(UNIT_TIMEOUT) $(3) > $(2) 2>&1 || status=$$?; \
	cat $(2); \
	summary=$$(grep -E '^$(1): [0-9]+ passed, [0-9]+ failed$$' $(2) | tail -n 1); \
	passed=$$(echo "$$summary" | sed -n 's/^.*: \([0-9]*\) passed.*$$/\1/p'); \
	failed=$$(echo "$$summary" | sed -n 's/^.* \([0-9]*\) failed$$/\1/p'); \
	if [ $$status -eq 124 ]; then echo "$(1): time-out after $(UNIT_TIMEOUT) s"; fi; \
	if [ -z "$$summary" ]; then echo "$(1): no summary (exit status $$status)"; summary="$(1): 0 passed, 1 failed"; status=1; fi; \
	if [ "$$passed" = "0" ] || [ "$$failed" != "0" ]; then status=1; fi; \
	echo "$$summary"; exit $$status
endef

# IFFT engine
IFFT_DIR := $(BUILD)/tb/tb-ifft
IFFT_SOURCES := rtl/pkg/dursey_pkg.sv tb/unit/ifft/ifft_tb.sv

tb-ifft:
	rm -rf $(IFFT_DIR)
	mkdir -p $(IFFT_DIR)
	$(UNIT_MODEL) ifft $(IFFT_DIR) --seed $(UNIT_SEED)
	$(UNIT_VERILATOR) --top-module ifft_tb -Mdir $(IFFT_DIR)/obj -o ifft_tb \
	  -y rtl/cluster -y rtl/gen $(IFFT_SOURCES) > $(IFFT_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(IFFT_DIR)/build.log; echo "tb-ifft: build failed"; echo "tb-ifft: 0 passed, 1 failed"; exit 1; }
	$(call unit_run,tb-ifft,$(IFFT_DIR)/run.log,$(IFFT_DIR)/obj/ifft_tb +vectors=$(IFFT_DIR) +seed=$(UNIT_SEED))

# LVDS framer, both sides
FRAMER_DIR := $(BUILD)/tb/tb-framer
FRAMER_SAMPLES := 20480
FRAMER_SOURCES := rtl/pkg/dursey_pkg.sv tb/models/ecp5_prims.sv tb/models/lvds_receiver.sv \
  tb/unit/framer/framer_tb.sv

tb-framer:
	rm -rf $(FRAMER_DIR)
	mkdir -p $(FRAMER_DIR)
	$(UNIT_MODEL) top $(FRAMER_DIR) --seed $(UNIT_SEED) --scenario cluster-mix --samples $(FRAMER_SAMPLES)
	$(UNIT_VERILATOR) --top-module framer_tb -Mdir $(FRAMER_DIR)/obj -o framer_tb \
	  -y rtl/output $(FRAMER_SOURCES) > $(FRAMER_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(FRAMER_DIR)/build.log; echo "tb-framer: build failed"; echo "tb-framer: 0 passed, 1 failed"; exit 1; }
	$(call unit_run,tb-framer,$(FRAMER_DIR)/run.log,$(FRAMER_DIR)/obj/framer_tb +vectors=$(FRAMER_DIR) +verilator+seed+$(UNIT_SEED))

# One cluster per case, fed through its grid rings
CLUSTER_DIR := $(BUILD)/tb/tb-cluster
CLUSTER_SAMPLES := 20480
CLUSTER_SOURCES := rtl/pkg/dursey_pkg.sv tb/models/ring_writer.sv tb/unit/cluster/cluster_tb.sv
CLUSTER_CASES := mix-2048-512-512:cluster-mix:0 mix-2048-1024-512:cluster-mix:1 \
  all-512-extended:cluster-mix:2 all-2048-aligned:cluster-mix:3 \
  numerology-change-a:numerology-change:0 numerology-change-b:numerology-change:1 \
  starved-fetch:cluster-mix:0:+fetch_wait_min=40000,+fetch_wait_max=40000,+expect_underrun

tb-cluster:
	rm -rf $(CLUSTER_DIR)
	mkdir -p $(CLUSTER_DIR)
	for scenario in cluster-mix numerology-change; do \
	  $(UNIT_MODEL) top $(CLUSTER_DIR)/$$scenario --seed $(UNIT_SEED) --scenario $$scenario \
	    --samples $(CLUSTER_SAMPLES) || exit 1; \
	done
	for entry in $(CLUSTER_CASES); do \
	  set -- $$(echo $$entry | tr ':' ' '); \
	  $(UNIT_PYTHON) tb/unit/cluster/ring_feed.py $(CLUSTER_DIR)/$$2 $$3 $(CLUSTER_DIR)/$$1 || exit 1; \
	done
	$(UNIT_VERILATOR) --top-module cluster_tb -Mdir $(CLUSTER_DIR)/obj -o cluster_tb \
	  -y rtl/cluster -y rtl/gen $(CLUSTER_SOURCES) > $(CLUSTER_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(CLUSTER_DIR)/build.log; echo "tb-cluster: build failed"; echo "tb-cluster: 0 passed, 1 failed"; exit 1; }
	@passed=0; failed=0; \
	for entry in $(CLUSTER_CASES); do \
	  set -- $$(echo $$entry | tr ':,' '  '); case=$$1; shift 3; \
	  log=$(CLUSTER_DIR)/$$case/run.log; status=0; \
	  timeout $(UNIT_TIMEOUT) $(CLUSTER_DIR)/obj/cluster_tb +name=tb-cluster/$$case $$@ \
	    +vectors=$(CLUSTER_DIR)/$$case +feed=$(CLUSTER_DIR)/$$case +verilator+seed+$(UNIT_SEED) \
	    > $$log 2>&1 || status=$$?; \
	  grep '^tb-cluster/' $$log; \
	  summary=$$(grep -E "^tb-cluster/$$case: [0-9]+ passed, [0-9]+ failed$$" $$log | tail -n 1); \
	  if [ -z "$$summary" ]; then tail -n 5 $$log; echo "tb-cluster/$$case: no summary (exit status $$status)"; failed=$$((failed + 1)); continue; fi; \
	  case_passed=$$(echo "$$summary" | sed 's/^.*: \([0-9]*\) passed.*$$/\1/'); \
	  case_failed=$$(echo "$$summary" | sed 's/^.* \([0-9]*\) failed$$/\1/'); \
	  if [ $$status -ne 0 ] && [ $$case_failed -eq 0 ]; then case_failed=1; fi; \
	  if [ $$case_passed -eq 0 ] && [ $$case_failed -eq 0 ]; then case_failed=1; fi; \
	  passed=$$((passed + case_passed)); failed=$$((failed + case_failed)); \
	done; \
	echo "tb-cluster: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
