# Speed grade 2: the core clock at 140 MHz (7.143 ns), 3% setup uncertainty;
# every other figure is the standard grade's
kind = "block"
kit = "ihp-sg13g2"
cells = 52000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.143
uncertainty_ns = [0.05, 0.214]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[goal]]
figure = "bench_line_cycles"
max = 544

# Outline at RTL freeze: 1,314 x 1,314 um, the partition at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 1730000
