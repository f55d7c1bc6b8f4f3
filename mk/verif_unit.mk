# Unit testbenches against the bit-exact model

UNIT_SEED ?= 1
UNIT_TIMEOUT ?= 170
UNIT_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY
UNIT_PYTHON := PYTHONDONTWRITEBYTECODE=1 $(PYTHON)
UNIT_MODEL := $(UNIT_PYTHON) -m model.vectors

.PHONY: tb-unit tb-ifft tb-framer tb-cluster tb-cluster-bound

tb-unit: tb-ifft tb-framer tb-cluster tb-cluster-bound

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
CLUSTER_SOURCES := rtl/pkg/dursey_pkg.sv tb/models/ring_writer.sv tb/unit/cluster/grid_supply.sv \
  tb/unit/cluster/cluster_tb.sv
CLUSTER_CASES := mix-2048-512-512:cluster-mix:0 mix-2048-1024-512:cluster-mix:1 \
  all-512-extended:cluster-mix:2 all-2048-aligned:cluster-mix:3 \
  numerology-change-a:numerology-change:0 numerology-change-b:numerology-change:1 \
  launch-backlog:launch-backlog:0 \
  starved-fetch:cluster-mix:0:+fetch_wait_min=40000,+fetch_wait_max=40000,+expect_underrun

# Cluster cases. A case is name:scenario:cluster[:plusarg,...]. The feeds are
# cut from the scenario's vectors in $(2), the bench is built there, and each
# case runs with its plusargs. A crash, a time-out or a missing summary counts
# as a failure. Arguments: target name, folder, cases, plusargs of every case.
define cluster_cases
	for entry in $(3); do \
	  set -- $$(echo $$entry | tr ':' ' '); \
	  $(UNIT_PYTHON) tb/unit/cluster/ring_feed.py $(2)/$$2 $$3 $(2)/$$1 || exit 1; \
	done
	$(UNIT_VERILATOR) --top-module cluster_tb -Mdir $(2)/obj -o cluster_tb \
	  -y rtl/cluster -y rtl/gen $(CLUSTER_SOURCES) > $(2)/build.log 2>&1 \
	  || { tail -n 40 $(2)/build.log; echo "$(1): build failed"; echo "$(1): 0 passed, 1 failed"; exit 1; }
	@passed=0; failed=0; \
	for entry in $(3); do \
	  set -- $$(echo $$entry | tr ':,' '  '); case=$$1; shift 3; \
	  log=$(2)/$$case/run.log; status=0; \
	  timeout $(UNIT_TIMEOUT) $(2)/obj/cluster_tb +name=$(1)/$$case $$@ $(4) \
	    +vectors=$(2)/$$case +feed=$(2)/$$case +verilator+seed+$(UNIT_SEED) \
	    > $$log 2>&1 || status=$$?; \
	  grep '^$(1)/' $$log; \
	  summary=$$(grep -E "^$(1)/$$case: [0-9]+ passed, [0-9]+ failed$$" $$log | tail -n 1); \
	  if [ -z "$$summary" ]; then tail -n 5 $$log; echo "$(1)/$$case: no summary (exit status $$status)"; failed=$$((failed + 1)); continue; fi; \
	  case_passed=$$(echo "$$summary" | sed 's/^.*: \([0-9]*\) passed.*$$/\1/'); \
	  case_failed=$$(echo "$$summary" | sed 's/^.* \([0-9]*\) failed$$/\1/'); \
	  if [ $$status -ne 0 ] && [ $$case_failed -eq 0 ]; then case_failed=1; fi; \
	  if [ $$case_passed -eq 0 ] && [ $$case_failed -eq 0 ]; then case_failed=1; fi; \
	  passed=$$((passed + case_passed)); failed=$$((failed + case_failed)); \
	done; \
	echo "$(1): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

tb-cluster:
	rm -rf $(CLUSTER_DIR)
	mkdir -p $(CLUSTER_DIR)
	for scenario in cluster-mix numerology-change launch-backlog; do \
	  $(UNIT_MODEL) top $(CLUSTER_DIR)/$$scenario --seed $(UNIT_SEED) --scenario $$scenario \
	    --samples $(CLUSTER_SAMPLES) || exit 1; \
	done
	$(call cluster_cases,tb-cluster,$(CLUSTER_DIR),$(CLUSTER_CASES))

# Grid supply against the memory side's grid wait bound and the clusters'
# tolerance. The bound cases count every grid GRID_WAIT_BOUND clk_sys cycles
# after its ring has room, which comes GRID_RELEASE_DELAY cycles after the
# release reaches the fetch's flops, and the count reaches the cluster
# GRID_PIPE_STAGES cycles later. The every-late cases time every grid from
# its release to its count at the port, a little beyond the measured onset
# of underruns. The held cases keep one grid back from its release by the
# cluster section's tolerance at the phase of the vectors, just inside and
# just beyond it. GRID_SEARCH=yes then searches for the onset of every
# case that expects an underrun.
CLUSTER_BOUND_DIR := $(BUILD)/tb/tb-cluster-bound
CLUSTER_BOUND_SAMPLES := 230400
GRID_WAIT_BOUND := 4461
GRID_RELEASE_DELAY := 131
GRID_PIPE_STAGES := 2
GRID_MARGIN_PERCENT := 3
GRID_INSIDE_PERCENT := $(shell echo $$((100 - $(GRID_MARGIN_PERCENT))))
GRID_BEYOND_PERCENT := $(shell echo $$((100 + $(GRID_MARGIN_PERCENT))))
GRID_SEARCH ?= no

