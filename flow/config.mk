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
# The outline is set from the routed cell area of the design. A layout of
# the RTL with the stray-beat and short-group mends (run mend1) routed
# 24,663 um2 of standard cells with the spares, and the fill mend adds 32
# flops and their logic, so about 24,720 um2 is expected. The macros take
# about 2,554 um2 of the core (eight banks and three context macros). At 48%
# the core is 24,720 / 0.48 + 2,554 = 54,054 um2. At 1.6:1 with the 1.08 um
# margin this is a die of about 296.9 by 185.6 um. Snapped to the grid, a
# die of 687 rows (185.49 um) by 5,500 sites (297.0 um), 1.6012:1 and
# 55,091 um2, gives a core of 294.84 by 183.33 um (54,053 um2), 5,460 sites
# by 679 rows, of which 51,499 um2 is free of macros: 24,720 um2 there is
# 48.0%. The earlier outline, 293.328 by 183.33 um, routed the mended lane
# map at 49.13% (run mend1).
export DIE_AREA = 0 0 297.0 185.49
export CORE_AREA = 1.08 1.08 295.92 184.41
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
# The target density is 0.56 on the 48% outline. At 0.60 the cells packed into
# a few dense blocks and left the east and south-west of the core empty, and
# 237 gcell edges overflowed after global route. At 0.56 103 did, with setup
# at +30 ps against +23 and 1% less cell area after repair.
export PLACE_DENSITY = 0.56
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
