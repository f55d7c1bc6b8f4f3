# Line coverage of the RTL, and the top-level bench on the synthesized netlist

COVERAGE_DIR := $(BUILD)/coverage
COVERAGE_SUPPORT := $(COVERAGE_DIR)/support
COVERAGE_DATA := $(COVERAGE_DIR)/data
COVERAGE_JOBS ?= 4
COVERAGE_MINIMUM ?= 90
COVERAGE_TOP_CASES := tb-top-mix tb-top-numerology tb-top-dmrs tb-top-oneblock tb-top-swap \
  tb-top-swap-oneblock tb-top-framesync tb-top-resets tb-top-latency
COVERAGE_HOST_CASES := tb-top-host tb-top-host-refloss tb-top-host-overflow tb-top-host-protocol \
  tb-top-host-upload
COVERAGE_UNIT_BENCHES := tb-ifft tb-framer tb-cluster host-selfcheck

.PHONY: coverage coverage-top coverage-host coverage-units coverage-report netlist-smoke netlist-synth \
  netlist-host netlist-host-synth

# Every run of a coverage build writes its own data file, named after its case
# and process, into the folder given by COVERAGE_DATA_DIR. A bench binary would
# otherwise write coverage.dat into the working folder, where the cases that
# run side by side, and the cases of one bench that run in turn, overwrite it.
define COVERAGE_FILE_SV
module coverage_file;
  import "DPI-C" context function void coverage_file_setup();
  initial coverage_file_setup();
endmodule

bind `COVERAGE_BENCH coverage_file coverage_file ();
endef

define COVERAGE_FILE_CPP
#include <cstdlib>
#include <string>
#include <unistd.h>
#include "verilated.h"

extern "C" void coverage_file_setup() {
    const char* folder = std::getenv("COVERAGE_DATA_DIR");
    if (!folder) return;
    VerilatedContext* context = Verilated::threadContextp();
    std::string label = context->commandArgsPlusMatch("case=");
    if (label.empty()) label = context->commandArgsPlusMatch("name=");
    label = label.empty() ? "run" : label.substr(label.find('=') + 1);
    for (char& c : label) if (c == '/') c = '-';
    context->coverageFilename(std::string(folder) + "/" + label + "-" + std::to_string(getpid()) + ".dat");
}
endef

define COVERAGE_CONFIG
`verilator_config
coverage_off -file "tb/*"
coverage_off -file "$(COVERAGE_SUPPORT)/*"
endef

$(COVERAGE_SUPPORT):
	mkdir -p $@

$(COVERAGE_SUPPORT)/coverage_file.sv: mk/coverage.mk | $(COVERAGE_SUPPORT)
	$(file >$@,$(COVERAGE_FILE_SV))

$(COVERAGE_SUPPORT)/coverage_file.cpp: mk/coverage.mk | $(COVERAGE_SUPPORT)
	$(file >$@,$(COVERAGE_FILE_CPP))

$(COVERAGE_SUPPORT)/rtl_only.vlt: mk/coverage.mk | $(COVERAGE_SUPPORT)
	$(file >$@,$(COVERAGE_CONFIG))

COVERAGE_SUPPORT_FILES := $(COVERAGE_SUPPORT)/rtl_only.vlt $(COVERAGE_SUPPORT)/coverage_file.sv \
  $(COVERAGE_SUPPORT)/coverage_file.cpp
COVERAGE_FLAGS = --coverage-line $(COVERAGE_SUPPORT_FILES)

