{
  "top": "rrm_shard",
  "files": [
    "rtl/rrm_pkg.sv",
    "rtl/rrm_bank.sv",
    "rtl/rrm_bank_ram.sv",
    "rtl/rrm_clock_gate.sv",
    "rtl/rrm_lockup.sv",
    "rtl/rrm_shard.sv",
    "rtl/rrm_shard_bist.sv",
    "rtl/rrm_shard_in.sv",
    "rtl/rrm_shard_out.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rrm_tb",
    "files": [
      "rtl/rrm.sv",
      "rtl/rrm_bist.sv",
      "rtl/rrm_config.sv",
      "rtl/rrm_dispatch.sv",
      "rtl/rrm_egress_port.sv",
      "rtl/rrm_epoch.sv",
      "rtl/rrm_hash.sv",
      "rtl/rrm_ingress_port.sv",
      "rtl/rrm_march.sv",
      "rtl/rrm_policy.sv",
      "rtl/rrm_policy_ram.sv",
      "rtl/rrm_reset.sv",
      "rtl/rrm_rob.sv",
      "rtl/rrm_scan_cfg.sv",
      "rtl/rrm_secded_dec.sv",
      "rtl/rrm_secded_enc.sv",
      "rtl/rrm_sync.sv",
      "rtl/rrm_tap.sv",
      "rtl/rrm_verdict_port.sv",
      "model/rrm_model.sv",
      "tb/rrm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_shard0",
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rrm_shard/config.mk",
    "sdc": [
      "constraints/rrm_shard_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
