# vpp_slice_4tap: the slice built with 4 scaler taps, the derivative of release 1.1
include = ["signoff/vpp_slice_4tap.limits.toml", "signoff/parts/vpp_slice.toml"]
design = "designs/vpp_slice_4tap.json"

[files]
synth = "build/vpp_slice_4tap/synth/vpp_slice.v"
def = "build/vpp_slice_4tap/final/vpp_slice.def"
gds = "build/vpp_slice_4tap/final/vpp_slice.gds"

# Release 1.3: at least 10% under release 1.2's 32.38 mW on the same workload and corner
[[goal]]
figure = "power_mw"
max = 29.14
