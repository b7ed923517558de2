# Dahlonega-PRACH top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000                      # twice the top's own estimate of 25,000

[limits]
ir_drop_pct = 2.5                  # top grid's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Main clock 1,474.56 MHz at SS 0.63 V 100 C, ring clock 250 MHz, scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Sample streams from the beamformer; its 240 ps covers ready as well
[[timing.port]]
name = "smp*"
modes = ["func"]
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.240]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Preamble reports to the uplink controller; its 300 ps covers ready as well
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Register ring, timed to ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan shift: every port, tester budget of 30% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Slice throughput: one repetition in 8,192 cycles divided by the lane count
[[goal]]
figure = "repetition_lane_cycles"
value = "bench_repetition_cycles * bench_lanes"
max = 8192

# Rescan round trip, cancellation out of the detector to the farthest slice's first updated sum
[[goal]]
figure = "bench_rescan_cycles"
max = 20

# Every report within 10 us of its preamble's last subcarrier
[[goal]]
figure = "bench_report_latency_ns"
max = 10000

# Outline at RTL freeze: the 5:1 die that 60% utilization in the slices and
# 64% in the detector give, 942.52 x 188.46 um (177,627 um2), within 2%
[[goal]]
figure = "die_area_um2"
min = 174100
max = 181200

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 4.95
max = 5.05
