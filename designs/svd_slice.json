{
  "top": "svd_slice",
  "files": [
    "rtl/svd_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/cordic_stage_vec.sv",
    "rtl/cordic_stage_rot.sv",
    "rtl/cordic_vec.sv",
    "rtl/cordic_rot.sv",
    "rtl/cordic_gain.sv",
    "rtl/givens.sv",
    "rtl/slot_bank.sv",
    "rtl/entry_ram.sv",
    "rtl/dispatch.sv",
    "rtl/sweep_seq.sv",
    "rtl/result_reg.sv",
    "rtl/svd_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "limpkin_svd_tb",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/intake.sv",
      "rtl/collector.sv",
      "rtl/regs.sv",
      "rtl/fab_pipe.sv",
      "rtl/limpkin_svd.sv",
      "tb/limpkin_svd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=backpressure,starve",
      "+test=resets",
      "+test=reset_min",
      "+test=command",
      "+test=stale",
      "+test=regs",
      "+test=fabric",
      "+test=pair,late",
      "+test=burst",
      "+test=twosweeps",
      "+test=reorth"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/entry.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/svd_slice/config.mk",
    "sdc": [
      "constraints/svd_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_refresh_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hardware implementation of generic CORDIC algorithm on FPGA (Sahin and Kir Savas), section 2"
    ]
  }
}
