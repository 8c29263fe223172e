#!/usr/bin/env python3

import argparse
import collections
import csv
import json
import math
import re
import sys
import tomllib

GATED_BELOW = 0.999
GROUP_BITS = 16
GROUP_ROWS = 30
HOLD_NAME = re.compile(r"hold\d+$")
KINDS = {"register", "clock_gate", "macro", "tree", "buffer", "logic", "physical"}
CATEGORIES = ["clock tree buffers and inverters", "clock nets", "clock gates", "register clock pins",
              "registers, rest", "combinational logic", "hold buffers", "macros, Liberty power",
              "macros, fixed power", "hardened partitions", "fill, tap and decap cells"]
UNIT_COLUMNS = ["clock", "register clock pins", "registers", "logic", "hold buffers", "macros"]


def fail(message):
    sys.exit(f"power breakdown: {message}")


def read_table(path, columns):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.reader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not rows or rows[0] != columns:
        fail(f"{path}: header is not {' '.join(columns)}")
    for line, row in enumerate(rows[1:], 2):
        if len(row) != len(columns):
            fail(f"{path}:{line}: {len(row)} fields, {len(columns)} expected")
        yield line, dict(zip(columns, row))


def number(path, line, text):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        fail(f"{path}:{line}: '{text}' is not a number")
    return value


def figures_of(path, names):
    try:
        with open(path) as stream:
            figures = json.load(stream)["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{path}: no figures ({error})")
    for name in names:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path}: no {name}")
    return figures


def mw(watts):
    return f"{watts * 1e3:.3f}"


def table(header, rows):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for row in text:
        lines.append("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
        if len(lines) == 2:
            lines.append(rule)
    return "\n".join(lines + [rule]) + "\n"


def read_run(signoff):
    run = {}
    path = f"{signoff}/power/instances.tsv"
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    for line, row in read_table(path, columns):
        values = [number(path, line, row[key]) for key in columns[2:]]
        if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, abs(values[3])):
            fail(f"{path}:{line}: total is not the sum of its parts")
        run[row["instance"]] = (row["cell"], *values[:3])
    return run


def read_session(tables, run):
    cells = {}
    path = f"{tables}/cells.tsv"
    columns = ["instance", "cell", "kind", "root", "internal_w", "switching_w", "leakage_w",
               "clock_pin_density", "output_density", "enable_density", "enable_duty"]
    for line, row in read_table(path, columns):
        name = row["instance"]
        if row["kind"] not in KINDS:
            fail(f"{path}:{line}: unknown kind {row['kind']}")
        if name not in run or run[name][0] != row["cell"]:
            fail(f"{path}:{line}: {name} is not in the run's instances")
        power = [number(path, line, row[key]) for key in columns[4:7]]
        if any(abs(mine - theirs) > 1e-12 + 1e-6 * abs(theirs) for mine, theirs in zip(power, run[name][1:])):
            fail(f"{path}:{line}: {name} has other power than in the run")
        for key in columns[7:]:
            values = [number(path, line, value) for value in row[key].split(",") if value]
            row[key] = values if key == "output_density" else values[0] if values else None
        if row["kind"] in ("register", "macro") and row["clock_pin_density"] is None:
            fail(f"{path}:{line}: {name} has no clock pin activity")
        cells[name] = row
    if len(cells) != len(run):
        fail(f"{path}: {len(cells)} instances, the run has {len(run)}")

    path = f"{tables}/clock_pins.tsv"
    for line, row in read_table(path, ["instance", "internal_w", "switching_w", "leakage_w"]):
        name = row["instance"]
        if name not in cells or cells[name]["kind"] not in ("register", "macro"):
            fail(f"{path}:{line}: {name} is not a register or macro")
        internal, leakage = number(path, line, row["internal_w"]), number(path, line, row["leakage_w"])
        _, full_internal, _, full_leakage = run[name]
        if internal > full_internal * (1 + 1e-5) + 1e-15 or abs(leakage - full_leakage) > 1e-6 * full_leakage + 1e-15:
            fail(f"{path}:{line}: {name}'s clock pin part does not fit its power")
        cells[name]["clock_w"] = internal
    for name, row in cells.items():
        if row["kind"] in ("register", "macro") and "clock_w" not in row:
            fail(f"{path}: no clock pin part for {name}")

    clocks = {}
    path = f"{tables}/clocks.tsv"
    for line, row in read_table(path, ["port", "density", "duty", "non_clock_loads"]):
        clocks[row["port"]] = (number(path, line, row["density"]), int(number(path, line, row["non_clock_loads"])))
    if not clocks:
        fail(f"{path}: no clock port")
    for name, row in cells.items():
        if row["kind"] in ("register", "macro") and row["root"] not in clocks:
            fail(f"{name}: its clock pin is not reached from a clock port")
    return cells, clocks


