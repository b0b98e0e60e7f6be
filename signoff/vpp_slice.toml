# vpp_slice: the hardened slice of one head, release 1.0 (2 scaler taps)
include = ["signoff/vpp_slice.limits.toml", "signoff/parts/vpp_slice.toml"]
design = "designs/vpp_slice.json"

[files]
synth = "build/vpp_slice/synth/vpp_slice.v"
def = "build/vpp_slice/final/vpp_slice.def"
gds = "build/vpp_slice/final/vpp_slice.gds"

# Release 1.3: at least 10% under release 1.2's 27.21 mW on the same workload and corner
[[goal]]
figure = "power_mw"
max = 24.49
