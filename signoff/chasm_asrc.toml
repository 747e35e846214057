# Chasm-ASRC top level
include = "signoff/chasm_asrc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/chasm_asrc/1_synth.v"
odb = "build/chasm_asrc/6_final.odb"
gds = "build/chasm_asrc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chasm_asrc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chasm_asrc.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "asrc_lane"
lef = "build/asrc_lane/asrc_lane.lef"
gds = "build/asrc_lane/6_final.gds"
lib = { slow = "build/asrc_lane/asrc_lane_slow.lib", fast = "build/asrc_lane/asrc_lane_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset at its pin, taken through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req*"]
reason = "AHB request toggle into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack*", "u_regs.core_ready*"]
reason = "acknowledge toggle and core ready state into hclk"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_regs.*"]
reason = "copy of the AHB reset into clk, which clears the core half of the handshake"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
