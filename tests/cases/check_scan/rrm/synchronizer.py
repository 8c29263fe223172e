# expect: parallel:synchronizer
# The reset synchronizer's stages swap places, so its first stage feeds a flop of the core logic.
first = next(name for name in design.insts if name.startswith("u_reset.u_sync.stage1"))
second = next(name for name in design.insts if name.startswith("u_reset.u_sync.q"))

# the next chain element after the second stage, searched through any hold buffers on the way
frontier = [design.pin_net(second, "QN")]
follower = None
while frontier and follower is None:
    net = frontier.pop(0)
    for name, pin in design.sinks[net]:
        if pin == "SI" or (pin == "D" and design.kind(name) == "latch"):
            follower = (name, pin)
            break
        pins = design.cells[design.insts[name]["cell"]]["pins"]
        inputs = [pin for pin, data in pins.items() if data["direction"] == "input"]
        outputs = [pin for pin, data in pins.items() if data["direction"] == "output"]
        if design.kind(name) == "logic" and len(inputs) == 1 and len(outputs) == 1:
            frontier.append(design.pin_net(name, outputs[0]))
follower, pin = follower

head = design.insts[first]["pins"]["SI"]
design.insts[second]["pins"]["SI"] = head
design.insts[first]["pins"]["SI"] = design.insts[second]["pins"]["QN"]
design.insts[follower]["pins"][pin] = design.insts[first]["pins"]["QN"]
