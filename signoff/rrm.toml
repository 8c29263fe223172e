include = ["signoff/rrm.limits.toml", "signoff/rrm.power.toml"]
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

# Scan chains are stitched after placement, so the chain ports and the shards' chain inputs are
# rewired in the layout. Functional mode holds scan_en low, and test mode clear, which holds the
# chain lockups into the shards at 0.
[[inserted]]
hold = { scan_en = 0, "u_scan_cfg.g_shard*.u_lockup.u_latch/D" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

[[allow]]
what = "latch"
names = ["u_scan_cfg.g_shard*", "scan_chain_*_lockup_*"]
reason = "lockup latches of the scan chains, at clock-gate branch changes and where the chains cross into the shards"

# the reserved top bits of both key layouts
[[allow]]
what = "unread_input"
names = ["ing_key[176]", "ing_key[177]", "ing_key[178]", "ing_key[179]", "ing_key[180]", "ing_key[181]", "ing_key[182]", "ing_key[183]", "ing_key[184]", "ing_key[185]", "ing_key[186]", "ing_key[187]", "ing_key[188]", "ing_key[189]", "ing_key[190]", "ing_key[191]", "egr_key[176]", "egr_key[177]", "egr_key[178]", "egr_key[179]", "egr_key[180]", "egr_key[181]", "egr_key[182]", "egr_key[183]", "egr_key[184]", "egr_key[185]", "egr_key[186]", "egr_key[187]", "egr_key[188]", "egr_key[189]", "egr_key[190]", "egr_key[191]"]
reason = "key bits 191 to 176 are reserved and ignored (interface, key layout)"

# test access port and core clock
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync.stage1"]
reason = "the core reset enters a two-flop synchronizer; the logic takes the synchronized copy"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_ctrl", "u_tap.scan_cfg"]
reason = "TAP registers, static during a test, each into a two-flop synchronizer of the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.bist_done"]
reason = "BIST done into a two-flop synchronizer of the test clock"

[[crossing]]
scheme = "qualified"
from = ["u_bist.policy_fail", "u_bist.shard_fail"]
to = ["u_tap.dr_shift"]
reason = "the fail bits keep the finished run's values from the rise of done until the core has counted four tck edges after its fall through the synchronized tck phase, so they are stable at every capture whose synchronized copy of done is 1, and that copy masks them at every other capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.tck_phase"]
reason = "toggles at every tck edge outside Test-Logic-Reset and holds each value for a tck period, into a two-flop synchronizer of the core clock that counts tck edges for the BIST fail bits"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 test reset: it clears the TAP's flops asynchronously, and is released with TMS high, so the controller stays in Test-Logic-Reset for the edge that follows"

# result buffers of two banks filled at once, in every bank of every shard
[[extra_bench]]
top = "rrm_pileup_tb"
files = ["model/rrm_model.sv", "tests/bench/rrm_pileup_tb.sv"]
plusargs = ["+test=results"]