def unit_of(name, partitions):
    parts = name.split(".")
    if name in partitions:
        return name
    if len(parts) == 1:
        return None
    if re.fullmatch(r"g_\w+\[\d+\]", parts[0]):
        return ".".join(parts[:2])
    return parts[0]


# A cell without a hierarchical name takes the one unit that its outputs reach through other such
# cells, or else the one unit that reaches its inputs.
def attribute(cells, path, partitions):
    fanout = collections.defaultdict(set)
    fanin = collections.defaultdict(set)
    for line, row in read_table(path, ["driver", "loads"]):
        for load in row["loads"].split():
            if load not in cells or row["driver"] not in cells:
                fail(f"{path}:{line}: unknown instance")
            fanout[row["driver"]].add(load)
            fanin[load].add(row["driver"])
    units = {name: unit_of(name, partitions) for name in cells}
    named = sorted({unit for unit in units.values() if unit})
    bit = {unit: 1 << index for index, unit in enumerate(named)}

    def spread(edges):
        mask = {name: bit[unit] for name, unit in units.items() if unit}
        work = list(mask)
        while work:
            name = work.pop()
            for other in edges.get(name, ()):
                if not units[other] and mask.get(other, 0) | mask[name] != mask.get(other, 0):
                    mask[other] = mask.get(other, 0) | mask[name]
                    work.append(other)
        return mask

    how = {}
    by_load, by_source = spread(fanin), spread(fanout)
    for name in cells:
        if units[name]:
            how[name] = "name"
            continue
        units[name], how[name] = "unattributed", "none"
        for rule, mask in (("load", by_load.get(name, 0)), ("source", by_source.get(name, 0))):
            if mask and mask & (mask - 1) == 0:
                units[name], how[name] = named[mask.bit_length() - 1], rule
                break
    return units, how


def categorize(cells, run, units, macro_mw, blocks, limits):
    rows = {key: [0.0, 0.0] for key in CATEGORIES}
    by_unit = collections.defaultdict(collections.Counter)
    notes = collections.Counter()

    def add(category, column, unit, watts, leakage=0.0):
        rows[category][0] += watts
        rows[category][1] += leakage
        by_unit[unit].update({column: watts, "leakage": leakage, "total": watts})

    for name, row in cells.items():
        cell, internal, switching, leakage = run[name]
        kind, unit = row["kind"], units[name]
        notes[kind] += 1
        if kind in ("tree", "clock_gate"):
            add("clock tree buffers and inverters" if kind == "tree" else "clock gates", "clock", unit,
                internal + leakage, leakage)
            add("clock nets", "clock", unit, switching)
        elif kind == "register":
            add("register clock pins", "register clock pins", unit, row["clock_w"])
            add("registers, rest", "registers", unit, internal - row["clock_w"] + switching + leakage, leakage)
        elif kind == "macro" and cell in blocks:
            add("hardened partitions", "macros", unit, blocks[cell][0], blocks[cell][1])
        elif kind == "macro":
            if cell not in macro_mw:
                fail(f"{limits}: no power.macro_mw for {cell}, and no --block {cell}=REPORT")
            add("macros, Liberty power", "macros", unit, internal + switching + leakage, leakage)
            add("macros, fixed power", "macros", unit, macro_mw[cell] / 1e3)
        elif kind == "physical":
            add("fill, tap and decap cells", "logic", unit, internal + switching + leakage, leakage)
        elif HOLD_NAME.match(name):
            add("hold buffers", "hold buffers", unit, internal + switching + leakage, leakage)
            notes["hold"] += 1
            notes["hold, not a buffer"] += kind != "buffer"
        else:
            add("combinational logic", "logic", unit, internal + switching + leakage, leakage)
    if not blocks:
        del rows["hardened partitions"]
    return rows, by_unit, notes


