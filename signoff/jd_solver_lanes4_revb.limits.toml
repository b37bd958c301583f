# Mirpur-JD joint-detection solver, four lanes, rev B: the specification's limits, the same as the four-lane base revision's
kind = "block"
kit = "ihp-sg13g2"
# planned size at four lanes is about 100,000 instances; this is a ceiling at twice that
cells = 200000

[limits]
ir_drop_pct = 3.0

# signals on Metal1 to Metal5; grid on Metal5 and TopMetal1; TopMetal2 is the chip's
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks: the first entry that matches binds, so each names its mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets, functional mode only
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "dm_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "dl_west_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "dl_east_*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# throughput, from the workload run's FIGURE lines
[[goal]]
figure = "bench_field_cycles"
max = 34500

[[goal]]
figure = "bench_timeslot_cycles"
max = 17000

# eight carrier-sectors at three timeslots within one 5 ms subframe
[[goal]]
figure = "bench_subframe_cycles"
max = 625000

# the workload run serves the site's eight carrier-sectors
[[goal]]
figure = "bench_carrier_sectors"
min = 8

# outline: under 7 mm2 with the macros, about 1.6:1 with the long side east-west;
# fixed at RTL freeze at 3280.32 x 2071.44 um, from 60% starting utilization
[[goal]]
figure = "die_area_um2"
min = 6794000
max = 6796000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.5
max = 1.7
