{
  "top": "floe_gso",
  "files": [
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/ring_sram.v",
    "rtl/record_sram.v",
    "rtl/vtx_in_slice.v",
    "rtl/position_quantizer.v",
    "rtl/strip_assembler.v",
    "rtl/delta_coder.v",
    "rtl/line_packer.v",
    "rtl/secded_encoder.v",
    "rtl/ring_store.v",
    "rtl/record_store.v",
    "rtl/space_manager.v",
    "rtl/l2_master.v",
    "rtl/tile_scanner.v",
    "rtl/line_fetcher.v",
    "rtl/secded_decoder.v",
    "rtl/vertex_decompressor.v",
    "rtl/setup_out_slice.v",
    "rtl/revision_tie.v",
    "rtl/reg_block.v",
    "rtl/fabric_pipeline.v",
    "rtl/floe_gso.v"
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
      "tb/floe_gso_tb.sv"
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
