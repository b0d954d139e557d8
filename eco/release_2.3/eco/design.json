{
  "top": "dlsync",
  "files": [
    "build/eco/src/rtl/dlsync.sv",
    "build/eco/src/rtl/dlsync_clock_gate.sv",
    "build/eco/src/rtl/dlsync_control.sv",
    "build/eco/src/rtl/dlsync_control_fraction.sv",
    "build/eco/src/rtl/dlsync_control_peak.sv",
    "build/eco/src/rtl/dlsync_corr_compress.sv",
    "build/eco/src/rtl/dlsync_corr_product.sv",
    "build/eco/src/rtl/dlsync_correlator.sv",
    "build/eco/src/rtl/dlsync_energy.sv",
    "build/eco/src/rtl/dlsync_energy_square.sv",
    "build/eco/src/rtl/dlsync_input.sv",
    "build/eco/src/rtl/dlsync_output.sv",
    "build/eco/src/rtl/dlsync_registers.sv",
    "build/eco/src/rtl/dlsync_registers_core.sv",
    "build/eco/src/rtl/dlsync_registers_port.sv",
    "build/eco/src/rtl/dlsync_resampler.sv",
    "build/eco/src/rtl/dlsync_reset_sync.sv",
    "build/eco/src/rtl/dlsync_sram_256x128.sv",
    "build/eco/src/rtl/dlsync_sram_64x21.sv",
    "build/eco/src/rtl/dlsync_sram_64x256.sv",
    "build/eco/src/rtl/dlsync_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941177,
      "target_ns": 0.941177
    },
    {
      "port": "clk_half",
      "period_ns": 1.882353,
      "target_ns": 1.882353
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
      "build/eco/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=fraction +cases=build/eco/src/tests/cases",
      "+test=track +cases=build/eco/src/tests/cases",
      "+test=multipath +cases=build/eco/src/tests/cases",
      "+test=void +cases=build/eco/src/tests/cases",
      "+test=edge +cases=build/eco/src/tests/cases",
      "+test=resets +cases=build/eco/src/tests/cases",
      "+test=host +cases=build/eco/src/tests/cases",
      "+test=range +cases=build/eco/src/tests/cases",
      "+test=unlock +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/dlsync_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "build/eco/src/constraints/func.sdc"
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