# top-level cases
# The bench and the unit make files are reused as they are, with their build
# folder moved under $(COVERAGE_DIR), coverage added to their Verilator
# command and their time-outs raised for the slower instrumented binaries.
coverage-top: $(COVERAGE_SUPPORT_FILES)
	rm -rf $(COVERAGE_DIR)/top $(COVERAGE_DATA)/top
	mkdir -p $(COVERAGE_DATA)/top
	@start=$$(date +%s); status=0; \
	COVERAGE_DATA_DIR=$(COVERAGE_DATA)/top $(MAKE) --no-print-directory -k -j $(COVERAGE_JOBS) \
	  BUILD=$(COVERAGE_DIR)/top TOP_TB_TIMEOUT=1200 TOP_TB_MID_TIMEOUT=5400 \
	  TOP_TB_VERILATOR='$(TOP_TB_VERILATOR) $(COVERAGE_FLAGS) +define+COVERAGE_BENCH=tb_top' \
	  $(COVERAGE_TOP_CASES) || status=1; \
	echo "coverage-top: $$(( $$(date +%s) - start )) s of wall time"; \
	for case in $(COVERAGE_TOP_CASES); do \
	  found=$$(ls $(COVERAGE_DATA)/top | grep -c "^$$case-[0-9]*\.dat$$"); \
	  if [ "$$found" != 1 ]; then echo "coverage-top: $$case left $$found data files"; status=1; fi; \
	done; \
	exit $$status

# top-level cases with the real host port on its RGMII pins
coverage-host: $(COVERAGE_SUPPORT_FILES)
	rm -rf $(COVERAGE_DIR)/host $(COVERAGE_DATA)/host
	mkdir -p $(COVERAGE_DATA)/host
	@start=$$(date +%s); status=0; \
	COVERAGE_DATA_DIR=$(COVERAGE_DATA)/host $(MAKE) --no-print-directory -k -j $(COVERAGE_JOBS) \
	  BUILD=$(COVERAGE_DIR)/host TOP_HOST_TIMEOUT=2400 TOP_HOST_MID_TIMEOUT=3600 TOP_HOST_LONG_TIMEOUT=14400 \
	  TOP_HOST_VERILATOR='$(TOP_HOST_VERILATOR) $(COVERAGE_FLAGS) +define+COVERAGE_BENCH=tb_top_host' \
	  $(COVERAGE_HOST_CASES) || status=1; \
	echo "coverage-host: $$(( $$(date +%s) - start )) s of wall time"; \
	for case in $(COVERAGE_HOST_CASES); do \
	  found=$$(ls $(COVERAGE_DATA)/host | grep -c "^$$case-[0-9]*\.dat$$"); \
	  if [ "$$found" != 1 ]; then echo "coverage-host: $$case left $$found data files"; status=1; fi; \
	done; \
	exit $$status

# unit benches, each with its own bench module for the bind
coverage-units: $(COVERAGE_SUPPORT_FILES)
	rm -rf $(COVERAGE_DIR)/unit $(COVERAGE_DATA)/unit
	@start=$$(date +%s); status=0; \
	for entry in tb-ifft:ifft_tb:UNIT_VERILATOR:1 tb-framer:framer_tb:UNIT_VERILATOR:1 \
	    tb-cluster:cluster_tb:UNIT_VERILATOR:$(words $(CLUSTER_CASES)) \
	    host-selfcheck:host_tb:HOST_VERILATOR:$(words directed $(HOST_CASES)); do \
	  set -- $$(echo $$entry | tr ':' ' '); \
	  mkdir -p $(COVERAGE_DATA)/unit/$$1; \
	  case $$3 in UNIT_VERILATOR) command='$(UNIT_VERILATOR)';; *) command='$(HOST_VERILATOR)';; esac; \
	  COVERAGE_DATA_DIR=$(COVERAGE_DATA)/unit/$$1 $(MAKE) --no-print-directory \
	    BUILD=$(COVERAGE_DIR)/unit UNIT_TIMEOUT=900 \
	    "$$3=$$command $(COVERAGE_FLAGS) +define+COVERAGE_BENCH=$$2" $$1 \
	    > $(COVERAGE_DIR)/unit-$$1.log 2>&1 || { tail -n 20 $(COVERAGE_DIR)/unit-$$1.log; status=1; }; \
	  found=$$(ls $(COVERAGE_DATA)/unit/$$1 | grep -c '\.dat$$'); \
	  echo "coverage-units: $$1 left $$found data files of $$4"; \
	  [ "$$found" = "$$4" ] || status=1; \
	done; \
	echo "coverage-units: $$(( $$(date +%s) - start )) s of wall time"; \
	exit $$status

