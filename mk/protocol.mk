# Murphi models of the host protocol, run outside CI
PROTOCOL_WORK ?= $(BUILD)/protocol
PROTOCOL_MODELS := model/protocol/host_messages.m model/protocol/rx_pipeline.m
MODEL_TIME_LIMIT ?= 300
MODEL_THREADS ?= 2
export MODEL_TIME_LIMIT MODEL_THREADS

.PHONY: rumur-install model-negative

rumur-install:
	@command -v rumur >/dev/null 2>&1 || { apt-get update && apt-get install -y rumur; }
	@command -v rumur >/dev/null 2>&1 || { echo "rumur is not available" >&2; exit 1; }

model: rumur-install
	rm -f $(PROTOCOL_WORK)/summary.txt
	status=0; \
	for m in $(PROTOCOL_MODELS); do model/protocol/run_model.sh $$m $(PROTOCOL_WORK) || status=1; done; \
	$(PYTHON) model/protocol/check_cases.py tests/cases/protocol doc/spec/host-protocol.rst || status=1; \
	exit $$status

model-negative: rumur-install
	rm -f $(PROTOCOL_WORK)/summary.txt
	status=0; \
	for m in $(PROTOCOL_MODELS); do model/protocol/run_model.sh $$m $(PROTOCOL_WORK) --faults || status=1; done; \
	exit $$status
