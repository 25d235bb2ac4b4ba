# Cromarty-HARQ metal-only respin

HARQ_ECO_BASE ?= $(HARQ_BUILD)/results/asap7/harq/base
HARQ_ECO_RESULTS = $(HARQ_BUILD)/results/asap7/harq/eco
HARQ_ECO_LOGS = $(HARQ_BUILD)/logs/asap7/harq/eco
HARQ_ECO_REPORTS = $(HARQ_BUILD)/reports/asap7/harq/eco

# KLayout's Python module is needed for the GDS XOR
PYTHON_EXE ?= python3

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

.PHONY: eco-check eco-spares eco-names eco-xor eco-equiv eco-scan eco-idle-power eco-checks

# Spares used against the allowance, and the base's cells unchanged
eco-check:
	python3 $(HARQ_ROOT)/scripts/eco_check.py $(HARQ_ECO_BASE)/6_final.def $(HARQ_ECO_RESULTS)/6_final.def

# Spares used and left by type and region
eco-spares:
	python3 $(HARQ_ROOT)/scripts/eco_spares.py $(HARQ_ECO_RESULTS)/6_final.def -o $(HARQ_ECO_REPORTS)/spares.txt

# Spare names in the respin's sign-off configuration against those the ECO stage used
eco-names:
	python3 $(HARQ_ROOT)/scripts/eco_names.py $(HARQ_ECO_RESULTS)/eco_registers.txt $(HARQ_ROOT)/signoff/harq_eco.toml

# Layers below M1 of the respin's GDS against the base's
eco-xor:
	set -o pipefail; $(PYTHON_EXE) $(HARQ_ROOT)/scripts/gds_xor.py $(HARQ_ECO_BASE)/6_final.gds $(HARQ_ECO_RESULTS)/6_final.gds \
		| tee $(HARQ_ECO_REPORTS)/gds_xor.txt

# Respin netlist against the patched RTL, with the stages of its synthesis
eco-equiv: $(ECO_NETLIST)
	HARQ_EQUIV_WORK=$(ECO_BUILD)/equiv HARQ_EQUIV_RTL=$(ECO_SRC)/rtl \
		HARQ_EQUIV_NAMES=$(HARQ_ECO_RESULTS)/eco_registers.txt \
		$(HARQ_EQUIVALENCE_SCRIPT) $(HARQ_ECO_RESULTS)/6_final.v $(dir $(ECO_NETLIST))stages

# Shift through every chain of the respin's netlist
eco-scan:
	$(MAKE) --no-print-directory check-scan HARQ_VARIANT=eco CHECKS_BUILD=$(HARQ_ROOT)/build/checks/eco

# Idle power of the respin against its workload power, on the patched bench
eco-idle-power: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory check-idle-power HARQ_VARIANT=eco CHECKS_BUILD=$(HARQ_ROOT)/build/checks/eco \
		CHECKS_FILELIST=$(ECO_SRC)/harq_tb.f

eco-checks:
	@failed=""; \
	for target in eco-check eco-spares eco-names eco-xor eco-equiv eco-scan eco-idle-power; do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "ECO CHECKS PASSED"
