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
to = ["u_fab_reset.stage", "u_ingress.u_cdc.u_rx_reset.stage", "u_egress_unloader.u_fab_into_tx.stage"]
reason = "the fab reset pin, into the synchronizers of its own domain and of the FIFOs that span two domains"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n"]
to = ["u_rx_reset.stage", "u_ingress.u_cdc.u_rx_reset.stage"]
reason = "the rx reset pin into its synchronizer and that of the ingress FIFO's rx side"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["tx_rst_n"]
to = ["u_tx_reset.stage"]
reason = "the tx reset pin into its synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["fab_rst_n"]
to = [
  "reset_done", "u_egress_admit.clear_valid", "u_egress_admit.decide_valid", "u_egress_admit.done_valid",
  "u_egress_admit.ev_eg_accept", "u_egress_admit.ev_eg_drop_disabled", "u_egress_admit.ev_eg_drop_space",
  "u_egress_admit.g_context[*].base_row", "u_egress_admit.g_context[*].enable_row",
  "u_egress_admit.g_context[*].free_row", "u_egress_admit.g_context[*].generation_row",
  "u_egress_admit.g_context[*].size_row", "u_egress_admit.g_context[*].to_end_row",
  "u_egress_admit.g_context[*].u_setup_gate.u_icg.ENA", "u_egress_admit.g_context[*].u_space_gate.u_icg.ENA",
  "u_egress_admit.grant_valid", "u_egress_admit.read_enable", "u_egress_admit.read_high",
  "u_egress_admit.read_low", "u_egress_admit.read_stat", "u_egress_admit.read_table",
  "u_egress_admit.request_valid", "u_egress_admit.reset_pending", "u_egress_admit.seq_valid",
  "u_egress_admit.u_freed_queue.read_ptr", "u_egress_admit.u_freed_queue.write_ptr", "u_egress_admit.wgnt_valid",
  "u_egress_admit.write_valid", "u_egress_calendar.active_page", "u_egress_calendar.fetch_valid",
  "u_egress_calendar.next_page", "u_egress_calendar.phase", "u_egress_calendar.read_active",
  "u_egress_calendar.read_delayed", "u_egress_calendar.read_next", "u_egress_calendar.slot",
  "u_egress_calendar.sync_pin", "u_egress_pacer.clear_pending", "u_egress_pacer.entry_pending",
  "u_egress_pacer.entry_valid", "u_egress_pacer.ev_eg_seq_gap", "u_egress_pacer.ev_eg_underrun",
  "u_egress_pacer.init_active", "u_egress_pacer.init_addr", "u_egress_pacer.last_valid",
  "u_egress_pacer.op_valid", "u_egress_pacer.read_data", "u_egress_pacer.release_valid",
  "u_egress_pacer.second_valid", "u_egress_pacer.stat_valid", "u_egress_pacer.u_done_queue.read_ptr",
  "u_egress_pacer.u_done_queue.write_ptr", "u_egress_pacer.u_fetch_queue.read_ptr",
  "u_egress_pacer.u_fetch_queue.write_ptr", "u_egress_pacer.u_seq_queue.read_ptr",
  "u_egress_pacer.u_seq_queue.write_ptr", "u_egress_pacer.u_visit_queue.read_ptr",
  "u_egress_pacer.u_visit_queue.write_ptr", "u_egress_pacer.v1_valid", "u_egress_pacer.v2_valid",
  "u_egress_pacer.v3_valid", "u_egress_pacer.v4_valid", "u_egress_pacer.v5_valid", "u_egress_reader.freed_valid",
  "u_egress_reader.issued", "u_egress_reader.line_valid", "u_egress_reader.rreq_valid",
  "u_egress_reader.u_release_queue.read_ptr", "u_egress_reader.u_release_queue.write_ptr",
  "u_egress_reader.walk_active", "u_egress_reader.walk_left", "u_egress_unloader.map_valid",
  "u_egress_unloader.tx_stopped", "u_egress_unloader.write_gray[5]", "u_ingress.u_buffer.ev_in_words", "u_ingress.u_buffer.list_count",
  "u_ingress.u_buffer.place_enqueue", "u_ingress.u_buffer.place_valid", "u_ingress.u_buffer.pool_free",
  "u_ingress.u_buffer.pool_live", "u_ingress.u_buffer.pool_read",
  "u_ingress.u_buffer.reserved", "u_ingress.u_buffer.row_turn", "u_ingress.u_buffer.turn_write",
  "u_ingress.u_builder.cell_first", "u_ingress.u_builder.cell_valid", "u_ingress.u_builder.out_active",
  "u_ingress.u_builder.out_beat", "u_ingress.u_builder.read_on_q", "u_ingress.u_builder.stage1_valid",
  "u_ingress.u_builder.stage2_valid", "u_ingress.u_builder.stage3_valid", "u_ingress.u_builder.stage4_valid",
  "u_ingress.u_builder.stage5_valid", "u_ingress.u_builder.start_valid", "u_ingress.u_builder.step_left",
  "u_ingress.u_builder.wait1", "u_ingress.u_builder.wait2", "u_ingress.u_calendar.abort",
  "u_ingress.u_calendar.answer_ctrl", "u_ingress.u_calendar.answer_entry",
  "u_ingress.u_calendar.g_page[*].g_entry[*].entry",
  "u_ingress.u_calendar.g_page[*].g_entry[*].u_gate.u_icg.ENA", "u_ingress.u_calendar.lookup_now",
  "u_ingress.u_calendar.lookup_slot", "u_ingress.u_calendar.page_active", "u_ingress.u_calendar.page_request",
  "u_ingress.u_calendar.phase", "u_ingress.u_calendar.request_due", "u_ingress.u_calendar.request_next",
  "u_ingress.u_calendar.sync_q", "u_ingress.u_calendar.synced", "u_ingress.u_calendar.tbl_rdata",
  "u_ingress.u_calendar.visit_request", "u_ingress.u_cdc.drop_count", "u_ingress.u_cdc.drop_gray",
  "u_ingress.u_cdc.free_gray[6]", "u_ingress.u_cdc.held_cycles", "u_ingress.u_cdc.pin_valid",
  "u_ingress.u_cdc.rx_stopped", "u_ingress.u_table.answer", "u_ingress.u_table.arrival_valid",
  "u_ingress.u_table.commit_send", "u_ingress.u_table.ev_cell_sent", "u_ingress.u_table.ev_discard_wait",
  "u_ingress.u_table.ev_drop_ring", "u_ingress.u_table.ev_drop_unprov", "u_ingress.u_table.ev_underrun",
  "u_ingress.u_table.forward", "u_ingress.u_table.g_context[*].ring", "u_ingress.u_table.g_context[*].setup",
  "u_ingress.u_table.g_context[*].u_ring_gate.u_icg.ENA",
  "u_ingress.u_table.g_context[*].u_setup_gate.u_icg.ENA", "u_ingress.u_table.issue_valid",
  "u_ingress.u_table.last_valid", "u_ingress.u_table.op_valid", "u_ingress.u_table.record_accept",
  "u_ingress.u_table.record_discard", "u_ingress.u_table.record_valid", "u_ingress.u_table.setup_pending",
  "u_ingress.u_table.setup_slip", "u_ingress.u_table.setup_valid", "u_ingress.u_table.tbl_rdata",
  "u_ingress.u_table.token_enqueue", "u_ingress.u_table.token_valid", "u_ingress.u_table.visit_held_left",
  "u_port_config.answer_line", "u_port_config.busy", "u_port_config.cfg_ack", "u_port_config.cfg_rdata",
  "u_port_config.counter", "u_port_config.own_rdata", "u_port_config.read_delayed", "u_port_config.request",
  "u_port_config.tbl_read", "u_port_config.tbl_write"
]
reason = "assertion of the fab reset reaches these registers at any time, through the release gates of its three synchronizers, and each takes its reset value at the next edges: the fab_clk registers (table rows and rings written with zeros through their clock gates, and the held flags beside the FIFOs' fab-side pointers), and the far sides of both FIFOs, which stop at once; on the tx side only map_valid and the stop register take it, and the read side stops on the stop register. Every register stays in reset for at least two edges, and the release comes only from the synchronizer's second flop (reset synchronizer bench)"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rx_rst_n"]
to = ["u_ingress.u_cdc.pin_valid", "u_ingress.u_cdc.drop_count", "u_ingress.u_cdc.drop_gray",
      "u_ingress.u_cdc.rx_stopped"]
