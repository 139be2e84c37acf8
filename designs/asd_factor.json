{
  "top": "asd_factor",
  "files": [
    "rtl/asd_gf_mul.sv",
    "rtl/asd_gf_inv.sv",
    "rtl/asd_clock_gate.sv",
    "rtl/asd_sram_2p_128x64.sv",
    "rtl/asd_sram_sp_256x64.sv",
    "rtl/asd_factor*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2048,
      "target_ns": 1.2048
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "asd_tb",
    "files": [
      "rtl/asd_apb_regs.sv",
      "rtl/asd_bank.sv",
      "rtl/asd_bank_ctrl.sv",
      "rtl/asd_bank_discrepancy.sv",
      "rtl/asd_bank_lane.sv",
      "rtl/asd_buffer_arb.sv",
      "rtl/asd_config_cdc.sv",
      "rtl/asd_counters.sv",
      "rtl/asd_interp_ctrl.sv",
      "rtl/asd_interp_ctrl_points.sv",
      "rtl/asd_interp_ctrl_readout.sv",
      "rtl/asd_lrp_select.sv",
      "rtl/asd_mult_assign.sv",
      "rtl/asd_pivot.sv",
      "rtl/asd_pivot_decide.sv",
      "rtl/asd_pivot_premux.sv",
      "rtl/asd_reencode.sv",
      "rtl/asd_reencode_lane.sv",
      "rtl/asd_reencode_locator.sv",
      "rtl/asd_rx.sv",
      "rtl/asd_score.sv",
      "rtl/asd_score_eval.sv",
      "rtl/asd_sequencer.sv",
      "rtl/asd_sram_2p_32x46.sv",
      "rtl/asd_sram_sp_256x128.sv",
      "rtl/asd_sync.sv",
      "rtl/asd_syndrome.sv",
      "rtl/asd_test_mux.sv",
      "rtl/asd_top.sv",
      "rtl/asd_tx.sv",
      "tb/asd_tb_checks.sv",
      "tb/asd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_factor",
    "plusargs": [
      "+test=workload",
      "+test=noise +seed=1",
      "+test=backtoback",
      "+test=framing +seed=2",
      "+test=rst_core +seed=3",
      "+test=rst_apb +seed=4",
      "+test=reset_transfer +seed=5",
      "+test=apb",
      "+test=backpressure +seed=6",
      "+test=asd_beats_hd",
      "+test=failures",
      "+test=budget +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/asd.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/asd_factor.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_codeword",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Algebraic soft-decision decoding of Reed-Solomon codes (thesis)"
    ]
  }
}
