{
  "top": "limonite_map",
  "files": [
    "rtl/limonite_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_forward_metric.sv",
    "rtl/sram_sample_delay.sv",
    "rtl/sram_reorder.sv",
    "rtl/input_stage.sv",
    "rtl/config_decoder.sv",
    "rtl/window_control.sv",
    "rtl/slot_tag_store.sv",
    "rtl/subset_metric.sv",
    "rtl/branch_metric_rf.sv",
    "rtl/branch_metric.sv",
    "rtl/acs_core.sv",
    "rtl/acs_recursion.sv",
    "rtl/llr_combiner.sv",
    "rtl/limonite_map.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "limonite_map_tb",
    "files": [
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram_32x46.sv",
      "tb/limonite_map_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=window_edges",
      "+test=frames",
      "+test=config",
      "+test=reset",
      "+test=extremes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/limonite_model.py",
  "macros": ["fakeram7_128x64", "fakeram7_256x32", "fakeram_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/limonite_map/config.tcl", "sdc": ["constraints/limonite_map.flow.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
