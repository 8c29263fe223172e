include = "signoff/rrm.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/rrm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrm_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rrm_bist.sdc"]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "rrm_shard"
lef = "build/rrm_shard/views/rrm_shard.lef"
gds = "build/rrm_shard/final.gds"
lib = { slow = "build/rrm_shard/views/rrm_shard_slow.lib", typical = "build/rrm_shard/views/rrm_shard_typical.lib", fast = "build/rrm_shard/views/rrm_shard_fast.lib" }

[files]
synth = "build/rrm/synth.v"
def = "build/rrm/final.def"
gds = "build/rrm/final.gds"
