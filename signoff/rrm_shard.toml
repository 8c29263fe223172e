include = "signoff/rrm_shard.limits.toml"
design = "designs/rrm_shard.json"

[[mode]]
name = "func"
sdc = ["constraints/rrm_shard_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrm_shard_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rrm_shard_bist.sdc"]

[[macro]]
name = "fakeram_256x128"

# the policy macros of the top, which the bench builds around the shard
[[macro]]
name = "fakeram7_2048x39"

[files]
synth = "build/rrm_shard/synth.v"
def = "build/rrm_shard/final.def"
gds = "build/rrm_shard/final.gds"

# every port: drive and load
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# partition ports: 60% of the period outside the shard, on either side
[[timing.port]]
name = ["rst_n", "ins_*", "lkp_*", "res_*", "evict", "epoch*", "sweep_interval*", "bist_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["rst_n", "ins_*", "lkp_*", "res_*", "evict", "epoch*", "sweep_interval*", "bist_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# scan ports: 40% of the period; scan_out leaves lockup latches that open at the falling edge
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func", "bist"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.15625]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan chains are stitched after placement, so the chain ports are rewired in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

[[allow]]
what = "latch"
names = ["g_chain*", "scan_chain_*_lockup_*"]
reason = "lockup latches of the scan chains, at clock-gate branch changes and at the chain outputs"

# result buffers of two banks filled at once, in every bank of every shard
[[extra_bench]]
top = "rrm_pileup_tb"
files = ["rtl/rrm.sv", "rtl/rrm_bist.sv", "rtl/rrm_config.sv", "rtl/rrm_dispatch.sv", "rtl/rrm_egress_port.sv", "rtl/rrm_epoch.sv", "rtl/rrm_hash.sv", "rtl/rrm_ingress_port.sv", "rtl/rrm_march.sv", "rtl/rrm_policy.sv", "rtl/rrm_policy_ram.sv", "rtl/rrm_reset.sv", "rtl/rrm_rob.sv", "rtl/rrm_scan_cfg.sv", "rtl/rrm_secded_dec.sv", "rtl/rrm_secded_enc.sv", "rtl/rrm_sync.sv", "rtl/rrm_tap.sv", "rtl/rrm_verdict_port.sv", "model/rrm_model.sv", "tests/bench/rrm_pileup_tb.sv"]
plusargs = ["+test=results"]
