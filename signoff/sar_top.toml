include = "signoff/sar_top.limits.toml"
design = "designs/sar_top.json"

[files]
synth = "build/sar_top/1_synth.v"
def = "build/sar_top/6_final.def"
gds = "build/sar_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sar_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sar_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "sar_port"
lef = "build/sar_port/sar_port.lef"
gds = "build/sar_port/6_final.gds"
lib = { slow = "build/sar_port/sar_port_SS.lib", typical = "build/sar_port/sar_port_TT.lib", fast = "build/sar_port/sar_port_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Shift mode keeps the functional budgets of the functional ports
[[timing.port]]
name = "plane*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "demap*"
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "map*"
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
