# expect: parallel:synchronizer
# The reset synchronizer's stages swap places, so its first stage feeds a flop of the core logic.
first = next(name for name in design.insts if name.startswith("u_reset.u_sync.stage1"))
second = next(name for name in design.insts if name.startswith("u_reset.u_sync.q"))
follower, pin = next((name, pin) for name, pin in design.sinks[design.pin_net(second, "QN")]
                     if pin == "SI" or (pin == "D" and design.kind(name) == "latch"))
head = design.insts[first]["pins"]["SI"]
design.insts[second]["pins"]["SI"] = head
design.insts[first]["pins"]["SI"] = design.insts[second]["pins"]["QN"]
design.insts[follower]["pins"][pin] = design.insts[first]["pins"]["QN"]
