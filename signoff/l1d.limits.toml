# Zumbrota-L1D, the specification's limits for the level l1d

kind = "block"
kit = "asap7"

# planned size 48,000 cells; the size check allows 1.5 times this
cells = 48000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_64x64 = 1.5

# main clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# load-store unit, the adjacent neighbour
[[timing.port]]
name = "lsu_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# L2, routed through the load-store unit's channel
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 15

# reset and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# one hit per cycle in load-only and store-only streams, from the workload run
[[goal]]
figure = "bench_load_hits_per_kcycle"
min = 1000

[[goal]]
figure = "bench_store_hits_per_kcycle"
min = 1000

# outline fixed at RTL freeze from a starting utilization of 53%: die 146.880 x 220.320 um, 1.5:1, long side west
[[goal]]
figure = "die_area_um2"
max = 32361
