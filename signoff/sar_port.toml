include = "signoff/sar_port.limits.toml"
design = "designs/sar_port.json"

[files]
synth = "build/sar_port/1_synth.v"
def = "build/sar_port/6_final.def"
gds = "build/sar_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sar_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sar_port.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Partition budgets: the partition side gets 40% of a period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5646]
output_ns = [0.0, 0.5646]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "demap*"
modes = ["func"]
input_ns = [0.0, 0.6869]

[[timing.port]]
name = "map*"
modes = ["func"]
output_ns = [0.0, 0.6869]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
