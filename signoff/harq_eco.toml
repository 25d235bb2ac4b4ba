# Cromarty-HARQ metal-only respin: sign-off configuration
include = "signoff/harq_eco.limits.toml"

# The design's sources are the base's with eco/rtl.patch and eco/tb.patch
# applied under build/eco/src, which make eco-src writes
design = "designs/harq_eco.json"

# The block is large for the default tool time-outs: the constraint audit at
# the slow corner took 110 min on release 1.0's respin (run signoff1), so
# every time-out is five times the default
patience = 5

# Patched RTL synthesized as the base (make eco-synth), and the layout of the ECO stage
[files]
synth = "build/eco/synth/cromarty_harq.v"
def = "build/flow/results/asap7/harq/eco/6_final.def"
gds = "build/flow/results/asap7/harq/eco/6_final.gds"

# The respin only rewires spare and existing cells of the routed base, so every
# cell keeps its master, place and orientation, nothing below M1 changes, and
# the clock tree, ports, pins and outline stay as they were
[frozen]
start = "build/flow/results/asap7/harq/base/6_final.def"
keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V0"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in the functional mode: the chains are timed there too rather
# than cut. The specification gives them no budget in this mode, so they get
# what the constraints give them, 360 ps of the core period and 800 ps of the
# fabric period for chain 8, just under the 40% that shift mode gives every port
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 39.8]
output_pct = [0.0, 39.8]

# Context macros and banks: the kit's views with models that have the LEF's pins
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["models/fakeregfile_32x46.v"]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and test_mode only bypasses the reset synchronizers"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.stage1_q"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters its two-flop synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_rst_sync.stage1_q"]
modes = ["func"]
reason = "the fabric reset pin is asynchronous and enters its two-flop synchronizer on fab_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and each reset pin drives the synchronous resets of its domain directly; the tester holds it steady and changes it only between shift and capture cycles, and the shift SDC times it against its clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_q", "u_commit_cdc.ack_q", "u_commit_cdc.slot_busy_q", "u_commit_cdc.slot_waiting_q", "u_ahb.ingress_en_q", "u_err_cdc.g_flag[*].g_core.req_q", "u_err_cdc.g_flag[*].g_core.u_req_sync.stage2_q"]
reason = "the commit request and acknowledge, the slot busy and waiting bits, the ingress enable and the error-event request and acknowledge each cross through a two-flop synchronizer, one a bit"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.x1_q", "u_ahb.x2_q", "u_ahb.filler_start_q", "u_ahb.slot_q", "u_ahb.ncb_m1_q", "u_ahb.word2_q", "u_ahb.word4_q", "spare_31_0_sdfhx1_2"]
reason = "the staging words and the slot are held stable while a commit is pending, and the core copies them only on the synchronized request. The force bit reaches the core only through force_commit_q (the spare flop spare_31_0_sdfhx1_2 of the respin, as the ECO stage lists it in eco_registers.txt), which is loaded when a command is accepted and ORed into the staged new-transmission bit, so it is held for the whole handshake like the staging words"

# Ports that the function leaves unread or constant
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "the registers are word aligned and only word accesses are supported"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "SEQ and NONSEQ transfers are handled alike, so bit 1 alone tells a transfer from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[31]"]
reason = "no register has a bit 31"

[[allow]]
what = "unread_input"
names = ["det_tkeep[0]", "det_tkeep[2]", "det_tkeep[4]", "det_tkeep[6]", "det_tkeep[8]", "det_tkeep[10]", "det_tkeep[12]", "det_tkeep[14]"]
reason = "det_tkeep covers whole symbols of at least two LLRs from lane 0, so its odd bits alone give the symbol count"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave inserts no wait state and never answers with an error"

