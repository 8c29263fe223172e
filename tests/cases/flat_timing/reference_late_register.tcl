# expect: reference/func/slow
# the clock reference moved to the top's latest register at SS, about 14 ps after the mean
# The register is named from the layout built from commit b690dff; another layout can put it near
# the mean, and the case then passes and the case run fails.
dict set reference_pins clk [list {u_rob.g_slot[55].high_q[6]$_DFF_P_/CLK}]
