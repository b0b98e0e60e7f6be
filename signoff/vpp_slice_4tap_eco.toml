# vpp_slice_4tap-eco: release 1.4, the metal-only ECO of release 1.3's 4-tap slice
include = ["signoff/vpp_slice_4tap.limits.toml", "signoff/parts/vpp_slice.toml", "signoff/parts/eco.toml"]
name = "vpp_slice_4tap-eco"
design = "build/eco_rtl/vpp_slice_4tap_eco.json"

[files]
synth = "build/vpp_slice_4tap_eco/synth/vpp_slice.v"
def = "build/vpp_slice_4tap_eco/final/vpp_slice.def"
gds = "build/vpp_slice_4tap_eco/final/vpp_slice.gds"

[frozen]
start = "build/vpp_slice_4tap/final/vpp_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3's base layers are taped out; the ECO moves one OR input and rewires it on Metal1 to Metal3"

# Release 1.3's goal, at least 10% under release 1.2's 32.38 mW on the same workload and corner
[[goal]]
figure = "power_mw"
max = 29.14

# The slice's test_mode pin stays in the frozen outline, and the ECO leaves it unread
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the clock gates' test enable comes from scan_en alone since release 1.4, and the slice uses test_mode nowhere else; the pin stays because the outline and pins are frozen"

# A cell moved by one site, which the frozen placement must refuse
[[fault]]
name = "moved_cell"
build = "python3 tests/cases/eco_moved_cell.py build/vpp_slice_4tap_eco/final/vpp_slice.def"
fails = "frozen"

# A Metal5 wire moved by one track, which the frozen upper masks must refuse
[[fault]]
name = "moved_metal5_wire"
build = "python3 tests/cases/eco_moved_wire.py build/vpp_slice_4tap_eco/final/vpp_slice.def Metal5"
fails = "frozen"
