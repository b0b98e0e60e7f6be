# Settings of the slice that every build configuration shares: modes, line stores, the capture
# clock, port budgets, inserted scan ports and unread inputs. Each configuration's file includes
# this one.

[[mode]]
name = "func"
sdc = ["constraints/vpp_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpp_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vpp_slice/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# Port budgets of a hop between two blocks (Arvensis-VPP specification, Memories and timing budgets)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

# Scan capture runs on the tester's clock, which the locked limits leave out
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0                   # 25 MHz, as in shift
uncertainty_ns = [0.05, 0.28]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Head registers hold at most 10 bits, so the upper write data bits select nothing
[[allow]]
what = "unread_input"
names = ["cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no head register is wider than 10 bits; the upper bits of a write are ignored as the interface description states"

# The slice reads test_mode nowhere since the clock gates' test enable became scan_en alone
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the clock gates' test enable is scan_en, and the slice has no reset synchronizer for test_mode to bypass; the pin stays so that the slice's outline and pin order stay as they were"
