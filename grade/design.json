{
  "top": "catalpa",
  "files": [
    "build/grade/source/rtl/catalpa_pkg.sv",
    "build/grade/source/rtl/core_pkg.sv",
    "build/grade/source/rtl/catalpa.sv",
    "build/grade/source/rtl/clock_gate.sv",
    "build/grade/source/rtl/clock_mux.sv",
    "build/grade/source/rtl/core.sv",
    "build/grade/source/rtl/core_alu.sv",
    "build/grade/source/rtl/core_branch.sv",
    "build/grade/source/rtl/core_decode.sv",
    "build/grade/source/rtl/core_drain.sv",
    "build/grade/source/rtl/core_fetch.sv",
    "build/grade/source/rtl/core_header.sv",
    "build/grade/source/rtl/core_issue.sv",
    "build/grade/source/rtl/core_lookup.sv",
    "build/grade/source/rtl/core_memory.sv",
    "build/grade/source/rtl/core_muldiv.sv",
    "build/grade/source/rtl/core_regfile.sv",
    "build/grade/source/rtl/core_scoreboard.sv",
    "build/grade/source/rtl/core_slot.sv",
    "build/grade/source/rtl/csr.sv",
    "build/grade/source/rtl/egress.sv",
    "build/grade/source/rtl/egress_lane.sv",
    "build/grade/source/rtl/ingress.sv",
    "build/grade/source/rtl/map_arbiter.sv",
    "build/grade/source/rtl/map_buffer.sv",
    "build/grade/source/rtl/map_engine.sv",
    "build/grade/source/rtl/map_hash.sv",
    "build/grade/source/rtl/map_issue.sv",
    "build/grade/source/rtl/map_probe.sv",
    "build/grade/source/rtl/map_result.sv",
    "build/grade/source/rtl/map_valid.sv",
    "build/grade/source/rtl/map_write.sv",
    "build/grade/source/rtl/reset_sync.sv",
    "build/grade/source/rtl/sram_1r1w.sv",
    "build/grade/source/rtl/sram_1rw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "build/grade/source/tb/catalpa_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/grade/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lookup",
      "+test=overrun +then=late_results",
      "+test=config",
      "+test=spacing",
      "+test=reset +then=short_resets",
      "+test=map",
      "+test=context",
      "+test=instructions +then=immediate",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/grade/source/model/catalpa.py",
  "macros": [
    "sim/macros/fakeram_256x128.v",
    "sim/macros/fakeram_256x64.v",
    "sim/macros/fakeregfile_32x46.v",
    "sim/macros/fakeregfile_64x64.v"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/catalpa_1250/route.tcl",
    "sdc": [
      "constraints/catalpa_1250_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
