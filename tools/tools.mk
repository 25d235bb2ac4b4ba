# Cromarty-HARQ tools

# Place and route: the stock flow runs on this binary
export OPENROAD_EXE = /usr/local/bin/laypnr

# Settings of the place-and-route tool, read once by the floorplan step and
# kept in the database for the later steps
export HARQ_PNR_SETTINGS = $(HARQ_ROOT)/tools/pnr_settings.tcl

# Clock tree: bound the skew of the register tree to 30 ps, which keeps
# every register on a port path within 30 ps of the mean arrival. Without a
# bound the tree builder spends skew on timing.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30

# Synthesis: NETLIST SDC RTL_FILES..
HARQ_SYNTH = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 gatesyn $(HARQ_ROOT)/tools/synth.tcl

# Result line of a synthesis log: cells, registers, area and estimated slack
HARQ_SYNTH_RESULT = grep "^Note: \[FLOW-040\]"

# Simulation and equivalence
HARQ_SIMULATE = poppy
HARQ_EQUIVALENCE = eqcheck
HARQ_EQUIVALENCE_SCRIPT = $(HARQ_ROOT)/tools/equiv.sh

# Stages that synthesis writes beside the netlist, read by the check as hints
HARQ_EQUIVALENCE_STAGES = $(dir $(HARQ_NETLIST))stages
