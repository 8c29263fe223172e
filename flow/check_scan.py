#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import itertools
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

CHAINS = 16
LENGTH_SPREAD = 0.03
SHARDS = 4

# held bits of each configuration, as (instance pattern, output pin, value)
TEST_MODE = [("u_scan_cfg.u_sync_test_mode.q*", "QN", 0)]
CONFIGURATIONS = {
    "rrm_shard": {"parallel": []},
    "rrm": {
        "parallel": TEST_MODE + [("u_scan_cfg.u_sync_serial.q*", "QN", 1)],
        "serial": TEST_MODE + [("u_scan_cfg.u_sync_serial.q*", "QN", 0)],
    },
}
HELD_PORTS = {"rrm_shard": {"test_mode": 1}, "rrm": {}}
SYNC_FIRST_STAGE = re.compile(r"^(.*sync[^.]*\.)stage1")


# Liberty cells and pins
def read_liberty(paths):
    cells = {}
    token = re.compile(
        r'\s*(?:(?P<open>[A-Za-z_]\w*)\s*\((?P<arg>[^)]*)\)\s*\{'
        r'|(?P<close>\})'
        r'|(?P<complex>[A-Za-z_]\w*)\s*\([^)]*\)\s*;?'
        r'|(?P<attr>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)[ \t]*(?:;|\n))', re.S)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\\\n", " ", text)
        text = re.sub(r"\b(values|index_\d)\s*\([^)]*\)\s*;", "", text)
        types = {}
        stack = []
        cell = None
        position = 0
        while position < len(text):
            match = token.match(text, position)
            if not match:
                if text[position:].strip() == "":
                    break
                raise SystemExit(f"FAIL liberty: unreadable text in {path} at {position}")
            position = match.end()
            if match.group("open"):
                group = match.group("open")
                arg = match.group("arg").strip().strip('"')
                stack.append((group, arg))
                if group == "cell":
                    cell = {"pins": {}, "buses": {}, "kind": "logic", "clock": None}
                    cells[arg] = cell
                elif group == "type":
                    types[arg] = {}
                elif group in ("ff", "latch") and cell is not None:
                    cell["kind"] = group
                elif group in ("pin", "bus") and cell is not None and len(stack) == 3:
                    target = cell["pins"] if group == "pin" else cell["buses"]
                    target[arg] = {"direction": None, "function": None}
            elif match.group("close"):
                group, _ = stack.pop()
                if group == "cell":
                    cell = None
            elif match.group("attr"):
                name = match.group("attr")
                value = match.group("value").strip().strip('"')
                group, arg = stack[-1] if stack else (None, None)
                if group == "type" and name in ("bit_from", "bit_to"):
                    types[arg][name] = int(value)
                elif cell is None:
                    continue
                elif group in ("pin", "bus") and len(stack) == 3:
                    target = cell["pins"] if group == "pin" else cell["buses"]
                    if name in ("direction", "function"):
                        target[arg][name] = value
                    elif name == "bus_type":
                        target[arg]["range"] = types.get(value)
                elif name == "clock_gating_integrated_cell":
                    cell["kind"] = "gate"
                elif name in ("clocked_on", "enable") and group in ("ff", "latch"):
                    cell["clock"] = value
        for cell in cells.values():
            for name, bus in cell["buses"].items():
                span = bus.get("range") or {}
                if "bit_from" not in span:
                    continue
                low, high = sorted((span["bit_from"], span["bit_to"]))
                for bit in range(low, high + 1):
                    cell["pins"].setdefault(f"{name}[{bit}]", {"direction": bus["direction"], "function": None})
                bus["bits"] = list(range(span["bit_from"], span["bit_to"] + (1 if span["bit_to"] >= span["bit_from"] else -1),
                                         1 if span["bit_to"] >= span["bit_from"] else -1))
    return cells


