{
  "top": "im2c",
  "files": [
    "rtl/im2c_adapt_multiplier.sv",
    "rtl/im2c_adapt_column.sv",
    "rtl/im2c_adapt_reciprocal.sv",
    "rtl/im2c_adapt_rls.sv",
    "rtl/im2c_adapt.sv",
    "rtl/im2c_sram_256x128.sv",
    "rtl/im2c_sram_256x32.sv",
    "rtl/im2c_capture.sv",
    "rtl/im2c_clock_gate.sv",
    "rtl/im2c_control.sv",
    "rtl/im2c_dual_clock_ram_64x64.sv",
    "rtl/im2c_sync.sv",
    "rtl/im2c_fifo_flush.sv",
    "rtl/im2c_fifo_read_side.sv",
    "rtl/im2c_fifo_write_side.sv",
    "rtl/im2c_dual_clock_fifo_64x64.sv",
    "rtl/im2c_egress.sv",
    "rtl/im2c_filter_half.sv",
    "rtl/im2c_dual_clock_ram_128x64.sv",
    "rtl/im2c_delay_line.sv",
    "rtl/im2c_dual_clock_fifo_128x64.sv",
    "rtl/im2c_ingress.sv",
    "rtl/im2c_kernel.sv",
    "rtl/im2c_regressor.sv",
    "rtl/im2c_reset_sync.sv",
    "rtl/im2c.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_tx",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_rx",
      "period_ns": 16.276,
      "target_ns": 16.276
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "im2c_tb",
    "files": [
      "tb/im2c_tb_map_pkg.sv",
      "tb/im2c_tb_model_pkg.sv",
      "tb/im2c_tb_scoreboard_pkg.sv",
      "tb/im2c_tb_clock.sv",
      "tb/im2c_tb_msg_port.sv",
      "tb/im2c_tb_stream_source.sv",
      "tb/im2c_tb_stream_sink.sv",
      "tb/im2c_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_tx",
      "+test=reset_rx",
      "+test=reset_all",
      "+test=tx_switch",
      "+test=gated_writes",
      "+test=snapshot_commit",
      "+test=adapt_edges",
      "+test=fifo_faults"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/im2c_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/im2c_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
