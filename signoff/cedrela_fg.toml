# ============================================================================
# cedrela_fg.toml   sign-off configuration of the flat block
# ============================================================================

include = ["signoff/cedrela_fg.limits.toml", "signoff/cedrela_fg.power.toml"]
design  = "design.json"
patience = 3

# Release 1.6: a layout of its own from the release 1.6 RTL, with the
# spare plan of release 1.4 and every spare free
[vars]
layout = "build/base_1_6/eco/cedrela_fg"

[files]
synth = "build/base_1_6/synth/cedrela_fg.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------- power
[power]
workload = "test=workload"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["hv_data[0]", "hv_data[1]", "hv_data[2]", "hv_data[3]", "hv_data[4]", "hv_data[5]", "hv_data[6]", "hv_data[7]", "hv_data[8]", "hv_data[9]", "hv_data[10]", "hv_data[11]", "hv_data[12]", "hv_data[13]", "hv_data[14]", "hv_data[15]", "hv_data[16]", "hv_data[17]", "hv_data[18]", "hv_data[19]", "hv_data[20]", "hv_data[21]", "hv_data[22]", "hv_data[23]", "hv_data[24]", "hv_data[25]", "hv_data[26]", "hv_data[27]", "hv_data[28]", "hv_data[29]", "hv_data[30]", "hv_data[31]", "hv_data[32]", "hv_data[33]", "hv_data[34]", "hv_data[35]", "hv_data[36]", "hv_data[37]", "hv_data[38]", "hv_data[39]", "hv_data[40]", "hv_data[41]", "hv_data[42]", "hv_data[43]", "hv_data[44]", "hv_data[45]", "hv_data[46]", "hv_data[47]", "hv_data[56]", "hv_data[57]", "hv_data[58]", "hv_data[59]", "hv_data[60]", "hv_data[61]", "hv_data[62]", "hv_data[63]", "hv_data[1040]", "hv_data[1041]", "hv_data[1042]", "hv_data[1043]", "hv_data[1044]", "hv_data[1045]", "hv_data[1046]", "hv_data[1047]", "hv_data[1048]", "hv_data[1049]", "hv_data[1050]", "hv_data[1051]", "hv_data[1052]", "hv_data[1053]", "hv_data[1054]", "hv_data[1055]", "hv_data[1056]", "hv_data[1057]", "hv_data[1058]", "hv_data[1059]", "hv_data[1060]", "hv_data[1061]", "hv_data[1062]", "hv_data[1063]", "hv_data[1064]", "hv_data[1065]", "hv_data[1066]", "hv_data[1067]", "hv_data[1068]", "hv_data[1069]", "hv_data[1070]", "hv_data[1071]", "hv_data[1072]", "hv_data[1073]", "hv_data[1074]", "hv_data[1075]", "hv_data[1076]", "hv_data[1077]", "hv_data[1078]", "hv_data[1079]", "hv_data[1080]", "hv_data[1081]", "hv_data[1082]", "hv_data[1083]", "hv_data[1084]", "hv_data[1085]", "hv_data[1086]", "hv_data[1087]"]
reason = "base header bytes 0 to 5 and 7, the ingress port number and the timestamp are fields that the checks do not use (port and register interface, section 2), and the descriptor does not carry them"

[[allow]]
what   = "unread_input"
names  = ["hv_data[345]", "hv_data[346]", "hv_data[409]", "hv_data[410]", "hv_data[473]", "hv_data[474]", "hv_data[537]", "hv_data[538]", "hv_data[601]", "hv_data[602]", "hv_data[665]", "hv_data[666]", "hv_data[729]", "hv_data[730]", "hv_data[793]", "hv_data[794]", "hv_data[857]", "hv_data[858]", "hv_data[921]", "hv_data[922]", "hv_data[985]", "hv_data[986]"]
reason = "bits 2 and 1 of byte 3 of each header position are the Fragment Header's reserved bits, and no other header kind reads byte 3"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.sync_stage1", "u_core_reset_sync.sync_stage2", "u_apb.u_core_down_sync.sync_stage1", "u_apb.u_core_down_sync.sync_stage2"]
modes  = ["func", "mbist"]
reason = "core reset pin, asserted asynchronously and released through the clk synchronizer and the APB side's core-in-reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb.u_apb_reset_sync.sync_stage1", "u_apb.u_apb_reset_sync.sync_stage2", "u_apb.u_bridge_reset_sync.sync_stage1", "u_apb.u_bridge_reset_sync.sync_stage2"]
modes  = ["func", "mbist"]
reason = "APB reset pin, released through the pclk synchronizer and the bridge's clk-side synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["mbist_mode"]
modes  = ["func"]
reason = "memory test mode pin, which has no clock and can change with clk running; every clk user reads its synchronizer u_mbist_mode_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req", "u_apb.ack"]
modes  = ["func", "mbist"]
reason = "request and acknowledge levels of the four-phase register bridge"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.req_addr", "u_apb.req_write", "u_apb.req_wdata"]
modes  = ["func", "mbist"]
reason = "request word held in pclk flops from the raise of the request until its acknowledge is seen, and loaded in clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.resp_rdata", "u_apb.resp_error"]
modes  = ["func", "mbist"]
reason = "response word held in clk flops while the acknowledge is high, and loaded in pclk on the synchronized acknowledge"

# ---------------------------------------------------------------- goals
# Hold at the fast corner and setup at the slow corner in every
# mode, with setup kept to 5 % of the period, and skew as the specification's
[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_mbist_FF_ns"
min    = 0.010

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.047

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.047

[[goal]]
figure = "setup_slack_mbist_SS_ns"
min    = 0.047

[[goal]]
figure = "clock_skew_ns"
max    = 0.080

# ---------------------------------------------------------------- power
# At least 10 % below release 1.4 under the power virus (115.15 mW)
[[goal]]
figure = "power_mw"
max    = 103.6

# ---------------------------------------------------------------- views
[[rebuilt]]
committed = "views/*.lib"
built     = "build/base_1_6/views/*.lib"

[[rebuilt]]
committed = "views/*.lef"
built     = "build/base_1_6/views/*.lef"
