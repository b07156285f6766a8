{
  "top": "tfec_slice",
  "files": [
    "rtl/tfec_cg.sv",
    "rtl/tfec_sync2.sv",
    "rtl/tfec_rstsync.sv",
    "rtl/tfec_sram_64x256.sv",
    "rtl/tfec_sram_256x256.sv",
    "rtl/tfec_dintl.sv",
    "rtl/tfec_dintl_rdsel.sv",
    "rtl/tfec_dintl_wdata.sv",
    "rtl/tfec_dintl_wsplit.sv",
    "rtl/tfec_front.sv",
    "rtl/tfec_gf10_mul.sv",
    "rtl/tfec_gf11_mul.sv",
    "rtl/tfec_ibuf.sv",
    "rtl/tfec_ichien.sv",
    "rtl/tfec_ichien_eval.sv",
    "rtl/tfec_ikes.sv",
    "rtl/tfec_isyn.sv",
    "rtl/tfec_obuf.sv",
    "rtl/tfec_ochien.sv",
    "rtl/tfec_oera.sv",
    "rtl/tfec_okes.sv",
    "rtl/tfec_osyn.sv",
    "rtl/tfec_out.sv",
    "rtl/tfec_regs.sv",
    "rtl/tfec_ring.sv",
    "rtl/tfec_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.93,
      "target_ns": 0.93
    },
    {
      "port": "ring_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tfec_tb",
    "files": [
      "tb/tfec_codes_pkg.sv",
      "tb/tfec_tb_pkg.sv",
      "tb/tfec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=clean",
      "+test=idle",
      "+test=lock",
      "+test=limits",
      "+test=erasures",
      "+test=ring",
      "+test=gaps",
      "+test=reset",
      "+test=records",
      "+test=drain",
      "+test=alarm"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/slice.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tfec_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_client_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