# lowest underruns found with every grid late, clk_dp cycles from release
# to count
GRID_ONSET_2048_512_512 := 5980
GRID_ONSET_2048_1024_512 := 5947
GRID_ONSET_ALL_512_EXTENDED := 7149
GRID_ONSET_ALL_2048_ALIGNED := 17559
GRID_ONSET_NUMEROLOGY_CHANGE_A := 6331
GRID_ONSET_NUMEROLOGY_CHANGE_B := 7622
GRID_ONSET_ALL_512 := 6010

# One held grid on stream 2 of an aligned cluster. The vectors' 2,048-point
# grids hold 1,272 bytes, so the fetch's room rule would keep three in
# flight, and the case caps them at two to match the table's full grids.
GRID_HELD_2048 := 11339
GRID_HELD_512 := 15839
GRID_HELD_512E := 18875

GRID_BOUND := +grid_wait=$(GRID_WAIT_BOUND)
GRID_LATE := +grid_percent=$(GRID_BEYOND_PERCENT),+expect_underrun,+grid_arrival_dp=
GRID_HELD_2048_CASE := $(GRID_BOUND),+queue_entries=2,+held_stream=2,+held_grid=12,+held_arrival_dp=$(GRID_HELD_2048)
GRID_HELD_512_CASE := $(GRID_BOUND),+held_stream=2,+held_grid=40,+held_arrival_dp=$(GRID_HELD_512)
GRID_HELD_512E_CASE := $(GRID_BOUND),+held_stream=2,+held_grid=40,+held_arrival_dp=$(GRID_HELD_512E)
GRID_HELD_INSIDE := +held_percent=$(GRID_INSIDE_PERCENT)
GRID_HELD_BEYOND := +held_percent=$(GRID_BEYOND_PERCENT),+expect_underrun,+underrun_streams=100

CLUSTER_BOUND_CASES := bound-2048-512-512:cluster-mix:0:$(GRID_BOUND) \
  bound-2048-1024-512:cluster-mix:1:$(GRID_BOUND) \
  bound-all-512-extended:cluster-mix:2:$(GRID_BOUND) \
  bound-all-2048-aligned:cluster-mix:3:$(GRID_BOUND) \
  bound-numerology-change-a:numerology-change:0:$(GRID_BOUND) \
  bound-numerology-change-b:numerology-change:1:$(GRID_BOUND) \
  bound-all-512:all-512:0:$(GRID_BOUND) \
  every-late-2048-512-512:cluster-mix:0:$(GRID_LATE)$(GRID_ONSET_2048_512_512),+underrun_streams=110 \
  every-late-2048-1024-512:cluster-mix:1:$(GRID_LATE)$(GRID_ONSET_2048_1024_512),+underrun_streams=100 \
  every-late-all-512-extended:cluster-mix:2:$(GRID_LATE)$(GRID_ONSET_ALL_512_EXTENDED),+underrun_streams=111 \
  every-late-all-2048-aligned:cluster-mix:3:$(GRID_LATE)$(GRID_ONSET_ALL_2048_ALIGNED),+underrun_streams=111 \
  every-late-numerology-change-a:numerology-change:0:$(GRID_LATE)$(GRID_ONSET_NUMEROLOGY_CHANGE_A),+underrun_streams=011 \
  every-late-numerology-change-b:numerology-change:1:$(GRID_LATE)$(GRID_ONSET_NUMEROLOGY_CHANGE_B),+underrun_streams=001 \
  every-late-all-512:all-512:0:$(GRID_LATE)$(GRID_ONSET_ALL_512),+underrun_streams=111 \
  held-2048-inside:cluster-mix:3:$(GRID_HELD_2048_CASE),$(GRID_HELD_INSIDE) \
  held-2048-beyond:cluster-mix:3:$(GRID_HELD_2048_CASE),$(GRID_HELD_BEYOND) \
  held-512-inside:all-512:0:$(GRID_HELD_512_CASE),$(GRID_HELD_INSIDE) \
  held-512-beyond:all-512:0:$(GRID_HELD_512_CASE),$(GRID_HELD_BEYOND) \
  held-512-extended-inside:cluster-mix:2:$(GRID_HELD_512E_CASE),$(GRID_HELD_INSIDE) \
  held-512-extended-beyond:cluster-mix:2:$(GRID_HELD_512E_CASE),$(GRID_HELD_BEYOND)
CLUSTER_BOUND_PLUSARGS := +release_delay=$(GRID_RELEASE_DELAY) +pipe_stages=$(GRID_PIPE_STAGES)

tb-cluster-bound:
	rm -rf $(CLUSTER_BOUND_DIR)
	mkdir -p $(CLUSTER_BOUND_DIR)
	for scenario in cluster-mix numerology-change all-512; do \
	  $(UNIT_MODEL) top $(CLUSTER_BOUND_DIR)/$$scenario --seed $(UNIT_SEED) --scenario $$scenario \
	    --samples $(CLUSTER_BOUND_SAMPLES) || exit 1; \
	done
	$(call cluster_cases,tb-cluster-bound,$(CLUSTER_BOUND_DIR),$(CLUSTER_BOUND_CASES),$(CLUSTER_BOUND_PLUSARGS))
ifeq ($(GRID_SEARCH),yes)
	$(UNIT_PYTHON) tb/unit/cluster/onset_search.py $(CLUSTER_BOUND_DIR)/obj/cluster_tb $(CLUSTER_BOUND_DIR) \
	  --common "$(CLUSTER_BOUND_PLUSARGS)" --margin $(GRID_MARGIN_PERCENT) $(CLUSTER_BOUND_CASES)
endif
