# Compact derivative of the parameter-buffer decompressor and vertex fetch block (pbd_compact):
# the specification's limits of pbd, on a smaller 3:2 outline for the same RTL, macros and pins.
kind = "block"
kit = "asap7"
cells = 100000                     # planned about 50,000 instances; a ceiling of twice that

[limits]
ir_drop_pct = 3.0                  # static drop, each rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power only

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_64x256 = 5.0

[timing]
max_delay_ns = 0.943               # longest bound on a crossing or an asynchronous input: one core period

# core clock, 1.06 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# fabric clock, 400 MHz, asynchronous to the core clock
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.060]

# scan shift at 100 MHz, both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# L2 read request and return, north edge
[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# tiler decode and fetch links, west edge
[[timing.port]]
name = ["tl_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# vertex port to rasterizer setup, south edge
[[timing.port]]
name = ["vx_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# AHB-Lite register port on the fabric clock, east edge
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# scan data ports in shift
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every other port and mode: 40% of its clock's period, drivers and loads for all
[[timing.port]]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# throughput and latency, from the testbench's sustained workload and all runs
[[goal]]
figure = "bench_decode_vertices_per_cycle"
min = 1.0

[[goal]]
figure = "bench_fetch_vertices_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 6

# outline of the derivative: the 3:2 die whose core, in whole 2.16 um steps, comes nearest 55%
# starting utilization of the frozen netlist (83 steps: core 268.92 x 179.28 um, 54.7%),
# die 275.40 x 183.60 um with pbd's pin margins
[[goal]]
figure = "die_area_um2"
min = 50558.0
max = 50568.0
