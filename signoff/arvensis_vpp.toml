# arvensis_vpp: the top, with four vpp_slice partitions
include = "signoff/arvensis_vpp.limits.toml"
design = "design.json"

[files]
synth = "build/arvensis_vpp/synth/arvensis_vpp.v"
def = "build/arvensis_vpp/final/arvensis_vpp.def"
gds = "build/arvensis_vpp/final/arvensis_vpp.gds"

[[mode]]
name = "func"
sdc = ["constraints/arvensis_vpp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arvensis_vpp/shift.sdc"]

[[macro]]
name = "vpp_slice"
lef = "build/vpp_slice/abstract/vpp_slice.lef"
gds = "build/vpp_slice/final/vpp_slice.gds"
lib = { slow = "build/vpp_slice/abstract/vpp_slice_slow.lib", typical = "build/vpp_slice/abstract/vpp_slice_typ.lib", fast = "build/vpp_slice/abstract/vpp_slice_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# Test pins come from the chip's test controller beside the block
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# In shift every port keeps half the 40 ns shift period outside the block
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched after the first global placement"
