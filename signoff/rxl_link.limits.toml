# Agung-RXL link partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 27000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
# Share of the 3% static drop per rail; the levels' drops add
ir_drop_pct = 1

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"

[power.macro_mw]
fakeram7_64x256 = 5.0

[[timing.clock]]
name = "lclk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "bench_flits_per_cycle"
min = 2

[[goal]]
figure = "bench_max_latency_cycles"
max = 12

# Outline at RTL freeze: the core at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 13081
