{
  "top": "lienz_scd",
  "files": [
    "build/lienz_scd_950_eco2/patched/rtl/scd_pkg.sv",
    "build/lienz_scd_950_eco2/patched/rtl/scd_clock_gate.sv",
    "build/lienz_scd_950_eco2/patched/rtl/scd_code_construction.sv",
    "build/lienz_scd_950_eco2/patched/rtl/scd_crc.sv",
    "build/lienz_scd_950_eco2/patched/rtl/scd_descriptor.sv",
    "build/lienz_scd_950_eco2/patched/rtl/scd_divider.sv",
    "build/lienz_scd_950_eco2/patched/rtl/scd_interleaver_ahead_rom.sv",
    "build/lienz_scd_950_eco2/patched/rtl/scd_interleaver_rom.sv",
    "build/lienz_scd_950_eco2/patched/rtl/scd_list_decoder.sv",
    "build/lienz_scd_950_eco2/patched/rtl/scd_partial_sum.sv",
    "build/lienz_scd_950_eco2/patched/rtl/scd_pe.sv",
    "build/lienz_scd_950_eco2/patched/rtl/scd_prefrozen.sv",
    "build/lienz_scd_950_eco2/patched/rtl/scd_rate_recovery.sv",
    "build/lienz_scd_950_eco2/patched/rtl/scd_regs.sv",
    "build/lienz_scd_950_eco2/patched/rtl/scd_reliability_rank_rom.sv",
    "build/lienz_scd_950_eco2/patched/rtl/scd_reliability_rom.sv",
    "build/lienz_scd_950_eco2/patched/rtl/scd_reliability_start_rom.sv",
    "build/lienz_scd_950_eco2/patched/rtl/scd_report_fifo.sv",
    "build/lienz_scd_950_eco2/patched/rtl/scd_reset_sync.sv",
    "build/lienz_scd_950_eco2/patched/rtl/scd_rr_index.sv",
    "build/lienz_scd_950_eco2/patched/rtl/scd_rr_lane_map.sv",
    "build/lienz_scd_950_eco2/patched/rtl/scd_sequencer.sv",
    "build/lienz_scd_950_eco2/patched/rtl/scd_sram_sp.sv",
    "build/lienz_scd_950_eco2/patched/rtl/scd_sram_tp.sv",
    "build/lienz_scd_950_eco2/patched/rtl/scd_subblock_inv_rom.sv",
    "build/lienz_scd_950_eco2/patched/rtl/scd_subblock_rom.sv",
    "build/lienz_scd_950_eco2/patched/rtl/scd_survivor_select.sv",
    "build/lienz_scd_950_eco2/patched/rtl/scd_through_bus.sv",
    "build/lienz_scd_950_eco2/patched/rtl/scd_tree_schedule.sv",
    "build/lienz_scd_950_eco2/patched/rtl/lienz_scd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.052,
      "target_ns": 1.052
    },
    {
      "port": "reg_clk",
      "period_ns": 2.104,
      "target_ns": 2.104
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lienz_scd_tb",
    "files": [
      "build/lienz_scd_950_eco2/patched/tb/lienz_scd_tb.sv"
    ],
    "inc": [
      "build/lienz_scd_950_eco2/patched/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload +llr=b2b +seed=1 +list_size=7 +period_ns=1.052",
      "+test=random +case=random,slots +seed=2 +list_size=7 +period_ns=1.052",
      "+test=extremes +case=extremes,extremes_puncture,extremes_shorten,extremes_payload +seed=3 +list_size=7 +period_ns=1.052",
      "+test=drops +case=drops,drops_early,drops_disabled,drops_payload +seed=4 +list_size=7 +period_ns=1.052",
      "+test=backpressure +case=random,drops +rpt=random +seed=5 +list_size=7 +period_ns=1.052",
      "+test=backpressure +case=extremes,smoke +rpt=random +llr=b2b +seed=6 +list_size=7 +period_ns=1.052",
      "+test=regs +case=random +seed=7 +list_size=7 +period_ns=1.052",
      "+test=reset_core +case=random +seed=8 +list_size=7 +period_ns=1.052",
      "+test=reset_reg +case=random +seed=9 +list_size=7 +period_ns=1.052",
      "+test=reset_both +case=smoke +seed=10 +list_size=7 +period_ns=1.052",
      "+test=reset_steps +case=random +seed=11 +list_size=7 +period_ns=1.052",
      "+test=rpt_held +case=random +seed=12 +list_size=7 +period_ns=1.052"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/scd_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lienz_scd.sdc"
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