# Supply fed at the power bumps over the block, 40 um array in a checkerboard of
# VDD and VSS with 20 um pads (see the specification, Power grid). Feed points
# of the base layout, whose grid the metal-only respin keeps. Check them with
# scripts/bump_sources.py against the respin's final DEF.
[power]
sources.VDD = [["M9", 24.08, 19.75], ["M9", 24.08, 27.75], ["M9", 24.08, 35.75], ["M9", 18.08, 19.75], ["M9", 18.08, 27.75], ["M9", 18.08, 35.75], ["M9", 12.08, 19.75], ["M9", 12.08, 27.75], ["M9", 12.08, 35.75], ["M9", 24.08, 99.75], ["M9", 24.08, 107.75], ["M9", 24.08, 115.75], ["M9", 18.08, 99.75], ["M9", 18.08, 107.75], ["M9", 18.08, 115.75], ["M9", 12.08, 99.75], ["M9", 12.08, 107.75], ["M9", 12.08, 115.75], ["M9", 66.08, 59.75], ["M9", 66.08, 67.75], ["M9", 66.08, 75.75], ["M9", 60.08, 59.75], ["M9", 60.08, 67.75], ["M9", 60.08, 75.75], ["M9", 54.08, 59.75], ["M9", 54.08, 67.75], ["M9", 54.08, 75.75], ["M9", 66.08, 139.75], ["M9", 66.08, 147.75], ["M9", 66.08, 155.75], ["M9", 60.08, 139.75], ["M9", 60.08, 147.75], ["M9", 60.08, 155.75], ["M9", 54.08, 139.75], ["M9", 54.08, 147.75], ["M9", 54.08, 155.75], ["M9", 108.08, 19.75], ["M9", 108.08, 27.75], ["M9", 108.08, 35.75], ["M9", 102.08, 19.75], ["M9", 102.08, 27.75], ["M9", 102.08, 35.75], ["M9", 96.08, 19.75], ["M9", 96.08, 27.75], ["M9", 96.08, 35.75], ["M9", 108.08, 99.75], ["M9", 108.08, 107.75], ["M9", 108.08, 115.75], ["M9", 102.08, 99.75], ["M9", 102.08, 107.75], ["M9", 102.08, 115.75], ["M9", 96.08, 99.75], ["M9", 96.08, 107.75], ["M9", 96.08, 115.75], ["M9", 144.08, 59.75], ["M9", 144.08, 67.75], ["M9", 144.08, 75.75], ["M9", 138.08, 59.75], ["M9", 138.08, 67.75], ["M9", 138.08, 75.75], ["M9", 132.08, 59.75], ["M9", 132.08, 67.75], ["M9", 132.08, 75.75], ["M9", 144.08, 139.75], ["M9", 144.08, 147.75], ["M9", 144.08, 155.75], ["M9", 138.08, 139.75], ["M9", 138.08, 147.75], ["M9", 138.08, 155.75], ["M9", 132.08, 139.75], ["M9", 132.08, 147.75], ["M9", 132.08, 155.75], ["M9", 186.08, 19.75], ["M9", 186.08, 27.75], ["M9", 186.08, 35.75], ["M9", 180.08, 19.75], ["M9", 180.08, 27.75], ["M9", 180.08, 35.75], ["M9", 174.08, 19.75], ["M9", 174.08, 27.75], ["M9", 174.08, 35.75], ["M9", 186.08, 99.75], ["M9", 186.08, 107.75], ["M9", 186.08, 115.75], ["M9", 180.08, 99.75], ["M9", 180.08, 107.75], ["M9", 180.08, 115.75], ["M9", 174.08, 99.75], ["M9", 174.08, 107.75], ["M9", 174.08, 115.75], ["M9", 228.08, 59.75], ["M9", 228.08, 67.75], ["M9", 228.08, 75.75], ["M9", 222.08, 59.75], ["M9", 222.08, 67.75], ["M9", 222.08, 75.75], ["M9", 216.08, 59.75], ["M9", 216.08, 67.75], ["M9", 216.08, 75.75], ["M9", 228.08, 139.75], ["M9", 228.08, 147.75], ["M9", 228.08, 155.75], ["M9", 222.08, 139.75], ["M9", 222.08, 147.75], ["M9", 222.08, 155.75], ["M9", 216.08, 139.75], ["M9", 216.08, 147.75], ["M9", 216.08, 155.75], ["M9", 264.08, 19.75], ["M9", 264.08, 27.75], ["M9", 264.08, 35.75], ["M9", 258.08, 19.75], ["M9", 258.08, 27.75], ["M9", 258.08, 35.75], ["M9", 252.08, 19.75], ["M9", 252.08, 27.75], ["M9", 252.08, 35.75], ["M9", 264.08, 99.75], ["M9", 264.08, 107.75], ["M9", 264.08, 115.75], ["M9", 258.08, 99.75], ["M9", 258.08, 107.75], ["M9", 258.08, 115.75], ["M9", 252.08, 99.75], ["M9", 252.08, 107.75], ["M9", 252.08, 115.75]]
sources.VSS = [["M9", 27.08, 59.75], ["M9", 27.08, 67.75], ["M9", 27.08, 75.75], ["M9", 21.08, 59.75], ["M9", 21.08, 67.75], ["M9", 21.08, 75.75], ["M9", 15.08, 59.75], ["M9", 15.08, 67.75], ["M9", 15.08, 75.75], ["M9", 27.08, 139.75], ["M9", 27.08, 147.75], ["M9", 27.08, 155.75], ["M9", 21.08, 139.75], ["M9", 21.08, 147.75], ["M9", 21.08, 155.75], ["M9", 15.08, 139.75], ["M9", 15.08, 147.75], ["M9", 15.08, 155.75], ["M9", 69.08, 19.75], ["M9", 69.08, 27.75], ["M9", 69.08, 35.75], ["M9", 63.08, 19.75], ["M9", 63.08, 27.75], ["M9", 63.08, 35.75], ["M9", 57.08, 19.75], ["M9", 57.08, 27.75], ["M9", 57.08, 35.75], ["M9", 69.08, 99.75], ["M9", 69.08, 107.75], ["M9", 69.08, 115.75], ["M9", 63.08, 99.75], ["M9", 63.08, 107.75], ["M9", 63.08, 115.75], ["M9", 57.08, 99.75], ["M9", 57.08, 107.75], ["M9", 57.08, 115.75], ["M9", 105.08, 59.75], ["M9", 105.08, 67.75], ["M9", 105.08, 75.75], ["M9", 99.08, 59.75], ["M9", 99.08, 67.75], ["M9", 99.08, 75.75], ["M9", 93.08, 59.75], ["M9", 93.08, 67.75], ["M9", 93.08, 75.75], ["M9", 105.08, 139.75], ["M9", 105.08, 147.75], ["M9", 105.08, 155.75], ["M9", 99.08, 139.75], ["M9", 99.08, 147.75], ["M9", 99.08, 155.75], ["M9", 93.08, 139.75], ["M9", 93.08, 147.75], ["M9", 93.08, 155.75], ["M9", 147.08, 19.75], ["M9", 147.08, 27.75], ["M9", 147.08, 35.75], ["M9", 141.08, 19.75], ["M9", 141.08, 27.75], ["M9", 141.08, 35.75], ["M9", 135.08, 19.75], ["M9", 135.08, 27.75], ["M9", 135.08, 35.75], ["M9", 147.08, 99.75], ["M9", 147.08, 107.75], ["M9", 147.08, 115.75], ["M9", 141.08, 99.75], ["M9", 141.08, 107.75], ["M9", 141.08, 115.75], ["M9", 135.08, 99.75], ["M9", 135.08, 107.75], ["M9", 135.08, 115.75], ["M9", 189.08, 59.75], ["M9", 189.08, 67.75], ["M9", 189.08, 75.75], ["M9", 183.08, 59.75], ["M9", 183.08, 67.75], ["M9", 183.08, 75.75], ["M9", 177.08, 59.75], ["M9", 177.08, 67.75], ["M9", 177.08, 75.75], ["M9", 189.08, 139.75], ["M9", 189.08, 147.75], ["M9", 189.08, 155.75], ["M9", 183.08, 139.75], ["M9", 183.08, 147.75], ["M9", 183.08, 155.75], ["M9", 177.08, 139.75], ["M9", 177.08, 147.75], ["M9", 177.08, 155.75], ["M9", 225.08, 19.75], ["M9", 225.08, 27.75], ["M9", 225.08, 35.75], ["M9", 219.08, 19.75], ["M9", 219.08, 27.75], ["M9", 219.08, 35.75], ["M9", 213.08, 19.75], ["M9", 213.08, 27.75], ["M9", 213.08, 35.75], ["M9", 225.08, 99.75], ["M9", 225.08, 107.75], ["M9", 225.08, 115.75], ["M9", 219.08, 99.75], ["M9", 219.08, 107.75], ["M9", 219.08, 115.75], ["M9", 213.08, 99.75], ["M9", 213.08, 107.75], ["M9", 213.08, 115.75], ["M9", 267.08, 59.75], ["M9", 267.08, 67.75], ["M9", 267.08, 75.75], ["M9", 261.08, 59.75], ["M9", 261.08, 67.75], ["M9", 261.08, 75.75], ["M9", 255.08, 59.75], ["M9", 255.08, 67.75], ["M9", 255.08, 75.75], ["M9", 267.08, 139.75], ["M9", 267.08, 147.75], ["M9", 267.08, 155.75], ["M9", 261.08, 139.75], ["M9", 261.08, 147.75], ["M9", 261.08, 155.75], ["M9", 255.08, 139.75], ["M9", 255.08, 147.75], ["M9", 255.08, 155.75]]
