# expect: reference/func/slow
# the clock reference moved to an ingress key register at the west edge, picoseconds after the top's mean
dict set reference_pins clk [list {u_ingress_port.port_key[0]$_DFF_P_/CLK}]
