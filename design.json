{
  "top": "debander",
  "files": [
    "rtl/axi_lite_slave.v",
    "rtl/band_detector.v",
    "rtl/clock_divider.v",
    "rtl/clock_gate.v",
    "rtl/coarse_smooth.v",
    "rtl/config_shadow.v",
    "rtl/datapath_schedule.v",
    "rtl/debander.v",
    "rtl/edge_mask.v",
    "rtl/level_blend.v",
    "rtl/level_window.v",
    "rtl/line_store_level0.v",
    "rtl/line_store_level1.v",
    "rtl/line_store_level2.v",
    "rtl/pixel_input.v",
    "rtl/pixel_output.v",
    "rtl/pyramid_expand.v",
    "rtl/pyramid_reduce.v",
    "rtl/raster_timing.v",
    "rtl/register_file.v",
    "rtl/reset_synchronizer.v",
    "rtl/sram_256x256.v",
    "rtl/sram_channel.v",
    "rtl/sram_group.v",
    "rtl/store_read_tap.v",
    "rtl/store_schedule.v",
    "rtl/stream_delay.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.701,
      "target_ns": 0.701
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "debander_tb",
    "files": [
      "tb/fakeram7_256x256.v",
      "tb/debander_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_release",
      "+test=registers",
      "+test=raster_errors",
      "+test=frame_edges",
      "+test=tall_frame",
      "+test=coarse_rows",
      "+test=levels",
      "+test=configs",
      "+test=abort_restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/debander_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Real-Time Image Resizing Hardware Accelerator for Object Detection Algorithms"
    ]
  }
}
