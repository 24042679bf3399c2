# Queenstown-NIE top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 20000

# Static IR: 3% a rail shared out as 2% in the top and 1% in each partition
[limits]
ir_drop_pct = 2.0

# Signals on M1 to M7, power grid on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks in mission mode
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Ingress streams: 410 ps on inputs, 380 ps on tready
[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Egress streams: 380 ps on outputs, 410 ps on tready
[[timing.port]]
name = "tx*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# AXI4-Lite on the divided clock: 900 ps both ways
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Line rate on every port, from the sustained workload
[[goal]]
figure = "bench_port_gbps"
min = 140.8

# First beat at most 16 cycles after the release time, without contention
[[goal]]
figure = "bench_release_latency_cycles"
max = 16

# Outline at RTL freeze: 669 x 446 um, from the slices and the scheduler at
# their starting utilization, 12 um channels and the keep-out's place
[[goal]]
figure = "die_area_um2"
max = 298374

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.4995
max = 1.5005
