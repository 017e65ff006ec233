[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mtr_link/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtr_link/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mtr_link/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mtr_link/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by placement in the layout"

# port budgets of the partition, from the top's channel plan: messages arrive unregistered
# from the top's pins (560 ps there plus 100 ps of top wiring); every other input leaves a
# register in the top's hub or spine; outputs are caught by a register in the top
[[timing.port]]
name = ["req_data*", "rsp_data*"]
input_ns = [0.0, 0.66]

# valid bits: 200 ps of top wiring, kept from release 1.0, where link 3's crossed link 2
[[timing.port]]
name = ["req_valid*", "rsp_valid*"]
input_ns = [0.0, 0.76]

[[timing.port]]
name = ["rec_ready", "time_now*", "rb_req", "rb_we", "rb_addr*", "rb_wdata*", "bist_*", "core_rst_n", "link_hold", "link_id*", "scan_in*"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["rec_valid", "rec_data*", "viol_inc*", "rb_ack", "rb_rdata*", "bist_res_out", "scan_out*"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["rb_wdata[30]", "rb_wdata[31]"]
reason = "the widest partition register, TIMEOUT_LIMIT, holds 30 bits; bits 31 and 30 of a register write are reserved"