reason = "assertion of the rx reset reaches only these rx-side registers of the ingress FIFO, at any time, through the release gates of its two synchronizers, and each takes its reset value at the next edges; the fab side learns of the reset only from the held flag beside the Gray write pointer, which a register sets one edge later. The release comes only from the synchronizers' second flops"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["tx_rst_n"]
to = ["u_egress_unloader.map_valid", "u_egress_unloader.tx_stopped"]
reason = "assertion of the tx reset reaches only these two tx-side registers of the egress FIFO, at any time, through the release gate of its synchronizer, and both take their reset values at the next edge. The read side stops on the stop register, so its pointers and output register move together whatever the phase of the assertion, and the crossing pointer counts only words that map_valid showed. The release comes only from the synchronizer's second flop"

# The mixes of rates and sizes on one port (review item W1) and the three
# runs that bunch words on one SRAM (review items F1, F8 and P3) and the
# two runs that read words still in the write pool, kept out
# of the bench's list of runs, which sign-off holds to twelve; they count
# for the coverage and mutation checks. sram_bunch runs on port 2 here,
# where it fills the pool entries that the mutation check draws in that
# instance.
[[extra_bench]]
top = "sar_tb"
files = [
  "rtl/top/apb_regs.sv",
  "rtl/top/bank_pair.sv",
  "rtl/top/bank_queue.sv",
  "rtl/top/bank_writer.sv",
  "rtl/top/cell_sprayer.sv",
  "rtl/top/cfg_bridge.sv",
  "rtl/top/config_mirror.sv",
  "rtl/top/deskew_fifo.sv",
  "rtl/top/egress_dispatch.sv",
  "rtl/top/egress_path.sv",
  "rtl/top/egress_round_timer.sv",
  "rtl/top/event_counters.sv",
  "rtl/top/plane_aligner.sv",
  "rtl/top/port_sequencer.sv",
  "rtl/top/sar_top.sv",
  "tb/sar_tb_pkg.sv",
  "tb/sar_tb_env.sv",
  "tb/tb_apb_master.sv",
  "tb/tb_demap_driver.sv",
  "tb/tb_plane_loop.sv",
  "tb/tb_plane_tx_monitor.sv",
  "tb/tb_plane_rx_monitor.sv",
  "tb/tb_map_monitor.sv",
  "tb/sar_tb.sv"
]
inc = ["tb"]
plusargs = ["+test=rate_mix +pclk_ns=1.25", "+test=size_mix +pclk_ns=1.25", "+test=queue_hold +pclk_ns=1.25",
            "+test=sram_bunch +pclk_ns=1.25 +bunch_port=2", "+test=late_count +pclk_ns=1.25",
            "+test=pool_read +pclk_ns=1.25",
            "+test=pool_drop +pclk_ns=1.25"]
timescale = "1ns/1ps"
