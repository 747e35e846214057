# Chasm-ASRC MAC lane partition, from the specification
kind = "block"
kit = "asap7"
cells = 8000                   # twice the lane's own estimate of 4,000 cells

[limits]
ir_drop_pct = 1.0              # the lane's share of the 3% static drop; the top has 2%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline, fixed at RTL freeze with the top's lane row: die 39.312 x 87.21 um
[[goal]]
figure = "die_area_um2"
min = 3428
max = 3429
