{
  "top": "kratie_ni",
  "files": [
    "rtl/reset_sync.v",
    "rtl/reset_retime.v",
    "rtl/clock_gate.v",
    "rtl/sram_64x64_2p.v",
    "rtl/sram_128x64_2p.v",
    "rtl/age_matrix.v",
    "rtl/retry_grant.v",
    "rtl/admission.v",
    "rtl/starve_buffer.v",
    "rtl/retry_bank.v",
    "rtl/rsp_buffer.v",
    "rtl/ring_stop.v",
    "rtl/req_port.v",
    "rtl/rsp_port.v",
    "rtl/inject_port.v",
    "rtl/csr.v",
    "rtl/kratie_ni.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "aclk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "bench": {
    "top": "kratie_ni_tb",
    "files": [
      "tb/kratie_ni_model.sv",
      "tb/kratie_ni_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=oldest,rsp_hold,retry_mask,overtake,age_low_bits,retry_order",
      "+test=starve,park_takes_held,park_starves_retry",
      "+test=clk_reset,aclk_reset,reset_mark_pass,reset_reserve_orphan,reset_reserve_lost,reset_park_window",
      "+test=backpressure",
      "+test=csr",
      "+test=random,reserve_stage,reset_foreign_empty,park_wait_stage,park_on_leave +seed=1",
      "+test=random,reset_mark_twice,reset_mark_window,reset_reserve_window,reset_mark_edge,reset_reserve_both +seed=2 +tile=0",
      "+test=model_cex",
      "+test=fullring,line_escape,reserve,reserve_owner,request_first,marked_reserve,withdraw_offer,age_circle,park_reserved,park_to_retry,park_exchange,park_bank_choice,park_exchange_own,park_exchange_own_ccw,park_exchange_older"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/kratie_ni_model.sv",
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kratie_ni.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rsp_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
