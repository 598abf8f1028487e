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

# The partition is tested where it stands, in the top's bench, which needs
# the banks' model too
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[allow]]
what = "unread_input"
names = ["cfg_wdata[15]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]"]
reason = "the configuration bus is 32 bits wide for every register; no partition register or table field takes bit 15 or bits 28 to 30"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the clock gates that synthesis infers take scan_en at their test enable when the flops are swapped"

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_cdc.write_gray", "u_ingress.u_cdc.free_gray", "u_ingress.u_cdc.drop_gray",
        "u_egress_unloader.write_gray", "u_egress_unloader.read_gray"]
reason = "Gray-coded FIFO pointers and the dropped-word count, each bit into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_cdc.g_entry[*].entry"]
reason = "ingress FIFO words, read in fab_clk only at entries that the synchronized write pointer shows written"

[[crossing]]
scheme = "qualified"
from = ["u_egress_unloader.g_entry[*].entry_row"]
reason = "egress FIFO words, read in tx_clk only at entries that the synchronized write pointer shows written"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fab_rst_n"]
to = ["u_fab_reset.stage", "u_ingress.u_cdc.u_fab_reset.stage", "u_ingress.u_cdc.u_rx_reset.stage",
      "u_egress_unloader.u_fab_into_tx.stage"]
reason = "the fab reset pin, into the synchronizers of its own domain and of the FIFOs that span two domains"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n", "u_rx_reset.stage[1]"]
to = ["u_rx_reset.stage", "u_ingress.u_cdc.u_rx_reset.stage", "u_ingress.u_cdc.u_fab_reset.stage"]
reason = "the rx reset pin into its synchronizers, and the synchronized rx reset into the ingress FIFO's fab-side synchronizer, so that the FIFO is reset as a unit"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["tx_rst_n"]
to = ["u_tx_reset.stage"]
reason = "the tx reset pin into its synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["fab_rst_n", "rx_rst_n", "tx_rst_n", "u_rx_reset.stage[1]"]
reason = "assertion of a reset reaches the synchronous resets of each domain that it resets through the release gate and the asynchronous clear of that domain's synchronizer, at any time; every register then stays in reset for at least two edges, and the release comes only from the synchronizer's second flop (reset synchronizer bench)"
