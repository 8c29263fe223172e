# expect: reference/func/slow
# the clock reference moved to the last scan output register, about 10 ps after the top's mean at SS
dict set reference_pins clk [list {u_scan_cfg.scan_out[79]$_DFF_P_/CLK}]
