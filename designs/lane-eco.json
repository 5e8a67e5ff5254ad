{
  "top": "jre_lane",
  "files": [
    "build/eco/rtl/common/jre_beat_fifo.sv",
    "build/eco/rtl/common/jre_clock_gate.sv",
    "build/eco/rtl/common/jre_reset_sync.sv",
    "build/eco/rtl/common/jre_sync2.sv",
    "build/eco/rtl/lane/jre_blanker.sv",
    "build/eco/rtl/lane/jre_blanker_depth.sv",
    "build/eco/rtl/lane/jre_blanker_level.sv",
    "build/eco/rtl/lane/jre_blanker_mask.sv",
    "build/eco/rtl/lane/jre_classifier.sv",
    "build/eco/rtl/lane/jre_delay_ram.sv",
    "build/eco/rtl/lane/jre_event_queue.sv",
    "build/eco/rtl/lane/jre_key_hasher.sv",
    "build/eco/rtl/lane/jre_lane.sv",
    "build/eco/rtl/lane/jre_lookup_port.sv",
    "build/eco/rtl/lane/jre_path_stack.sv",
    "build/eco/rtl/lane/jre_path_tracker.sv",
    "build/eco/rtl/lane/jre_stack_ram.sv",
    "build/eco/rtl/lane/jre_string_classes.sv",
    "build/eco/rtl/lane/jre_string_prefix.sv"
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
  "bench": {
    "top": "jre_top_tb",
    "files": [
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
      "rtl/top/jre_top.sv",
      "rtl/models/fakeram7_256x34.sv",
      "rtl/models/fakeram_256x128.sv",
      "rtl/models/fakeregfile_128x64.sv",
      "tb/jre_stream_checker.sv",
      "tb/jre_apb_checker.sv",
      "tb/jre_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/eco"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=normal +cases=tests/cases/eco",
      "+test=beats +cases=tests/cases/eco",
      "+test=loops +cases=tests/cases/eco",
      "+test=blanking +cases=tests/cases/eco",
      "+test=depth +cases=tests/cases/eco",
      "+test=banks +cases=tests/cases/eco",
      "+test=stalls +cases=tests/cases/eco",
      "+test=rules +cases=tests/cases/eco",
      "+test=apb +cases=tests/cases/eco",
      "+test=resets +cases=tests/cases/eco",
      "+test=workload +cases=tests/cases/eco",
      "+test=siblings+nulls +cases=tests/cases/eco"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0"
  },
  "spec": "doc/spec.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram7_256x34",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/setup.tcl",
    "sdc": [
      "constraints/lane.sdc"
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