def category_section(rows, notes, clocks, figures, macro_mw, blocks, run):
    power_mw = figures["power_mw"]
    total = sum(watts for watts, _ in rows.values())
    body = [[key, mw(watts), f"{100 * watts / total:.1f}", "-" if key == "macros, fixed power" else mw(leakage)]
            for key, (watts, leakage) in rows.items()]
    body += [["sum of the rows", mw(total), "100.0", ""],
             ["sign-off power_mw", f"{power_mw:.3f}", "", ""],
             ["difference", f"{power_mw - total * 1e3:+.6f}", "", ""]]

    def part(*prefixes):
        return sum(watts for key, (watts, _) in rows.items() if key.startswith(prefixes))

    run_mw = [sum(values[index] for values in run.values()) * 1e3 for index in (1, 2, 3)]
    counted = figures["macro_power_mw"] - part("macros") * 1e3
    text = [
        "Categories\n----------\n", table(["category", "mW", "share %", "leakage mW"], body),
        f"\nShares are of the sum of the rows. Every row includes its own leakage, which the last "
        f"column repeats. The clock network is traced from {', '.join(f'``{port}``' for port in clocks)} "
        f"through buffers, inverters and clock gates to the clock pins that it reaches: {notes['tree']} "
        f"tree cells and {notes['clock_gate']} clock gates. Pins other than clock pins on the clock "
        f"nets: {', '.join(f'{stray} (``{port}``)' for port, (_, stray) in clocks.items())}. Clock nets "
        f"are the switching power of the nets that tree cells and clock gates drive, wires and clock "
        f"pins included (sign-off does not count the port's own net). Register clock "
        f"pins are each flop's and latch's internal power computed again with every other pin held "
        f"at its duty without transitions, so only the clock edges remain. Data and output "
        f"transitions, the output nets and leakage are registers, rest. Hold buffers are the repair's "
        f"cells named ``hold<N>`` ({notes['hold']} cells, of which {notes['hold, not a buffer']} are "
        f"not buffers). The {notes['physical']} fill, tap and decap cells draw no power in the run. The "
        f"fixed macro power is the limits' ``power.macro_mw`` for each macro "
        f"({', '.join(f'{cell} {value} mW' for cell, value in macro_mw.items())})."
        + "".join(f" Each ``{cell}`` counts at its own run's {watts * 1e3:.3f} mW ({leakage * 1e3:.3f} mW "
                  f"leakage), from ``{path}``." for cell, (watts, leakage, path) in blocks.items())
        + (f" Sign-off's macro figure holds {counted:.3f} mW for the partitions, against "
           f"{mw(part('hardened'))} mW here." if blocks else ""),
        f"\n\nThe run's instances add up to {run_mw[0]:.3f} mW internal, {run_mw[1]:.3f} mW switching "
        f"and {run_mw[2]:.3f} mW leakage (sign-off: {figures['internal_power_mw']:.3f}, "
        f"{figures['switching_power_mw']:.3f} and {figures['leakage_power_mw']:.3f}). Against "
        f"sign-off's groups: tree cells, clock nets and gates {mw(part('clock'))} mW (clock "
        f"{figures['clock_power_mw']:.3f}), the register rows {mw(part('register'))} mW (sequential "
        f"{figures['sequential_power_mw']:.3f}), logic and hold buffers {mw(part('combinational', 'hold'))} "
        f"mW (combinational {figures['combinational_power_mw']:.3f}) and the macro rows "
        f"{mw(part('macros', 'hardened'))} mW (macro {figures['macro_power_mw']:.3f}).\n"]
    return text, total


