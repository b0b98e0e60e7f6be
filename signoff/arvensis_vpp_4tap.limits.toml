# arvensis_vpp_4tap: the top, with four vpp_slice_4tap partitions.
kind = "block"
kit = "ihp-sg13g2"
cells = 18000                      # twice the planned 9,000 of top logic

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail, shared with the slices

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 9.259               # crossings between pclk and clk, asynchronous resets

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.259                  # 108 MHz, four times the 27 MHz video reference
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0                   # 50 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz scan shift on both clock pins
uncertainty_ns = [0.05, 0.28]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 3.2]              # frame-buffer reader, adjacent
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["eg*"]
modes = ["func"]
input_ns = [0.0, 5.1]              # display transmitters, across the die
output_ns = [0.0, 5.1]

[[timing.port]]
name = ["line_lock"]
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes = ["func"]
input_ns = [0.0, 10.0]             # APB, against pclk
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[goal]]
figure = "bench_line_clocks"       # FIGURE line_clocks: worst clocks from line_lock to a line's 1280th pixel
max = 1600

[[goal]]
figure = "bench_head_skew"         # FIGURE head_skew: worst spread between heads of a line's first pixel
max = 0

[[goal]]
figure = "die_area_um2"            # frozen outline: die 5519.04 x 2989.98 um, 40 um channels between the slice dies
min = 16501400
max = 16502300
