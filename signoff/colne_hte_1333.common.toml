# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/ram_fault_pkg.sv", "models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/ram_fault_pkg.sv", "models/fakeregfile_64x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_run_q*"]
reason = "BIST run level into its two-flop synchronizer in clk, which has no reset, so that a level left set after a run is not taken for a new rising edge when a core reset ends"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["func", "bist"]
reason = "the reset asserts every flop of its domain at once, through logic into their synchronous reset, and is released through the two flops of reset_sync. The scheme reset does not cover that assertion path, so it is listed here and not verified by structure"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["scan_shift", "scan_capture"]
reason = "scan mode bypasses the reset synchronizers, and the tester drives the resets as data timed with the clocks"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP's flops are reset asynchronously by trst_n, which is released while tck is stopped or TMS is high, when every TAP flop's next state equals its reset value"

# Scan mode leaves the TAP through u_tap.u_scan_mode_buffer.u_buf, whose output every mode holds
# by case analysis, so its static crossing into clk and pclk is not searched and needs no entry.

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q*"]
reason = "APB request level of the four-phase handshake into its two-flop synchronizer in clk, which the core reset sets, so that a request left from before the reset is not served"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge_q*"]
reason = "core acknowledge level of the four-phase handshake into its two-flop synchronizer in pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2_q*"]
reason = "the core reset state into its two-flop synchronizer in pclk, so that the APB slave answers an access during a core reset with an error"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr_q*", "u_apb.hold_wdata_q*", "u_apb.hold_write_q*"]
to = ["u_apb.access_addr_q*", "u_apb.access_wdata_q*", "u_apb.access_write_q*"]
reason = "the APB side holds the access still from before it raises the request until the acknowledge, and the core loads it only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_data_q*", "u_apb.response_error_q*"]
to = ["u_apb.prdata_q*", "u_apb.pslverr_q*"]
reason = "the core loads the response at the edge that raises the acknowledge and holds it until the next request, and the APB side loads it only under the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done_q*"]
to = ["u_tap.u_done_sync.stage1_q*"]
reason = "BIST done level into its two-flop synchronizer in tck"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.done_q*", "u_mbist.entry_flag_q*", "u_mbist.entry_first_q*", "u_mbist.count_flag_q*", "u_mbist.count_first_q*"]
to = ["u_tap.status_shift_q*"]
reason = "the BIST results hold still while done is high, and the TAP captures them only under its synchronized done"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lockup latches where a scan chain passes from one clock domain to another"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register takes more than the low eight bits of the APB write data"

# TEST LOGIC
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
