{
  "top": "cmpr",
  "files": [
    "rtl/cmpr_clock_gate.sv",
    "rtl/cmpr_sram.sv",
    "rtl/cmpr_read_group.sv",
    "rtl/cmpr_crc32.sv",
    "rtl/cmpr_ingress.sv",
    "rtl/cmpr_regs.sv",
    "rtl/cmpr_linestore.sv",
    "rtl/cmpr_predictor.sv",
    "rtl/cmpr_rice.sv",
    "rtl/cmpr_packer.sv",
    "rtl/cmpr_framer.sv",
    "rtl/cmpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cmpr_tb",
    "files": [
      "tb/cmpr_model_pkg.sv",
      "tb/cmpr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 7,
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=starvation",
      "+test=lengths",
      "+test=registers",
      "+test=history",
      "+test=short",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=43"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cmpr_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/cmpr/config.tcl",
    "sdc": [
      "constraints/cmpr_func.sdc"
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
