# vpp_slice_4tap: the slice built with the planned 4 scaler taps, placed four times in arvensis_vpp_4tap.
# Port budgets of the slice follow from the top's plan and stand in the project's own configuration.
kind = "block"
kit = "ihp-sg13g2"
cells = 38000                      # twice the planned 19,000 of a 4-tap slice

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail, shared with the top

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 9.259

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.259                  # 108 MHz
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz scan shift
uncertainty_ns = [0.05, 0.28]

[[goal]]
figure = "bench_line_clocks"       # FIGURE line_clocks: clocks to deliver a 1280-pixel line
max = 1600

[[goal]]
figure = "die_area_um2"            # frozen outline: die 1309.64 x 2609.42 um from the origin, core 1:2 at 52%
min = 3417100
max = 3417700
