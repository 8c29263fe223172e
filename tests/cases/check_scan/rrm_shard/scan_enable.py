# expect: scan_en
# One chain flop takes its scan enable from test_mode.
flop = min(name for name, inst in design.insts.items() if "SE" in inst["pins"])
design.insts[flop]["pins"]["SE"] = "test_mode"
