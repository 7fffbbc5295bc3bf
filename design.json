{
  "top": "cozad_ntt",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/clk_rst.sv",
    "rtl/axi_regs.sv",
    "rtl/l2_thru.sv",
    "rtl/bfu_residue.sv",
    "rtl/bfu_check.sv",
    "rtl/bfu_csa_tree.sv",
    "rtl/bfu_mul.sv",
    "rtl/bfu_reduce.sv",
    "rtl/bfu.sv",
    "rtl/twiddle_rom.sv",
    "rtl/keccak_round.sv",
    "rtl/keccak.sv",
    "rtl/sampler.sv",
    "rtl/bank.sv",
    "rtl/bank_xbar.sv",
    "rtl/seq.sv",
    "rtl/host_range_check.sv",
    "rtl/host_if.sv",
    "rtl/cozad_ntt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cozad_ntt_tb",
    "files": [
      "tb/fakeregfile_128x64.sv",
      "tb/cozad_ntt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=ntt",
      "+test=mul",
      "+test=hash",
      "+test=workload",
      "+test=ready +seed=1",
      "+test=axi",
      "+test=inject",
      "+test=reset_core +seed=2",
      "+test=reset_axi +seed=3",
      "+test=reset_both +seed=4",
      "+test=illegal",
      "+test=mask,thru"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/unit.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_ntt_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
