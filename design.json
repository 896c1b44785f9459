{
  "top": "orrville_hmb",
  "files": [
    "rtl/cfg_command.v",
    "rtl/cfg_regs.v",
    "rtl/clock_gate.v",
    "rtl/delta_journal.v",
    "rtl/engine_ctrl.v",
    "rtl/lookup_pipe.v",
    "rtl/mbist_collar.v",
    "rtl/mbist_ctrl.v",
    "rtl/orrville_hmb.v",
    "rtl/page_table.v",
    "rtl/read_tracker.v",
    "rtl/reset_pipe.v",
    "rtl/ring_bank.v",
    "rtl/sram_256x64.v",
    "rtl/stream_table.v",
    "rtl/writeback.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "orrville_hmb_tb",
    "files": [
      "build/base/src/tb/hmb_bench_pkg.sv",
      "build/base/src/tb/hmb_host.sv",
      "build/base/src/tb/hmb_model.sv",
      "build/base/src/tb/orrville_hmb_tb.sv"
    ],
    "inc": [
      "build/base/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hazards+journal_drain",
      "+test=errors+release_slot",
      "+test=resets",
      "+test=bist",
      "+test=bist +sram_stuck=u_ring1.u_collar_b0h1",
      "+test=bist +sram_stuck0=u_journal.u_collar_1",
      "+test=streams+stream_claims",
      "+test=registers",
      "+test=slave_errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/base/src/tb/hmb_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
