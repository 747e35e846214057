# Chasm-ASRC MAC lane partition, eco revision (round half to even)
include = "signoff/asrc_lane.limits.toml"
design = "designs/asrc_lane.json"

# The run is made in the patched copy (make eco-tree), which holds the eco
# results in its own build folder. The base revision's database stays in the
# checkout that holds the copy.
[vars]
base = "../../.."

[files]
synth = "build/eco/asrc_lane/1_synth.v"
odb = "build/eco/asrc_lane/6_final.odb"
gds = "build/eco/asrc_lane/6_final.gds"

[frozen]
start = "$base/build/asrc_lane/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
reason = "the rounding change is a script on the routed lane; pins, outline, clock tree and the grid layers stay as routed"

# At most 300 cells for the change over the chip, shared by eight lanes
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 37

[[mode]]
name = "func"
sdc = ["constraints/asrc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asrc_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# The top's SRAM, for the top's bench, which tests the lanes where they stand
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the lane's scan chain is stitched after global placement"

# Boundary budgets of the lane, half the period on each side, since the top
# drives and samples every lane pin from its own registers
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4715]
output_ns = [0.0, 0.4715]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2
