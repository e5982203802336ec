{
  "top": "helvite_iwq",
  "files": [
    "build/c0/src/rtl/lib/iwq_clock_gate.sv",
    "build/c0/src/rtl/lib/iwq_regfile.sv",
    "build/c0/src/rtl/lib/iwq_reset_sync.sv",
    "build/c0/src/rtl/lib/iwq_sync.sv",
    "build/c0/src/rtl/part/iwq_commit.sv",
    "build/c0/src/rtl/part/iwq_ingress.sv",
    "build/c0/src/rtl/part/iwq_own_tracker.sv",
    "build/c0/src/rtl/part/iwq_part.sv",
    "build/c0/src/rtl/part/iwq_replay.sv",
    "build/c0/src/rtl/part/iwq_snoop_match.sv",
    "build/c0/src/rtl/top/helvite_iwq.sv",
    "build/c0/src/rtl/top/iwq_apb_regs.sv",
    "build/c0/src/rtl/top/iwq_apb_slave.sv",
    "build/c0/src/rtl/top/iwq_credit_counter.sv",
    "build/c0/src/rtl/top/iwq_credit_return.sv",
    "build/c0/src/rtl/top/iwq_fifo.sv",
    "build/c0/src/rtl/top/iwq_pair_arb.sv",
    "build/c0/src/rtl/top/iwq_reg_block.sv",
    "build/c0/src/rtl/top/iwq_reset_ctrl.sv",
    "build/c0/src/rtl/top/iwq_snoop_arb.sv",
    "build/c0/src/rtl/top/iwq_snoop_merge.sv",
    "build/c0/src/rtl/top/iwq_stop_if.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "helvite_iwq_tb",
    "files": [
      "build/c0/src/tb/iwq_tb_pkg.sv",
      "build/c0/src/tb/iwq_tb_scoreboard_pkg.sv",
      "build/c0/src/tb/iwq_tb_fabric_pkg.sv",
      "build/c0/src/tb/iwq_tb_root_port_pkg.sv",
      "build/c0/src/tb/iwq_tb_apb_master.sv",
      "build/c0/src/tb/helvite_iwq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=snoop_storm +seed=3",
      "+test=same_line",
      "+test=full_empty",
      "+test=credits +seed=2",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb_regs",
      "+test=review_cases",
      "+test=review_cases_2",
      "+test=entries"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/iwq_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "iwq_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/helvite_iwq/config.mk",
    "sdc": [
      "constraints/helvite_iwq.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
