{
  "top": "jre_top",
  "files": [
    "rtl/common/jre_beat_fifo.sv",
    "rtl/common/jre_clock_gate.sv",
    "rtl/common/jre_reset_sync.sv",
    "rtl/common/jre_sync2.sv",
    "rtl/lane/jre_blanker.sv",
    "rtl/lane/jre_blanker_depth.sv",
    "rtl/lane/jre_blanker_level.sv",
    "rtl/lane/jre_blanker_mask.sv",
    "rtl/lane/jre_classifier.sv",
    "rtl/lane/jre_delay_ram.sv",
    "rtl/lane/jre_event_queue.sv",
    "rtl/lane/jre_key_hasher.sv",
    "rtl/lane/jre_lane.sv",
    "rtl/lane/jre_lookup_port.sv",
    "rtl/lane/jre_path_stack.sv",
    "rtl/lane/jre_path_tracker.sv",
    "rtl/lane/jre_stack_ram.sv",
    "rtl/lane/jre_string_classes.sv",
    "rtl/lane/jre_string_prefix.sv",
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
    "rtl/policy/jre_tag_compare.sv",
    "rtl/top/jre_apb_slave.sv",
    "rtl/top/jre_core_regs.sv",
    "rtl/top/jre_lane_cfg.sv",
    "rtl/top/jre_lane_counters.sv",
    "rtl/top/jre_link_regs.sv",
    "rtl/top/jre_rule_sequencer.sv",
    "rtl/top/jre_stream_path.sv",
    "rtl/top/jre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.066,
      "target_ns": 1.066
    },
    {
      "port": "apb_pclk",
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
    "top": "jre_top_tb",
    "files": [
      "rtl/models/fakeram7_256x34.sv",
      "rtl/models/fakeram_256x128.sv",
      "rtl/models/fakeregfile_128x64.sv",
      "tb/jre_stream_checker.sv",
      "tb/jre_apb_checker.sv",
      "tb/jre_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=normal",
      "+test=beats",
      "+test=loops",
      "+test=blanking",
      "+test=depth",
      "+test=banks",
      "+test=stalls",
      "+test=rules",
      "+test=apb",
      "+test=resets",
      "+test=workload",
      "+test=siblings+nulls"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "jre_lane",
    "jre_policy"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/setup.tcl",
    "sdc": [
      "constraints/top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_beat",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ]
}
