# expect: reference/func/slow
# a second clock reference, as if the sign-off run had timed the ports from two registers
dict lappend reference_pins clk {u_ingress_port.port_key[0]$_DFF_P_/CLK}
