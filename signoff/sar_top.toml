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
to = ["u_cfg_bridge.u_pclk_reset_in_fab.stage"]
reason = "the bridge's pclk-side reset into its fab-side synchronizer, so that the bridge is reset as a unit"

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

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["fab_rst_n", "prst_n", "u_cfg_bridge.pclk_unit_rst_n"]
reason = "assertion of a reset reaches the synchronous resets of each domain that it resets through the release gate and the asynchronous clear of that domain's synchronizer, at any time; every register then stays in reset for at least two edges, and the release comes only from the synchronizer's second flop (reset synchronizer bench)"

# Bumps on a 50 um grid of each rail, each on an M9 strap of its rail, whose
# 16 um pad feeds that strap at five points; the two lines below are written
# by checks/bump_sources.py from the routed DEF
[power]
sources.VDD = [["M9", 16.180, 17.000], ["M9", 16.180, 21.000], ["M9", 16.180, 25.000], ["M9", 16.180, 29.000], ["M9", 16.180, 33.000], ["M9", 66.180, 17.000], ["M9", 66.180, 21.000], ["M9", 66.180, 25.000], ["M9", 66.180, 29.000], ["M9", 66.180, 33.000], ["M9", 116.180, 17.000], ["M9", 116.180, 21.000], ["M9", 116.180, 25.000], ["M9", 116.180, 29.000], ["M9", 116.180, 33.000], ["M9", 166.180, 17.000], ["M9", 166.180, 21.000], ["M9", 166.180, 25.000], ["M9", 166.180, 29.000], ["M9", 166.180, 33.000], ["M9", 216.180, 17.000], ["M9", 216.180, 21.000], ["M9", 216.180, 25.000], ["M9", 216.180, 29.000], ["M9", 216.180, 33.000], ["M9", 266.180, 17.000], ["M9", 266.180, 21.000], ["M9", 266.180, 25.000], ["M9", 266.180, 29.000], ["M9", 266.180, 33.000], ["M9", 316.180, 17.000], ["M9", 316.180, 21.000], ["M9", 316.180, 25.000], ["M9", 316.180, 29.000], ["M9", 316.180, 33.000], ["M9", 366.180, 17.000], ["M9", 366.180, 21.000], ["M9", 366.180, 25.000], ["M9", 366.180, 29.000], ["M9", 366.180, 33.000], ["M9", 416.180, 17.000], ["M9", 416.180, 21.000], ["M9", 416.180, 25.000], ["M9", 416.180, 29.000], ["M9", 416.180, 33.000], ["M9", 466.180, 17.000], ["M9", 466.180, 21.000], ["M9", 466.180, 25.000], ["M9", 466.180, 29.000], ["M9", 466.180, 33.000], ["M9", 516.180, 17.000], ["M9", 516.180, 21.000], ["M9", 516.180, 25.000], ["M9", 516.180, 29.000], ["M9", 516.180, 33.000], ["M9", 566.180, 17.000], ["M9", 566.180, 21.000], ["M9", 566.180, 25.000], ["M9", 566.180, 29.000], ["M9", 566.180, 33.000], ["M9", 616.180, 17.000], ["M9", 616.180, 21.000], ["M9", 616.180, 25.000], ["M9", 616.180, 29.000], ["M9", 616.180, 33.000], ["M9", 16.180, 67.000], ["M9", 16.180, 71.000], ["M9", 16.180, 75.000], ["M9", 16.180, 79.000], ["M9", 16.180, 83.000], ["M9", 66.180, 67.000], ["M9", 66.180, 71.000], ["M9", 66.180, 75.000], ["M9", 66.180, 79.000], ["M9", 66.180, 83.000], ["M9", 116.180, 67.000], ["M9", 116.180, 71.000], ["M9", 116.180, 75.000], ["M9", 116.180, 79.000], ["M9", 116.180, 83.000], ["M9", 166.180, 67.000], ["M9", 166.180, 71.000], ["M9", 166.180, 75.000], ["M9", 166.180, 79.000], ["M9", 166.180, 83.000], ["M9", 216.180, 67.000], ["M9", 216.180, 71.000], ["M9", 216.180, 75.000], ["M9", 216.180, 79.000], ["M9", 216.180, 83.000], ["M9", 266.180, 67.000], ["M9", 266.180, 71.000], ["M9", 266.180, 75.000], ["M9", 266.180, 79.000], ["M9", 266.180, 83.000], ["M9", 316.180, 67.000], ["M9", 316.180, 71.000], ["M9", 316.180, 75.000], ["M9", 316.180, 79.000], ["M9", 316.180, 83.000], ["M9", 366.180, 67.000], ["M9", 366.180, 71.000], ["M9", 366.180, 75.000], ["M9", 366.180, 79.000], ["M9", 366.180, 83.000], ["M9", 416.180, 67.000], ["M9", 416.180, 71.000], ["M9", 416.180, 75.000], ["M9", 416.180, 79.000], ["M9", 416.180, 83.000], ["M9", 466.180, 67.000], ["M9", 466.180, 71.000], ["M9", 466.180, 75.000], ["M9", 466.180, 79.000], ["M9", 466.180, 83.000], ["M9", 516.180, 67.000], ["M9", 516.180, 71.000], ["M9", 516.180, 75.000], ["M9", 516.180, 79.000], ["M9", 516.180, 83.000], ["M9", 566.180, 67.000], ["M9", 566.180, 71.000], ["M9", 566.180, 75.000], ["M9", 566.180, 79.000], ["M9", 566.180, 83.000], ["M9", 616.180, 67.000], ["M9", 616.180, 71.000], ["M9", 616.180, 75.000], ["M9", 616.180, 79.000], ["M9", 616.180, 83.000], ["M9", 16.180, 117.000], ["M9", 16.180, 121.000], ["M9", 16.180, 125.000], ["M9", 16.180, 129.000], ["M9", 16.180, 133.000], ["M9", 66.180, 117.000], ["M9", 66.180, 121.000], ["M9", 66.180, 125.000], ["M9", 66.180, 129.000], ["M9", 66.180, 133.000], ["M9", 116.180, 117.000], ["M9", 116.180, 121.000], ["M9", 116.180, 125.000], ["M9", 116.180, 129.000], ["M9", 116.180, 133.000], ["M9", 166.180, 117.000], ["M9", 166.180, 121.000], ["M9", 166.180, 125.000], ["M9", 166.180, 129.000], ["M9", 166.180, 133.000], ["M9", 216.180, 117.000], ["M9", 216.180, 121.000], ["M9", 216.180, 125.000], ["M9", 216.180, 129.000], ["M9", 216.180, 133.000], ["M9", 266.180, 117.000], ["M9", 266.180, 121.000], ["M9", 266.180, 125.000], ["M9", 266.180, 129.000], ["M9", 266.180, 133.000], ["M9", 316.180, 117.000], ["M9", 316.180, 121.000], ["M9", 316.180, 125.000], ["M9", 316.180, 129.000], ["M9", 316.180, 133.000], ["M9", 366.180, 117.000], ["M9", 366.180, 121.000], ["M9", 366.180, 125.000], ["M9", 366.180, 129.000], ["M9", 366.180, 133.000], ["M9", 416.180, 117.000], ["M9", 416.180, 121.000], ["M9", 416.180, 125.000], ["M9", 416.180, 129.000], ["M9", 416.180, 133.000], ["M9", 466.180, 117.000], ["M9", 466.180, 121.000], ["M9", 466.180, 125.000], ["M9", 466.180, 129.000], ["M9", 466.180, 133.000], ["M9", 516.180, 117.000], ["M9", 516.180, 121.000], ["M9", 516.180, 125.000], ["M9", 516.180, 129.000], ["M9", 516.180, 133.000], ["M9", 566.180, 117.000], ["M9", 566.180, 121.000], ["M9", 566.180, 125.000], ["M9", 566.180, 129.000], ["M9", 566.180, 133.000], ["M9", 616.180, 117.000], ["M9", 616.180, 121.000], ["M9", 616.180, 125.000], ["M9", 616.180, 129.000], ["M9", 616.180, 133.000], ["M9", 16.180, 167.000], ["M9", 16.180, 171.000], ["M9", 16.180, 175.000], ["M9", 16.180, 179.000], ["M9", 16.180, 183.000], ["M9", 66.180, 167.000], ["M9", 66.180, 171.000], ["M9", 66.180, 175.000], ["M9", 66.180, 179.000], ["M9", 66.180, 183.000], ["M9", 116.180, 167.000], ["M9", 116.180, 171.000], ["M9", 116.180, 175.000], ["M9", 116.180, 179.000], ["M9", 116.180, 183.000], ["M9", 166.180, 167.000], ["M9", 166.180, 171.000], ["M9", 166.180, 175.000], ["M9", 166.180, 179.000], ["M9", 166.180, 183.000], ["M9", 216.180, 167.000], ["M9", 216.180, 171.000], ["M9", 216.180, 175.000], ["M9", 216.180, 179.000], ["M9", 216.180, 183.000], ["M9", 266.180, 167.000], ["M9", 266.180, 171.000], ["M9", 266.180, 175.000], ["M9", 266.180, 179.000], ["M9", 266.180, 183.000], ["M9", 316.180, 167.000], ["M9", 316.180, 171.000], ["M9", 316.180, 175.000], ["M9", 316.180, 179.000], ["M9", 316.180, 183.000], ["M9", 366.180, 167.000], ["M9", 366.180, 171.000], ["M9", 366.180, 175.000], ["M9", 366.180, 179.000], ["M9", 366.180, 183.000], ["M9", 416.180, 167.000], ["M9", 416.180, 171.000], ["M9", 416.180, 175.000], ["M9", 416.180, 179.000], ["M9", 416.180, 183.000], ["M9", 466.180, 167.000], ["M9", 466.180, 171.000], ["M9", 466.180, 175.000], ["M9", 466.180, 179.000], ["M9", 466.180, 183.000], ["M9", 516.180, 167.000], ["M9", 516.180, 171.000], ["M9", 516.180, 175.000], ["M9", 516.180, 179.000], ["M9", 516.180, 183.000], ["M9", 566.180, 167.000], ["M9", 566.180, 171.000], ["M9", 566.180, 175.000], ["M9", 566.180, 179.000], ["M9", 566.180, 183.000], ["M9", 616.180, 167.000], ["M9", 616.180, 171.000], ["M9", 616.180, 175.000], ["M9", 616.180, 179.000], ["M9", 616.180, 183.000], ["M9", 16.180, 217.000], ["M9", 16.180, 221.000], ["M9", 16.180, 225.000], ["M9", 16.180, 229.000], ["M9", 16.180, 233.000], ["M9", 66.180, 217.000], ["M9", 66.180, 221.000], ["M9", 66.180, 225.000], ["M9", 66.180, 229.000], ["M9", 66.180, 233.000], ["M9", 116.180, 217.000], ["M9", 116.180, 221.000], ["M9", 116.180, 225.000], ["M9", 116.180, 229.000], ["M9", 116.180, 233.000], ["M9", 166.180, 217.000], ["M9", 166.180, 221.000], ["M9", 166.180, 225.000], ["M9", 166.180, 229.000], ["M9", 166.180, 233.000], ["M9", 216.180, 217.000], ["M9", 216.180, 221.000], ["M9", 216.180, 225.000], ["M9", 216.180, 229.000], ["M9", 216.180, 233.000], ["M9", 266.180, 217.000], ["M9", 266.180, 221.000], ["M9", 266.180, 225.000], ["M9", 266.180, 229.000], ["M9", 266.180, 233.000], ["M9", 316.180, 217.000], ["M9", 316.180, 221.000], ["M9", 316.180, 225.000], ["M9", 316.180, 229.000], ["M9", 316.180, 233.000], ["M9", 366.180, 217.000], ["M9", 366.180, 221.000], ["M9", 366.180, 225.000], ["M9", 366.180, 229.000], ["M9", 366.180, 233.000], ["M9", 416.180, 217.000], ["M9", 416.180, 221.000], ["M9", 416.180, 225.000], ["M9", 416.180, 229.000], ["M9", 416.180, 233.000], ["M9", 466.180, 217.000], ["M9", 466.180, 221.000], ["M9", 466.180, 225.000], ["M9", 466.180, 229.000], ["M9", 466.180, 233.000], ["M9", 516.180, 217.000], ["M9", 516.180, 221.000], ["M9", 516.180, 225.000], ["M9", 516.180, 229.000], ["M9", 516.180, 233.000], ["M9", 566.180, 217.000], ["M9", 566.180, 221.000], ["M9", 566.180, 225.000], ["M9", 566.180, 229.000], ["M9", 566.180, 233.000], ["M9", 616.180, 217.000], ["M9", 616.180, 221.000], ["M9", 616.180, 225.000], ["M9", 616.180, 229.000], ["M9", 616.180, 233.000], ["M9", 16.180, 267.000], ["M9", 16.180, 271.000], ["M9", 16.180, 275.000], ["M9", 16.180, 279.000], ["M9", 16.180, 283.000], ["M9", 66.180, 267.000], ["M9", 66.180, 271.000], ["M9", 66.180, 275.000], ["M9", 66.180, 279.000], ["M9", 66.180, 283.000], ["M9", 116.180, 267.000], ["M9", 116.180, 271.000], ["M9", 116.180, 275.000], ["M9", 116.180, 279.000], ["M9", 116.180, 283.000], ["M9", 166.180, 267.000], ["M9", 166.180, 271.000], ["M9", 166.180, 275.000], ["M9", 166.180, 279.000], ["M9", 166.180, 283.000], ["M9", 216.180, 267.000], ["M9", 216.180, 271.000], ["M9", 216.180, 275.000], ["M9", 216.180, 279.000], ["M9", 216.180, 283.000], ["M9", 266.180, 267.000], ["M9", 266.180, 271.000], ["M9", 266.180, 275.000], ["M9", 266.180, 279.000], ["M9", 266.180, 283.000], ["M9", 316.180, 267.000], ["M9", 316.180, 271.000], ["M9", 316.180, 275.000], ["M9", 316.180, 279.000], ["M9", 316.180, 283.000], ["M9", 16.180, 317.000], ["M9", 16.180, 321.000], ["M9", 16.180, 325.000], ["M9", 16.180, 329.000], ["M9", 16.180, 333.000], ["M9", 66.180, 317.000], ["M9", 66.180, 321.000], ["M9", 66.180, 325.000], ["M9", 66.180, 329.000], ["M9", 66.180, 333.000], ["M9", 116.180, 317.000], ["M9", 116.180, 321.000], ["M9", 116.180, 325.000], ["M9", 116.180, 329.000], ["M9", 116.180, 333.000], ["M9", 166.180, 317.000], ["M9", 166.180, 321.000], ["M9", 166.180, 325.000], ["M9", 166.180, 329.000], ["M9", 166.180, 333.000], ["M9", 216.180, 317.000], ["M9", 216.180, 321.000], ["M9", 216.180, 325.000], ["M9", 216.180, 329.000], ["M9", 216.180, 333.000], ["M9", 266.180, 317.000], ["M9", 266.180, 321.000], ["M9", 266.180, 325.000], ["M9", 266.180, 329.000], ["M9", 266.180, 333.000], ["M9", 316.180, 317.000], ["M9", 316.180, 321.000], ["M9", 316.180, 325.000], ["M9", 316.180, 329.000], ["M9", 316.180, 333.000], ["M9", 16.180, 367.000], ["M9", 16.180, 371.000], ["M9", 16.180, 375.000], ["M9", 16.180, 379.000], ["M9", 16.180, 383.000], ["M9", 66.180, 367.000], ["M9", 66.180, 371.000], ["M9", 66.180, 375.000], ["M9", 66.180, 379.000], ["M9", 66.180, 383.000], ["M9", 116.180, 367.000], ["M9", 116.180, 371.000], ["M9", 116.180, 375.000], ["M9", 116.180, 379.000], ["M9", 116.180, 383.000], ["M9", 166.180, 367.000], ["M9", 166.180, 371.000], ["M9", 166.180, 375.000], ["M9", 166.180, 379.000], ["M9", 166.180, 383.000], ["M9", 216.180, 367.000], ["M9", 216.180, 371.000], ["M9", 216.180, 375.000], ["M9", 216.180, 379.000], ["M9", 216.180, 383.000], ["M9", 266.180, 367.000], ["M9", 266.180, 371.000], ["M9", 266.180, 375.000], ["M9", 266.180, 379.000], ["M9", 266.180, 383.000], ["M9", 316.180, 367.000], ["M9", 316.180, 371.000], ["M9", 316.180, 375.000], ["M9", 316.180, 379.000], ["M9", 316.180, 383.000], ["M9", 16.180, 417.000], ["M9", 16.180, 421.000], ["M9", 16.180, 425.000], ["M9", 16.180, 429.000], ["M9", 16.180, 433.000], ["M9", 66.180, 417.000], ["M9", 66.180, 421.000], ["M9", 66.180, 425.000], ["M9", 66.180, 429.000], ["M9", 66.180, 433.000], ["M9", 116.180, 417.000], ["M9", 116.180, 421.000], ["M9", 116.180, 425.000], ["M9", 116.180, 429.000], ["M9", 116.180, 433.000], ["M9", 166.180, 417.000], ["M9", 166.180, 421.000], ["M9", 166.180, 425.000], ["M9", 166.180, 429.000], ["M9", 166.180, 433.000], ["M9", 216.180, 417.000], ["M9", 216.180, 421.000], ["M9", 216.180, 425.000], ["M9", 216.180, 429.000], ["M9", 216.180, 433.000], ["M9", 266.180, 417.000], ["M9", 266.180, 421.000], ["M9", 266.180, 425.000], ["M9", 266.180, 429.000], ["M9", 266.180, 433.000], ["M9", 316.180, 417.000], ["M9", 316.180, 421.000], ["M9", 316.180, 425.000], ["M9", 316.180, 429.000], ["M9", 316.180, 433.000], ["M9", 16.180, 467.000], ["M9", 16.180, 471.000], ["M9", 16.180, 475.000], ["M9", 16.180, 479.000], ["M9", 16.180, 483.000], ["M9", 66.180, 467.000], ["M9", 66.180, 471.000], ["M9", 66.180, 475.000], ["M9", 66.180, 479.000], ["M9", 66.180, 483.000], ["M9", 116.180, 467.000], ["M9", 116.180, 471.000], ["M9", 116.180, 475.000], ["M9", 116.180, 479.000], ["M9", 116.180, 483.000], ["M9", 166.180, 467.000], ["M9", 166.180, 471.000], ["M9", 166.180, 475.000], ["M9", 166.180, 479.000], ["M9", 166.180, 483.000], ["M9", 216.180, 467.000], ["M9", 216.180, 471.000], ["M9", 216.180, 475.000], ["M9", 216.180, 479.000], ["M9", 216.180, 483.000], ["M9", 266.180, 467.000], ["M9", 266.180, 471.000], ["M9", 266.180, 475.000], ["M9", 266.180, 479.000], ["M9", 266.180, 483.000], ["M9", 316.180, 467.000], ["M9", 316.180, 471.000], ["M9", 316.180, 475.000], ["M9", 316.180, 479.000], ["M9", 316.180, 483.000]]
sources.VSS = [["M9", 38.580, 42.000], ["M9", 38.580, 46.000], ["M9", 38.580, 50.000], ["M9", 38.580, 54.000], ["M9", 38.580, 58.000], ["M9", 88.580, 42.000], ["M9", 88.580, 46.000], ["M9", 88.580, 50.000], ["M9", 88.580, 54.000], ["M9", 88.580, 58.000], ["M9", 138.580, 42.000], ["M9", 138.580, 46.000], ["M9", 138.580, 50.000], ["M9", 138.580, 54.000], ["M9", 138.580, 58.000], ["M9", 188.580, 42.000], ["M9", 188.580, 46.000], ["M9", 188.580, 50.000], ["M9", 188.580, 54.000], ["M9", 188.580, 58.000], ["M9", 238.580, 42.000], ["M9", 238.580, 46.000], ["M9", 238.580, 50.000], ["M9", 238.580, 54.000], ["M9", 238.580, 58.000], ["M9", 288.580, 42.000], ["M9", 288.580, 46.000], ["M9", 288.580, 50.000], ["M9", 288.580, 54.000], ["M9", 288.580, 58.000], ["M9", 338.580, 42.000], ["M9", 338.580, 46.000], ["M9", 338.580, 50.000], ["M9", 338.580, 54.000], ["M9", 338.580, 58.000], ["M9", 388.580, 42.000], ["M9", 388.580, 46.000], ["M9", 388.580, 50.000], ["M9", 388.580, 54.000], ["M9", 388.580, 58.000], ["M9", 438.580, 42.000], ["M9", 438.580, 46.000], ["M9", 438.580, 50.000], ["M9", 438.580, 54.000], ["M9", 438.580, 58.000], ["M9", 488.580, 42.000], ["M9", 488.580, 46.000], ["M9", 488.580, 50.000], ["M9", 488.580, 54.000], ["M9", 488.580, 58.000], ["M9", 538.580, 42.000], ["M9", 538.580, 46.000], ["M9", 538.580, 50.000], ["M9", 538.580, 54.000], ["M9", 538.580, 58.000], ["M9", 588.580, 42.000], ["M9", 588.580, 46.000], ["M9", 588.580, 50.000], ["M9", 588.580, 54.000], ["M9", 588.580, 58.000], ["M9", 38.580, 92.000], ["M9", 38.580, 96.000], ["M9", 38.580, 100.000], ["M9", 38.580, 104.000], ["M9", 38.580, 108.000], ["M9", 88.580, 92.000], ["M9", 88.580, 96.000], ["M9", 88.580, 100.000], ["M9", 88.580, 104.000], ["M9", 88.580, 108.000], ["M9", 138.580, 92.000], ["M9", 138.580, 96.000], ["M9", 138.580, 100.000], ["M9", 138.580, 104.000], ["M9", 138.580, 108.000], ["M9", 188.580, 92.000], ["M9", 188.580, 96.000], ["M9", 188.580, 100.000], ["M9", 188.580, 104.000], ["M9", 188.580, 108.000], ["M9", 238.580, 92.000], ["M9", 238.580, 96.000], ["M9", 238.580, 100.000], ["M9", 238.580, 104.000], ["M9", 238.580, 108.000], ["M9", 288.580, 92.000], ["M9", 288.580, 96.000], ["M9", 288.580, 100.000], ["M9", 288.580, 104.000], ["M9", 288.580, 108.000], ["M9", 338.580, 92.000], ["M9", 338.580, 96.000], ["M9", 338.580, 100.000], ["M9", 338.580, 104.000], ["M9", 338.580, 108.000], ["M9", 388.580, 92.000], ["M9", 388.580, 96.000], ["M9", 388.580, 100.000], ["M9", 388.580, 104.000], ["M9", 388.580, 108.000], ["M9", 438.580, 92.000], ["M9", 438.580, 96.000], ["M9", 438.580, 100.000], ["M9", 438.580, 104.000], ["M9", 438.580, 108.000], ["M9", 488.580, 92.000], ["M9", 488.580, 96.000], ["M9", 488.580, 100.000], ["M9", 488.580, 104.000], ["M9", 488.580, 108.000], ["M9", 538.580, 92.000], ["M9", 538.580, 96.000], ["M9", 538.580, 100.000], ["M9", 538.580, 104.000], ["M9", 538.580, 108.000], ["M9", 588.580, 92.000], ["M9", 588.580, 96.000], ["M9", 588.580, 100.000], ["M9", 588.580, 104.000], ["M9", 588.580, 108.000], ["M9", 38.580, 142.000], ["M9", 38.580, 146.000], ["M9", 38.580, 150.000], ["M9", 38.580, 154.000], ["M9", 38.580, 158.000], ["M9", 88.580, 142.000], ["M9", 88.580, 146.000], ["M9", 88.580, 150.000], ["M9", 88.580, 154.000], ["M9", 88.580, 158.000], ["M9", 138.580, 142.000], ["M9", 138.580, 146.000], ["M9", 138.580, 150.000], ["M9", 138.580, 154.000], ["M9", 138.580, 158.000], ["M9", 188.580, 142.000], ["M9", 188.580, 146.000], ["M9", 188.580, 150.000], ["M9", 188.580, 154.000], ["M9", 188.580, 158.000], ["M9", 238.580, 142.000], ["M9", 238.580, 146.000], ["M9", 238.580, 150.000], ["M9", 238.580, 154.000], ["M9", 238.580, 158.000], ["M9", 288.580, 142.000], ["M9", 288.580, 146.000], ["M9", 288.580, 150.000], ["M9", 288.580, 154.000], ["M9", 288.580, 158.000], ["M9", 338.580, 142.000], ["M9", 338.580, 146.000], ["M9", 338.580, 150.000], ["M9", 338.580, 154.000], ["M9", 338.580, 158.000], ["M9", 388.580, 142.000], ["M9", 388.580, 146.000], ["M9", 388.580, 150.000], ["M9", 388.580, 154.000], ["M9", 388.580, 158.000], ["M9", 438.580, 142.000], ["M9", 438.580, 146.000], ["M9", 438.580, 150.000], ["M9", 438.580, 154.000], ["M9", 438.580, 158.000], ["M9", 488.580, 142.000], ["M9", 488.580, 146.000], ["M9", 488.580, 150.000], ["M9", 488.580, 154.000], ["M9", 488.580, 158.000], ["M9", 538.580, 142.000], ["M9", 538.580, 146.000], ["M9", 538.580, 150.000], ["M9", 538.580, 154.000], ["M9", 538.580, 158.000], ["M9", 588.580, 142.000], ["M9", 588.580, 146.000], ["M9", 588.580, 150.000], ["M9", 588.580, 154.000], ["M9", 588.580, 158.000], ["M9", 38.580, 192.000], ["M9", 38.580, 196.000], ["M9", 38.580, 200.000], ["M9", 38.580, 204.000], ["M9", 38.580, 208.000], ["M9", 88.580, 192.000], ["M9", 88.580, 196.000], ["M9", 88.580, 200.000], ["M9", 88.580, 204.000], ["M9", 88.580, 208.000], ["M9", 138.580, 192.000], ["M9", 138.580, 196.000], ["M9", 138.580, 200.000], ["M9", 138.580, 204.000], ["M9", 138.580, 208.000], ["M9", 188.580, 192.000], ["M9", 188.580, 196.000], ["M9", 188.580, 200.000], ["M9", 188.580, 204.000], ["M9", 188.580, 208.000], ["M9", 238.580, 192.000], ["M9", 238.580, 196.000], ["M9", 238.580, 200.000], ["M9", 238.580, 204.000], ["M9", 238.580, 208.000], ["M9", 288.580, 192.000], ["M9", 288.580, 196.000], ["M9", 288.580, 200.000], ["M9", 288.580, 204.000], ["M9", 288.580, 208.000], ["M9", 338.580, 192.000], ["M9", 338.580, 196.000], ["M9", 338.580, 200.000], ["M9", 338.580, 204.000], ["M9", 338.580, 208.000], ["M9", 388.580, 192.000], ["M9", 388.580, 196.000], ["M9", 388.580, 200.000], ["M9", 388.580, 204.000], ["M9", 388.580, 208.000], ["M9", 438.580, 192.000], ["M9", 438.580, 196.000], ["M9", 438.580, 200.000], ["M9", 438.580, 204.000], ["M9", 438.580, 208.000], ["M9", 488.580, 192.000], ["M9", 488.580, 196.000], ["M9", 488.580, 200.000], ["M9", 488.580, 204.000], ["M9", 488.580, 208.000], ["M9", 538.580, 192.000], ["M9", 538.580, 196.000], ["M9", 538.580, 200.000], ["M9", 538.580, 204.000], ["M9", 538.580, 208.000], ["M9", 588.580, 192.000], ["M9", 588.580, 196.000], ["M9", 588.580, 200.000], ["M9", 588.580, 204.000], ["M9", 588.580, 208.000], ["M9", 38.580, 242.000], ["M9", 38.580, 246.000], ["M9", 38.580, 250.000], ["M9", 38.580, 254.000], ["M9", 38.580, 258.000], ["M9", 88.580, 242.000], ["M9", 88.580, 246.000], ["M9", 88.580, 250.000], ["M9", 88.580, 254.000], ["M9", 88.580, 258.000], ["M9", 138.580, 242.000], ["M9", 138.580, 246.000], ["M9", 138.580, 250.000], ["M9", 138.580, 254.000], ["M9", 138.580, 258.000], ["M9", 188.580, 242.000], ["M9", 188.580, 246.000], ["M9", 188.580, 250.000], ["M9", 188.580, 254.000], ["M9", 188.580, 258.000], ["M9", 238.580, 242.000], ["M9", 238.580, 246.000], ["M9", 238.580, 250.000], ["M9", 238.580, 254.000], ["M9", 238.580, 258.000], ["M9", 288.580, 242.000], ["M9", 288.580, 246.000], ["M9", 288.580, 250.000], ["M9", 288.580, 254.000], ["M9", 288.580, 258.000], ["M9", 338.580, 242.000], ["M9", 338.580, 246.000], ["M9", 338.580, 250.000], ["M9", 388.580, 242.000], ["M9", 388.580, 246.000], ["M9", 388.580, 250.000], ["M9", 438.580, 242.000], ["M9", 438.580, 246.000], ["M9", 438.580, 250.000], ["M9", 488.580, 242.000], ["M9", 488.580, 246.000], ["M9", 488.580, 250.000], ["M9", 538.580, 242.000], ["M9", 538.580, 246.000], ["M9", 538.580, 250.000], ["M9", 588.580, 242.000], ["M9", 588.580, 246.000], ["M9", 588.580, 250.000], ["M9", 38.580, 292.000], ["M9", 38.580, 296.000], ["M9", 38.580, 300.000], ["M9", 38.580, 304.000], ["M9", 38.580, 308.000], ["M9", 88.580, 292.000], ["M9", 88.580, 296.000], ["M9", 88.580, 300.000], ["M9", 88.580, 304.000], ["M9", 88.580, 308.000], ["M9", 138.580, 292.000], ["M9", 138.580, 296.000], ["M9", 138.580, 300.000], ["M9", 138.580, 304.000], ["M9", 138.580, 308.000], ["M9", 188.580, 292.000], ["M9", 188.580, 296.000], ["M9", 188.580, 300.000], ["M9", 188.580, 304.000], ["M9", 188.580, 308.000], ["M9", 238.580, 292.000], ["M9", 238.580, 296.000], ["M9", 238.580, 300.000], ["M9", 238.580, 304.000], ["M9", 238.580, 308.000], ["M9", 288.580, 292.000], ["M9", 288.580, 296.000], ["M9", 288.580, 300.000], ["M9", 288.580, 304.000], ["M9", 288.580, 308.000], ["M9", 38.580, 342.000], ["M9", 38.580, 346.000], ["M9", 38.580, 350.000], ["M9", 38.580, 354.000], ["M9", 38.580, 358.000], ["M9", 88.580, 342.000], ["M9", 88.580, 346.000], ["M9", 88.580, 350.000], ["M9", 88.580, 354.000], ["M9", 88.580, 358.000], ["M9", 138.580, 342.000], ["M9", 138.580, 346.000], ["M9", 138.580, 350.000], ["M9", 138.580, 354.000], ["M9", 138.580, 358.000], ["M9", 188.580, 342.000], ["M9", 188.580, 346.000], ["M9", 188.580, 350.000], ["M9", 188.580, 354.000], ["M9", 188.580, 358.000], ["M9", 238.580, 342.000], ["M9", 238.580, 346.000], ["M9", 238.580, 350.000], ["M9", 238.580, 354.000], ["M9", 238.580, 358.000], ["M9", 288.580, 342.000], ["M9", 288.580, 346.000], ["M9", 288.580, 350.000], ["M9", 288.580, 354.000], ["M9", 288.580, 358.000], ["M9", 38.580, 392.000], ["M9", 38.580, 396.000], ["M9", 38.580, 400.000], ["M9", 38.580, 404.000], ["M9", 38.580, 408.000], ["M9", 88.580, 392.000], ["M9", 88.580, 396.000], ["M9", 88.580, 400.000], ["M9", 88.580, 404.000], ["M9", 88.580, 408.000], ["M9", 138.580, 392.000], ["M9", 138.580, 396.000], ["M9", 138.580, 400.000], ["M9", 138.580, 404.000], ["M9", 138.580, 408.000], ["M9", 188.580, 392.000], ["M9", 188.580, 396.000], ["M9", 188.580, 400.000], ["M9", 188.580, 404.000], ["M9", 188.580, 408.000], ["M9", 238.580, 392.000], ["M9", 238.580, 396.000], ["M9", 238.580, 400.000], ["M9", 238.580, 404.000], ["M9", 238.580, 408.000], ["M9", 288.580, 392.000], ["M9", 288.580, 396.000], ["M9", 288.580, 400.000], ["M9", 288.580, 404.000], ["M9", 288.580, 408.000], ["M9", 38.580, 442.000], ["M9", 38.580, 446.000], ["M9", 38.580, 450.000], ["M9", 38.580, 454.000], ["M9", 38.580, 458.000], ["M9", 88.580, 442.000], ["M9", 88.580, 446.000], ["M9", 88.580, 450.000], ["M9", 88.580, 454.000], ["M9", 88.580, 458.000], ["M9", 138.580, 442.000], ["M9", 138.580, 446.000], ["M9", 138.580, 450.000], ["M9", 138.580, 454.000], ["M9", 138.580, 458.000], ["M9", 188.580, 442.000], ["M9", 188.580, 446.000], ["M9", 188.580, 450.000], ["M9", 188.580, 454.000], ["M9", 188.580, 458.000], ["M9", 238.580, 442.000], ["M9", 238.580, 446.000], ["M9", 238.580, 450.000], ["M9", 238.580, 454.000], ["M9", 238.580, 458.000], ["M9", 288.580, 442.000], ["M9", 288.580, 446.000], ["M9", 288.580, 450.000], ["M9", 288.580, 454.000], ["M9", 288.580, 458.000], ["M9", 38.580, 492.000], ["M9", 38.580, 496.000], ["M9", 38.580, 500.000], ["M9", 38.580, 504.000], ["M9", 88.580, 492.000], ["M9", 88.580, 496.000], ["M9", 88.580, 500.000], ["M9", 88.580, 504.000], ["M9", 138.580, 492.000], ["M9", 138.580, 496.000], ["M9", 138.580, 500.000], ["M9", 138.580, 504.000], ["M9", 188.580, 492.000], ["M9", 188.580, 496.000], ["M9", 188.580, 500.000], ["M9", 188.580, 504.000], ["M9", 238.580, 492.000], ["M9", 238.580, 496.000], ["M9", 238.580, 500.000], ["M9", 238.580, 504.000], ["M9", 288.580, 492.000], ["M9", 288.580, 496.000], ["M9", 288.580, 500.000], ["M9", 288.580, 504.000]]
