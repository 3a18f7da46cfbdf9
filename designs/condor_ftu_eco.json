{
  "top": "condor_ftu",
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
    "build/eco/rtl/flow_slice.sv",
    "build/eco/rtl/ftu_rf_128x64.sv",
    "build/eco/rtl/ahb_regs.sv",
    "build/eco/rtl/consumption_meter.sv",
    "build/eco/rtl/egress_buffer.sv",
    "build/eco/rtl/stream_merge.sv",
    "build/eco/rtl/condor_ftu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "condor_ftu_tb",
    "files": [
      "build/eco/tb/condor_ftu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +verilator+rand+reset+2 +verilator+seed+1",
      "+test=latency +verilator+rand+reset+2 +verilator+seed+2",
      "+test=egress +verilator+rand+reset+2 +verilator+seed+3",
      "+test=ptp_frames +verilator+rand+reset+2 +verilator+seed+4",
      "+test=regs +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_traffic +verilator+rand+reset+2 +verilator+seed+7",
      "+test=egress_room +verilator+rand+reset+2 +verilator+seed+8",
      "+test=expire +verilator+rand+reset+2 +verilator+seed+9",
      "+test=ptp +verilator+rand+reset+2 +verilator+seed+20",
      "+test=ptp_stats +verilator+rand+reset+2 +verilator+seed+21",
      "+test=ptp_pressure +verilator+rand+reset+2 +verilator+seed+22"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ftu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "flow_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/condor_ftu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_verdict_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
