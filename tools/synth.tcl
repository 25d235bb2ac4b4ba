# Cromarty-HARQ synthesis

# Arguments: the netlist to write, the constraints, then the RTL files
set netlist [lindex $argv 0]
set sdc [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count 4

# Libraries: slow corner, LVT first, SLVT second, SRAMs last
set libs {}
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libs [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend libs [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
lappend libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_32x46.lib
read_liberty {*}$libs

# Keep out the fractional sizes, latches and scan cells, and DFFHQx4, which has no scan twin.
# The RTL's own clock gates stay as instantiated.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* DFFASRHQN* DHL* DLL*}

# Registers keep their names and polarity so that scan swap and equivalence find them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top cromarty_harq {*}$rtl_files
link_design cromarty_harq

read_sdc -read_dir /opt/signoff $sdc

# Effort: high, which met the clock by the estimate where medium missed it
# by 63 ps, for about six times the run time; HARQ_SYNTH_EFFORT overrides it
set effort high
if {[info exists ::env(HARQ_SYNTH_EFFORT)] && $::env(HARQ_SYNTH_EFFORT) ne ""} {
    set effort $::env(HARQ_SYNTH_EFFORT)
}
# Price SLVT higher than the default 0.04: the share fell from 33% to 23% of
# cells, under the 32% limit with room for repair, and timing held
set_layout_estimate -figures {leak_price 0.15}

# Gate the clocks of registers that share an enable, with the gate of the
# RTL's own wrapper, so that an idle block clocks little beyond the trunk
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 4

# The lane register's descriptor loads when the last group of an allocation
# is granted, late in the grant loop. A gate there sits high in the tree and
# missed setup on its enable by 19 ps after routing, so these keep a mux.
set_clock_gating -except {u_lane_reg.alloc_last_slot u_lane_reg.desc_len u_lane_reg.desc_fs u_lane_reg.desc_f}

# Stages and register fates go beside the netlist as hints for the equivalence check
synthesize -effort $effort -stages [file join [file dirname $netlist] stages]

report_results
report_cell_usage
write_netlist $netlist
