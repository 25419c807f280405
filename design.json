{
  "top": "dargaville_xc",
  "files": [
    "rtl/xc_pkg.sv",
    "rtl/xc_sync2.sv",
    "rtl/xc_reset_sync.sv",
    "rtl/xc_clock_gate.sv",
    "rtl/xc_epoch_stretch.sv",
    "rtl/xc_time_base.sv",
    "rtl/xc_ingress_aligner.sv",
    "rtl/xc_write_rotation.sv",
    "rtl/xc_flow_table.sv",
    "rtl/xc_ring_bank.sv",
    "rtl/xc_sched_arbiter.sv",
    "rtl/xc_sched_colour.sv",
    "rtl/xc_sched_frame.sv",
    "rtl/xc_sched_output.sv",
    "rtl/xc_read_scheduler.sv",
    "rtl/xc_read_crossbar.sv",
    "rtl/xc_read_ahead_buffer.sv",
    "rtl/xc_output_sequencer.sv",
    "rtl/xc_mixer.sv",
    "rtl/xc_egress_framer.sv",
    "rtl/xc_config_decoder.sv",
    "rtl/dargaville_xc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_ref",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ref_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dargaville_xc_tb",
    "files": [
      "tb/dargaville_xc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=clustered",
      "+test=ratios",
      "+test=config",
      "+test=runs",
      "+test=wrap",
      "+test=stall",
      "+test=core_reset",
      "+test=ref_reset",
      "+test=epoch",
      "+test=late",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dargaville_xc.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
