{
  "top": "pe_array",
  "files": [
    "rtl/clock_gate.v",
    "rtl/pe_array.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "aukiview_tb",
    "files": [
      "tb/pixel_scene_pkg.sv",
      "tb/pixel_array_model.sv",
      "rtl/clock_mux.v",
      "rtl/clock_buffer.v",
      "rtl/sync_2ff.v",
      "rtl/sram_256x64.v",
      "rtl/sram_256x48.v",
      "rtl/sequencer.v",
      "rtl/loader.v",
      "rtl/moment_acc.v",
      "rtl/clock_reset.v",
      "rtl/spi_target.v",
      "rtl/register_file.v",
      "rtl/frame_ctrl.v",
      "rtl/sensor_if.v",
      "rtl/dout_port.v",
      "rtl/aukiview.v",
      "tb/aukiview_tb.sv"
    ],
    "instance": "dut.u_pe_array",
    "plusargs": [
      "+test=workload",
      "+test=threshold"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/aukiview_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pe_array.mk",
    "sdc": [
      "constraints/pe_array_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
