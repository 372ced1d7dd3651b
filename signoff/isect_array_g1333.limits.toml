# Intersection array at the 1.333 GHz speed grade: the part's limits with the grade's periods and SRAM power
kind = "block"
kit = "asap7"
cells = 84000                  # twice the planned 42,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the array's share of the 3% per rail, the tile takes 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_64x256 = 4.45, fakeram_256x128 = 5.56, fakeram7_256x32 = 5.56 }   # 4 and 5 mW at 1.2 GHz, scaled to the clock

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.750              # 1.333 GHz, a quarter of the LPDDR5X-10667 write clock
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 1.500              # clk_core divided by two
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

# PORTS
[[timing.port]]
name = ["req_*", "hit_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["l1_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["axi_*", "aresetn"]     # aresetn is the AXI4-Lite reset
modes = ["func"]
input_pct = [0, 45]            # of the 667 MHz period
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# GOALS
[[goal]]
figure = "row_pair_interval_over_schedule"
value = "bench_row_pair_interval - max(9, 24 / bench_lanes)"
max = 0.0                      # 24 cycles at one lane, 12 at two, 9 at three

[[goal]]
figure = "bench_hit_latency_cycles"
max = 120

[[goal]]
figure = "die_area_um2"
max = 136757.0                 # 407.16 x 335.88 um outline from 62% utilization of the placed column, release 1.1
