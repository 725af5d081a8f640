{
  "top": "nlic",
  "files": [
    "rtl/nlic.sv",
    "rtl/nlic_sequencer.sv",
    "rtl/nlic_regs.sv",
    "rtl/nlic_ahb.sv",
    "rtl/nlic_intake.sv",
    "rtl/nlic_regen.sv",
    "rtl/nlic_mixer.sv",
    "rtl/nlic_multiply_add.sv",
    "rtl/nlic_delay.sv",
    "rtl/nlic_basis.sv",
    "rtl/nlic_tap.sv",
    "rtl/nlic_multiplier.sv",
    "rtl/nlic_output.sv",
    "rtl/nlic_rrc_rom.sv",
    "rtl/nlic_sine_rom.sv",
    "rtl/nlic_constellation_rom.sv",
    "rtl/nlic_sram_256x16.sv",
    "rtl/nlic_sram_256x48.sv",
    "rtl/nlic_mbist.sv",
    "rtl/nlic_mbist_collar.sv",
    "rtl/nlic_clock_gate.sv",
    "rtl/nlic_sync.sv",
    "rtl/nlic_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nlic_tb",
    "files": [
      "tb/nlic_tb.sv",
      "tb/nlic_ahb_checker.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1 +passes=2",
      "+test=ahb",
      "+test=core_reset:reset_cut",
      "+test=stream_release",
      "+test=ahb_reset",
      "+test=ahb_pulse:mbist_bus",
      "+test=restart",
      "+test=rates",
      "+test=history:timeout_late",
      "+test=reenable",
      "+test=saturation"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nlic_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
