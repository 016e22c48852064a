# Barberry-TL top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 148000                     # twice the top level's own estimate of 74,000 (the four ports, flat)

[limits]
ir_drop_pct = 2.1                  # 3% at 1.25 x peak is 2.4% at the peak workload; 2.1% here, 0.3% inside tl_aon

[routing]
top_layer = "M7"                   # M8 and M9 carry power only

[power]
macro_mw = { fakeregfile_128x64 = 2.5 }

# scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# 1.35 GHz at SS, 0.63 V, 100 C
[[timing.clock]]
name = ["clk_tl"]
modes = ["func", "pdown"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# 250 MHz, asynchronous to clk_tl
[[timing.clock]]
name = ["clk_cfg"]
modes = ["func", "pdown"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.022]

# lanes, west edge
[[timing.port]]
name = ["ln*"]
modes = ["func", "pdown", "shift"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.296]

# adapters, east edge
[[timing.port]]
name = ["ad*"]
modes = ["func", "pdown", "shift"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

# register port, north edge at the west end
[[timing.port]]
name = ["cfg_*"]
modes = ["func", "pdown", "shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained workload: all four ports, both directions, back-to-back maximum-size packets
[[goal]]
figure = "bench_packet_cycles"
max = 65.0

# lane pins to the first word at the adapter output, lanes aligned, no contention
[[goal]]
figure = "bench_rx_latency_cycles"
max = 12

# outline fixed at RTL freeze: 66% utilization of the frozen synthesized area, 1.6:1, long side east-west
# (about 240 x 150 um; the die read at freeze was 238.572 x 151.2 um, 36,072 um2)
[[goal]]
figure = "die_area_um2"
max = 36100.0
