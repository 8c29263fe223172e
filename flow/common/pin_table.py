#!/usr/bin/env python3

import re
import sys

TOLERANCE_UM = 2.0
EDGE_ORDER = ["west", "south", "notch, east-facing", "notch, north-facing", "east", "north"]


def points(line):
    return [int(value) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line) for value in pair]


def read_def(path):
    design = None
    units = 1000
    die = None
    blockages = []
    pins = []
    section = None
    current = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = tuple(points(line)[:4])
            elif words[0] in ("PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "BLOCKAGES":
                    break
                section = None
            elif section == "BLOCKAGES" and words[:3] == ["-", "PLACEMENT", "RECT"]:
                blockages.append(tuple(points(line)[:4]))
            elif section == "PINS":
                if words[0] == "-":
                    current = {"name": words[1], "use": "SIGNAL", "layer": None, "rect": None, "at": None}
                    pins.append(current)
                    if "USE" in words:
                        current["use"] = words[words.index("USE") + 1]
                if current is None:
                    continue
                if "LAYER" in words and current["layer"] is None:
                    current["layer"] = words[words.index("LAYER") + 1]
                    current["rect"] = points(line)[:4]
                for keyword in ("FIXED", "PLACED"):
                    if keyword in words and current["at"] is None:
                        current["at"] = points(line)[:2]
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return design, units, die, blockages, [pin for pin in pins if pin["use"] == "SIGNAL"]


def centre(pin):
    x1, y1, x2, y2 = pin["rect"]
    return pin["at"][0] + (x1 + x2) / 2, pin["at"][1] + (y1 + y2) / 2


def edge_of(x, y, die, blockages, tolerance):
    # each candidate edge: name, distance from the pin, position along the edge
    candidates = [
        ("west", abs(x - die[0]), y),
        ("east", abs(x - die[2]), y),
        ("south", abs(y - die[1]), x),
        ("north", abs(y - die[3]), x),
    ]
    for bx1, by1, bx2, by2 in blockages:
        if by1 <= y <= by2:
            candidates.append(("notch, east-facing", abs(x - bx1), y))
        if bx1 <= x <= bx2:
            candidates.append(("notch, north-facing", abs(y - by1), x))
    name, distance, along = min(candidates, key=lambda candidate: candidate[1])
    if distance > tolerance:
        return None, along
    return name, along


def split_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def runs(pins):
    # consecutive bits of one bus, in one direction and on one layer, make one run
    grouped = []
    for pin in pins:
        base, index = split_name(pin["name"])
        run = grouped[-1] if grouped else None
        if (run and index is not None and run["last_index"] is not None and run["base"] == base
                and run["layer"] == pin["layer"] and abs(index - run["last_index"]) == 1
                and run["step"] in (None, index - run["last_index"])):
            run["step"] = index - run["last_index"]
            run["last_index"] = index
            run["pins"].append(pin)
        else:
            grouped.append({"base": base, "layer": pin["layer"], "pins": [pin],
                            "first_index": index, "last_index": index, "step": None})
    return grouped


def label(run):
    if run["first_index"] is None:
        return f"``{run['base']}``"
    if len(run["pins"]) == 1:
        return f"``{run['base']}[{run['first_index']}]``"
    return f"``{run['base']}[{run['first_index']}:{run['last_index']}]``"


def microns(value, units):
    return f"{value / units:.3f}"


def table(path):
    design, units, die, blockages, pins = read_def(path)
    placed = []
    for pin in pins:
        if pin["at"] is None or pin["rect"] is None:
            sys.exit(f"{path}: pin {pin['name']} is not placed")
        x, y = centre(pin)
        edge, along = edge_of(x, y, die, blockages, TOLERANCE_UM * units)
        if edge is None:
            sys.exit(f"{path}: pin {pin['name']} at ({microns(x, units)}, {microns(y, units)}) lies on no edge")
        placed.append(dict(pin, x=x, y=y, edge=edge, along=along))
    placed.sort(key=lambda pin: (EDGE_ORDER.index(pin["edge"]), pin["along"]))

    rows = []
    for edge in EDGE_ORDER:
        on_edge = [pin for pin in placed if pin["edge"] == edge]
        for run in runs(on_edge):
            first = run["pins"][0]
            last = run["pins"][-1]
            steps = sorted({round(b["along"] - a["along"]) for a, b in zip(run["pins"], run["pins"][1:])})
            if not steps:
                pitch = ""
            elif steps[-1] - steps[0] <= 1:
                pitch = microns(steps[0], units)
            else:
                pitch = f"{microns(steps[0], units)} to {microns(steps[-1], units)}"
            rows.append([edge, label(run), str(len(run["pins"])), run["layer"],
                         f"{microns(first['x'], units)}, {microns(first['y'], units)}",
                         f"{microns(last['x'], units)}, {microns(last['y'], units)}", pitch])

    header = ["edge", "pins", "count", "layer", "first pin (x, y)", "last pin (x, y)", "pitch"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [f"``{design}``, die {microns(die[2] - die[0], units)} x {microns(die[3] - die[1], units)} um,"
           f" {len(placed)} signal pins:", "", rule,
           "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    out += [rule, ""]
    return out


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: pin_table.py FINAL.def ...")
    out = [".. Generated by flow/common/pin_table.py (make pin-table) from the final DEF of each level.", ""]
    for path in sys.argv[1:]:
        out += table(path)
    sys.stdout.write("\n".join(out))


if __name__ == "__main__":
    main()
