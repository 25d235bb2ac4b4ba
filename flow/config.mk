# Cromarty-HARQ flow settings

HARQ_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HARQ_BUILD ?= $(HARQ_ROOT)/build/flow

# Design
export DESIGN_NAME = cromarty_harq
export DESIGN_NICKNAME = harq
export PLATFORM = asap7

# Synthesis: the netlist is made outside the flow, which only copies it in
HARQ_RTL = $(HARQ_ROOT)/rtl/harq_pkg.sv $(filter-out $(HARQ_ROOT)/rtl/harq_pkg.sv,$(sort $(wildcard $(HARQ_ROOT)/rtl/*.sv)))
HARQ_NETLIST ?= $(HARQ_BUILD)/synth/cromarty_harq.v
export VERILOG_FILES = $(HARQ_RTL)
export SYNTH_NETLIST_FILES = $(HARQ_NETLIST)
export SDC_FILE = $(HARQ_ROOT)/constraints/func.sdc

# The SDC is read again after the tree, where the flow no longer sets SDC_FILE
export HARQ_SDC = $(SDC_FILE)

# Leave scan_en free so that shift paths get hold repair
export HARQ_SCAN_FREE = 1

# Libraries: LVT first, which gives the flops and clock buffers, then SLVT
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
HARQ_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(HARQ_MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(HARQ_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(HARQ_MACRO_LIBS)

# The fakeregfiles have no layout
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The placement of the medium-effort netlist holds 18,700 um2 of cells:
# 14,780 from synthesis, 1,230 more for scan flops, spares of 2.2% and
# timing repair. The clock tree and hold repair add about 7%, so the routed
# cell area is expected at 20,000 um2. At 48% of the core less the 2,550
# um2 of macros, the core is 44,220 um2. A die of 269.136 by 168.21 um
# (1.600:1) with a margin of 1.08 um gives a core of 266.976 by 166.05 um
# (44,331 um2), 4,944 sites by 615 rows. The high-effort netlist places at
# 17,630 um2, and the first routed design sets the figure that is frozen.
export DIE_AREA = 0 0 269.136 168.21
export CORE_AREA = 1.08 1.08 268.056 167.13
export PRE_FLOORPLAN_TCL = $(HARQ_ROOT)/flow/pre_floorplan.tcl
export FOOTPRINT_TCL = $(HARQ_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(HARQ_ROOT)/flow/scan_swap.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(HARQ_ROOT)/flow/pdn.tcl

# Routing layers: signals on M2 to M7, clocks from M4, power above
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(HARQ_ROOT)/flow/post_place.tcl
export POST_DETAIL_PLACE_TCL = $(HARQ_ROOT)/flow/post_detail_place.tcl
export TNS_END_PERCENT = 100

# Clock tree: the SRAM clock pins are taken off before the tree and tapped
# from it after, and timing is repaired once the constraints are read again
export PRE_CTS_TCL = $(HARQ_ROOT)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HARQ_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Routing: M5 is kept off the macro pin edges for detailed routing
export PRE_DETAIL_ROUTE_TCL = $(HARQ_ROOT)/flow/pre_detail_route.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(HARQ_ROOT)/flow/final_rc.tcl
