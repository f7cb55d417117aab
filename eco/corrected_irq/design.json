{
  "top": "floe_gso",
  "files": [
    "build/eco/corrected_irq/src/rtl/reset_sync.v",
    "build/eco/corrected_irq/src/rtl/clock_gate.v",
    "build/eco/corrected_irq/src/rtl/ring_sram.v",
    "build/eco/corrected_irq/src/rtl/record_sram.v",
    "build/eco/corrected_irq/src/rtl/vtx_in_slice.v",
    "build/eco/corrected_irq/src/rtl/position_quantizer.v",
    "build/eco/corrected_irq/src/rtl/strip_assembler.v",
    "build/eco/corrected_irq/src/rtl/delta_coder.v",
    "build/eco/corrected_irq/src/rtl/line_packer.v",
    "build/eco/corrected_irq/src/rtl/secded_encoder.v",
    "build/eco/corrected_irq/src/rtl/ring_store.v",
    "build/eco/corrected_irq/src/rtl/record_store.v",
    "build/eco/corrected_irq/src/rtl/space_manager.v",
    "build/eco/corrected_irq/src/rtl/l2_master.v",
    "build/eco/corrected_irq/src/rtl/tile_scanner.v",
    "build/eco/corrected_irq/src/rtl/line_fetcher.v",
    "build/eco/corrected_irq/src/rtl/secded_decoder.v",
    "build/eco/corrected_irq/src/rtl/vertex_decompressor.v",
    "build/eco/corrected_irq/src/rtl/setup_out_slice.v",
    "build/eco/corrected_irq/src/rtl/reg_block.v",
    "build/eco/corrected_irq/src/rtl/fabric_pipeline.v",
    "build/eco/corrected_irq/src/rtl/floe_gso.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "clk_ctrl",
      "period_ns": 1.8868,
      "target_ns": 1.8868
    },
    {
      "port": "clk_fabric",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctrl_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_l2_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "floe_gso_tb",
    "files": [
      "build/eco/corrected_irq/src/tb/floe_gso_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=strips",
      "+test=batches +seed=113",
      "+test=spill",
      "+test=l2_errors",
      "+test=ring_full +then=irq_corrected",
      "+test=ecc",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=backpressure",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/floe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7 without M8 and M9, derived by flow/platform into build/platform",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vertices_binned_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
