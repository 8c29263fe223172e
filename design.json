{
  "top": "rrm",
  "files": [
    "rtl/rrm_pkg.sv",
    "rtl/rrm.sv",
    "rtl/rrm_bank.sv",
    "rtl/rrm_bank_ram.sv",
    "rtl/rrm_bist.sv",
    "rtl/rrm_clock_gate.sv",
    "rtl/rrm_config.sv",
    "rtl/rrm_dispatch.sv",
    "rtl/rrm_egress_port.sv",
    "rtl/rrm_epoch.sv",
    "rtl/rrm_hash.sv",
    "rtl/rrm_ingress_port.sv",
    "rtl/rrm_lockup.sv",
    "rtl/rrm_march.sv",
    "rtl/rrm_policy.sv",
    "rtl/rrm_policy_ram.sv",
    "rtl/rrm_reset.sv",
    "rtl/rrm_rob.sv",
    "rtl/rrm_scan_cfg.sv",
    "rtl/rrm_secded_dec.sv",
    "rtl/rrm_secded_enc.sv",
    "rtl/rrm_shard.sv",
    "rtl/rrm_shard_bist.sv",
    "rtl/rrm_shard_in.sv",
    "rtl/rrm_shard_out.sv",
    "rtl/rrm_sync.sv",
    "rtl/rrm_tap.sv",
    "rtl/rrm_verdict_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "tck",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rrm_tb",
    "files": [
      "model/rrm_model.sv",
      "tb/rrm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=aging",
      "+test=protection",
      "+test=counters",
      "+test=core_reset",
      "+test=tap_reset",
      "+test=scan",
      "+test=monitor",
      "+test=class_changes",
      "+test=bank_latency"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rrm_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "rrm_shard"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rrm/config.mk",
    "sdc": [
      "constraints/rrm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_keys_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
