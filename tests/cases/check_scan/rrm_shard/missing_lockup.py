# expect: parallel:lockups
# The first lockup latch that stitching added is taken out, so two clock branches meet without one.
latch = min(name for name in design.insts if name.startswith("scan_chain_") and design.kind(name) == "latch")
data = design.insts[latch]["pins"]["D"]
output = design.pin_net(latch, "Q")
for name, pin in list(design.sinks[output]):
    if pin == "SI":
        design.insts[name]["pins"]["SI"] = data
del design.insts[latch]
