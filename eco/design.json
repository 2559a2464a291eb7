{
  "top": "catalpa",
  "files": [
    "build/eco/source/rtl/catalpa_pkg.sv",
    "build/eco/source/rtl/core_pkg.sv",
    "build/eco/source/rtl/catalpa.sv",
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/clock_mux.sv",
    "build/eco/source/rtl/core.sv",
    "build/eco/source/rtl/core_alu.sv",
    "build/eco/source/rtl/core_branch.sv",
    "build/eco/source/rtl/core_decode.sv",
    "build/eco/source/rtl/core_drain.sv",
    "build/eco/source/rtl/core_fetch.sv",
    "build/eco/source/rtl/core_header.sv",
    "build/eco/source/rtl/core_issue.sv",
    "build/eco/source/rtl/core_lookup.sv",
    "build/eco/source/rtl/core_memory.sv",
    "build/eco/source/rtl/core_muldiv.sv",
    "build/eco/source/rtl/core_regfile.sv",
    "build/eco/source/rtl/core_scoreboard.sv",
    "build/eco/source/rtl/core_slot.sv",
    "build/eco/source/rtl/csr.sv",
    "build/eco/source/rtl/egress.sv",
    "build/eco/source/rtl/egress_lane.sv",
    "build/eco/source/rtl/ingress.sv",
    "build/eco/source/rtl/map_arbiter.sv",
    "build/eco/source/rtl/map_buffer.sv",
    "build/eco/source/rtl/map_engine.sv",
    "build/eco/source/rtl/map_hash.sv",
    "build/eco/source/rtl/map_issue.sv",
    "build/eco/source/rtl/map_probe.sv",
    "build/eco/source/rtl/map_result.sv",
    "build/eco/source/rtl/map_valid.sv",
    "build/eco/source/rtl/map_write.sv",
    "build/eco/source/rtl/reset_sync.sv",
    "build/eco/source/rtl/sram_1r1w.sv",
    "build/eco/source/rtl/sram_1rw.sv"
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
      "build/eco/source/tb/catalpa_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases"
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
      "+test=instructions +then=immediate",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/source/model/catalpa.py",
  "macros": [
    "sim/macros/fakeram_256x128.v",
    "sim/macros/fakeram_256x64.v",
    "sim/macros/fakeregfile_32x46.v",
    "sim/macros/fakeregfile_64x64.v"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/catalpa/eco.tcl",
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
