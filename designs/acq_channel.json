{
  "top": "acq_channel",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sram_1024x32.sv",
    "rtl/acq_ch_divider.sv",
    "rtl/acq_ch_front.sv",
    "rtl/acq_ch_fifo.sv",
    "rtl/acq_ch_lines.sv",
    "rtl/acq_ch_readout.sv",
    "rtl/acq_ch_corr.sv",
    "rtl/acq_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "smp_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_channel_tb",
    "files": [
      "tests/acq_channel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=search +smp_period_ns=10 +mirror_hz=4000",
      "+test=pixels +smp_period_ns=10 +mirror_hz=4000",
      "+test=reset +smp_period_ns=10 +mirror_hz=4000",
      "+test=fifo_full +smp_period_ns=10 +mirror_hz=4000",
      "+test=long_pixel +smp_period_ns=10 +mirror_hz=4000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/acq_channel/config.mk",
    "sdc": [
      "constraints/acq_channel/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
