include = "signoff/sar_top.limits.toml"
design = "designs/sar_top.json"
patience = 3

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
report = "build/signoff/sar_port.whole/report.json"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the two byte-address bits are not decoded"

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.port_enable", "u_cfg_bridge.req_toggle", "u_cfg_bridge.ack_toggle",
        "u_config_mirror.request", "u_config_mirror.answer", "u_port_sequencer*.ready"]
reason = "port enables, the bridge's and the mirror's handshake toggles and the ready flags, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.hold_addr", "u_cfg_bridge.hold_write", "u_cfg_bridge.hold_wdata"]
reason = "an access held in pclk until the acknowledge, taken in fab_clk only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.answer_rdata", "u_cfg_bridge.answer_error"]
reason = "the answer held in fab_clk, taken in pclk only after the synchronized acknowledge toggle"

[[crossing]]
scheme = "qualified"
from = ["u_config_mirror.snapshot"]
reason = "configuration held in pclk, copied into fab_clk only after the synchronized request toggle"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fab_rst_n"]
to = ["u_fab_reset.stage", "u_cfg_bridge.u_fab_reset_in_pclk.stage"]
reason = "the fab reset pin, into its own synchronizer and the bridge's pclk-side one, so that the bridge is reset as a unit"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["prst_n"]
to = ["u_p_reset.stage"]
reason = "the pclk reset pin into its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_cfg_bridge.pclk_unit_rst_n"]
reason = "the bridge's pclk-side reset into its fab-side synchronizer, so that the bridge is reset as a unit"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["fab_rst_n"]
reason = "assertion of the fab reset reaches the domain's synchronous resets through the asynchronous clear of its synchronizer, at any time; every register then stays in reset for at least two edges, and the release is synchronized"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rx_rst*_n", "tx_rst*_n"]
to = ["u_port*.rx_rst_n", "u_port*.tx_rst_n"]
reason = "line resets pass straight to the partitions, which take them only into reset synchronizers; the partition's own crossing check covers them"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["partition_rst_n", "fab_rst_n"]
to = ["u_port*.fab_rst_n"]
reason = "each partition's fab reset pin, from its register and the top's reset pin, meets only reset synchronizers of its three clocks inside the partition; the partition's own crossing check covers them"

