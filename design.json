{
  "top": "catalpa",
  "files": [
    "rtl/catalpa_pkg.sv",
    "rtl/core_pkg.sv",
    "rtl/catalpa.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/core.sv",
    "rtl/core_alu.sv",
    "rtl/core_branch.sv",
    "rtl/core_decode.sv",
    "rtl/core_drain.sv",
    "rtl/core_fetch.sv",
    "rtl/core_header.sv",
    "rtl/core_issue.sv",
    "rtl/core_lookup.sv",
    "rtl/core_memory.sv",
    "rtl/core_muldiv.sv",
    "rtl/core_regfile.sv",
    "rtl/core_scoreboard.sv",
    "rtl/core_slot.sv",
    "rtl/csr.sv",
    "rtl/egress.sv",
    "rtl/egress_lane.sv",
    "rtl/ingress.sv",
    "rtl/map_arbiter.sv",
    "rtl/map_buffer.sv",
    "rtl/map_engine.sv",
    "rtl/map_hash.sv",
    "rtl/map_issue.sv",
    "rtl/map_probe.sv",
    "rtl/map_result.sv",
    "rtl/map_valid.sv",
    "rtl/map_write.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1r1w.sv",
    "rtl/sram_1rw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "catalpa_tb",
    "files": [
      "tb/catalpa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lookup",
      "+test=overrun",
      "+test=config",
      "+test=spacing",
      "+test=reset",
      "+test=map",
      "+test=context",
      "+test=instructions",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/catalpa.py",
  "macros": [
    "sim/macros/fakeram_256x128.v",
    "sim/macros/fakeram_256x64.v",
    "sim/macros/fakeregfile_32x46.v",
    "sim/macros/fakeregfile_64x64.v"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/catalpa/setup.tcl",
    "sdc": [
      "constraints/catalpa_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
