{
  "top": "sendai_mob",
  "files": [
    "rtl/mob_pkg.sv",
    "rtl/mob_clock_gate.sv",
    "rtl/mob_sram_32x46.sv",
    "rtl/mob_bank_alloc.sv",
    "rtl/mob_bank_lookup.sv",
    "rtl/mob_bank_entries.sv",
    "rtl/mob_bank.sv",
    "rtl/mob_sync.sv",
    "rtl/mob_reset_sync.sv",
    "rtl/mob_cdc_handshake.sv",
    "rtl/mob_intake.sv",
    "rtl/mob_inv_steer.sv",
    "rtl/mob_flush.sv",
    "rtl/mob_conflict_vector.sv",
    "rtl/mob_retire_check.sv",
    "rtl/mob_replay.sv",
    "rtl/mob_apb_regs.sv",
    "rtl/sendai_mob.sv"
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
      "tb/mob_ref_model.sv",
      "tb/mob_stimulus.sv",
      "tb/sendai_mob_tb.sv"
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
      "+test=apb",
      "+test=reset",
      "+test=reset_minimum +seed=3",
      "+test=cases"
    ],
    "defines": [
      "MOB_WAYS=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mob_ref_model.sv",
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
  },
  "defines": [
    "MOB_WAYS=4"
  ]
}
