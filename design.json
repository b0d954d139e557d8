{
  "top": "dlsync",
  "files": [
    "rtl/dlsync.sv",
    "rtl/dlsync_clock_gate.sv",
    "rtl/dlsync_control.sv",
    "rtl/dlsync_control_fraction.sv",
    "rtl/dlsync_control_peak.sv",
    "rtl/dlsync_corr_compress.sv",
    "rtl/dlsync_corr_product.sv",
    "rtl/dlsync_correlator.sv",
    "rtl/dlsync_energy.sv",
    "rtl/dlsync_energy_square.sv",
    "rtl/dlsync_input.sv",
    "rtl/dlsync_output.sv",
    "rtl/dlsync_registers.sv",
    "rtl/dlsync_registers_core.sv",
    "rtl/dlsync_registers_port.sv",
    "rtl/dlsync_resampler.sv",
    "rtl/dlsync_reset_sync.sv",
    "rtl/dlsync_sram_256x128.sv",
    "rtl/dlsync_sram_64x21.sv",
    "rtl/dlsync_sram_64x256.sv",
    "rtl/dlsync_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_half",
      "period_ns": 1.777778,
      "target_ns": 1.777778
    },
    {
      "port": "clk_dfe",
      "period_ns": 4.06901,
      "target_ns": 4.06901
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dfe_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dlsync_tb",
    "files": [
      "tb/dlsync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=fraction",
      "+test=track",
      "+test=multipath",
      "+test=void",
      "+test=edge",
      "+test=resets",
      "+test=host",
      "+test=range",
      "+test=unlock"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dlsync_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Downlink timing synchronization for the GMC-TDD-XDMA system (thesis), chapters 4 and 5",
      "All-digital delay-locked loop (thesis), background only"
    ]
  }
}
