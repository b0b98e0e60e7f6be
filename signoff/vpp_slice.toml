# vpp_slice: the hardened slice of one head
include = "signoff/vpp_slice.limits.toml"
design = "designs/vpp_slice.json"

[files]
synth = "build/vpp_slice/synth/vpp_slice.v"
def = "build/vpp_slice/final/vpp_slice.def"
gds = "build/vpp_slice/final/vpp_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/vpp_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpp_slice/shift.sdc"]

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
