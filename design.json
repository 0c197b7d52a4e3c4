{
  "top": "acanthus_tlp",
  "files": [
    "rtl/acanthus_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/regfile_64x64.sv",
    "rtl/regfile_128x64.sv",
    "rtl/beat_input.sv",
    "rtl/beat_decode.sv",
    "rtl/boundary_search.sv",
    "rtl/header_extract.sv",
    "rtl/dmwr_class_type.sv",
    "rtl/header_decode.sv",
    "rtl/rule_check.sv",
    "rtl/payload_packer.sv",
    "rtl/data_store.sv",
    "rtl/header_store.sv",
    "rtl/control_registers.sv",
    "rtl/monitor_interface.sv",
    "rtl/acanthus_tlp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "mon_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mon_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acanthus_tlp_tb",
    "files": [
      "tb/tlp_model.sv",
      "tb/tlp_stimulus.sv",
      "tb/acanthus_tlp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=link_pattern",
      "+test=latency",
      "+test=framing",
      "+test=rules",
      "+test=backpressure",
      "+test=config",
      "+test=core_reset",
      "+test=monitor_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=control_bits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/tlp_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "thermal_process_monitor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/acanthus_tlp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accepted_bytes_per_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
