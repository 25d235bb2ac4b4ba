# Cromarty-HARQ own checks

# Stage under check: the final layout, or 3_place before it is routed
CHECKS_STAGE ?= 6_final
CHECKS_BUILD = $(HARQ_ROOT)/build/checks
CHECKS_NETLIST = $(CHECKS_BUILD)/$(CHECKS_STAGE).v
CHECKS_DEF = $(HARQ_RESULTS)/$(CHECKS_STAGE).def
CHECKS_SPEF = $(wildcard $(HARQ_RESULTS)/$(CHECKS_STAGE).spef)
CHECKS_FILELIST ?= tb/harq_tb.f

.PHONY: checks check-floorplan check-cells check-reset-x check-scan check-idle-power

# Run every check, and fail at the end if any failed
checks:
	@failed=""; \
	for target in check-floorplan check-cells check-reset-x check-scan check-idle-power; do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "CHECKS PASSED"

# Write the stage's netlist from its database
$(CHECKS_BUILD)/%.v: $(HARQ_RESULTS)/%.odb
	mkdir -p $(CHECKS_BUILD)
	echo "read_db $<" > $@.tcl
	echo "write_verilog $@" >> $@.tcl
	$(OPENROAD_EXE) -exit -no_init -threads 4 $@.tcl > $@.log 2>&1 || (tail -5 $@.log; exit 1)

check-floorplan:
	python3 $(HARQ_ROOT)/scripts/check_floorplan.py $(CHECKS_DEF)

check-cells:
	python3 $(HARQ_ROOT)/scripts/check_cells.py $(CHECKS_DEF)

check-reset-x:
	$(HARQ_ROOT)/tools/reset_x.sh tb/harq_tb.f $(CHECKS_BUILD)/reset_x

check-scan: $(CHECKS_NETLIST)
	$(HARQ_ROOT)/tools/scan_shift.sh $(CHECKS_NETLIST) $(CHECKS_BUILD)/scan

check-idle-power: $(CHECKS_NETLIST)
	HARQ_POWER_SPEF=$(CHECKS_SPEF) $(HARQ_ROOT)/tools/idle_power.sh $(CHECKS_NETLIST) $(CHECKS_DEF) \
		$(CHECKS_FILELIST) $(CHECKS_BUILD)/idle_power
