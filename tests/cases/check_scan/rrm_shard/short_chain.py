# expect: parallel:lengths
# One chain skips 40 of its flops, whose first takes a constant in place of scan data.
follower = {}
for name, inst in design.insts.items():
    if "SI" in inst["pins"]:
        follower[design.net(inst["pins"]["SI"])] = name


def next_flop(name):
    net = design.pin_net(name, "QN")
    while net not in follower:
        sink, pin = next((sink, pin) for sink, pin in design.sinks[net]
                         if design.kind(sink) == "latch" or design.insts[sink]["cell"].startswith("BUF"))
        net = design.pin_net(sink, "Q" if pin == "D" else "Y")
    return follower[net]


# the first flop, in name order, that has 41 more behind it on its chain
for start in sorted(name for name, inst in design.insts.items() if "SI" in inst["pins"]):
    try:
        skipped = name = next_flop(start)
        for _ in range(40):
            name = next_flop(name)
        break
    except StopIteration:
        continue
design.insts[name]["pins"]["SI"] = design.insts[start]["pins"]["QN"]
design.insts[skipped]["pins"]["SI"] = "const:0"
