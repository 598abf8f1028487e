{
  "top": "sar_top",
  "files": [
    "rtl/common/sar_pkg.sv",
    "rtl/common/sar_clock_gate.sv",
    "rtl/common/sar_regfile_128x64.sv",
    "rtl/common/sar_reset_sync.sv",
    "rtl/common/sar_sram_256x128.sv",
    "rtl/common/sar_sram_256x256.sv",
    "rtl/common/sar_sync.sv",
    "rtl/port/cell_builder.sv",
    "rtl/port/ctx_buffer.sv",
    "rtl/port/egress_admit.sv",
    "rtl/port/egress_calendar.sv",
    "rtl/port/egress_pacer.sv",
    "rtl/port/egress_queue.sv",
    "rtl/port/egress_reader.sv",
    "rtl/port/egress_unloader.sv",
    "rtl/port/ingress_calendar.sv",
    "rtl/port/ingress_cdc.sv",
    "rtl/port/ingress_context_table.sv",
    "rtl/port/ingress_path.sv",
    "rtl/port/port_config.sv",
    "rtl/port/sar_port.sv",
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
    "rtl/top/sar_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fab_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.1448,
      "target_ns": 1.1448
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.1448,
      "target_ns": 1.1448
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.1448,
      "target_ns": 1.1448
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.1448,
      "target_ns": 1.1448
    },
    {
      "port": "tx_clk0",
      "period_ns": 1.1448,
      "target_ns": 1.1448
    },
    {
      "port": "tx_clk1",
      "period_ns": 1.1448,
      "target_ns": 1.1448
    },
    {
      "port": "tx_clk2",
      "period_ns": 1.1448,
      "target_ns": 1.1448
    },
    {
      "port": "tx_clk3",
      "period_ns": 1.1448,
      "target_ns": 1.1448
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "fab_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sar_tb",
    "files": [
      "tb/sar_tb_pkg.sv",
      "tb/sar_tb_env.sv",
      "tb/tb_apb_master.sv",
      "tb/tb_demap_driver.sv",
      "tb/tb_plane_loop.sv",
      "tb/tb_plane_tx_monitor.sv",
      "tb/tb_plane_rx_monitor.sv",
      "tb/tb_map_monitor.sv",
      "tb/sar_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=xcheck +pclk_ns=1.25",
      "+test=registers +pclk_ns=1.25",
      "+test=traffic_changes +pclk_ns=1.25",
      "+test=late_and_wait +pclk_ns=1.25",
      "+test=first_cell +pclk_ns=1.25",
      "+test=rates +pclk_ns=1.25",
      "+test=port_disable +pclk_ns=1.25",
      "+test=markers +pclk_ns=1.25",
      "+test=congestion +pclk_ns=1.25",
      "+test=delay_step +pclk_ns=1.25",
      "+test=resets +pclk_ns=1.25",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/sar_tb_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "sar_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sar_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