# Every part runs even when one fails, so the tables are there to read, and
# the target then fails on any failed run or missing data file. The ROM
# tables in rtl/gen are initial blocks that run once at time zero, so they
# are listed but left out of the total that is held against the minimum.
# The release figure counts the host port from the top-level cases over
# RGMII, so host-selfcheck is merged only into the last, informative total.
# Other work may land in the checkout while the runs go on, and the bench is
# then rebuilt between cases, so the sources are stamped at both ends.
COVERAGE_STAMPED = $(RTL_FILES) $(sort $(wildcard tb/*/*.sv tb/*/*/*.sv))

coverage:
	@start=$$(date +%s); status=0; \
	echo "coverage: tree $$(git describe --always --dirty 2>/dev/null || echo unknown)"; \
	before=$$(cat $(COVERAGE_STAMPED) | sha256sum); \
	$(MAKE) --no-print-directory coverage-top || status=1; \
	$(MAKE) --no-print-directory coverage-host || status=1; \
	$(MAKE) --no-print-directory coverage-units || status=1; \
	if [ "$$before" != "$$(cat $(COVERAGE_STAMPED) | sha256sum)" ]; then \
	  echo "coverage: sources under rtl/ or tb/ changed during the runs"; status=1; fi; \
	$(MAKE) --no-print-directory coverage-report || status=1; \
	echo "coverage: $$(( $$(date +%s) - start )) s of wall time"; \
	exit $$status

# merge and summary of the data that the three parts left
coverage-report:
	@rm -f $(COVERAGE_DIR)/*.dat $(COVERAGE_DIR)/*.info
	@status=0; \
	for part in top host unit; do \
	  files=$$(find $(COVERAGE_DATA)/$$part -name '*.dat' 2>/dev/null | sort); \
	  [ -n "$$files" ] || { echo "coverage: no $$part data"; status=1; continue; }; \
	  verilator_coverage --write $(COVERAGE_DIR)/$$part.dat $$files || status=1; \
	done; \
	files=$$(find $(COVERAGE_DATA)/unit -name '*.dat' -not -path '*/unit/host-selfcheck/*' 2>/dev/null | sort); \
	[ -n "$$files" ] || { echo "coverage: no unit data outside host-selfcheck"; status=1; }; \
	verilator_coverage --write $(COVERAGE_DIR)/unit-other.dat $$files || status=1; \
	verilator_coverage --write $(COVERAGE_DIR)/toplevel.dat $(COVERAGE_DIR)/top.dat $(COVERAGE_DIR)/host.dat \
	  || status=1; \
	verilator_coverage --write $(COVERAGE_DIR)/release.dat $(COVERAGE_DIR)/toplevel.dat \
	  $(COVERAGE_DIR)/unit-other.dat || status=1; \
	verilator_coverage --write $(COVERAGE_DIR)/all.dat $(COVERAGE_DIR)/toplevel.dat $(COVERAGE_DIR)/unit.dat \
	  || status=1; \
	for part in toplevel release all; do \
	  verilator_coverage --write-info $(COVERAGE_DIR)/$$part.info $(COVERAGE_DIR)/$$part.dat || status=1; \
	done; \
	rm -rf $(COVERAGE_DIR)/annotated; \
	verilator_coverage --annotate $(COVERAGE_DIR)/annotated --annotate-min 1 $(COVERAGE_DIR)/release.dat \
	  > /dev/null || status=1; \
	echo "Top-level cases alone, with the host-port model and over RGMII, against every line that any bench instruments:"; \
	$(PYTHON) scripts/coverage_summary.py $(COVERAGE_DIR)/toplevel.info --universe $(COVERAGE_DIR)/all.info \
	  --sources $(RTL_FILES) --exclude rtl/gen/ --brief || status=1; \
	echo "Top-level cases and unit benches other than host-selfcheck ($(filter-out host-selfcheck,$(COVERAGE_UNIT_BENCHES))):"; \
	$(PYTHON) scripts/coverage_summary.py $(COVERAGE_DIR)/release.info --universe $(COVERAGE_DIR)/all.info \
	  --sources $(RTL_FILES) --exclude rtl/gen/ --regions 12 --minimum $(COVERAGE_MINIMUM) || status=1; \
	echo "Every bench, host-selfcheck included:"; \
	$(PYTHON) scripts/coverage_summary.py $(COVERAGE_DIR)/all.info --sources $(RTL_FILES) \
	  --exclude rtl/gen/ --brief || status=1; \
	exit $$status

# netlist smoke test
# The bench runs on the netlist that make synth writes for place and route.
# The host port is a module of its own in it, and the bench fills it with its
# model. Every other unit is simulated with Yosys' ECP5 cell models and the
# project's models of the clock, I/O, block RAM and multiplier cells.
# The netlist build takes about 4 minutes of Yosys, 17 of Verilator and 4.5 GB,
# and the case about 6 minutes.
NETLIST_DIR := $(BUILD)/netlist
NETLIST_CASE ?= tb-top-mix
NETLIST_TIMEOUT ?= 14400
YOSYS_DATDIR = $(shell yosys-config --datdir)
NETLIST_MODELS := tb/netlist/mult18x18d.sv tb/netlist/dp16kd.sv tb/netlist/trellis_io.sv \
  tb/netlist/trellis_output_ff.sv
NETLIST_SOURCES = $(TOP_TB_PACKAGE) $(TOP_TB_MODELS) $(NETLIST_MODELS) $(NETLIST_DIR)/cell_library.v \
  $(NETLIST_DIR)/dursey_top.v tb/models/lvds_receiver.sv tb/top/tb_top.sv

# Yosys declares DP16KD without behaviour, and its TRELLIS_IO compares T with
# z, which Verilator refuses on a pin of the top level. The project models
# both, so they are left out of the library.
$(NETLIST_DIR)/cell_library.v: $(YOSYS_DATDIR)/ecp5/cells_sim.v tb/netlist/cell_library.py
	mkdir -p $(NETLIST_DIR)
	$(PYTHON) tb/netlist/cell_library.py $< $@ DP16KD TRELLIS_IO

$(NETLIST_DIR)/dursey_top.v: $(BUILD)/synth/dursey_top.json tb/netlist/bench_netlist.tcl
	mkdir -p $(NETLIST_DIR)
	JSON=$< OUT=$(NETLIST_DIR) yosys -q -l $(NETLIST_DIR)/yosys.log -c tb/netlist/bench_netlist.tcl

netlist-synth: $(NETLIST_DIR)/dursey_top.v

# Both runs must pass, and each LVDS side must compare the same starts and
# sample periods in both. The number of passed checks may differ, because the
# two builds draw the random frame-sync start differently.
# The RTL run must see the sources that the netlist was made from, so the
# synthesis stamp is checked again at the end, and the bench at both ends.
NETLIST_SYNTH_INPUTS = $(RTL_FILES) flow/synth.tcl flow/io_cells_bb.v
NETLIST_BENCH_FILES = $(TOP_TB_MODELS) $(NETLIST_MODELS) tb/models/lvds_receiver.sv tb/top/tb_top.sv

netlist-smoke: $(NETLIST_DIR)/dursey_top.v $(NETLIST_DIR)/cell_library.v $(NETLIST_MODELS)
	@echo "netlist-smoke: tree $$(git describe --always --dirty 2>/dev/null || echo unknown)"
	$(PYTHON) tb/netlist/check_cell_models.py $(NETLIST_DIR)/stat.txt host_port \
	  $(TOP_TB_MODELS) $(NETLIST_MODELS) $(NETLIST_DIR)/cell_library.v
	@status=0; \
	bench=$$(cat $(NETLIST_BENCH_FILES) | sha256sum); \
	$(MAKE) --no-print-directory BUILD=$(NETLIST_DIR)/rtl $(NETLIST_CASE) \
	  > $(NETLIST_DIR)/rtl.log 2>&1 || status=1; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory BUILD=$(NETLIST_DIR)/gate TOP_TB_TIMEOUT=$(NETLIST_TIMEOUT) \
	  TOP_TB_SOURCES='$(NETLIST_SOURCES)' TOP_TB_VERILATOR='$(TOP_TB_VERILATOR) +define+GATE_NETLIST' \
	  $(NETLIST_CASE) > $(NETLIST_DIR)/gate.log 2>&1 || status=1; \
	echo "netlist-smoke: netlist build and run took $$(( $$(date +%s) - start )) s"; \
	rtl=$$(grep -E '^$(NETLIST_CASE): [0-9]+ passed, [0-9]+ failed$$' $(NETLIST_DIR)/rtl.log | tail -n 1); \
	gate=$$(grep -E '^$(NETLIST_CASE): [0-9]+ passed, [0-9]+ failed$$' $(NETLIST_DIR)/gate.log | tail -n 1); \
	echo "RTL:     $${rtl:-no summary}"; \
	echo "netlist: $${gate:-no summary}"; \
	rtl_sides=$$(sed -nE 's/^[0-9.]+ us: ((left|right): [0-9]+ starts, .*)$$/\1/p' $(NETLIST_DIR)/rtl.log); \
	gate_sides=$$(sed -nE 's/^[0-9.]+ us: ((left|right): [0-9]+ starts, .*)$$/\1/p' $(NETLIST_DIR)/gate.log); \
	echo "$$gate_sides" | sed 's/^/netlist: /'; \
	passed='^$(NETLIST_CASE): [1-9][0-9]* passed, 0 failed$$'; \
	echo "$$rtl" | grep -qE "$$passed" && echo "$$gate" | grep -qE "$$passed" \
	  && [ -n "$$rtl_sides" ] && [ "$$rtl_sides" = "$$gate_sides" ] \
	  || { tail -n 20 $(NETLIST_DIR)/gate.log; status=1; }; \
	rm -f $(NETLIST_DIR)/inputs.sha256; \
	$(PYTHON) scripts/content_stamp.py $(NETLIST_DIR)/inputs.sha256 $(NETLIST_SYNTH_INPUTS) || status=1; \
	cmp -s $(NETLIST_DIR)/inputs.sha256 $(BUILD)/synth/inputs.sha256 \
	  || { echo "netlist-smoke: RTL or synthesis script changed after synthesis"; status=1; }; \
	[ "$$bench" = "$$(cat $(NETLIST_BENCH_FILES) | sha256sum)" ] \
	  || { echo "netlist-smoke: bench files changed during the runs"; status=1; }; \
	exit $$status

# netlist run with the real host port
# tb-top-host runs on the same netlist with the host port as synthesized,
# its RGMII cells included, and on the RTL, and both must pass with the
# same starts and sample periods on each side. The netlist build takes about
# 24 minutes of Verilator and the case about 30 minutes.
NETLIST_HOST_DIR := $(NETLIST_DIR)/host
NETLIST_HOST_CASE ?= tb-top-host
NETLIST_HOST_BENCH = $(filter-out $(TOP_HOST_RTL),$(TOP_HOST_SOURCES))
NETLIST_HOST_MODELS := $(NETLIST_MODELS) tb/netlist/delayg.sv tb/netlist/host_port_probes.sv
NETLIST_HOST_SOURCES = $(TOP_TB_PACKAGE) $(NETLIST_HOST_MODELS) $(NETLIST_DIR)/cell_library.v \
  $(NETLIST_HOST_DIR)/dursey_top.v $(NETLIST_HOST_BENCH)

$(NETLIST_HOST_DIR)/dursey_top.v: $(BUILD)/synth/dursey_top.json tb/netlist/bench_netlist.tcl
	mkdir -p $(NETLIST_HOST_DIR)
	KEEP_HOST_PORT=1 JSON=$< OUT=$(NETLIST_HOST_DIR) yosys -q -l $(NETLIST_HOST_DIR)/yosys.log \
	  -c tb/netlist/bench_netlist.tcl

netlist-host-synth: $(NETLIST_HOST_DIR)/dursey_top.v

netlist-host: $(NETLIST_HOST_DIR)/dursey_top.v $(NETLIST_DIR)/cell_library.v $(NETLIST_HOST_MODELS)
	@echo "netlist-host: tree $$(git describe --always --dirty 2>/dev/null || echo unknown)"
	$(PYTHON) tb/netlist/check_cell_models.py $(NETLIST_HOST_DIR)/stat.txt host_port \
	  $(NETLIST_HOST_BENCH) $(NETLIST_HOST_MODELS) $(NETLIST_DIR)/cell_library.v
	@status=0; \
	bench=$$(cat $(NETLIST_HOST_BENCH) $(NETLIST_HOST_MODELS) | sha256sum); \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory BUILD=$(NETLIST_HOST_DIR)/rtl $(NETLIST_HOST_CASE) \
	  > $(NETLIST_HOST_DIR)/rtl.log 2>&1 || status=1; \
	echo "netlist-host: RTL build and run took $$(( $$(date +%s) - start )) s"; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory BUILD=$(NETLIST_HOST_DIR)/gate TOP_HOST_TIMEOUT=$(NETLIST_TIMEOUT) \
	  TOP_HOST_SOURCES='$(NETLIST_HOST_SOURCES)' $(NETLIST_HOST_CASE) > $(NETLIST_HOST_DIR)/gate.log 2>&1 \
	  || status=1; \
	echo "netlist-host: netlist build and run took $$(( $$(date +%s) - start )) s"; \
	rtl=$$(grep -E '^$(NETLIST_HOST_CASE): [0-9]+ passed, [0-9]+ failed$$' $(NETLIST_HOST_DIR)/rtl.log | tail -n 1); \
	gate=$$(grep -E '^$(NETLIST_HOST_CASE): [0-9]+ passed, [0-9]+ failed$$' $(NETLIST_HOST_DIR)/gate.log | tail -n 1); \
	echo "RTL:     $${rtl:-no summary}"; \
	echo "netlist: $${gate:-no summary}"; \
	rtl_sides=$$(sed -nE 's/^[0-9.]+ us: ((left|right): [0-9]+ starts, .*)$$/\1/p' $(NETLIST_HOST_DIR)/rtl.log); \
	gate_sides=$$(sed -nE 's/^[0-9.]+ us: ((left|right): [0-9]+ starts, .*)$$/\1/p' $(NETLIST_HOST_DIR)/gate.log); \
	echo "$$gate_sides" | sed 's/^/netlist: /'; \
	passed='^$(NETLIST_HOST_CASE): [1-9][0-9]* passed, 0 failed$$'; \
	echo "$$rtl" | grep -qE "$$passed" && echo "$$gate" | grep -qE "$$passed" \
	  && [ -n "$$rtl_sides" ] && [ "$$rtl_sides" = "$$gate_sides" ] \
	  || { tail -n 20 $(NETLIST_HOST_DIR)/gate.log; status=1; }; \
	rm -f $(NETLIST_HOST_DIR)/inputs.sha256; \
	$(PYTHON) scripts/content_stamp.py $(NETLIST_HOST_DIR)/inputs.sha256 $(NETLIST_SYNTH_INPUTS) || status=1; \
	cmp -s $(NETLIST_HOST_DIR)/inputs.sha256 $(BUILD)/synth/inputs.sha256 \
	  || { echo "netlist-host: RTL or synthesis script changed after synthesis"; status=1; }; \
	[ "$$bench" = "$$(cat $(NETLIST_HOST_BENCH) $(NETLIST_HOST_MODELS) | sha256sum)" ] \
	  || { echo "netlist-host: bench files changed during the runs"; status=1; }; \
	exit $$status
