# Cromarty-HARQ tools

# Place and route: the stock flow runs on this binary
export OPENROAD_EXE = /usr/local/bin/laypnr

# Settings of the place-and-route tool, read once by the floorplan step and
# kept in the database for the later steps
export HARQ_PNR_SETTINGS = $(HARQ_ROOT)/tools/pnr_settings.tcl

# Synthesis: NETLIST SDC RTL_FILES..
HARQ_SYNTH = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 gatesyn $(HARQ_ROOT)/tools/synth.tcl

# Simulation and equivalence
HARQ_SIMULATE = poppy
HARQ_EQUIVALENCE = eqcheck
