# Cromarty-HARQ functional mode

# Read again after the clock tree with clock_tree_built set to 1, so that
# clocks are propagated and port budgets count from the mean register arrival
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# The flow leaves scan_en free so that shift paths get hold repair
if {![info exists ::scan_enable_free]} {
    set ::scan_enable_free [expr {[info exists ::env(HARQ_SCAN_FREE)] && $::env(HARQ_SCAN_FREE)}]
}

# core_clk
create_clock -name core_clk -period 904.2 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fab_clk
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_*}]

# Mode: functional
# Hold test control off, so that the reset synchronizers are in the path
set_case_analysis 0 [get_ports test_mode]

if {!$::scan_enable_free} {
    # Hold scan shift off in functional mode
    set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fab [at_mean_arrival fab_clk]

# Detector ingress
set_input_delay {*}$core -max 360 [get_ports {det_tdata* det_tkeep* det_tuser* det_tvalid}]
set_input_delay {*}$core -min 0 [get_ports {det_tdata* det_tkeep* det_tuser* det_tvalid}]
set_output_delay {*}$core -max 360 [get_ports det_tready]
set_output_delay {*}$core -min 0 [get_ports det_tready]

# LDPC egress
set_output_delay {*}$core -max 400 [get_ports {ldpc_tdata* ldpc_tkeep* ldpc_tuser* ldpc_tlast ldpc_tvalid}]
set_output_delay {*}$core -min 0 [get_ports {ldpc_tdata* ldpc_tkeep* ldpc_tuser* ldpc_tlast ldpc_tvalid}]
set_input_delay {*}$core -max 400 [get_ports ldpc_tready]
set_input_delay {*}$core -min 0 [get_ports ldpc_tready]

# HARQ DMA fill and spill
set_input_delay {*}$core -max 490 [get_ports {fill_tdata* fill_tkeep* fill_tuser* fill_tlast fill_tvalid spill_tready}]
set_input_delay {*}$core -min 0 [get_ports {fill_tdata* fill_tkeep* fill_tuser* fill_tlast fill_tvalid spill_tready}]
set_output_delay {*}$core -max 490 [get_ports {fill_tready spill_tdata* spill_tkeep* spill_tuser* spill_tlast spill_tvalid}]
set_output_delay {*}$core -min 0 [get_ports {fill_tready spill_tdata* spill_tkeep* spill_tuser* spill_tlast spill_tvalid}]

# AHB-Lite on fab_clk
set_input_delay {*}$fab -max 1000 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hwdata* ahb_hready}]
set_input_delay {*}$fab -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hwdata* ahb_hready}]
set_output_delay {*}$fab -max 1000 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fab -min 0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# Scan ports, timed in this mode too
set_input_delay {*}$core -max 360 [get_ports {scan_en test_mode {scan_in[0]} {scan_in[1]} {scan_in[2]} {scan_in[3]} {scan_in[4]} {scan_in[5]} {scan_in[6]} {scan_in[7]}}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode {scan_in[0]} {scan_in[1]} {scan_in[2]} {scan_in[3]} {scan_in[4]} {scan_in[5]} {scan_in[6]} {scan_in[7]}}]
set_input_delay {*}$fab -max 800 [get_ports {scan_in[8]}]
set_input_delay {*}$fab -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$core -max 360 [get_ports {{scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]} {scan_out[4]} {scan_out[5]} {scan_out[6]} {scan_out[7]}}]
set_output_delay {*}$core -min 0 [get_ports {{scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]} {scan_out[4]} {scan_out[5]} {scan_out[6]} {scan_out[7]}}]
set_output_delay {*}$fab -max 800 [get_ports {scan_out[8]}]
set_output_delay {*}$fab -min 0 [get_ports {scan_out[8]}]

# Resets
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fab_clk 0 [get_ports fab_rst_n]

# Both resets are asynchronous to their clock and enter a two-flop
# synchronizer, so their paths are bounded to one core period and not held
set_max_delay 904.2 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]

# No hold check on the asynchronous resets; the bound above stays
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# Crossings between core_clk and fab_clk
# The clocks are asynchronous. Every crossing is either a synchronized
# request and acknowledge or data that is held stable until the handshake
# completes, so the paths are bounded to the faster period instead of timed
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]

# A hold check between asynchronous clocks has no meaning; the bound above stays
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
