{
  "top": "sendai_mob",
  "files": [
    "build/sendai_mob_eco1/src/rtl/mob_pkg.sv",
    "build/sendai_mob_eco1/src/rtl/mob_clock_gate.sv",
    "build/sendai_mob_eco1/src/rtl/mob_sram_32x46.sv",
    "build/sendai_mob_eco1/src/rtl/mob_bank_alloc.sv",
    "build/sendai_mob_eco1/src/rtl/mob_bank_lookup.sv",
    "build/sendai_mob_eco1/src/rtl/mob_bank_entries.sv",
    "build/sendai_mob_eco1/src/rtl/mob_bank.sv",
    "build/sendai_mob_eco1/src/rtl/mob_sync.sv",
    "build/sendai_mob_eco1/src/rtl/mob_reset_sync.sv",
    "build/sendai_mob_eco1/src/rtl/mob_cdc_handshake.sv",
    "build/sendai_mob_eco1/src/rtl/mob_intake.sv",
    "build/sendai_mob_eco1/src/rtl/mob_inv_steer.sv",
    "build/sendai_mob_eco1/src/rtl/mob_flush.sv",
    "build/sendai_mob_eco1/src/rtl/mob_conflict_vector.sv",
    "build/sendai_mob_eco1/src/rtl/mob_retire_check.sv",
    "build/sendai_mob_eco1/src/rtl/mob_replay.sv",
    "build/sendai_mob_eco1/src/rtl/mob_apb_regs.sv",
    "build/sendai_mob_eco1/src/rtl/sendai_mob.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sendai_mob_tb",
    "files": [
      "build/sendai_mob_eco1/src/tb/mob_ref_model.sv",
      "build/sendai_mob_eco1/src/tb/mob_stimulus.sv",
      "build/sendai_mob_eco1/src/tb/sendai_mob_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=sweep +seed=2",
      "+test=refusal",
      "+test=ordering",
      "+test=replay",
      "+test=parity +sram_upset_write=3 +sram_upset_bit=2 +sram_upset_from_ns=50",
      "+test=parity_traffic +sram_upset_write=4 +sram_upset_bit=23 +sram_upset_from_ns=50",
      "+test=apb,cnt_full",
      "+test=reset",
      "+test=reset_minimum +seed=3",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/sendai_mob_eco1/src/tb/mob_ref_model.sv",
  "macros": [
    "fakeregfile_32x46",
    "mob_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sendai_mob/config.mk",
    "sdc": [
      "constraints/sendai_mob.func.sdc"
    ]
  },
  "goal": {
    "figure": "all_levels_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
