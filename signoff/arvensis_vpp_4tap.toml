# arvensis_vpp_4tap: the top with four vpp_slice_4tap partitions, the derivative of release 1.1
include = ["signoff/arvensis_vpp_4tap.limits.toml", "signoff/parts/arvensis_vpp.toml"]
design = "designs/arvensis_vpp_4tap.json"

# The top holds four slices, so its tools get three times the usual time
patience = 3

[files]
synth = "build/arvensis_vpp_4tap/synth/arvensis_vpp.v"
def = "build/arvensis_vpp_4tap/final/arvensis_vpp.def"
gds = "build/arvensis_vpp_4tap/final/arvensis_vpp.gds"

# The slice module keeps its name; its views and sign-off run are those of the level vpp_slice_4tap
[[macro]]
name = "vpp_slice"
lef = "build/vpp_slice_4tap/abstract/vpp_slice.lef"
gds = "build/vpp_slice_4tap/final/vpp_slice.gds"
lib = { slow = "build/vpp_slice_4tap/abstract/vpp_slice_slow.lib", typical = "build/vpp_slice_4tap/abstract/vpp_slice_typ.lib", fast = "build/vpp_slice_4tap/abstract/vpp_slice_fast.lib" }
report = "build/signoff/vpp_slice_4tap/report.json"

# Release 1.3: the top's own logic, without its slices and FIFO macros, draws no more than
# release 1.2's 9.28 mW on the same workload and corner
[[goal]]
figure = "own_logic_power_mw"
value = "power_mw - macro_power_mw"
max = 9.28
