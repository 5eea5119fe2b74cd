{
  "top": "spf_slice",
  "files": [
    "rtl/common/spf_clock_gate.v",
    "rtl/common/spf_reset_sync.v",
    "rtl/common/spf_sram.v",
    "rtl/common/spf_sync2.v",
    "rtl/slice/*.v"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 0.851, "target_ns": 0.851}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "bobolink_spf_tb",
    "files": [
      "rtl/top/*.v",
      "model/ref/spf_ref_pkg.sv",
      "tb/spf_tb_pkg.sv",
      "tests/cases/spf_cases_pkg.sv",
      "tb/spf_backend.sv",
      "tb/bobolink_spf_tb.sv"
    ],
    "inc": ["rtl"],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=slow_fill",
      "+test=queued_reads",
      "+test=fill_timeout",
      "+test=streams33",
      "+test=edges",
      "+test=collisions",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ref/spf_ref_pkg.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/slice.mk", "sdc": ["constraints/spf_slice_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
