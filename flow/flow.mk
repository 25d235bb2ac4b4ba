# Cromarty-HARQ layout flow

HARQ_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
HARQ_BUILD ?= $(HARQ_ROOT)/build/flow
HARQ_VARIANT ?= base
HARQ_NETLIST ?= $(HARQ_BUILD)/synth/cromarty_harq.v
HARQ_RESULTS = $(HARQ_BUILD)/results/asap7/harq/$(HARQ_VARIANT)
HARQ_REPORTS = $(HARQ_BUILD)/reports/asap7/harq/$(HARQ_VARIANT)
HARQ_RTL = $(HARQ_ROOT)/rtl/harq_pkg.sv $(filter-out $(HARQ_ROOT)/rtl/harq_pkg.sv,$(sort $(wildcard $(HARQ_ROOT)/rtl/*.sv)))

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, and SDFL and the DC clock gates are not wanted.
HARQ_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* SDFL* ICGx*DC*

HARQ_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(HARQ_ROOT)/flow/config.mk \
	HARQ_ROOT=$(HARQ_ROOT) HARQ_BUILD=$(HARQ_BUILD) HARQ_NETLIST=$(HARQ_NETLIST) \
	WORK_HOME=$(HARQ_BUILD) FLOW_VARIANT=$(HARQ_VARIANT) NUM_CORES=4 \
	OPENROAD_EXE=$(OPENROAD_EXE) DONT_USE_CELLS="$(HARQ_DONT_USE)"

# Keep the copied netlist, so that later stages do not synthesize again
HARQ_KEEP_SYNTH = -o $(HARQ_RESULTS)/1_2_yosys.v -o $(HARQ_RESULTS)/1_2_yosys.sdc

# Write a stage database as DEF for the checks and pictures
define harq_write_def
	STAGE_DB=$(HARQ_RESULTS)/$(1).odb STAGE_DEF=$(HARQ_RESULTS)/$(1).def \
		$(OPENROAD_EXE) -exit -no_init -threads 4 $(HARQ_ROOT)/flow/write_def.tcl
endef

.PHONY: synth floorplan place cts route final clock_report

$(HARQ_NETLIST): $(HARQ_RTL) $(HARQ_ROOT)/constraints/func.sdc $(HARQ_ROOT)/tools/synth.tcl
	mkdir -p $(dir $@)
	cd $(dir $@) && $(HARQ_SYNTH) $@ $(HARQ_ROOT)/constraints/func.sdc $(HARQ_RTL) > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	grep "FLOW-040" $(dir $@)synth.log

# Copy the netlist into the flow
$(HARQ_RESULTS)/1_2_yosys.v: $(HARQ_NETLIST)
	$(HARQ_FLOW) synth

synth: $(HARQ_RESULTS)/1_2_yosys.v

floorplan: $(HARQ_RESULTS)/1_2_yosys.v
	$(HARQ_FLOW) $(HARQ_KEEP_SYNTH) floorplan
	$(call harq_write_def,2_floorplan)

place: $(HARQ_RESULTS)/1_2_yosys.v
	$(HARQ_FLOW) $(HARQ_KEEP_SYNTH) place
	$(call harq_write_def,3_3_place_gp)
	$(call harq_write_def,3_place)
	STAGE_DB=$(HARQ_RESULTS)/3_place.odb HARQ_SDC=$(HARQ_ROOT)/constraints/func.sdc \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(OPENROAD_EXE) -exit -no_init -threads 4 $(HARQ_ROOT)/flow/report_timing.tcl \
		> $(HARQ_REPORTS)/3_place_slow.rpt
	grep -E "^(wns|tns|worst slack)" $(HARQ_REPORTS)/3_place_slow.rpt
	IMAGE_DEF=$(HARQ_RESULTS)/3_place.def IMAGE_PNG=$(HARQ_REPORTS)/3_place.png \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -threads 4 $(HARQ_ROOT)/flow/save_image.tcl > /dev/null

# Report the clock tree of a stage: latency, spread, macro taps and skew
HARQ_CLOCK_STAGE ?= 4_cts
HARQ_PARASITICS ?= placement

clock_report:
	STAGE_DB=$(HARQ_RESULTS)/$(HARQ_CLOCK_STAGE).odb HARQ_SDC=$(HARQ_ROOT)/constraints/func.sdc \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PARASITICS=$(HARQ_PARASITICS) \
		$(OPENROAD_EXE) -exit -no_init -threads 4 $(HARQ_ROOT)/scripts/clock_report.tcl \
		> $(HARQ_REPORTS)/$(HARQ_CLOCK_STAGE)_clock.rpt
	sed -n '/^Register clock pins/,/^Clock /p' $(HARQ_REPORTS)/$(HARQ_CLOCK_STAGE)_clock.rpt

cts: $(HARQ_RESULTS)/1_2_yosys.v
	$(HARQ_FLOW) $(HARQ_KEEP_SYNTH) cts
	$(call harq_write_def,4_cts)
	$(MAKE) --no-print-directory clock_report HARQ_CLOCK_STAGE=4_cts

# Global route on 4 threads; detailed route, the longest step, on 8
route: $(HARQ_RESULTS)/1_2_yosys.v
	$(HARQ_FLOW) $(HARQ_KEEP_SYNTH) grt
	$(HARQ_FLOW) NUM_CORES=8 $(HARQ_KEEP_SYNTH) route
	$(call harq_write_def,5_route)

# The final report writes 6_final.def itself, which the GDS is streamed from
final: $(HARQ_RESULTS)/1_2_yosys.v
	$(HARQ_FLOW) $(HARQ_KEEP_SYNTH) finish
	IMAGE_DEF=$(HARQ_RESULTS)/6_final.def IMAGE_PNG=$(HARQ_REPORTS)/6_final.png \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -threads 4 $(HARQ_ROOT)/flow/save_image.tcl > /dev/null