# Bump sites on a 50 um grid of each rail, on the M9 straps; the two lines
# below are written by checks/bump_sources.py from the routed DEF
[power]
sources.VDD = [["M9", 16.180, 25.000], ["M9", 66.180, 25.000], ["M9", 116.180, 25.000], ["M9", 166.180, 25.000], ["M9", 216.180, 25.000], ["M9", 266.180, 25.000], ["M9", 316.180, 25.000], ["M9", 366.180, 25.000], ["M9", 416.180, 25.000], ["M9", 466.180, 25.000], ["M9", 516.180, 25.000], ["M9", 566.180, 25.000], ["M9", 616.180, 25.000], ["M9", 16.180, 75.000], ["M9", 66.180, 75.000], ["M9", 116.180, 75.000], ["M9", 166.180, 75.000], ["M9", 216.180, 75.000], ["M9", 266.180, 75.000], ["M9", 316.180, 75.000], ["M9", 366.180, 75.000], ["M9", 416.180, 75.000], ["M9", 466.180, 75.000], ["M9", 516.180, 75.000], ["M9", 566.180, 75.000], ["M9", 616.180, 75.000], ["M9", 16.180, 125.000], ["M9", 66.180, 125.000], ["M9", 116.180, 125.000], ["M9", 166.180, 125.000], ["M9", 216.180, 125.000], ["M9", 266.180, 125.000], ["M9", 316.180, 125.000], ["M9", 366.180, 125.000], ["M9", 416.180, 125.000], ["M9", 466.180, 125.000], ["M9", 516.180, 125.000], ["M9", 566.180, 125.000], ["M9", 616.180, 125.000], ["M9", 16.180, 175.000], ["M9", 66.180, 175.000], ["M9", 116.180, 175.000], ["M9", 166.180, 175.000], ["M9", 216.180, 175.000], ["M9", 266.180, 175.000], ["M9", 316.180, 175.000], ["M9", 366.180, 175.000], ["M9", 416.180, 175.000], ["M9", 466.180, 175.000], ["M9", 516.180, 175.000], ["M9", 566.180, 175.000], ["M9", 616.180, 175.000], ["M9", 16.180, 225.000], ["M9", 66.180, 225.000], ["M9", 116.180, 225.000], ["M9", 166.180, 225.000], ["M9", 216.180, 225.000], ["M9", 266.180, 225.000], ["M9", 316.180, 225.000], ["M9", 366.180, 225.000], ["M9", 416.180, 225.000], ["M9", 466.180, 225.000], ["M9", 516.180, 225.000], ["M9", 566.180, 225.000], ["M9", 616.180, 225.000], ["M9", 16.180, 275.000], ["M9", 66.180, 275.000], ["M9", 116.180, 275.000], ["M9", 166.180, 275.000], ["M9", 216.180, 275.000], ["M9", 266.180, 275.000], ["M9", 316.180, 275.000], ["M9", 16.180, 325.000], ["M9", 66.180, 325.000], ["M9", 116.180, 325.000], ["M9", 166.180, 325.000], ["M9", 216.180, 325.000], ["M9", 266.180, 325.000], ["M9", 316.180, 325.000], ["M9", 16.180, 375.000], ["M9", 66.180, 375.000], ["M9", 116.180, 375.000], ["M9", 166.180, 375.000], ["M9", 216.180, 375.000], ["M9", 266.180, 375.000], ["M9", 316.180, 375.000], ["M9", 16.180, 425.000], ["M9", 66.180, 425.000], ["M9", 116.180, 425.000], ["M9", 166.180, 425.000], ["M9", 216.180, 425.000], ["M9", 266.180, 425.000], ["M9", 316.180, 425.000], ["M9", 16.180, 475.000], ["M9", 66.180, 475.000], ["M9", 116.180, 475.000], ["M9", 166.180, 475.000], ["M9", 216.180, 475.000], ["M9", 266.180, 475.000], ["M9", 316.180, 475.000]]
sources.VSS = [["M9", 38.580, 50.000], ["M9", 88.580, 50.000], ["M9", 138.580, 50.000], ["M9", 188.580, 50.000], ["M9", 238.580, 50.000], ["M9", 288.580, 50.000], ["M9", 338.580, 50.000], ["M9", 388.580, 50.000], ["M9", 438.580, 50.000], ["M9", 488.580, 50.000], ["M9", 538.580, 50.000], ["M9", 588.580, 50.000], ["M9", 38.580, 100.000], ["M9", 88.580, 100.000], ["M9", 138.580, 100.000], ["M9", 188.580, 100.000], ["M9", 238.580, 100.000], ["M9", 288.580, 100.000], ["M9", 338.580, 100.000], ["M9", 388.580, 100.000], ["M9", 438.580, 100.000], ["M9", 488.580, 100.000], ["M9", 538.580, 100.000], ["M9", 588.580, 100.000], ["M9", 38.580, 150.000], ["M9", 88.580, 150.000], ["M9", 138.580, 150.000], ["M9", 188.580, 150.000], ["M9", 238.580, 150.000], ["M9", 288.580, 150.000], ["M9", 338.580, 150.000], ["M9", 388.580, 150.000], ["M9", 438.580, 150.000], ["M9", 488.580, 150.000], ["M9", 538.580, 150.000], ["M9", 588.580, 150.000], ["M9", 38.580, 200.000], ["M9", 88.580, 200.000], ["M9", 138.580, 200.000], ["M9", 188.580, 200.000], ["M9", 238.580, 200.000], ["M9", 288.580, 200.000], ["M9", 338.580, 200.000], ["M9", 388.580, 200.000], ["M9", 438.580, 200.000], ["M9", 488.580, 200.000], ["M9", 538.580, 200.000], ["M9", 588.580, 200.000], ["M9", 38.580, 250.000], ["M9", 88.580, 250.000], ["M9", 138.580, 250.000], ["M9", 188.580, 250.000], ["M9", 238.580, 250.000], ["M9", 288.580, 250.000], ["M9", 338.580, 250.000], ["M9", 388.580, 250.000], ["M9", 438.580, 250.000], ["M9", 488.580, 250.000], ["M9", 538.580, 250.000], ["M9", 588.580, 250.000], ["M9", 38.580, 300.000], ["M9", 88.580, 300.000], ["M9", 138.580, 300.000], ["M9", 188.580, 300.000], ["M9", 238.580, 300.000], ["M9", 288.580, 300.000], ["M9", 38.580, 350.000], ["M9", 88.580, 350.000], ["M9", 138.580, 350.000], ["M9", 188.580, 350.000], ["M9", 238.580, 350.000], ["M9", 288.580, 350.000], ["M9", 38.580, 400.000], ["M9", 88.580, 400.000], ["M9", 138.580, 400.000], ["M9", 188.580, 400.000], ["M9", 238.580, 400.000], ["M9", 288.580, 400.000], ["M9", 38.580, 450.000], ["M9", 88.580, 450.000], ["M9", 138.580, 450.000], ["M9", 188.580, 450.000], ["M9", 238.580, 450.000], ["M9", 288.580, 450.000], ["M9", 38.580, 500.000], ["M9", 88.580, 500.000], ["M9", 138.580, 500.000], ["M9", 188.580, 500.000], ["M9", 238.580, 500.000], ["M9", 288.580, 500.000]]
