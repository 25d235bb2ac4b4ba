# Cromarty-HARQ base revision: sign-off configuration
include = "signoff/harq.limits.toml"
design = "designs/harq.json"

[files]
synth = "build/flow/results/asap7/harq/base/1_2_yosys.v"
def = "build/flow/results/asap7/harq/base/6_final.def"
gds = "build/flow/results/asap7/harq/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
scheme = "synchroniser"
from = ["u_ahb.req_q", "u_commit_cdc.ack_q", "u_commit_cdc.slot_busy_q", "u_ahb.ingress_en_q", "u_err_cdc.g_flag[*].g_core.req_q", "u_err_cdc.g_flag[*].g_core.u_req_sync.stage2_q"]
reason = "the commit request and acknowledge, the slot busy bits, the ingress enable and the error-event request and acknowledge each cross through a two-flop synchronizer, one a bit"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.x1_q", "u_ahb.x2_q", "u_ahb.filler_start_q", "u_ahb.slot_q", "u_ahb.ncb_m1_q", "u_ahb.word2_q", "u_ahb.word4_q"]
reason = "the staging words and the slot are held stable while a commit is pending, and the core copies them only on the synchronized request"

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
