# Cromarty-HARQ build

SHELL := /bin/bash
export ROOT := $(CURDIR)
BUILD ?= build

.PHONY: all ci test bench mutant-proofs lint model synth floorplan place cts route final signoff early check handoff clean

all: final

# Tool commands and the layout flow
include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include scripts/checks.mk
include eco/eco.mk
include flow/eco.mk
-include model/model.mk

# Bench on the RTL, at the default seed or at each of SEEDS
SEEDS ?=
bench:
	scripts/run_bench.sh $(foreach seed,$(SEEDS),--seed $(seed))

# Formal checks of the surviving mutants, each wrapper against itself and a control first,
# and the traces that show 92 and 107 at the wrapper's outputs
mutant-proofs:
	scripts/mutant_proof.py lanes --engine registers
	scripts/mutant_proof.py 31z --engine registers --expect different
	scripts/mutant_proof.py 31 --engine registers
	scripts/mutant_proof.py 31i --engine registers
	scripts/mutant_proof.py 31j --engine registers
	scripts/mutant_proof.py bank
	scripts/mutant_proof.py 90z --expect different
	scripts/mutant_proof.py 90 --seconds 900
	scripts/mutant_proof.py pool_fill
	scripts/mutant_proof.py 92n --expect different
	scripts/mutant_trace.sh 92
	scripts/mutant_trace.sh 107

# Checks run on every landing
ci test:
	scripts/ci.sh

# Every level from the committed files to GDS, the sign-off command on both
# levels and the project's own checks (outside CI, several hours)
signoff:
	scripts/signoff_all.sh

clean:
	rm -rf $(BUILD)/flow $(BUILD)/bench $(BUILD)/signoff

# Placement gate: constraints that match nothing, unconstrained endpoints,
# illegal macros and supply pins off their nets
gate:
	mkdir -p $(BUILD)/flow/gate
	STAGE_DB=$(HARQ_RESULTS)/3_place.odb HARQ_SDC=$(ROOT)/constraints/func.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(OPENROAD_EXE) -exit -no_init -threads 4 flow/gate.tcl > $(BUILD)/flow/gate/gate.log 2>&1
	python3 scripts/gate.py $(BUILD)/flow/gate/gate.log

# Placed netlist against the RTL
equiv:
	$(HARQ_EQUIVALENCE_SCRIPT) $(HARQ_RESULTS)/3_place.odb $(HARQ_EQUIVALENCE_STAGES)

# Small layout picture for the README, drawn from the final DEF
picture:
	mkdir -p $(BUILD)/picture
	IMAGE_DEF=$(HARQ_RESULTS)/6_final.def IMAGE_PNG=$(BUILD)/picture/layout.png IMAGE_WIDTH=640 \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -threads 4 flow/save_image.tcl > $(BUILD)/picture/image.log 2>&1
	cp $(BUILD)/picture/layout.png doc/images/layout.png
