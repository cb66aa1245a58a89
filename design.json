{
  "top": "ofe",
  "files": [
    "rtl/ofe_pkg.sv",
    "rtl/ofe_axi_slice.sv",
    "rtl/ofe_axi_read.sv",
    "rtl/ofe_axi_write.sv",
    "rtl/ofe_clock_gate.sv",
    "rtl/ofe_bist.sv",
    "rtl/ofe_cluster_labels.sv",
    "rtl/ofe_cluster_table.sv",
    "rtl/ofe_cluster.sv",
    "rtl/ofe_engine_core_tree.sv",
    "rtl/ofe_lane.sv",
    "rtl/ofe_lane_products.sv",
    "rtl/ofe_lane_vertical.sv",
    "rtl/ofe_solver_tree.sv",
    "rtl/ofe_solver.sv",
    "rtl/ofe_engine_core.sv",
    "rtl/ofe_engine_position.sv",
    "rtl/ofe_engine_fetch.sv",
    "rtl/ofe_engine_fill.sv",
    "rtl/ofe_engine_frames.sv",
    "rtl/ofe_engine_predict.sv",
    "rtl/ofe_engine_sequencer.sv",
    "rtl/ofe_sram_tile.sv",
    "rtl/ofe_engine.sv",
    "rtl/ofe_predictor_divider.sv",
    "rtl/ofe_predictor.sv",
    "rtl/ofe_pyramid_framer.sv",
    "rtl/ofe_pyramid_input.sv",
    "rtl/ofe_pyramid_filter.sv",
    "rtl/ofe_pyramid_level0.sv",
    "rtl/ofe_pyramid_level1.sv",
    "rtl/ofe_pyramid_writer.sv",
    "rtl/ofe_sram_line.sv",
    "rtl/ofe_pyramid.sv",
    "rtl/ofe_sync.sv",
    "rtl/ofe_registers.sv",
    "rtl/ofe_reset_sync.sv",
    "rtl/ofe_results.sv",
    "rtl/ofe_scan_out.sv",
    "rtl/ofe_tensor_bank.sv",
    "rtl/ofe_tensor_descriptor.sv",
    "rtl/ofe_tensor_gradient.sv",
    "rtl/ofe_tensor_sums.sv",
    "rtl/ofe_tensor_window.sv",
    "rtl/ofe_tensor_writer.sv",
    "rtl/ofe_tensor.sv",
    "rtl/ofe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ofe_tb",
    "files": [
      "tests/tb/ofe_tb_memory.sv",
      "tests/tb/ofe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=margin",
      "+test=homography",
      "+test=boundary",
      "+test=errors",
      "+test=slot_error",
      "+test=resets",
      "+test=registers",
      "+test=bist",
      "+test=commit_reset",
      "+test=commit_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ofe_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/electrical.sdc",
      "constraints/interface_at_speed.sdc",
      "constraints/crossings.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_feature",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}