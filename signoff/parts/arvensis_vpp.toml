# Settings of the top that every build configuration shares: modes, FIFOs, the capture clock,
# port budgets, inserted scan ports, unread inputs and crossings. Each configuration's file
# includes this one, and names its own slice views.

[[mode]]
name = "func"
sdc = ["constraints/arvensis_vpp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arvensis_vpp/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/arvensis_vpp/capture.sdc"]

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

# Scan capture runs both clock pins on the tester's clock, which the locked limits leave out
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0                   # 25 MHz, as in shift
uncertainty_ns = [0.05, 0.28]

# In capture every port keeps half the 40 ns period outside the block, as in shift
[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched after the first global placement"

# APB accesses are whole words, so the byte address bits are not decoded
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words; the two byte-address bits select nothing"

# Bridge between pclk and clk (Arvensis-VPP specification, Configuration bridge)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.req_q", "u_apb_slave.u_core_alive_sync.stage2_q", "u_cfg_master.ack_q", "u_cfg_master.status_q"]
reason = "four-phase request and acknowledge, the pclk side's synchronized view of the core reset, and the registered error flags of the heads, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.held_addr", "u_apb_slave.held_head", "u_apb_slave.held_core", "u_apb_slave.held_write", "u_apb_slave.held_wdata"]
reason = "held on pclk from the request until the acknowledge; the clk side reads them only after the synchronized request, held_core choosing the memory test registers over a head"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_master.rdata_q"]
reason = "held on clk from the acknowledge until the request falls; the pclk side takes it only after the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.feed_q", "u_core_reset.stage_q", "u_core_reset.u_sync.stage1_q", "u_core_reset.u_sync.stage2_q"]
reason = "the core reset pin asserts asynchronously and is released through the core reset synchronizer and its feed registers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_apb_reset_sync.stage1_q", "u_apb_reset_sync.stage2_q"]
reason = "the APB reset pin asserts asynchronously and is released through its own synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_apb_reset_sync.stage2_q", "u_core_reset.feed_q[4]"]
reason = "each side of the bridge catches the other domain's reset in a pulse catcher followed by a two-flop synchronizer"

# In capture test_mode takes both reset pins past their synchronizers
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n", "presetn"]
reason = "test_mode bypasses the reset synchronizers, so each reset pin reaches its registers and the slices directly, and the tester holds both pins high through capture"
