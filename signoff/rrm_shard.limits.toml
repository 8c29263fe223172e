kind = "block"
kit = "asap7"
cells = 120000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 3.0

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

# outline at RTL freeze: the shard's core at 63% utilization
[[goal]]
figure = "die_area_um2"
max = 34410

# power on the bench workload at TT: release 1.2's power less its counted macros,
# scaled by 672/625 and given 5%, plus the counted macros
[[goal]]
figure = "power_mw"
max = 53.0
