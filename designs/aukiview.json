{
  "top": "aukiview",
  "files": [
    "macro/pixel_array/pixel_array.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/clock_buffer.v",
    "rtl/sync_2ff.v",
    "rtl/sram_256x64.v",
    "rtl/sram_256x48.v",
    "rtl/pe_array.v",
    "rtl/sequencer.v",
    "rtl/loader.v",
    "rtl/moment_acc.v",
    "rtl/clock_reset.v",
    "rtl/spi_target.v",
    "rtl/register_file.v",
    "rtl/frame_ctrl.v",
    "rtl/sensor_if.v",
    "rtl/dout_port.v",
    "rtl/aukiview.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "CLK",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "SPI_SCLK",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "RST_N",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "aukiview_tb",
    "files": [
      "tb/pixel_scene_pkg.sv",
      "tb/aukiview_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spi",
      "+test=reset_rst",
      "+test=reset_cs",
      "+test=reset_soft",
      "+test=spi_first +then=top_bit",
      "+test=threshold",
      "+test=dout_reset +then=ring_stop",
      "+test=row_reset",
      "+test=trigger",
      "+test=row_timeout +drop_row=20 +drop_count=3",
      "+test=row_lost"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/aukiview_model.py",
  "macros": [
    "pixel_array",
    "pe_array",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/aukiview.mk",
    "sdc": [
      "constraints/aukiview_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
