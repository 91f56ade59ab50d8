# cedrela_fg_full_rate: limits from the specification for the full-rate grade
# of the flat block (ASAP7). It is the same function, outline and pins as the
# base grade, with the core clock raised so that one table access per two
# cycles meets the minimum-frame packet rate of one 400GbE port:
# 400 Gb/s / (84 bytes x 8) = 595.24 M packets/s, so clk >= 1.1905 GHz (840 ps).
kind = "block"
kit = "asap7"

# Planned size is about 48,000 cells, as for the base grade. Synthesis may give
# 1.5 times this setting, so the ceiling on synthesized cells is 96,000.
cells = 64000

# Static drop limit is 3% per rail at 1.25 times power-virus power.
# At 1.0 times that power the limit is 3% / 1.25 = 2.4%.
[limits]
ir_drop_pct = 2.4

# Signals on M1 to M7; M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power under the power virus, in mW for each instance (estimates: the
# macros have no power model). The base grade's 3.0 and 1.8 mW at 941 ps,
# scaled by the clock: 941 / 840.
[power]
macro_mw = { fakeram_256x128 = 3.37, fakeram_256x64 = 2.02 }

# ---------------------------------------------------------------- clocks
# Core clock 1.1905 GHz in functional and MBIST modes; scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.840
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# APB clock 100 MHz, asynchronous to the core clock
[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------- ports
# The delays outside the block do not shrink with the clock: the budgets
# stay those of the base grade.
# Header vector input
[[timing.port]]
name = ["hv_*"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 0.380]

# Descriptor output
[[timing.port]]
name = ["desc_*"]
modes = ["func", "shift", "mbist"]
output_ns = [0.0, 0.420]

# APB, on pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan data, timed in shift mode only
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ---------------------------------------------------------------- goals
# Throughput and latency, from FIGURE lines of the power-virus workload run
# at the full-rate period: one fragment per two cycles and one vector per
# cycle at 840 ps, latency still at most 15 cycles
[[goal]]
figure = "bench_fragment_rate_mps"
min = 595.2

[[goal]]
figure = "bench_vector_rate_mvps"
min = 1190.4

[[goal]]
figure = "bench_latency_cycles"
max = 15

# ---------------------------------------------------------------- outline
# The base grade's outline, so that either grade drops into the same place:
# die 307.206 x 142.020 um (2.2:1)
[[goal]]
figure = "die_area_um2"
min = 43629.0
max = 43630.0
