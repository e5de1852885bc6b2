# Attribute decoder and interpolator: the specification's limits.

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells. The ceiling is twice that, because
# synthesis settings alone move the count by half.
cells = 100000

[timing]
# Gray pointers and reset synchronizer inputs, bounded to one core period
max_delay_ns = 0.909

# Functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

# Scan shift mode, both clocks from the tester
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Parameter stream from the far fabric
[[timing.port]]
name = ["param_*"]
modes = ["func"]
input_ns = [0.0, 0.690]
output_ns = [0.0, 0.690]
load_ff = 10

# Coverage from the adjacent rasterizer
[[timing.port]]
name = ["cov_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

# Fragment output
[[timing.port]]
name = ["frag_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# Every other port and mode, scan ports in shift among them
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[limits]
# Static IR drop, on each rail
ir_drop_pct = 3

[power]
# Macro power for IR analysis
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0

[routing]
# Signals on M1 to M7; the grid ties to the chip's M8 and M9
top_layer = "M7"
top_supply_layer = "M9"

# Interpolator throughput, one FP32 component per lane per cycle
[[goal]]
figure = "bench_lane_throughput"
min = 1.0

# Fixed quad latency of 9 core cycles for every quad of a resident tile
[[goal]]
figure = "bench_quad_latency_min"
min = 9

[[goal]]
figure = "bench_quad_latency_max"
max = 9

# Decoder and setup rates
[[goal]]
figure = "bench_decode_words_per_cycle"
min = 4.0

[[goal]]
figure = "bench_setup_cycles_per_plane"
max = 2.0

# Outline of the area-recovery release: the L in a 1.3:1 box at least 10%
# smaller than the 246.456 x 189.54 um box fixed at RTL freeze (46,713 um2)
[[goal]]
figure = "die_area_um2"
max = 42042
