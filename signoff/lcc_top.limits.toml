# lcc_top: limits of the top level, from the specification
kind = "block"
kit = "asap7"
cells = 60000                      # ceiling: twice the 30,000 planned for the top's own logic

[limits]
ir_drop_pct = 2.0                  # the top grid's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# camera streams, the ISP across the die
[[timing.port]]
name = ["cam_*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

# display controller readback
[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# verdicts and alarms to the safety island
[[timing.port]]
name = ["verdict_*", "alarm_*"]
modes = ["func"]
output_ns = [0.0, 0.355]

# register ring
[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# full search against the vertical blanking of a 120 Hz display (45 of 1,125 lines, 333 us)
[[goal]]
figure = "bench_search_cycles"
max = 470000

# search overhead at most 5% over 2,142 hypotheses of 2,304 samples
[[goal]]
figure = "search_lane_cycles"
value = "bench_search_cycles * bench_lanes"
max = 5181926

# outline from the partitions at 62%: three columns and two rows of 38,169 um2 each,
# two 11.66 um channels, a 51.8 um spine that holds the 45 um keep-out, edge strips
# no wider than a channel, 1.3:1; about 603 x 464 um, 279,500 um2; the margin covers
# the partition's own 1% and grid snapping
[[goal]]
figure = "die_area_um2"
max = 284000