def unit_section(by_unit, cells, how, total):
    patterns = collections.defaultdict(list)
    for unit in by_unit:
        patterns[re.sub(r"\[\d+\]", "[*]", unit)].append(unit)
    merged = collections.defaultdict(collections.Counter)
    for pattern, members in patterns.items():
        small = len(members) > 1 and all(by_unit[unit]["total"] < total / 1000 for unit in members)
        for unit in members:
            merged[f"{pattern} ({len(members)} units)" if small else unit].update(by_unit[unit])
    keys = UNIT_COLUMNS + ["leakage", "total"]
    body = [[unit] + [mw(values[key]) for key in keys] + [f"{100 * values['total'] / total:.1f}"]
            for unit, values in sorted(merged.items(), key=lambda item: (item[0] == "unattributed", -item[1]["total"]))]
    body.append(["sum"] + [mw(sum(values[key] for values in by_unit.values())) for key in keys] + [""])
    rules = collections.Counter(how[name] for name, row in cells.items() if row["kind"] != "physical")
    return ["\nUnits\n-----\n",
            table(["unit"] + [f"{key} mW" for key in keys] + ["share %"], body),
            f"\nA unit is the first level of the instance name, or the instance in a first-level "
            f"generate block. Indexed units that each draw less than a thousandth of the power share a "
            f"row. Clock is tree cells, clock nets and clock gates, and macros includes the fixed power "
            f"and the partitions. Cells without a hierarchical name go to the one unit that their "
            f"outputs reach through other such cells ({rules['load']} cells), or else to the one unit "
            f"that reaches their inputs ({rules['source']}). The other {rules['none']} reach several "
            f"units both ways and are unattributed. Fill, tap and decap cells are left out of this "
            f"count.\n"]


def group_section(cells, run, clocks):
    groups = collections.defaultdict(list)
    for name, row in cells.items():
        if row["kind"] == "register":
            groups[re.sub(r"\[\d+\]", "[*]", name.split("$")[0])].append(row)
    body = []
    for group, members in groups.items():
        if len(members) < GROUP_BITS:
            continue
        bits = len(members)
        free = [clocks[row["root"]][0] for row in members]
        gated = sum(row["clock_pin_density"] < GATED_BELOW * rate for row, rate in zip(members, free))
        clock_rate = sum(row["clock_pin_density"] / rate for row, rate in zip(members, free)) / bits
        changes = sum(max(row["output_density"], default=0.0) * 2 / rate for row, rate in zip(members, free)) / bits
        clock_w = sum(row["clock_w"] for row in members)
        total_w = sum(sum(run[row["instance"]][1:]) for row in members)
        gated = "no" if not gated else "all" if gated == bits else str(gated)
        body.append((total_w, [group, bits, gated, f"{clock_rate:.4f}", f"{changes:.4f}",
                               mw(clock_w), mw(total_w - clock_w), mw(total_w)]))
    body.sort(key=lambda item: -item[0])
    return ["\nRegister groups\n---------------\n",
            f"Registers are grouped by name without bit indices and cell suffix. The "
            f"{min(GROUP_ROWS, len(body))} groups of most power among the {len(body)} of {GROUP_BITS} "
            f"bits or more are listed. A group is gated where its clock pins toggle less than "
            f"{GATED_BELOW:g} times as often as the free-running clock (a number gives the gated bits "
            f"of a group that is gated in part). The clock rate is that ratio, and changes are the "
            f"output's transitions per clock cycle, both averaged over the bits. An enable that writes "
            f"the value already held changes nothing, so the change rate is only a lower bound of how "
            f"often the enable is asserted. Rest is the group's power less its clock pins, leakage "
            f"included.\n\n",
            table(["group", "bits", "gated", "clock rate", "changes per cycle", "clock pins mW", "rest mW", "total mW"],
                  [row for _, row in body[:GROUP_ROWS]])]


