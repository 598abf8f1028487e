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
