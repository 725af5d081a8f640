{
  "top": "nlic",
  "files": [
    "build/eco/src/rtl/nlic.sv",
    "build/eco/src/rtl/nlic_sequencer.sv",
    "build/eco/src/rtl/nlic_regs.sv",
    "build/eco/src/rtl/nlic_ahb.sv",
    "build/eco/src/rtl/nlic_intake.sv",
    "build/eco/src/rtl/nlic_regen.sv",
    "build/eco/src/rtl/nlic_mixer.sv",
    "build/eco/src/rtl/nlic_multiply_add.sv",
    "build/eco/src/rtl/nlic_delay.sv",
    "build/eco/src/rtl/nlic_basis.sv",
    "build/eco/src/rtl/nlic_tap.sv",
    "build/eco/src/rtl/nlic_multiplier.sv",
    "build/eco/src/rtl/nlic_output.sv",
    "build/eco/src/rtl/nlic_rrc_rom.sv",
    "build/eco/src/rtl/nlic_sine_rom.sv",
    "build/eco/src/rtl/nlic_constellation_rom.sv",
    "build/eco/src/rtl/nlic_sram_256x16.sv",
    "build/eco/src/rtl/nlic_sram_256x48.sv",
    "build/eco/src/rtl/nlic_mbist.sv",
    "build/eco/src/rtl/nlic_mbist_collar.sv",
    "build/eco/src/rtl/nlic_clock_gate.sv",
    "build/eco/src/rtl/nlic_sync.sv",
    "build/eco/src/rtl/nlic_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.519,
      "target_ns": 7.519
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
      "build/eco/src/tb/nlic_tb.sv",
      "build/eco/src/tb/nlic_ahb_checker.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases/",
      "+test=stalls +seed=1 +passes=2 +cases=build/eco/src/tests/cases/",
      "+test=ahb +cases=build/eco/src/tests/cases/",
      "+test=core_reset +cases=build/eco/src/tests/cases/",
      "+test=stream_release +cases=build/eco/src/tests/cases/",
      "+test=ahb_reset +cases=build/eco/src/tests/cases/",
      "+test=ahb_pulse:mbist_bus +cases=build/eco/src/tests/cases/",
      "+test=restart +cases=build/eco/src/tests/cases/",
      "+test=rates +cases=build/eco/src/tests/cases/",
      "+test=history +cases=build/eco/src/tests/cases/",
      "+test=reenable +cases=build/eco/src/tests/cases/",
      "+test=saturation +cases=build/eco/src/tests/cases/"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/nlic_model.py",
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
