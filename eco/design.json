{
  "top": "signal_array",
  "files": [
    "build/eco1/rtl/signal_pkg.sv",
    "build/eco1/rtl/signal_icg.sv",
    "build/eco1/rtl/tile_narrow.sv",
    "build/eco1/rtl/tile_sequencer.sv",
    "build/eco1/rtl/tile_coef_store.sv",
    "build/eco1/rtl/tile_pair_lane.sv",
    "build/eco1/rtl/tile_coef_lane.sv",
    "build/eco1/rtl/signal_tile.sv",
    "build/eco1/rtl/array_input.sv",
    "build/eco1/rtl/array_class_table.sv",
    "build/eco1/rtl/array_broadcast.sv",
    "build/eco1/rtl/array_id_buffer.sv",
    "build/eco1/rtl/array_row_sum.sv",
    "build/eco1/rtl/array_score_out.sv",
    "build/eco1/rtl/array_status.sv",
    "build/eco1/rtl/array_vector_count.sv",
    "build/eco1/rtl/array_axi_slave.sv",
    "build/eco1/rtl/array_cfg_bus.sv",
    "build/eco1/rtl/signal_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axi_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "signal_array_tb",
    "files": [
      "model/signal_model_pkg.sv",
      "build/eco1/tb/signal_array_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=arithmetic",
      "+test=strobes",
      "+test=readback",
      "+test=drops",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=errors",
      "+test=collisions",
      "+test=readback +axi_phase=1",
      "+test=reset_both +axi_phase=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/signal_model_pkg.sv",
  "macros": [
    "signal_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/signal_array.config.mk",
    "sdc": [
      "flow/sdc/signal_array.func.sdc"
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
