# Cromarty-HARQ hand-off views

# The respin is handed off once its ECO stage exists
HARQ_VARIANTS ?= base $(if $(wildcard $(HARQ_ROOT)/flow/eco.tcl),eco)

HANDOFF_OUT = $(HARQ_ROOT)/build/handoff/$(HARQ_VARIANT)
HANDOFF_LOGS = $(HARQ_BUILD)/handoff/$(HARQ_VARIANT)
HANDOFF_DB = $(HARQ_RESULTS)/6_final.odb
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_STA = sta

# Platform library list of each corner
HANDOFF_LIB_SET_SS = WC
HANDOFF_LIB_SET_TT = TC
HANDOFF_LIB_SET_FF = BC

# The platform has one set of extraction rules, which sign-off takes at
# every corner. A corner's own rules go here once the kit has them.
HANDOFF_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_RULES_SS = $(HANDOFF_RULES)
HANDOFF_RULES_TT = $(HANDOFF_RULES)
HANDOFF_RULES_FF = $(HANDOFF_RULES)

# A corner's standard cells and the SRAM views, as the flow lists them
handoff_libs = $$($(HARQ_FLOW) print-$(HANDOFF_LIB_SET_$(1))_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: //' | tr '\n' ' ')

HANDOFF_LAYOUT = $(addprefix $(HANDOFF_OUT)/cromarty_harq,.lef .v _pg.v)
HANDOFF_VIEWS = $(HANDOFF_OUT)/cromarty_harq.gds $(HANDOFF_LAYOUT) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/cromarty_harq_$(corner).lib $(HANDOFF_OUT)/cromarty_harq_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/cromarty_harq_$(mode).sdc)
HANDOFF_FIGURES = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/figures_$(corner).txt)

# The respin also carries its RTL patch and the ECO stage's scripts
HANDOFF_ECO_FILES = $(wildcard $(HARQ_ROOT)/eco/* $(HARQ_ROOT)/flow/eco*.tcl)
ifeq ($(HARQ_VARIANT),eco)
HANDOFF_VIEWS += $(HANDOFF_OUT)/eco/rtl.patch
endif

.PHONY: handoff handoff-views handoff-check

# Build and check each variant in turn
handoff:
	for variant in $(HARQ_VARIANTS); do \
	  echo "== handoff $$variant"; \
	  $(MAKE) --no-print-directory handoff-views HARQ_VARIANT=$$variant || exit 1; \
	  $(MAKE) --no-print-directory handoff-check HARQ_VARIANT=$$variant || exit 1; \
	done

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_FIGURES)

handoff-check:
	python3 $(HARQ_ROOT)/scripts/check_handoff.py $(HANDOFF_OUT) $(HANDOFF_LOGS) --variant $(HARQ_VARIANT)

# Copy the GDS
$(HANDOFF_OUT)/cromarty_harq.gds: $(HARQ_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Write the abstract and the netlists
$(HANDOFF_LAYOUT) &: $(HANDOFF_DB) $(HARQ_ROOT)/flow/handoff_layout.tcl
	mkdir -p $(HANDOFF_OUT) $(HANDOFF_LOGS)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LEF=$(HANDOFF_OUT)/cromarty_harq.lef \
		HANDOFF_NETLIST=$(HANDOFF_OUT)/cromarty_harq.v HANDOFF_PG_NETLIST=$(HANDOFF_OUT)/cromarty_harq_pg.v \
		$(OPENROAD_EXE) -exit -no_init -threads 4 $(HARQ_ROOT)/flow/handoff_layout.tcl \
		> $(HANDOFF_LOGS)/layout.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/layout.log; rm -f $(HANDOFF_LAYOUT); exit 1; }

# Extract a corner and write its timing view, in a session of its own
$(HANDOFF_OUT)/cromarty_harq_%.lib $(HANDOFF_OUT)/cromarty_harq_%.spef: $(HANDOFF_DB) \
		$(HARQ_ROOT)/constraints/func.sdc $(HARQ_ROOT)/flow/handoff_timing.tcl
	mkdir -p $(HANDOFF_OUT) $(HANDOFF_LOGS)
	HANDOFF_CORNER=$* HANDOFF_LIBS="$(call handoff_libs,$*)" HANDOFF_DB=$(HANDOFF_DB) \
		HANDOFF_RULES=$(HANDOFF_RULES_$*) HANDOFF_SDC=$(HARQ_ROOT)/constraints/func.sdc \
		HANDOFF_MODEL_SDC=$(HANDOFF_LOGS)/model_$*.sdc \
		HANDOFF_SPEF=$(HANDOFF_OUT)/cromarty_harq_$*.spef HANDOFF_LIBERTY=$(HANDOFF_OUT)/cromarty_harq_$*.lib \
		$(OPENROAD_EXE) -exit -no_init -threads 4 $(HARQ_ROOT)/flow/handoff_timing.tcl \
		> $(HANDOFF_LOGS)/timing_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_LOGS)/timing_$*.log; rm -f $(HANDOFF_OUT)/cromarty_harq_$*.lib $(HANDOFF_OUT)/cromarty_harq_$*.spef; exit 1; }

# Write a mode's constraints with the reference pins of the typical corner
$(HANDOFF_OUT)/cromarty_harq_%.sdc: $(HARQ_ROOT)/constraints/%.sdc $(HANDOFF_OUT)/cromarty_harq_TT.spef \
		$(HARQ_ROOT)/flow/handoff_sdc.tcl
	HANDOFF_CORNER=TT HANDOFF_LIBS="$(call handoff_libs,TT)" HANDOFF_DB=$(HANDOFF_DB) \
		HANDOFF_SPEF=$(HANDOFF_OUT)/cromarty_harq_TT.spef HANDOFF_MODE_SDC=$< HANDOFF_SDC=$@ \
		$(OPENROAD_EXE) -exit -no_init -threads 4 $(HARQ_ROOT)/flow/handoff_sdc.tcl \
		> $(HANDOFF_LOGS)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/sdc_$*.log; rm -f $@; exit 1; }

# Read each timing view back and time a few ports through it
$(HANDOFF_LOGS)/figures_%.txt: $(HANDOFF_OUT)/cromarty_harq_%.lib $(HARQ_ROOT)/scripts/handoff_figures.tcl
	HANDOFF_LIBERTY=$< HANDOFF_WRAPPER=$(HANDOFF_LOGS)/wrapper_$*.v \
		$(HANDOFF_STA) -no_init -exit $(HARQ_ROOT)/scripts/handoff_figures.tcl > $@.log 2>&1 \
		|| { tail -20 $@.log; exit 1; }
	grep "^figure" $@.log > $@.part
	mv $@.part $@

# Copy the respin's patches and the ECO stage's scripts
$(HANDOFF_OUT)/eco/rtl.patch: $(HARQ_ROOT)/eco/rtl.patch $(HANDOFF_ECO_FILES)
	mkdir -p $(HANDOFF_OUT)
	cd $(HARQ_ROOT) && cp -r --parents $(patsubst $(HARQ_ROOT)/%,%,$(HANDOFF_ECO_FILES)) $(HANDOFF_OUT)/
