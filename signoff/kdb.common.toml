# Lemur-KDB sign-off settings shared by the base and ECO revisions

# modes
[[mode]]
name = "func"
sdc = ["constraints/kdb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kdb_shift.sdc"]

# kit macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# scan is stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

# structure
[[allow]]
what = "unread_input"
names = [
  "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]",
  "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]",
  "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
  "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
  "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
  "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"
]
reason = "CTRL, IRQ_STATUS and IRQ_ENABLE use write data bits 1:0, and every other bit is reserved and ignores writes"

[[allow]]
what = "unread_input"
names = [
  "s_axis_tkeep[1]", "s_axis_tkeep[2]", "s_axis_tkeep[3]", "s_axis_tkeep[4]",
  "s_axis_tkeep[5]", "s_axis_tkeep[6]", "s_axis_tkeep[7]", "s_axis_tkeep[9]",
  "s_axis_tkeep[10]", "s_axis_tkeep[11]", "s_axis_tkeep[12]", "s_axis_tkeep[13]",
  "s_axis_tkeep[14]", "s_axis_tkeep[15]", "s_axis_tkeep[17]", "s_axis_tkeep[18]",
  "s_axis_tkeep[19]", "s_axis_tkeep[20]", "s_axis_tkeep[21]", "s_axis_tkeep[22]",
  "s_axis_tkeep[23]", "s_axis_tkeep[25]", "s_axis_tkeep[26]", "s_axis_tkeep[27]",
  "s_axis_tkeep[28]", "s_axis_tkeep[29]", "s_axis_tkeep[30]", "s_axis_tkeep[31]"
]
reason = "the input stream takes the byte keep of the first byte of each point only, on the last beat"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.pull_req", "u_cdc.pull_ack", "u_cdc.push_req", "u_cdc.push_ack"]
reason = "request and acknowledge levels of the configuration pull and the status push, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.pull_hold"]
to = ["u_cdc.cfg_word"]
reason = "the configuration hold register is stable while the pull acknowledge is high, and the core takes it when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.push_hold"]
reason = "the status hold register is stable while the push request is high, and the APB side takes it when the synchronized request rises"
