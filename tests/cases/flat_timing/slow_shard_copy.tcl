# expect: setup/func/slow
# one shard copy whose cells are 60% slower than the corner's, as if it sat on a sagging supply
set_timing_derate -late 1.6 -cell_delay [get_cells u_shard3/*]
