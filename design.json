{
  "top": "mdet",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_256x64.sv",
    "rtl/saturate.sv",
    "rtl/projector.sv",
    "rtl/mac_lane.sv",
    "rtl/mac_array.sv",
    "rtl/update_unit.sv",
    "rtl/weight_store.sv",
    "rtl/gram_fill.sv",
    "rtl/gram_store.sv",
    "rtl/vec_in.sv",
    "rtl/det_out.sv",
    "rtl/sequencer.sv",
    "rtl/axil_regs.sv",
    "rtl/clock_reset.sv",
    "rtl/mdet.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mdet_tb",
    "files": [
      "tb/mdet_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=pairing",
      "+test=banks",
      "+test=registers",
      "+test=weights_live",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=joint_reset +verilator+rand+reset+2",
      "+test=reset_sweep",
      "+test=invalid"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mdet_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mdet_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_vector",
    "claimed": 48
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
