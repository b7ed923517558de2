# Dahlonega-PRACH beam slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 128000                     # twice the slice's estimate of 64,000

[limits]
ir_drop_pct = 0.5                  # partition's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# IR figures per SRAM instance
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeregfile_128x64 = 1.8

# Main clock 1,474.56 MHz at SS 0.63 V 100 C, scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Slice throughput: one repetition in 8,192 cycles divided by the lane count
[[goal]]
figure = "repetition_lane_cycles"
value = "bench_repetition_cycles * bench_lanes"
max = 8192
