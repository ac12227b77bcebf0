{
  "top": "rfc_top",
  "files": [
    "rtl/rfc_slice_pkg.sv",
    "rtl/rfc_bank.sv",
    "rtl/rfc_clamp.sv",
    "rtl/rfc_clock_gate.sv",
    "rtl/rfc_reset_sync.sv",
    "rtl/rfc_slice.sv",
    "rtl/rfc_slice_banks.sv",
    "rtl/rfc_slice_chunk.sv",
    "rtl/rfc_slice_descriptor.sv",
    "rtl/rfc_slice_packer.sv",
    "rtl/rfc_slice_queue.sv",
    "rtl/rfc_slice_stream.sv",
    "rtl/rfc_slice_table.sv",
    "rtl/rfc_slice_width.sv",
    "rtl/rfc_sync.sv",
    "rtl/rfc_top.sv",
    "rtl/rfc_top_address.sv",
    "rtl/rfc_top_bitmap.sv",
    "rtl/rfc_top_frames.sv",
    "rtl/rfc_top_ingest.sv",
    "rtl/rfc_top_landing.sv",
    "rtl/rfc_top_line.sv",
    "rtl/rfc_top_merge.sv",
    "rtl/rfc_top_power.sv",
    "rtl/rfc_top_regport.sv",
    "rtl/rfc_top_regs.sv",
    "rtl/rfc_top_router.sv",
    "rtl/rfc_top_status.sv",
    "rtl/rfc_top_track.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rfc_tb",
    "files": [
      "model/rfc_model_pkg.sv",
      "tb/rfc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=orders",
      "+test=frames",
      "+test=shares",
      "+test=power",
      "+test=duplicates",
      "+test=axi",
      "+test=resets",
      "+test=regs",
      "+test=status"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rfc_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "rfc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rfc_top_func_on.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}