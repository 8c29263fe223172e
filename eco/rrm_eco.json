{
  "top": "rrm",
  "files": [
    "build/rrm_eco/src/rtl/rrm_pkg.sv",
    "build/rrm_eco/src/rtl/rrm.sv",
    "build/rrm_eco/src/rtl/rrm_bank.sv",
    "build/rrm_eco/src/rtl/rrm_bank_ram.sv",
    "build/rrm_eco/src/rtl/rrm_bist.sv",
    "build/rrm_eco/src/rtl/rrm_clock_gate.sv",
    "build/rrm_eco/src/rtl/rrm_config.sv",
    "build/rrm_eco/src/rtl/rrm_dispatch.sv",
    "build/rrm_eco/src/rtl/rrm_egress_port.sv",
    "build/rrm_eco/src/rtl/rrm_epoch.sv",
    "build/rrm_eco/src/rtl/rrm_hash.sv",
    "build/rrm_eco/src/rtl/rrm_ingress_port.sv",
    "build/rrm_eco/src/rtl/rrm_lockup.sv",
    "build/rrm_eco/src/rtl/rrm_march.sv",
    "build/rrm_eco/src/rtl/rrm_policy.sv",
    "build/rrm_eco/src/rtl/rrm_policy_ram.sv",
    "build/rrm_eco/src/rtl/rrm_reset.sv",
    "build/rrm_eco/src/rtl/rrm_rob.sv",
    "build/rrm_eco/src/rtl/rrm_scan_cfg.sv",
    "build/rrm_eco/src/rtl/rrm_secded_dec.sv",
    "build/rrm_eco/src/rtl/rrm_secded_enc.sv",
    "build/rrm_eco/src/rtl/rrm_shard.sv",
    "build/rrm_eco/src/rtl/rrm_shard_bist.sv",
    "build/rrm_eco/src/rtl/rrm_shard_in.sv",
    "build/rrm_eco/src/rtl/rrm_shard_out.sv",
    "build/rrm_eco/src/rtl/rrm_sync.sv",
    "build/rrm_eco/src/rtl/rrm_tap.sv",
    "build/rrm_eco/src/rtl/rrm_verdict_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.672,
      "target_ns": 0.672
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
      "build/rrm_eco/src/tb/rrm_tb.sv"
    ],
    "inc": [
      "build/rrm_eco/src/tb"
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
      "+test=monitor"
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
