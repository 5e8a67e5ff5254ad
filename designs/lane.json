{
  "top": "jre_lane",
  "files": [
    "rtl/common/jre_beat_fifo.sv",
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
    "rtl/lane/jre_string_prefix.sv"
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
