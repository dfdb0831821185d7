{
  "top": "cpa_top",
  "files": [
    "rtl/cpa_pkg.sv",
    "rtl/cpa_ahb_regs.sv",
    "rtl/cpa_bank.sv",
    "rtl/cpa_bank_combine.sv",
    "rtl/cpa_bank_combine_integer.sv",
    "rtl/cpa_bank_conflict.sv",
    "rtl/cpa_bank_drain.sv",
    "rtl/cpa_bank_input.sv",
    "rtl/cpa_bank_lookup.sv",
    "rtl/cpa_bank_output.sv",
    "rtl/cpa_clock_gate.sv",
    "rtl/cpa_config_xfer.sv",
    "rtl/cpa_conflict_ram.sv",
    "rtl/cpa_egress.sv",
    "rtl/cpa_expander.sv",
    "rtl/cpa_expander_coverage.sv",
    "rtl/cpa_expander_egress.sv",
    "rtl/cpa_expander_input.sv",
    "rtl/cpa_expander_lane.sv",
    "rtl/cpa_expander_lane_buffer.sv",
    "rtl/cpa_expander_rate.sv",
    "rtl/cpa_expander_row.sv",
    "rtl/cpa_footprint_ram.sv",
    "rtl/cpa_fp32_accumulate.sv",
    "rtl/cpa_fp32_align.sv",
    "rtl/cpa_fp32_minmax.sv",
    "rtl/cpa_fp32_round.sv",
    "rtl/cpa_ingress.sv",
    "rtl/cpa_operand_ram.sv",
    "rtl/cpa_rate_ram.sv",
    "rtl/cpa_reset_sync.sv",
    "rtl/cpa_stat_xfer.sv",
    "rtl/cpa_sync.sv",
    "rtl/cpa_top.sv"
  ],
  "inc": [],
  "defines": [
    "CPA_FINE_CLOCK_GATES"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ahb",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cpa_tb",
    "files": [
      "model/cpa_ref_pkg.sv",
      "tb/cpa_tb_protocol.sv",
      "tb/cpa_tb.sv"
    ],
    "inc": [],
    "defines": [
      "CPA_FINE_CLOCK_GATES"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=conflict +seed=2",
      "+test=stall +seed=3",
      "+test=fp +seed=4",
      "+test=ordering +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_ahb +seed=7",
      "+test=reset_both +seed=8"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/cpa_ref_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "cpa_expander",
    "cpa_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cpa_top/config.mk",
    "sdc": [
      "constraints/cpa_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ]
}
