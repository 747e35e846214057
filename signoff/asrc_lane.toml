# Chasm-ASRC MAC lane partition
include = "signoff/asrc_lane.limits.toml"
design = "designs/asrc_lane.json"

[files]
synth = "build/asrc_lane/1_synth.v"
odb = "build/asrc_lane/6_final.odb"
gds = "build/asrc_lane/6_final.gds"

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
