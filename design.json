{
  "top": "eme_top",
  "files": [
    "rtl/eme_pkg.sv",
    "rtl/eme_sync.sv",
    "rtl/eme_clock_gate.sv",
    "rtl/eme_divider.sv",
    "rtl/eme_multiplier_compressor.sv",
    "rtl/eme_multiplier.sv",
    "rtl/eme_kalman.sv",
    "rtl/eme_projection.sv",
    "rtl/eme_visibility.sv",
    "rtl/eme_pass_one.sv",
    "rtl/eme_window_column.sv",
    "rtl/eme_window_extremum.sv",
    "rtl/eme_window_former.sv",
    "rtl/eme_plane_fit_product.sv",
    "rtl/eme_plane_fit.sv",
    "rtl/eme_square_root.sv",
    "rtl/eme_layer_encoder.sv",
    "rtl/eme_pass_two_delay.sv",
    "rtl/eme_pass_two.sv",
    "rtl/eme_ring_stage.sv",
    "rtl/eme_ring_sender.sv",
    "rtl/eme_ring_core.sv",
    "rtl/eme_ring_node.sv",
    "rtl/eme_tile.sv",
    "rtl/eme_reset_sync.sv",
    "rtl/eme_sram.sv",
    "rtl/eme_top_ring.sv",
    "rtl/eme_ingress.sv",
    "rtl/eme_sequencer.sv",
    "rtl/eme_map_controller.sv",
    "rtl/eme_depth_server.sv",
    "rtl/eme_lane_head.sv",
    "rtl/eme_layer_egress.sv",
    "rtl/eme_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eme_tb",
    "files": [
      "tb/eme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=jumps +then=scroll",
      "+test=framing",
      "+test=reset_pass_one",
      "+test=reset_pass_two",
      "+test=ring_reset",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2 +ring_period_ns=10.03",
      "+test=ring +ring_period_ns=10.03",
      "+test=restart"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/eme_model.py",
  "macros": [
    "fakeram7_256x256",
    "eme_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/eme_top.func.sdc"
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
