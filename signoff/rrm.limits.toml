kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_2048x39 = 4.0

# core clock: scan shift first, since the first matching entry binds
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# 1.6 GHz speed grade from release 1.3 on (release 1.2 and earlier: 0.672 ns)
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.020]

# key and verdict budgets keep their share of the period at 0.625 ns:
# 270, 335 and 300 ps of 672 ps become 251, 312 and 279 ps

# ingress keys
[[timing.port]]
name = ["ing_*"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 0.251]
output_ns = [0.0, 0.251]

# egress keys, from the farther parser
[[timing.port]]
name = ["egr_*"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 0.312]
output_ns = [0.0, 0.312]

# verdicts to the traffic manager
[[timing.port]]
name = ["vrd_*"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 0.279]
output_ns = [0.0, 0.279]

# test access port, on tck
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# scan ports, on the shift clock
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port: drive and load, and 40% of the period for scan ports outside shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput at the 800GbE minimum-frame rate, both pipes, sweep on
[[goal]]
figure = "bench_egress_keys_per_kcycle"
min = 800

[[goal]]
figure = "bench_ingress_keys_per_kcycle"
min = 800

# verdict latency without bank contention
[[goal]]
figure = "bench_verdict_latency_cycles"
max = 16

# BIST of every macro from the TAP
[[goal]]
figure = "bench_bist_cycles"
max = 30000

# outline at RTL freeze: the L's 3:2 bounding box around four shards at 63% utilization
[[goal]]
figure = "die_area_um2"
max = 375100

# power on the bench workload at TT, shards included: release 1.2's power less its
# counted macros, scaled by 672/625 and given 5%, plus the counted macros
[[goal]]
figure = "power_mw"
max = 248.7
