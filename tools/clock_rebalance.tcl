# rebalance the built tree once branches are taken off it
repair_clock_tree -no_timing
