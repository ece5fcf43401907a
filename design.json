{
  "top": "rfbe_chip",
  "files": [
    "rtl/rfbe_clock_gate.sv",
    "rtl/rfbe_clock_mux.sv",
    "rtl/rfbe_test_mux.sv",
    "rtl/rfbe_sync.sv",
    "rtl/rfbe_reset_sync.sv",
    "rtl/rfbe_async_fifo.sv",
    "rtl/rfbe_skid_buffer.sv",
    "rtl/rfbe_sram_512x64.sv",
    "rtl/rfbe_sram_512x16.sv",
    "rtl/rfbe_bist.sv",
    "rtl/rfbe_deflate_input.sv",
    "rtl/rfbe_deflate_window.sv",
    "rtl/rfbe_deflate_engine.sv",
    "rtl/rfbe_deflate_coder.sv",
    "rtl/rfbe_deflate.sv",
    "rtl/rfbe_color.sv",
    "rtl/rfbe_hextile_merge.sv",
    "rtl/rfbe_hextile_emit.sv",
    "rtl/rfbe_hextile.sv",
    "rtl/rfbe_zrle.sv",
    "rtl/rfbe_encoder.sv",
    "rtl/rfbe_vin.sv",
    "rtl/rfbe_tile_writer.sv",
    "rtl/rfbe_framer.sv",
    "rtl/rfbe_sout.sv",
    "rtl/rfbe_spi.sv",
    "rtl/rfbe_regs.sv",
    "rtl/rfbe_core.sv",
    "rtl/rfbe_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "vi_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "so_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rfbe_tb",
    "files": [
      "tb/rfbe_tb_pkg.sv",
      "tb/rfbe_tb_sram.sv",
      "tb/rfbe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hextile_stress",
      "+test=bist",
      "+test=bist_fault",
      "+test=resets",
      "+test=backpressure",
      "+test=errors",
      "+test=restart_history",
      "+test=match_limit"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rfbe/__init__.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "rfbe_deflate"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rfbe_chip/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_zrle_cycles_per_tile",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
