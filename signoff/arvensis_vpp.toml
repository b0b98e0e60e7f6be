# arvensis_vpp: the top, with four vpp_slice partitions, release 1.0 (2 scaler taps)
include = ["signoff/arvensis_vpp.limits.toml", "signoff/parts/arvensis_vpp.toml"]
design = "design.json"

# The top holds four slices, so its tools get three times the usual time
patience = 3

[files]
synth = "build/arvensis_vpp/synth/arvensis_vpp.v"
def = "build/arvensis_vpp/final/arvensis_vpp.def"
gds = "build/arvensis_vpp/final/arvensis_vpp.gds"

[[macro]]
name = "vpp_slice"
lef = "build/vpp_slice/abstract/vpp_slice.lef"
gds = "build/vpp_slice/final/vpp_slice.gds"
lib = { slow = "build/vpp_slice/abstract/vpp_slice_slow.lib", typical = "build/vpp_slice/abstract/vpp_slice_typ.lib", fast = "build/vpp_slice/abstract/vpp_slice_fast.lib" }

# Release 1.3: the top's own logic, without its slices and FIFO macros, draws no more than
# release 1.2's 9.30 mW on the same workload and corner
[[goal]]
figure = "own_logic_power_mw"
value = "power_mw - macro_power_mw"
max = 9.30
