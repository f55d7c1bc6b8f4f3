# dursey-ofdm build and test entry points
BUILD ?= build
PYTHON ?= python3
export PYTHONPATH := $(CURDIR)

.PHONY: all test lint model synth pack pnr full clean
all: test

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
