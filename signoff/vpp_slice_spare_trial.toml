# vpp_slice-spare-trial: spare cells of the 2-tap slice wired by metal only, not released
include = ["signoff/vpp_slice.limits.toml", "signoff/parts/vpp_slice.toml"]
name = "vpp_slice-spare-trial"
design = "designs/vpp_slice.json"

# Build folder, and the trial's folder inside it
[vars]
build = "build"
trial = "vpp_slice_spare_trial"

[files]
synth = "$build/vpp_slice/synth/vpp_slice.v"
def = "$build/$trial/final/vpp_slice.def"
gds = "$build/$trial/final/vpp_slice.gds"

# The netlist and the clock tree change on purpose: the flop becomes a new sink of a leaf of clk
[frozen]
start = "$build/vpp_slice/final/vpp_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the trial wires a spare NAND2 and a spare flop into the slice on Metal1 to Metal5 alone, and the supply grid on the top metals stays"

# Goals of the trial on the frozen figures
# The trial reroutes the two tie nets it cuts, the two signals, the clock leaf and the reset that
# gain a pin, and the one net it adds from the NAND2 to the flop.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 7
