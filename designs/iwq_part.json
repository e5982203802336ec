{
  "top": "iwq_part",
  "files": [
    "rtl/lib/iwq_clock_gate.sv",
    "rtl/lib/iwq_regfile.sv",
    "rtl/lib/iwq_reset_sync.sv",
    "rtl/lib/iwq_sync.sv",
    "rtl/part/iwq_commit.sv",
    "rtl/part/iwq_ingress.sv",
    "rtl/part/iwq_own_tracker.sv",
    "rtl/part/iwq_part.sv",
    "rtl/part/iwq_replay.sv",
    "rtl/part/iwq_snoop_match.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "helvite_iwq_tb",
    "files": [
      "rtl/top/helvite_iwq.sv",
      "rtl/top/iwq_apb_regs.sv",
      "rtl/top/iwq_apb_slave.sv",
      "rtl/top/iwq_credit_counter.sv",
      "rtl/top/iwq_credit_return.sv",
      "rtl/top/iwq_fifo.sv",
      "rtl/top/iwq_pair_arb.sv",
      "rtl/top/iwq_reg_block.sv",
      "rtl/top/iwq_reset_ctrl.sv",
      "rtl/top/iwq_snoop_arb.sv",
      "rtl/top/iwq_snoop_merge.sv",
      "rtl/top/iwq_stop_if.sv",
      "tb/iwq_tb_pkg.sv",
      "tb/iwq_tb_scoreboard_pkg.sv",
      "tb/iwq_tb_fabric_pkg.sv",
      "tb/iwq_tb_root_port_pkg.sv",
      "tb/iwq_tb_apb_master.sv",
      "tb/helvite_iwq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part_0",
    "plusargs": [
      "+test=workload",
      "+test=entries",
      "+test=review_cases",
      "+test=review_cases_2",
      "+test=snoop_storm +seed=3",
      "+test=full_empty",
      "+test=same_line",
      "+test=false_match"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/iwq_ref.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/iwq_part/config.mk",
    "sdc": [
      "constraints/iwq_part.sdc"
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