# Liberty function as a Python function of a dict of input values
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        if peek() == "!":
            take()
            result = f"(1^{factor()})"
        elif peek() == "(":
            take()
            result = f"({expression()})"
            take()
        else:
            name = take()
            result = name if name in ("0", "1") else f"v[{name!r}]"
        while peek() == "'":
            take()
            result = f"(1^{result})"
        return result

    def xor_term():
        result = factor()
        while peek() == "^":
            take()
            result = f"({result}^{factor()})"
        return result

    def and_term():
        result = xor_term()
        while peek() not in (None, "+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result}&{xor_term()})"
        return result

    def expression():
        result = and_term()
        while peek() in ("+", "|"):
            take()
            result = f"({result}|{and_term()})"
        return result

    body = expression()
    inputs = sorted(set(re.findall(r"v\['([^']+)'\]", body)))
    return eval(f"lambda v: {body}"), inputs


# gate-level netlist
class Design:
    def __init__(self, path, cells):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S", text)
        self.cells = cells
        self.ports = {}
        self.insts = {}
        self.alias = {}
        self.buses = {}
        position = 0

        def identifier():
            nonlocal position
            word = tokens[position]
            position += 1
            if word.startswith("\\"):
                return word[1:]
            if position < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
                word = f"{word}[{tokens[position + 1]}]"
                position += 3
            return word

        def expression():
            nonlocal position
            if tokens[position] == "{":
                position += 1
                bits = []
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    bits.extend(expression())
                position += 1
                return bits
            if "'" in tokens[position]:
                value = tokens[position]
                position += 1
                return [f"const:{value[-1]}"]
            name = identifier()
            return self.buses.get(name, [name])

        while position < len(tokens):
            word = tokens[position]
            if word == "module":
                self.name = tokens[position + 1]
                position = tokens.index(";", position) + 1
            elif word in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(identifier())
                    else:
                        position += 1
                position += 1
                for name in names:
                    bits = [name]
                    if width:
                        step = -1 if width[0] >= width[1] else 1
                        bits = [f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step)]
                        self.buses[name] = bits
                    if word != "wire":
                        for bit in bits:
                            self.ports[bit] = word
            elif word == "assign":
                position += 1
                left = expression()
                position += 1
                right = expression()
                position += 1
                for a, b in zip(left, right):
                    self.alias[a] = b
            elif word == "endmodule":
                position += 1
            else:
                cell = word
                position += 1
                name = identifier()
                position += 1
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    position += 1
                    pin = tokens[position]
                    position += 2
                    if tokens[position] == ")":
                        position += 1
                        continue
                    nets = expression()
                    position += 1
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        bits = cells.get(cell, {}).get("buses", {}).get(pin, {}).get("bits")
                        if not bits or len(bits) != len(nets):
                            raise SystemExit(f"FAIL netlist: bus {cell}/{pin} of {name} has no width in the liberty")
                        for bit, net in zip(bits, nets):
                            pins[f"{pin}[{bit}]"] = net
                position += 2
                if cell not in cells:
                    raise SystemExit(f"FAIL netlist: cell {cell} of {name} is in no liberty file")
                self.insts[name] = {"cell": cell, "pins": pins}
        self.connect()

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    # drivers and sinks of every net
    def connect(self):
        self.drivers = {}
        self.sinks = defaultdict(list)
        for port, direction in self.ports.items():
            net = self.net(port)
            if direction == "input":
                self.drivers[net] = ("port", port)
            else:
                self.sinks[net].append(("port", port))
        for name, inst in self.insts.items():
            pins = self.cells[inst["cell"]]["pins"]
            for pin, net in inst["pins"].items():
                net = self.net(net)
                direction = pins.get(pin, {}).get("direction")
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.sinks[net].append((name, pin))

    def pin_net(self, name, pin):
        net = self.insts[name]["pins"].get(pin)
        return self.net(net) if net is not None else None

    def kind(self, name):
        return self.cells[self.insts[name]["cell"]]["kind"]


def output_pin(cell):
    return next(pin for pin, data in cell["pins"].items() if data["direction"] == "output")


def is_repeater(cell):
    inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
    outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
    return cell["kind"] == "logic" and len(inputs) == 1 and len(outputs) == 1 and cell["pins"][outputs[0]]["function"]


