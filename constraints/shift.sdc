# Cromarty-HARQ scan shift mode

# Read again after the clock tree with clock_tree_built set to 1
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fab_clk
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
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

# Mode: shift
# Bypass the reset synchronizers. scan_en is left free and timed as a data
# input at the shift period, so that its tree to the scan flops and the test
# pins of the clock gates is checked in this mode.
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival, 40% of the period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fab [at_mean_arrival fab_clk]

# core_clk ports
set core_inputs [get_ports {det_tdata* det_tkeep* det_tuser* det_tvalid ldpc_tready fill_tdata* fill_tkeep* fill_tuser* fill_tlast fill_tvalid spill_tready core_rst_n scan_en test_mode {scan_in[0]} {scan_in[1]} {scan_in[2]} {scan_in[3]} {scan_in[4]} {scan_in[5]} {scan_in[6]} {scan_in[7]}}]
set core_outputs [get_ports {det_tready ldpc_tdata* ldpc_tkeep* ldpc_tuser* ldpc_tlast ldpc_tvalid fill_tready spill_tdata* spill_tkeep* spill_tuser* spill_tlast spill_tvalid {scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]} {scan_out[4]} {scan_out[5]} {scan_out[6]} {scan_out[7]}}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# fab_clk ports
set fab_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hwdata* ahb_hready fab_rst_n {scan_in[8]}}]
set fab_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp {scan_out[8]}}]
set_input_delay {*}$fab -max 4000 $fab_inputs
set_input_delay {*}$fab -min 0 $fab_inputs
set_output_delay {*}$fab -max 4000 $fab_outputs
set_output_delay {*}$fab -min 0 $fab_outputs

# Resets
# Both resets stay asynchronous in shift. They reach only the first stage of
# their synchronizer and, through the test_mode bypass, the synchronous
# resets, and the tester holds them still while it shifts. Their paths are
# bounded to one shift period and their hold is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]

# No hold check on the asynchronous resets; the bound above stays
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# Crossings between core_clk and fab_clk
# The clocks are asynchronous and no chain crosses between them, so the
# functional crossings are bounded to one period instead of timed
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]

# A hold check between asynchronous clocks has no meaning; the bound above stays
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
