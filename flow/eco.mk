# Cromarty-HARQ metal-only respin

HARQ_ECO_BASE ?= $(HARQ_BUILD)/results/asap7/harq/base
HARQ_ECO_RESULTS = $(HARQ_BUILD)/results/asap7/harq/eco
HARQ_ECO_LOGS = $(HARQ_BUILD)/logs/asap7/harq/eco
HARQ_ECO_REPORTS = $(HARQ_BUILD)/reports/asap7/harq/eco
HARQ_ECO_WORK = $(HARQ_BUILD)/eco
HARQ_ECO_RTL_DIR = $(HARQ_ECO_WORK)/rtl
HARQ_ECO_RTL = $(HARQ_ECO_RTL_DIR)/harq_pkg.sv $(filter-out $(HARQ_ECO_RTL_DIR)/harq_pkg.sv,$(patsubst $(HARQ_ROOT)/rtl/%,$(HARQ_ECO_RTL_DIR)/%,$(HARQ_RTL)))
HARQ_ECO_NETLIST = $(HARQ_ECO_WORK)/synth/cromarty_harq.v

# KLayout's Python module is needed for the GDS XOR
PYTHON_EXE ?= python3

.PHONY: eco-rtl eco-synth

# Patch a copy of the RTL
$(HARQ_ECO_RTL_DIR)/.patched: $(HARQ_RTL) $(HARQ_ROOT)/eco/rtl.patch
	rm -rf $(HARQ_ECO_RTL_DIR)
	mkdir -p $(HARQ_ECO_RTL_DIR)
	cp $(HARQ_RTL) $(HARQ_ECO_RTL_DIR)/
	patch -s -d $(HARQ_ECO_WORK) -p1 < $(HARQ_ROOT)/eco/rtl.patch
	touch $@

eco-rtl: $(HARQ_ECO_RTL_DIR)/.patched

# Synthesize the patched RTL as the base was, for the equivalence hints
$(HARQ_ECO_NETLIST): $(HARQ_ECO_RTL_DIR)/.patched $(HARQ_ROOT)/constraints/func.sdc $(HARQ_ROOT)/tools/synth.tcl
	mkdir -p $(dir $@)
	cd $(dir $@) && $(HARQ_SYNTH) $@ $(HARQ_ROOT)/constraints/func.sdc $(HARQ_ECO_RTL) > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	grep "FLOW-040" $(dir $@)synth.log

eco-synth: $(HARQ_ECO_NETLIST)

.PHONY: eco eco-route eco-finish

# Rewire spares in the routed base and route the touched nets again, on a
# fixed thread count so that the respin repeats exactly
$(HARQ_ECO_RESULTS)/6_1_fill.odb: $(HARQ_ECO_BASE)/6_final.odb $(HARQ_ECO_BASE)/6_final.sdc $(HARQ_ROOT)/flow/eco.tcl
	mkdir -p $(HARQ_ECO_RESULTS) $(HARQ_ECO_LOGS) $(HARQ_ECO_REPORTS)
	HARQ_ECO_BASE_DB=$< HARQ_ECO_RESULTS=$(HARQ_ECO_RESULTS) HARQ_ECO_REPORTS=$(HARQ_ECO_REPORTS) \
		HARQ_ECO_THREADS=8 PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(OPENROAD_EXE) -exit -no_init -threads 8 $(HARQ_ROOT)/flow/eco.tcl > $(HARQ_ECO_LOGS)/6_0_eco.log 2>&1 \
		|| (tail -20 $(HARQ_ECO_LOGS)/6_0_eco.log; exit 1)
	grep -E "^eco:|Number of violations" $(HARQ_ECO_LOGS)/6_0_eco.log | tail -20
	cp $(HARQ_ECO_BASE)/6_final.sdc $(HARQ_ECO_RESULTS)/6_1_fill.sdc

eco-route: $(HARQ_ECO_RESULTS)/6_1_fill.odb

# Final report, netlist, DEF and GDS of the respin by the flow's own steps
eco: eco-route
	$(MAKE) --no-print-directory HARQ_VARIANT=eco eco-finish

eco-finish:
	$(HARQ_FLOW) do-6_report do-gds

.PHONY: eco-check eco-spares eco-xor eco-equiv eco-scan eco-checks

# Spares used against the allowance, and the base's cells unchanged
eco-check:
	python3 $(HARQ_ROOT)/scripts/eco_check.py $(HARQ_ECO_BASE)/6_final.def $(HARQ_ECO_RESULTS)/6_final.def

# Spares used and left by type and region
eco-spares:
	python3 $(HARQ_ROOT)/scripts/eco_spares.py $(HARQ_ECO_RESULTS)/6_final.def -o $(HARQ_ECO_REPORTS)/spares.txt

# Layers below M1 of the respin's GDS against the base's
eco-xor:
	set -o pipefail; $(PYTHON_EXE) $(HARQ_ROOT)/scripts/gds_xor.py $(HARQ_ECO_BASE)/6_final.gds $(HARQ_ECO_RESULTS)/6_final.gds \
		| tee $(HARQ_ECO_REPORTS)/gds_xor.txt

# Respin netlist against the patched RTL, with the stages of its synthesis
eco-equiv: $(HARQ_ECO_NETLIST)
	HARQ_EQUIV_WORK=$(HARQ_ECO_WORK)/equiv HARQ_EQUIV_RTL=$(HARQ_ECO_RTL_DIR) \
		HARQ_EQUIV_NAMES=$(HARQ_ECO_RESULTS)/eco_registers.txt \
		$(HARQ_EQUIVALENCE_SCRIPT) $(HARQ_ECO_RESULTS)/6_final.v $(dir $(HARQ_ECO_NETLIST))stages

# Shift through every chain of the respin's netlist
eco-scan:
	$(MAKE) --no-print-directory check-scan HARQ_VARIANT=eco CHECKS_BUILD=$(HARQ_ROOT)/build/checks/eco

eco-checks:
	@failed=""; \
	for target in eco-check eco-spares eco-xor eco-equiv eco-scan; do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "ECO CHECKS PASSED"
