# modes

[[mode]]
name = "func"
sdc = ["constraints/weft_tc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/weft_tc_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/weft_tc_capture.sdc"]

# clocks and ports beyond the specification's limits
# sclk runs in func too, where it clocks only the switches' scan-enable latches,
# and the test modes rename it where it enters each switch

[[timing.clock]]
name = "sclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "sclk_*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["bwm_open*"]
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["s_axis_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["tx0_*", "tx1_*"]
modes = ["shift", "capture"]
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["bwm_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["apb_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# memories

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# crossings

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
modes = ["func"]
reason = "in func scan_en is low and nothing outside reads scan_out, which repeats the last flop of its chain; the tester strobes it only in shift, where that flop runs on sclk"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
modes = ["capture"]
reason = "in capture the controllers' scan-enable latches hold 0, so the last flop of an LCLK or FCLK chain runs on its functional clock for the capture pulse; scan_out repeats that flop and the tester strobes it only in shift, after scan_en has risen again and the flop runs on sclk"

[[crossing]]
scheme = "reset"
from = ["lrst_n", "frst_n", "prst_n"]
to = ["u_lrst_sync.u_sync.sample", "u_frst_sync.u_sync.sample", "u_prst_sync.u_sync.sample"]
reason = "each reset pin is asynchronous and is synchronized in its own domain"

[[crossing]]
scheme = "reset"
from = ["lclk_quiet", "u_ingress.u_link.lclk_up"]
reason = "the LCLK reset as status for the joint-reset decisions of the other domains: lclk_quiet stays low 16 lclk cycles past the reset, so that the PCLK domain sees even the shortest one, and lclk_up serves the FCLK side's in-packet flag, which counts its own reset 6 fclk cycles longer to meet it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_write.commit_gray", "u_ingress.u_read*.free_gray", "u_ingress.u_read*.release_gray"]
reason = "Gray-coded ring pointers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_read*.known_*"]
reason = "the read side's last word and count, echoed for a restart of the write side, which loads them only after four still cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_write.fclk_link", "u_ingress.u_link.lclk_state"]
reason = "link handshake between the write and read sides of the ring"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_*_initiator.request", "u_*regs.u_target.acknowledge", "u_*regs.u_target.ready"]
reason = "four-phase request and acknowledge of the register bridges"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.transfer_open", "u_*regs.u_target.transfer_reset"]
reason = "levels of the register bridges: the APB transfer open from its setup phase into each target, and the target's flag of a reset while it was open, read beside the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ploam_commit_toggle", "u_packer*.ploam_release_toggle"]
reason = "commit and release toggles of the PLOAM slots"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.joint_clear"]
reason = "the joint reset as the PCLK domain alone decides it, a level of one pclk cycle or more, which clears the release toggles; the lanes wait until it has reached them"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_*_initiator.request_*"]
reason = "register address, data and strobes, held from the request until the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_*regs.u_target.acknowledge_*"]
reason = "read data and error, held from the acknowledge until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_apb.key_staging"]
reason = "the staged key, held during the KEY_LOAD request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.ploam_msg"]
reason = "PLOAM message words, held while the lane owns the slot"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_write.slot"]
reason = "descriptor words, written before the commit pointer moves"

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and until then scan_out is tied low in the RTL"

# latches

[[allow]]
what = "latch"
names = ["scan_lockup_*", "u_lclk_ctrl.u_ctrl_sel_scan_enable.u_cell", "u_fclk_ctrl.u_ctrl_sel_scan_enable.u_cell"]
reason = "lock-up latches where a scan chain passes from one clock tree to another, and the controllers' sclk enables, which are latches open while sclk is low so the first unload pulse after a capture shifts"
