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
lib = { slow = "build/asrc_lane/asrc_lane_slow.lib", typical = "build/asrc_lane/asrc_lane_typical.lib", fast = "build/asrc_lane/asrc_lane_fast.lib" }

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

# Drivers and loads at the block's ports, as the SoC gives them
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# The AHB reset is an hclk input with the AHB budget
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.0]

# Scan ports in the functional mode, where scan_en holds them off, get a
# quarter of the period outside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2357]
output_ns = [0.0, 0.2357]

# In shift the port budgets stay those of the functional mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
