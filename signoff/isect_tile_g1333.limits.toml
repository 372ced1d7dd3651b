# Intersection tile at the 1.333 GHz speed grade: the part's limits with the grade's period
kind = "block"
kit = "asap7"
cells = 36000                  # twice the planned 18,000 cells at two lanes

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% per rail, the array takes 2%

[routing]
top_layer = "M6"

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.750              # 1.333 GHz, a quarter of the LPDDR5X-10667 write clock
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_shift"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["func", "shift"]
period_ns = 0.750
uncertainty_ns = [0.008, 0.025]

# GOALS
[[goal]]
figure = "die_area_um2"
max = 5393.5                   # 73.44 x 73.44 um outline from 70% utilization at RTL freeze
