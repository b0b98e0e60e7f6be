# arvensis_vpp-eco: release 1.4, the metal-only ECO of release 1.3's 2-tap top, with four ECO slices
include = ["signoff/arvensis_vpp.limits.toml", "signoff/parts/arvensis_vpp.toml", "signoff/parts/eco.toml"]
name = "arvensis_vpp-eco"
design = "build/eco_rtl/arvensis_vpp_eco.json"

# The top holds four slices, so its tools get three times the usual time
patience = 3

[files]
synth = "build/arvensis_vpp_eco/synth/arvensis_vpp.v"
def = "build/arvensis_vpp_eco/final/arvensis_vpp.def"
gds = "build/arvensis_vpp_eco/final/arvensis_vpp.gds"

[[macro]]
name = "vpp_slice"
lef = "build/vpp_slice_eco/abstract/vpp_slice.lef"
gds = "build/vpp_slice_eco/final/vpp_slice.gds"
lib = { slow = "build/vpp_slice_eco/abstract/vpp_slice_slow.lib", typical = "build/vpp_slice_eco/abstract/vpp_slice_typ.lib", fast = "build/vpp_slice_eco/abstract/vpp_slice_fast.lib" }
report = "build/signoff/vpp_slice-eco/report.json"

[frozen]
start = "build/arvensis_vpp/final/arvensis_vpp.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3's base layers are taped out; the ECO moves one OR input and rewires it on Metal1 to Metal3"

# Release 1.3's goal: the top's own logic, without its slices and FIFO macros, draws no more than
# release 1.2's 9.30 mW on the same workload and corner
[[goal]]
figure = "own_logic_power_mw"
value = "power_mw - macro_power_mw"
max = 9.30

# A cell moved by one site, which the frozen placement must refuse
[[fault]]
name = "moved_cell"
build = "python3 tests/cases/eco_moved_cell.py build/arvensis_vpp_eco/final/arvensis_vpp.def"
fails = "frozen"

# A Metal5 wire moved by one track, which the frozen upper masks must refuse
[[fault]]
name = "moved_metal5_wire"
build = "python3 tests/cases/eco_moved_wire.py build/arvensis_vpp_eco/final/arvensis_vpp.def Metal5"
fails = "frozen"