class Checker:
    def __init__(self, design, exclusions):
        self.design = design
        self.exclusions = exclusions
        self.failures = 0
        self.functions = {}
        self.level = design.name

    def verdict(self, item, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {item}: {text}")
        if not ok:
            self.failures += 1

    def function(self, cell_name):
        if cell_name not in self.functions:
            cell = self.design.cells[cell_name]
            pin = output_pin(cell)
            self.functions[cell_name] = (pin, *compile_function(cell["pins"][pin]["function"]))
        return self.functions[cell_name]

    def excluded(self, name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern, _ in self.exclusions)

    # constants from the held nets
    def propagate(self, held):
        design = self.design
        values = {"const:0": 0, "const:1": 1, **held}
        for name, inst in design.insts.items():
            cell = design.cells[inst["cell"]]
            if cell["kind"] == "logic" and all(data["direction"] != "input" for data in cell["pins"].values()):
                pin = output_pin(cell)
                function = cell["pins"][pin]["function"]
                if function in ("0", "1") and pin in inst["pins"]:
                    values[design.pin_net(name, pin)] = int(function)
        queue = deque(values)
        while queue:
            net = queue.popleft()
            for name, _ in design.sinks.get(net, []):
                if name == "port" or design.kind(name) != "logic":
                    continue
                cell_name = design.insts[name]["cell"]
                if not design.cells[cell_name]["pins"][output_pin(design.cells[cell_name])]["function"]:
                    continue
                pin, function, inputs = self.function(cell_name)
                output = design.pin_net(name, pin)
                if output is None or output in values:
                    continue
                known = {}
                unknown = []
                for input_pin in inputs:
                    net_in = design.pin_net(name, input_pin)
                    if net_in in values:
                        known[input_pin] = values[net_in]
                    else:
                        unknown.append(input_pin)
                results = set()
                for assignment in itertools.product((0, 1), repeat=len(unknown)):
                    results.add(function({**known, **dict(zip(unknown, assignment))}))
                    if len(results) > 1:
                        break
                if len(results) == 1:
                    values[output] = results.pop()
                    queue.append(output)
        return values

    # output of a logic cell in both cases, where some inputs follow the traced bit
    # The result is None unless the output follows that bit whatever the unheld inputs are.
    def follow(self, name, values, moving):
        design = self.design
        cell_name = design.insts[name]["cell"]
        pin, function, inputs = self.function(cell_name)
        output = design.pin_net(name, pin)
        if output is None or output in values:
            return None
        cases = ({}, {})
        unknown = []
        for input_pin in inputs:
            net = design.pin_net(name, input_pin)
            if net in moving:
                for case in (0, 1):
                    cases[case][input_pin] = moving[net][case]
            elif net in values:
                for case in (0, 1):
                    cases[case][input_pin] = values[net]
            else:
                unknown.append(input_pin)
        results = []
        for case in (0, 1):
            seen = set()
            for assignment in itertools.product((0, 1), repeat=len(unknown)):
                seen.add(function({**cases[case], **dict(zip(unknown, assignment))}))
                if len(seen) > 1:
                    return None
            results.append(seen.pop())
        return (output, tuple(results)) if results[0] != results[1] else None

    # clock branch of a flop or latch, its clock gate or the clock port
    def branch(self, name):
        design = self.design
        net = design.pin_net(name, "CLK")
        for _ in range(64):
            driver = design.drivers.get(net)
            if driver is None:
                return f"undriven:{net}"
            inst, pin = driver
            if inst == "port":
                return pin
            cell = design.cells[design.insts[inst]["cell"]]
            if cell["kind"] == "gate":
                return inst
            if not is_repeater(cell):
                return f"logic:{inst}"
            net = design.pin_net(inst, next(p for p, d in cell["pins"].items() if d["direction"] == "input"))
        return f"deep:{net}"

    # where the data on a net goes next in shift: a flop's scan input, a latch, a chain end
    # register, a block's scan input, or a scan_out port
    def next_stops(self, net, values, ends):
        design = self.design
        stops = []
        moving = {net: (0, 1)}
        queue = deque([net])
        while queue:
            net = queue.popleft()
            for name, pin in design.sinks.get(net, []):
                if name == "port":
                    if pin.startswith("scan_out["):
                        stops.append(("port", pin))
                    continue
                cell = design.cells[design.insts[name]["cell"]]
                kind = cell["kind"]
                if kind == "ff":
                    se = design.pin_net(name, "SE")
                    if pin == "SI" and values.get(se) == 1:
                        stops.append((name, "SI"))
                    elif pin == "D" and name in ends:
                        stops.append((name, "D"))
                elif kind == "latch":
                    if pin == "D":
                        stops.append((name, "D"))
                elif kind == "logic" and not cell["pins"][output_pin(cell)]["function"]:
                    if pin.startswith("scan_in["):
                        stops.append((name, pin))
                elif kind == "logic":
                    result = self.follow(name, values, moving)
                    if result is not None and result[0] not in moving:
                        moving[result[0]] = result[1]
                        queue.append(result[0])
        return sorted(set(stops))

    def end_registers(self):
        design = self.design
        ends = {}
        for port, direction in design.ports.items():
            if direction != "output" or not port.startswith("scan_out["):
                continue
            net = design.net(port)
            for _ in range(16):
                driver = design.drivers.get(net)
                if driver is None or driver[0] == "port":
                    break
                inst, _ = driver
                cell = design.cells[design.insts[inst]["cell"]]
                if cell["kind"] in ("ff", "latch"):
                    ends[inst] = port
                    break
                if not is_repeater(cell):
                    break
                net = design.pin_net(inst, next(p for p, d in cell["pins"].items() if d["direction"] == "input"))
        return ends

    # one chain from a scan_in port, as (kind, name) elements
    def trace(self, start, end_port, values, ends):
        design = self.design
        elements = []
        taps = 0
        net = design.net(start)
        visited = set()
        while True:
            stops = self.next_stops(net, values, ends)

            # In the serial configuration a shard chain output also feeds the scan_out register of that shard.
            if len(stops) > 1 and elements and elements[-1][0] == "block":
                observers = [stop for stop in stops if stop[1] == "D" and ends.get(stop[0], end_port) != end_port]
                if len(stops) - len(observers) == 1:
                    taps += len(observers)
                    stops = [stop for stop in stops if stop not in observers]
            if len(stops) != 1:
                return elements, taps, f"{len(stops)} next stops after {elements[-1][1] if elements else start}: {stops[:3]}"
            name, pin = stops[0]
            if name == "port":
                elements.append(("port", pin))
                return elements, taps, None
            if (name, pin) in visited:
                return elements, taps, f"loop at {name}"
            visited.add((name, pin))
            cell = design.cells[design.insts[name]["cell"]]
            if cell["kind"] == "ff" and pin == "SI":
                elements.append(("flop", name))
                net = design.pin_net(name, "QN") or design.pin_net(name, "Q")
            elif cell["kind"] == "ff":
                elements.append(("end", name))
                net = design.pin_net(name, "QN") or design.pin_net(name, "Q")
            elif cell["kind"] == "latch":
                elements.append(("latch", name))
                net = design.pin_net(name, "Q")
            else:
                elements.append(("block", f"{name}/{pin}"))
                net = design.pin_net(name, pin.replace("scan_in", "scan_out"))
            if net is None:
                return elements, taps, f"{name} drives nothing"

    def run(self):
        design = self.design
        level = self.level
        if level not in CONFIGURATIONS:
            self.verdict("level", False, f"module {level} is neither rrm_shard nor rrm")
            return
        scan_flops = [name for name, inst in design.insts.items()
                      if design.kind(name) == "ff" and "SE" in inst["pins"]]
        flops = [name for name in design.insts if design.kind(name) == "ff"]
        ends = self.end_registers()

        # scan enable tree
        # SE of every chain flop must follow scan_en, and held flops keep SE low.
        shift = self.propagate({design.net("scan_en"): 1, **{design.net(p): v for p, v in HELD_PORTS[level].items()}})
        capture = self.propagate({design.net("scan_en"): 0})
        off_tree = [name for name in scan_flops if not self.excluded(name) and not (
            shift.get(design.pin_net(name, "SE")) == 1 and capture.get(design.pin_net(name, "SE")) == 0)]
        loose = [name for name in scan_flops if self.excluded(name) and not (
            shift.get(design.pin_net(name, "SE")) == 0 and capture.get(design.pin_net(name, "SE")) == 0)]
        self.verdict("scan_en", not off_tree and not loose,
                     f"{len(scan_flops) - len(off_tree) - len(loose)} scan enables on the scan_en tree or held low, "
                     f"{len(off_tree)} chain flops off it {off_tree[:3]}, {len(loose)} held flops not held low {loose[:3]}")
        depths, fanout, repeaters = self.enable_tree()
        print(f"INFO scan_en tree: {sum(depths.values())} scan enables, {repeaters} buffers and inverters, "
              f"largest fanout {fanout}, scan enables by stages from the port "
              + " ".join(f"{depth}:{count}" for depth, count in sorted(depths.items())))

        chained = defaultdict(int)
        for configuration, holds in CONFIGURATIONS[level].items():
            held = {design.net(p): v for p, v in HELD_PORTS[level].items()}
            held[design.net("scan_en")] = 1
            for pattern, pin, value in holds:
                matches = [name for name in design.insts
                           if fnmatch.fnmatchcase(name, pattern) and design.kind(name) == "ff"]
                self.verdict(f"{configuration}:held", len(matches) == 1, f"{pattern} matches {len(matches)} flops")
                for name in matches:
                    held[design.pin_net(name, pin)] = value
            values = self.propagate(held)
            self.check_configuration(configuration, values, ends, chained)

        # every flop is on exactly one chain in each configuration, or on the exclusion list
        configurations = len(CONFIGURATIONS[level])
        off = [name for name in flops if chained.get(name, 0) < configurations and not self.excluded(name)]
        twice = [name for name, count in chained.items() if count > configurations]
        self.verdict("coverage", not off and not twice,
                     f"{len(flops)} flops, {len(set(chained))} on chains, "
                     f"{sum(1 for name in flops if self.excluded(name))} held out, {len(off)} off every chain {off[:3]}, "
                     f"{len(twice)} on two chains {twice[:3]}")
        for pattern, reason in self.exclusions:
            count = sum(1 for name in flops if fnmatch.fnmatchcase(name, pattern))
            print(f"INFO held out: {pattern} ({count} flops), {reason}")

    def check_configuration(self, configuration, values, ends, chained):
        design = self.design
        level = self.level
        if level == "rrm_shard":
            expected = {j: (f"scan_out[{j}]", []) for j in range(CHAINS)}
        elif configuration == "parallel":
            expected = {i: (f"scan_out[{i}]", []) for i in range(CHAINS)}
            for shard in range(SHARDS):
                for j in range(CHAINS):
                    port = CHAINS + CHAINS * shard + j
                    expected[port] = (f"scan_out[{port}]", [f"u_shard{shard}/scan_in[{j}]"])
        else:
            expected = {i: (f"scan_out[{i}]", [f"u_shard{shard}/scan_in[{i}]" for shard in range(SHARDS)])
                        for i in range(CHAINS)}

        lengths = {}
        lockups = 0
        problems = defaultdict(list)
        observed = 0
        for index, (end_port, blocks) in expected.items():
            elements, taps, error = self.trace(f"scan_in[{index}]", end_port, values, ends)
            observed += taps
            if error:
                problems["structure"].append(f"scan_in[{index}]: {error}")
                continue
            seen_blocks = [name for kind, name in elements if kind == "block"]
            if elements[-1][1] != end_port or seen_blocks != blocks:
                problems["structure"].append(
                    f"scan_in[{index}] reaches {elements[-1][1]} through {seen_blocks or 'no block'}")
            flops = [name for kind, name in elements if kind == "flop"]
            for name in flops:
                chained[name] += 1
            if index < CHAINS:
                lengths[index] = len(flops)
            lockups += sum(1 for kind, _ in elements if kind == "latch")

            # a lockup latch between flops of different clock branches, and before a partition
            previous = None
            between = False
            for kind, name in elements:
                if kind == "latch":
                    if self.design.cells[self.design.insts[name]["cell"]]["clock"] != "!CLK":
                        problems["lockups"].append(f"{name} is not open while its clock is low")
                    between = True
                elif kind in ("flop", "end"):
                    if previous and not between and self.branch(previous) != self.branch(name):
                        problems["lockups"].append(
                            f"{previous} ({self.branch(previous)}) to {name} ({self.branch(name)})")
                    previous, between = name, False
                elif kind == "block":
                    if previous and not between:
                        problems["lockups"].append(f"{previous} enters {name} without a lockup")
                    previous, between = None, True

            # chain ends, at a rising-edge flop of the top or a shard lockup latch
            last_kind, last = elements[-2] if len(elements) > 1 else ("port", "")
            if level == "rrm":
                cell = design.cells[design.insts[last]["cell"]] if last_kind == "end" else None
                if cell is None or cell["clock"] != "CLK" or self.branch(last) != "clk":
                    problems["ends"].append(f"{end_port} leaves {last_kind} {last}, not a rising-edge flop on clk")
            elif last_kind != "latch":
                problems["ends"].append(f"{end_port} leaves {last_kind} {last}, not a lockup latch")

            # first synchronizer stage feeds only its second
            for position, (kind, name) in enumerate(elements):
                match = SYNC_FIRST_STAGE.match(name) if kind in ("flop", "end") else None
                if not match:
                    continue
                after = elements[position + 1] if position + 1 < len(elements) else ("port", "")
                if after[0] != "flop" or not after[1].startswith(match.group(1) + "q"):
                    problems["synchronizer"].append(f"{name} is followed by {after[1]}")

        self.verdict(f"{configuration}:structure", not problems["structure"],
                     f"{len(expected)} chains traced {problems['structure'][:3]}")
        if observed:
            print(f"INFO {configuration}: {observed} shard chain outputs also reach their own scan_out registers")
        if lengths:
            shortest = min(lengths.values())
            longest = max(lengths.values())
            mean = sum(lengths.values()) / len(lengths)
            self.verdict(f"{configuration}:lengths", len(lengths) == CHAINS and longest - shortest <= LENGTH_SPREAD * mean,
                         f"{len(lengths)} chains of {shortest} to {longest} flops, spread "
                         f"{100 * (longest - shortest) / mean:.2f}% of the mean {mean:.1f}, "
                         f"limit {100 * LENGTH_SPREAD:.0f}%")
            print(f"INFO {configuration} lengths: " + " ".join(f"{i}:{n}" for i, n in sorted(lengths.items())))
        else:
            self.verdict(f"{configuration}:lengths", False, "no chain traced")
        self.verdict(f"{configuration}:lockups", not problems["lockups"],
                     f"{lockups} lockup latches on the chains, {len(problems['lockups'])} branch changes without one "
                     f"{problems['lockups'][:3]}")
        self.verdict(f"{configuration}:ends", not problems["ends"], f"{problems['ends'][:3]}")
        self.verdict(f"{configuration}:synchronizer", not problems["synchronizer"], f"{problems['synchronizer'][:3]}")

    # scan enable buffers and inverters
    def enable_tree(self):
        design = self.design
        depths = defaultdict(int)
        fanout = 0
        repeaters = 0
        level = [design.net("scan_en")]
        depth = 0
        while level:
            following = []
            for net in level:
                sinks = design.sinks.get(net, [])
                fanout = max(fanout, len(sinks))
                for name, pin in sinks:
                    if name == "port":
                        continue
                    cell = design.cells[design.insts[name]["cell"]]
                    if is_repeater(cell):
                        repeaters += 1
                        following.append(design.pin_net(name, output_pin(cell)))
                    elif pin == "SE":
                        depths[depth] += 1
            depth += 1
            level = following
        return depths, fanout, repeaters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--exclusions", required=True)
    parser.add_argument("--case", help="a script that breaks the netlist on purpose")
    arguments = parser.parse_args()

    exclusions = []
    for line in Path(arguments.exclusions).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            pattern, _, reason = line.partition(" ")
            exclusions.append((pattern, reason.strip()))

    design = Design(arguments.netlist, read_liberty(arguments.liberty))
    if arguments.case:
        exec(compile(Path(arguments.case).read_text(), arguments.case, "exec"), {"design": design})
        design.connect()
    checker = Checker(design, exclusions)
    checker.run()
    if checker.failures:
        print(f"scan check: {checker.failures} failed")
        sys.exit(1)
    print("scan check: all passed")


if __name__ == "__main__":
    main()
