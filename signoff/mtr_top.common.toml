patience = 3

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mtr_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtr_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mtr_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mtr_top/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "link_scan_in*", "link_scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by placement in the layout"

# scan ports: quiet at speed, budgeted like any 100 MHz port in shift and capture
[[timing.port]]
name = ["scan_in*", "link_scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["scan_out*", "link_scan_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["scan_in*", "link_scan_in*", "core_rst_n", "cfg_rst_n"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*", "link_scan_out*"]
modes = ["shift", "capture"]
output_ns = [0.0, 2.0]

# tdo's pad enable with tdo, and the pad ring's boundary register controls, in every mode
[[timing.port]]
name = ["tdo_en"]
modes = ["func", "mbist", "shift", "capture"]
output_ns = [0.0, 7.0]

[[timing.port]]
name = ["bsr_capture", "bsr_shift", "bsr_update", "bsr_extest"]
modes = ["func", "mbist", "shift", "capture"]
output_ns = [-5.0, 6.0]

[[timing.port]]
name = ["bsr_tdo"]
modes = ["func", "mbist", "shift", "capture"]
input_ns = [-5.0, 6.0]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_level", "u_bridge.ack_level", "u_bridge.core_ready", "u_mbist.busy", "u_mbist.done", "u_tap.hold_links", "u_tap.mbist_run"]
reason = "register bridge handshake levels, core-ready and memory-test status into cfg_clk, and the TAP's link hold and memory-test start into core_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.access_we", "u_reg_block.access_addr", "u_reg_block.access_wdata"]
reason = "held on the cfg side while the request level is up, and taken on the core side only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_rdata"]
reason = "held on the core side while the acknowledge level is up, and taken on the cfg side only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.collected", "u_mbist.pass_all"]
reason = "memory-test results stay fixed once done is set, and the TAP's result register takes them only while the synchronized done is high"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func", "mbist"]
reason = "cfg reset through its two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func", "mbist"]
reason = "core reset through its two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["core_rst_stage_n"]
modes = ["func", "mbist"]
reason = "synthesis maps the synchronizer's test bypass with a consensus term, which leaves the raw reset a structural path to the next stage; with test_mode held at 0 that stage takes the synchronized reset alone"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TAP reset: tms is held high while trst_n rises, so the controller stays in Test-Logic-Reset whichever tck edge sees the release; the release is bounded to one core period by the constraints"

# The register that ends the chain follows the placement: u_reg_block's in release 1.0, the cfg
# reset synchronizer's in release 1.1, and u_reg_block's again once the spare flops joined the
# chains in release 1.2.
[[crossing]]
scheme = "static"
from = ["u_reg_block.reg_rdata[30]"]
to = ["scan_out*"]
reason = "the top chain that ends on a cfg_clk register: scan outputs are read by the tester in shift mode only, and are quiet at speed"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from core_clk to cfg_clk; it feeds only a scan input"

[[allow]]
what = "unread_input"
names = ["msg*_req_data[0]", "msg*_req_data[1]", "msg*_req_data[2]", "msg*_req_data[3]", 
    "msg*_req_data[4]", "msg*_req_data[5]", "msg*_req_data[6]", "msg*_req_data[7]", 
    "msg*_req_data[80]", "msg*_req_data[81]", "msg*_req_data[82]", "msg*_req_data[83]", 
    "msg*_req_data[84]", "msg*_req_data[85]", "msg*_req_data[86]", "msg*_req_data[87]", 
    "msg*_req_data[88]", "msg*_req_data[89]", "msg*_req_data[90]", "msg*_req_data[91]", 
    "msg*_req_data[92]", "msg*_req_data[93]", "msg*_req_data[94]", "msg*_req_data[95]", 
    "msg*_req_data[96]", "msg*_req_data[97]", "msg*_req_data[98]", "msg*_req_data[99]", 
    "msg*_req_data[100]", "msg*_req_data[101]", "msg*_req_data[102]", "msg*_req_data[103]", 
    "msg*_req_data[176]", "msg*_req_data[177]", "msg*_req_data[178]", "msg*_req_data[179]", 
    "msg*_req_data[180]", "msg*_req_data[181]", "msg*_req_data[182]", "msg*_req_data[183]", 
    "msg*_req_data[184]", "msg*_req_data[185]", "msg*_req_data[186]", "msg*_req_data[187]", 
    "msg*_req_data[188]", "msg*_req_data[189]", "msg*_req_data[190]", "msg*_req_data[191]", 
    "msg*_rsp_data[0]", "msg*_rsp_data[1]", "msg*_rsp_data[2]", "msg*_rsp_data[3]", 
    "msg*_rsp_data[4]", "msg*_rsp_data[5]", "msg*_rsp_data[6]", "msg*_rsp_data[7]", 
    "msg*_rsp_data[80]", "msg*_rsp_data[81]", "msg*_rsp_data[82]", "msg*_rsp_data[83]", 
    "msg*_rsp_data[84]", "msg*_rsp_data[85]", "msg*_rsp_data[86]", "msg*_rsp_data[87]", 
    "msg*_rsp_data[88]", "msg*_rsp_data[89]", "msg*_rsp_data[90]", "msg*_rsp_data[91]", 
    "msg*_rsp_data[92]", "msg*_rsp_data[93]", "msg*_rsp_data[94]", "msg*_rsp_data[95]", 
    "msg*_rsp_data[96]", "msg*_rsp_data[97]", "msg*_rsp_data[98]", "msg*_rsp_data[99]", 
    "msg*_rsp_data[100]", "msg*_rsp_data[101]", "msg*_rsp_data[102]", "msg*_rsp_data[103]", 
    "msg*_rsp_data[176]", "msg*_rsp_data[177]", "msg*_rsp_data[178]", "msg*_rsp_data[179]", 
    "msg*_rsp_data[180]", "msg*_rsp_data[181]", "msg*_rsp_data[182]", "msg*_rsp_data[183]", 
    "msg*_rsp_data[184]", "msg*_rsp_data[185]", "msg*_rsp_data[186]", "msg*_rsp_data[187]", 
    "msg*_rsp_data[188]", "msg*_rsp_data[189]", "msg*_rsp_data[190]", "msg*_rsp_data[191]", 
    "time_in[32]", "time_in[33]", "time_in[34]", "time_in[35]", "time_in[36]", "time_in[37]", 
    "time_in[38]", "time_in[39]", "time_in[40]", "time_in[41]", "time_in[42]", "time_in[43]", 
    "time_in[44]", "time_in[45]", "time_in[46]", "time_in[47]"]
reason = "the block keeps the low 32 bits of every time stamp, and the reserved byte of each message is not used"
