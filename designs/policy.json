{
  "top": "jre_policy",
  "files": [
    "rtl/common/jre_beat_fifo.sv",
    "rtl/common/jre_reset_sync.sv",
    "rtl/common/jre_sync2.sv",
    "rtl/policy/jre_answer_fifo.sv",
    "rtl/policy/jre_bank_arbiter.sv",
    "rtl/policy/jre_bank_ram.sv",
    "rtl/policy/jre_policy.sv",
    "rtl/policy/jre_policy_bank.sv",
    "rtl/policy/jre_policy_fifo.sv",
    "rtl/policy/jre_policy_head_fifo.sv",
    "rtl/policy/jre_policy_input.sv",
    "rtl/policy/jre_policy_join.sv",
    "rtl/policy/jre_probe_queue.sv",
    "rtl/policy/jre_rule_port.sv",
    "rtl/policy/jre_tag_compare.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.066,
      "target_ns": 1.066
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": null,
  "model": null,
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/policy/setup.tcl",
    "sdc": [
      "constraints/policy.sdc"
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
