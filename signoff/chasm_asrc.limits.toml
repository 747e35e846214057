# Chasm-ASRC top level, from the specification
kind = "block"
kit = "asap7"
cells = 40000                  # twice the top level's own estimate of 20,000 cells

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop; each lane has 1%

[routing]
top_layer = "M7"               # signal routing on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 2.0 }

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943              # 1.06 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5                # 400 MHz AHB-Lite fabric clock
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# DSP cluster streams
[[timing.port]]
name = "cap_out_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "ren_in_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Audio port streams and timestamps
[[timing.port]]
name = "cap_in_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ren_out_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ts_*"
modes = ["func"]
input_ns = [0.0, 0.470]

# AHB-Lite
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Throughput: one frame of every channel, 48 output instants of 512 cycles
[[goal]]
figure = "bench_frame_cycles"
max = 24576

# Outline, fixed at RTL freeze: die 342.576 x 218.16 um from 46% starting
# utilization at about 1.6:1
[[goal]]
figure = "die_area_um2"
min = 74736
max = 74737

# Power and area recovery at the top (release 1.1): about 6% below
# release 1.0's 112.59 mW at the same workload, and about 7% below its
# 7,316.6 um2 of standard cells
[[goal]]
figure = "power_mw"
max = 106.0

[[goal]]
figure = "cell_area_um2"
max = 6800
