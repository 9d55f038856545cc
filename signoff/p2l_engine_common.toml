# The timing audit of the routed design (94,000 cells, both configurations side by side)
# ran past the 60-minute time-out of patience 3
patience = 8

[[mode]]
name = "func"
sdc = ["constraints/p2l_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/p2l_engine_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in by the layout flow"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between core_clk and apb_clk"

[[allow]]
what = "constant_output"
names = [
  "mc_req_data[46]", "mc_req_data[47]", "mc_req_data[48]", "mc_req_data[49]",
  "mc_req_data[50]", "mc_req_data[51]", "mc_req_data[52]", "mc_req_data[53]", "mc_req_data[54]",
  "mc_req_data[55]", "mc_req_data[56]", "mc_req_data[57]", "mc_req_data[58]", "mc_req_data[59]",
  "mc_req_data[60]", "mc_req_data[61]", "mc_req_data[62]", "mc_req_data[63]", "rl_data[89]",
  "rl_data[90]", "rl_data[91]", "rl_data[92]", "rl_data[93]", "rl_data[94]", "rl_data[95]",
  "rl_data[120]", "rl_data[121]", "rl_data[122]", "rl_data[123]", "rl_data[124]", "rl_data[125]",
  "rl_data[126]"
]
reason = "reserved bits of mc_req and rl words are zero"

[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]",
  "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]",
  "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
  "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
  "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
  "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
  "mc_rsp_data[33]", "mc_rsp_data[34]", "mc_rsp_data[35]", "mc_rsp_data[36]", "mc_rsp_data[37]",
  "mc_rsp_data[38]", "mc_rsp_data[39]", "mc_rsp_data[46]", "mc_rsp_data[47]", "mc_rsp_data[48]",
  "mc_rsp_data[49]", "mc_rsp_data[50]", "mc_rsp_data[51]", "mc_rsp_data[52]", "mc_rsp_data[53]",
  "mc_rsp_data[54]", "mc_rsp_data[55]", "mc_rsp_data[56]", "mc_rsp_data[57]", "mc_rsp_data[58]",
  "mc_rsp_data[59]", "mc_rsp_data[60]", "mc_rsp_data[61]", "mc_rsp_data[62]", "mc_rsp_data[63]",
  "mc_ack_data[56]", "mc_ack_data[57]", "mc_ack_data[58]", "mc_ack_data[59]", "mc_ack_data[60]",
  "mc_ack_data[61]", "mc_ack_data[62]", "mc_ack_data[63]", "fb_cmp_data[62]", "fb_cmp_data[63]",
  "fb_cmp_data[126]", "fb_cmp_data[127]"
]
reason = "reserved bits of fb_cmp lanes, mc_rsp and mc_ack words, APB byte offset, and APB write data above the widest register field"

# CLOCK CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.meta"]
reason = "asynchronous reset pin into its own reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["apb_rst_n"]
to = ["u_apb_reset.meta"]
reason = "asynchronous reset pin into its own reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_apb_reset.rst", "u_core_reset.rst"]
reason = "each domain's synchronized reset enters the other domain through a synchronizer and clears that end of the handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_counters.control_acknowledge", "u_apb.u_counters.snapshot_acknowledge", "u_apb.u_registers.control_request", "u_apb.u_registers.snapshot_request"]
reason = "request and acknowledge toggles of the CTRL and counter-snapshot handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_counters.g_snapshot[*].held"]
to = ["u_apb.u_registers.error", "u_apb.u_registers.g_shadow[*].held"]
reason = "counter snapshot held stable from the acknowledge toggle until the APB side has copied it"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_registers.control_data"]
to = ["u_apb.u_counters.ctrl"]
reason = "CTRL value held stable from the request toggle until the core side has copied it"
