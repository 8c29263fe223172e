# expect: parallel:structure
# Two flops take their scan input from the same flop, so one chain forks and another loses its head.
follower = {}
for name, inst in design.insts.items():
    if "SI" in inst["pins"]:
        follower[design.net(inst["pins"]["SI"])] = name
first = min(name for name, inst in design.insts.items() if "SI" in inst["pins"])
second = max(name for name, inst in design.insts.items() if "SI" in inst["pins"])
design.insts[second]["pins"]["SI"] = design.insts[first]["pins"]["QN"]
