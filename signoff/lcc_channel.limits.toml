# lcc_channel: limits of the channel partition, from the specification
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the 50,000 planned at 24 lanes

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% static drop per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 1.5      # each SRAM at full load

# core clock, functional
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# core clock, scan shift
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# ring clock, asynchronous to the core clock
[[timing.clock]]
name = "clk_ring"
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.021]

# full search against the vertical blanking of a 120 Hz display (45 of 1,125 lines, 333 us)
[[goal]]
figure = "bench_search_cycles"
max = 470000

# search overhead at most 5% over 2,142 hypotheses of 2,304 samples
[[goal]]
figure = "search_lane_cycles"
value = "bench_search_cycles * bench_lanes"
max = 5181926

# outline at the 62% start utilization (RTL frozen): 38,169 um2 of die, 1% for row and site snapping
[[goal]]
figure = "die_area_um2"
max = 38600
