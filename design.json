{
  "top": "ddc",
  "files": [
    "rtl/ddc_clock_gate.sv",
    "rtl/ddc_sync.sv",
    "rtl/ddc_reset_sync.sv",
    "rtl/ddc_sram.sv",
    "rtl/ddc_link_in.sv",
    "rtl/ddc_frame.sv",
    "rtl/ddc_fanout.sv",
    "rtl/ddc_nco.sv",
    "rtl/ddc_sincos.sv",
    "rtl/ddc_mixer.sv",
    "rtl/ddc_cic.sv",
    "rtl/ddc_halfband.sv",
    "rtl/ddc_round_sat.sv",
    "rtl/ddc_slot_buffer.sv",
    "rtl/ddc_carrier.sv",
    "rtl/ddc_axis_out.sv",
    "rtl/ddc_apb.sv",
    "rtl/ddc_bridge.sv",
    "rtl/ddc_regs.sv",
    "rtl/ddc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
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
    "top": "ddc_tb",
    "files": [
      "tb/ddc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/ddc_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=vectors",
      "+test=workload",
      "+test=throttle",
      "+test=idle",
      "+test=partial",
      "+test=datapath",
      "+test=release",
      "+test=slot_limits",
      "+test=enable",
      "+test=registers",
      "+test=resets",
      "+test=saturation"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ddc_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ddc/setup.tcl",
    "sdc": [
      "constraints/ddc_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
