{
  "top": "acq_chip",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_clock_buf.sv",
    "rtl/acq_clock_test_mux.sv",
    "rtl/acq_clock_mux.sv",
    "rtl/acq_delay_line.sv",
    "rtl/acq_sram_1024x16.sv",
    "rtl/acq_sram_1024x32.sv",
    "rtl/acq_ch_divider.sv",
    "rtl/acq_ch_front.sv",
    "rtl/acq_ch_fifo.sv",
    "rtl/acq_ch_lines.sv",
    "rtl/acq_ch_readout.sv",
    "rtl/acq_ch_corr.sv",
    "rtl/acq_channel.sv",
    "rtl/acq_sine_table.sv",
    "rtl/acq_capture.sv",
    "rtl/acq_tracker.sv",
    "rtl/acq_bnd_divider.sv",
    "rtl/acq_bnd_fetch.sv",
    "rtl/acq_boundary.sv",
    "rtl/acq_ctl_join.sv",
    "rtl/acq_control.sv",
    "rtl/acq_peak.sv",
    "rtl/acq_host.sv",
    "rtl/acq_ring_smp.sv",
    "rtl/acq_ring_core.sv",
    "rtl/acq_ring.sv",
    "rtl/acq_clocks.sv",
    "rtl/acq_resets.sv",
    "rtl/acq_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "adc_dclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "acq_chip_tb",
    "files": [
      "tb/acq_tb_pkg.sv",
      "tb/acq_chip_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +adc_period_ns=10 +mirror_hz=4000",
      "+test=control +adc_period_ns=10 +mirror_hz=4000",
      "+test=idle +adc_period_ns=10 +mirror_hz=4000",
      "+test=ring +adc_period_ns=10 +mirror_hz=4000",
      "+test=lock_lost +adc_period_ns=10 +mirror_hz=4000",
      "+test=interrupts +adc_period_ns=10 +mirror_hz=4000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "acq_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/acq_chip/config.mk",
    "sdc": [
      "constraints/acq_chip/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
