{
  "top": "flow_slice",
  "files": [
    "build/eco/rtl/ftu_pkg.sv",
    "build/eco/rtl/ftu_sync.sv",
    "build/eco/rtl/ftu_reset_sync.sv",
    "build/eco/rtl/ftu_clock_gate.sv",
    "build/eco/rtl/ftu_sram_256x128.sv",
    "build/eco/rtl/ftu_sram_64x256.sv",
    "build/eco/rtl/hdr_capture.sv",
    "build/eco/rtl/hdr_parser.sv",
    "build/eco/rtl/ctrl_match.sv",
    "build/eco/rtl/flow_classifier.sv",
    "build/eco/rtl/flow_hash.sv",
    "build/eco/rtl/lookup_queue.sv",
    "build/eco/rtl/flow_table.sv",
    "build/eco/rtl/verdict_unit.sv",
    "build/eco/rtl/stats_unit.sv",
    "build/eco/rtl/slice_regs.sv",
    "build/eco/rtl/flow_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "flow_slice_tb",
    "files": [
      "build/eco/tb/flow_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +verilator+rand+reset+2 +verilator+seed+1",
      "+test=latency +verilator+rand+reset+2 +verilator+seed+2",
      "+test=table +verilator+rand+reset+2 +verilator+seed+3",
      "+test=ptp_parse +verilator+rand+reset+2 +verilator+seed+4",
      "+test=tokens +verilator+rand+reset+2 +verilator+seed+5",
      "+test=frames +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+7",
      "+test=regs +verilator+rand+reset+2 +verilator+seed+8",
      "+test=sweep +verilator+rand+reset+2 +verilator+seed+9",
      "+test=expire +verilator+rand+reset+2 +verilator+seed+10",
      "+test=ptp +verilator+rand+reset+2 +verilator+seed+20",
      "+test=ptp_pressure +verilator+rand+reset+2 +verilator+seed+21"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ftu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/flow_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}