# Cromarty-HARQ build

SHELL := /bin/bash
export ROOT := $(CURDIR)
BUILD ?= build

.PHONY: all ci test bench lint model synth floorplan place cts route final signoff early check handoff clean

all: final

# Tool commands and the layout flow
include tools/tools.mk
include flow/flow.mk
-include model/model.mk

# Bench on the RTL
bench:
	scripts/run_bench.sh

# Checks run on every landing
ci test:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/flow $(BUILD)/bench $(BUILD)/signoff
