# Speed grade 2: the core clock at 140 MHz (7.143 ns), 3% setup uncertainty;
# every other figure is the standard grade's
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.1

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.143
uncertainty_ns = [0.05, 0.214]

[[timing.clock]]
name = "clk_cam"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_ahb"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = "cam_*"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "trig_*"
modes = ["func"]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_lines_lost"
max = 0

# Outline at RTL freeze: about 3,350 x 2,832 um, the 2 x 2 partition array
# with 30 um channels, the west and south strips and the east column
[[goal]]
figure = "die_area_um2"
max = 9500000