def macro_section(cells, run, clocks, macro_mw, cycles):
    body = []
    for name, row in sorted(cells.items()):
        cell, internal, switching, leakage = run[name]
        if row["kind"] != "macro" or cell not in macro_mw:
            continue
        if row["enable_duty"] is None:
            fail(f"{name}: no ce_in activity")
        free = clocks[row["root"]][0]
        body.append([name, cell, mw(row["clock_w"]), mw(internal - row["clock_w"] + switching + leakage),
                     f"{macro_mw[cell]:.3f}", f"{row['clock_pin_density'] / free:.3f}", f"{row['enable_duty']:.4f}",
                     f"{row['enable_duty'] * cycles:.0f}", f"{1000 * row['enable_density'] / free:.1f}"])
    return ["\nMacros\n------\n",
            f"The clock pin power is found as for registers, and other is the rest of the macro's "
            f"Liberty power, leakage included. The ce_in duty is the fraction of the workload "
            f"({cycles:.0f} cycles) with ce_in high. The wrapper drives ce_in from logic clocked on the "
            f"same edge, and glitches are not counted, so the duty is also the share of cycles in "
            f"which the macro is accessed. Starts are ce_in's rising edges per 1000 cycles.\n\n",
            table(["instance", "cell", "clock pin mW", "other mW", "fixed mW", "clock rate",
                   "ce_in duty", "accessed cycles", "starts per 1000 cycles"], body)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--tables", required=True, help="folder of breakdown.tcl's tables")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--block", action="append", default=[], help="CELL=REPORT of a hardened block's run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = f"{args.signoff}/report.json"
    figures = figures_of(report, ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                                  "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                  "macro_power_mw", "workload_ns"])
    try:
        with open(args.limits, "rb") as stream:
            macro_mw = tomllib.load(stream).get("power", {}).get("macro_mw", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{args.limits}: {error}")
    blocks = {}
    for item in args.block:
        cell, _, path = item.partition("=")
        block = figures_of(path, ["power_mw", "leakage_power_mw"])
        blocks[cell] = (block["power_mw"] / 1e3, block["leakage_power_mw"] / 1e3, path)

    run = read_run(args.signoff)
    cells, clocks = read_session(args.tables, run)
    partitions = {name for name, row in cells.items() if row["kind"] == "macro" and row["cell"] in blocks}
    units, how = attribute(cells, f"{args.tables}/nets.tsv", partitions)
    rows, by_unit, notes = categorize(cells, run, units, macro_mw, blocks, args.limits)

    title = f"Power breakdown of {args.level}"
    categories, total = category_section(rows, notes, clocks, figures, macro_mw, blocks, run)
    cycles = figures["workload_ns"] * 1e-9 * max(density for density, _ in clocks.values()) / 2
    text = [f"{title}\n{'=' * len(title)}\n",
            f"Generated by ``flow/power/breakdown.py`` from the sign-off run in ``{args.signoff}``, at TT "
            f"on the workload ({figures['workload_ns']:.0f} ns). Each instance's power is the run's own "
            f"(``power/instances.tsv``), and a session that reopens exactly what ``power/power.tcl`` "
            f"opened gives the same power for every instance before it separates the clock pins. "
            f"Sign-off's total is {figures['power_mw']:.3f} mW.\n",
            *categories, *unit_section(by_unit, cells, how, total),
            *group_section(cells, run, clocks), *macro_section(cells, run, clocks, macro_mw, cycles)]
    with open(args.out, "w") as stream:
        stream.write("\n".join(text))
    print(f"{args.level}: {total * 1e3:.3f} mW in the rows, sign-off {figures['power_mw']:.3f} mW, "
          f"difference {figures['power_mw'] - total * 1e3:+.6f} mW")


if __name__ == "__main__":
    main()
