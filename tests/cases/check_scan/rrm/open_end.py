# expect: parallel:structure
# The scan_out register of chain 5 takes chain 6's data, so chain 5 ends nowhere and chain 6 forks.
registers = {}
for name in design.insts:
    if name.startswith("u_scan_cfg.scan_out[") and design.kind(name) == "ff":
        registers[int(name.split("[")[1].split("]")[0])] = name
design.insts[registers[5]]["pins"]["D"] = design.insts[registers[6]]["pins"]["D"]
