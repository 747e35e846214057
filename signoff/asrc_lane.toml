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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the lane's scan chain is stitched after global placement"
