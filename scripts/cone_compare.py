#!/usr/bin/env python3
# Register cone comparison
import argparse
import gzip
import os
import re
import sys
import time


class InputError(Exception):
    pass


def say(line):
    print(f"cone_compare: {line}", flush=True)


# Liberty cells

LIBERTY_CELL = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
LIBERTY_TYPE = re.compile(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)\}')
LIBERTY_SCAN = re.compile(
    r'"(?:[^"\\]|\\.)*"|/\*.*?\*/'
    r'|(\w+)\s*\(([^(){};]*)\)\s*\{'
    r'|(\})'
    r'|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}\n]*?)\s*;', re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.inputs = []
        self.clocks = set()
        self.outputs = {}
        self.widths = {}
        self.groups = set()
        self.attributes = {}

    # Name the bits of a pin, in the order that a connection lists them
    def bits(self, pin):
        width = self.widths.get(pin)
        if width is None:
            return [pin]
        return [f"{pin}[{bit}]" for bit in span(*width)]

    def classify(self):
        if "ff" in self.groups:
            self.kind = "flip-flop"
        elif self.attributes.get("clock_gating_integrated_cell"):
            self.kind = "clock gate"
        elif self.groups & {"latch", "statetable"}:
            self.kind = "latch"
        elif ("memory" in self.groups or self.attributes.get("is_macro_cell") == "true"
              or any(function is None for function in self.outputs.values())):
            self.kind = "macro"
        elif not self.inputs and all(function in ("0", "1") for function in self.outputs.values()):
            self.kind = "tie"
        else:
            self.kind = "logic"


def span(first, last):
    step = -1 if first > last else 1
    return range(first, last + step, step)


def read_cell(name, text, start, types, path):
    cell = Cell(name)
    pins = {}
    depth = 1
    group, arguments = None, []
    for match in LIBERTY_SCAN.finditer(text, start):
        opened, argument, closed, key, value = match.groups()
        if opened:
            depth += 1
            if depth == 2:
                group = opened
                arguments = [part.strip().strip('"') for part in argument.split(",")]
                cell.groups.add(group)
        elif closed:
            depth -= 1
            if depth == 0:
                break
        elif key and depth == 1:
            cell.attributes[key] = value.strip('"')
        elif key and depth == 2 and group in ("pin", "bus"):
            for pin in arguments:
                pins.setdefault(pin, {})[key] = value.strip('"')
    else:
        raise InputError(f"{path}: cell {name} does not end")

    # Sort the pins by direction
    for pin, attributes in pins.items():
        direction = attributes.get("direction")
        if "bus_type" in attributes:
            if attributes["bus_type"] not in types:
                raise InputError(f"{path}: bus type {attributes['bus_type']} of {name}/{pin} is not defined")
            cell.widths[pin] = types[attributes["bus_type"]]
        if direction == "input":
            cell.inputs.append(pin)
            if attributes.get("clock") == "true":
                cell.clocks.add(pin)
        elif direction == "output":
            cell.outputs[pin] = attributes.get("function")
        elif direction != "internal":
            raise InputError(f"{path}: pin {name}/{pin} has direction {direction}")
    cell.inputs.sort()
    cell.classify()
    return cell


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        try:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as stream:
                text = stream.read()
        except (OSError, EOFError, UnicodeDecodeError) as error:
            raise InputError(f"cannot read {path}: {error}")
        types = {}
        for match in LIBERTY_TYPE.finditer(text):
            bounds = dict(re.findall(r"(bit_from|bit_to)\s*:\s*(\d+)", match.group(2)))
            if len(bounds) == 2:
                types[match.group(1)] = (int(bounds["bit_from"]), int(bounds["bit_to"]))
        found = 0
        for match in LIBERTY_CELL.finditer(text):
            found += 1
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = read_cell(name, text, match.end(), types, path)
        if not found:
            raise InputError(f"{path} holds no Liberty cell")
    missing = sorted(wanted - set(cells))
    if missing:
        raise InputError(f"{len(missing)} cells are in no Liberty file given: {' '.join(missing[:6])}")
    return cells


# Verilog netlist, one statement a line as yosys write_verilog puts it

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|([\[\]{}:,=;().]))")
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;\s*$")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
PIN = re.compile(r"\s*\.([A-Za-z_]\w*)\s*\(")
COMMENT = re.compile(r"\s*(/\*.*\*/)?\s*$")
SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")
GATE_NAME = re.compile(r"_\d+_")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# A bit of a bus is "name index", since a space is never part of a name
def shown(net):
    name, _, index = net.partition(" ")
    return f"{name}[{index}]" if index else name


def constant_bits(text):
    width, _, digits = text.partition("'")
    digits = digits.lstrip("sS")
    base, digits = digits[0].lower(), digits[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base in ("o", "h") and not re.search(r"[xz?]", digits):
        bits = bin(int(digits, 8 if base == "o" else 16))[2:]
    elif base == "d" and digits.isdigit():
        bits = bin(int(digits))[2:]
    else:
        bits = "".join(
            format(int(digit, 16), "04b") if digit in "0123456789abcdef" else digit * 4 for digit in digits)
    size = int(width) if width else len(bits)
    padding = bits[0] if bits[:1] in ("x", "z") else "0"
    return ["=" + bit.replace("?", "z") for bit in bits.rjust(size, padding)[-size:]]


class Netlist:
    def __init__(self, path, label):
        self.path = path
        self.label = label
        self.module = None
        self.widths = {}
        self.ports = {}
        self.assigns = []
        self.instances = []
        self.line_number = 0
        try:
            with open(path) as stream:
                self.parse(stream)
        except (OSError, UnicodeDecodeError) as error:
            raise InputError(f"cannot read {path}: {error}")

    def fail(self, message):
        raise InputError(f"{self.path} line {self.line_number}: {message}")

    def tokens(self, text):
        found = []
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                if text[position:].strip():
                    self.fail(f"cannot read '{text[position:position + 40].strip()}'")
                break
            found.append(match.group(match.lastindex))
            position = match.end()
        return found

    # Expand an expression to its bits, most significant first
    def expression(self, tokens, position):
        token = tokens[position] if position < len(tokens) else None
        if token == "{":
            bits = []
            position += 1
            while True:
                part, position = self.expression(tokens, position)
                bits += part
                token = tokens[position] if position < len(tokens) else None
                position += 1
                if token == "}":
                    return bits, position
                if token != ",":
                    self.fail(f"expected ',' or '}}' in a concatenation, found '{token}'")
        if token and "'" in token:
            return constant_bits(token), position + 1
        if not token or not (token[0] == "\\" or token[0].isalpha() or token[0] == "_"):
            self.fail(f"expected a net, found '{token}'")
        name = plain(token)
        if name not in self.widths:
            self.fail(f"net {name} is not declared")
        width = self.widths[name]
        position += 1
        if position >= len(tokens) or tokens[position] != "[":
            if width is None:
                return [name], position
            return [f"{name} {bit}" for bit in span(*width)], position
        if width is None:
            self.fail(f"net {name} has no range to select from")
        first = self.number(tokens, position + 1)
        if tokens[position + 2] == "]":
            last, position = first, position + 3
        elif tokens[position + 2] == ":" and position + 4 < len(tokens) and tokens[position + 4] == "]":
            last, position = self.number(tokens, position + 3), position + 5
        else:
            self.fail(f"unreadable select of {name}")
        low, high = min(width), max(width)
        if not (low <= first <= high and low <= last <= high):
            self.fail(f"select [{first}:{last}] is outside {name}[{width[0]}:{width[1]}]")
        return [f"{name} {bit}" for bit in span(first, last)], position

    def number(self, tokens, position):
        if position >= len(tokens) or not tokens[position].isdigit():
            self.fail("expected a number in a select")
        return int(tokens[position])

    def parse(self, stream):
        header = None
        instance = None
        ended = False
        for line in stream:
            self.line_number += 1
            if header is not None:
                header += line
                if line.rstrip().endswith(");"):
                    self.module_header(header)
                    header = None
                continue
            if COMMENT.match(line):
                continue
            if ended:
                self.fail("text after endmodule")
            if instance is not None:
                match = PIN.match(line)
                if match:
                    tokens = self.tokens(line[match.end():])
                    if tokens[:1] == [")"]:
                        bits = []
                        position = 0
                    else:
                        bits, position = self.expression(tokens, 0)
                    if tokens[position:] not in ([")"], [")", ","]):
                        self.fail(f"unreadable connection of pin {match.group(1)}")
                    if match.group(1) in instance[2]:
                        self.fail(f"pin {match.group(1)} is connected twice")
                    instance[2][match.group(1)] = bits
                elif line.strip() == ");":
                    self.instances.append(instance)
                    instance = None
                else:
                    self.fail("expected a pin connection or ');'")
                continue
            stripped = line.strip()
            if stripped.startswith("module ") or stripped.startswith("module\t"):
                if self.module is not None:
                    self.fail("a second module; the netlist must be flat")
                header = line
                if stripped.endswith(");"):
                    self.module_header(header)
                    header = None
                continue
            if self.module is None:
                self.fail("expected a module header")
            if stripped == "endmodule":
                ended = True
                continue
            match = DECLARATION.match(line)
            if match:
                kind, first, last, name = match.groups()
                name = plain(name)
                width = (int(first), int(last)) if first is not None else None
                if name in self.widths and self.widths[name] != width:
                    self.fail(f"net {name} is declared with two ranges")
                self.widths[name] = width
                if kind != "wire":
                    self.ports[name] = kind
                continue
            if stripped.startswith("assign "):
                tokens = self.tokens(stripped[len("assign "):])
                target, position = self.expression(tokens, 0)
                if tokens[position:position + 1] != ["="]:
                    self.fail("expected '=' in an assign")
                source, position = self.expression(tokens, position + 1)
                if tokens[position:] != [";"]:
                    self.fail("expected ';' after an assign")
                if len(target) != len(source):
                    self.fail(f"assign of {len(source)} bits to {len(target)}")
                self.assigns.extend(zip(target, source))
                continue
            match = INSTANCE.match(line)
            if match:
                instance = (match.group(1), plain(match.group(2)), {})
                continue
            self.fail(f"cannot read '{stripped[:60]}'")
        if header is not None or instance is not None or not ended:
            self.fail("the netlist ends early")

    def module_header(self, header):
        match = re.match(r"\s*module\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", header)
        if not match:
            self.fail("unreadable module header")
        self.module = plain(match.group(1))

    # Find the driver of every net bit, with the cells' pin directions
    def link(self, cells):
        self.cells = cells
        self.drivers = {}

        def drive(net, driver, where):
            if net.startswith("="):
                raise InputError(f"{self.path}: {where} drives a constant")
            if net in self.drivers:
                raise InputError(f"{self.path}: net {shown(net)} has more than one driver ({where} is one)")
            self.drivers[net] = driver

        for name, direction in self.ports.items():
            if direction == "inout":
                raise InputError(f"{self.path}: inout port {name} is not supported")
            if direction == "input":
                width = self.widths[name]
                for net in ([name] if width is None else [f"{name} {bit}" for bit in span(*width)]):
                    drive(net, ("port", shown(net)), f"input port {name}")
        for target, source in self.assigns:
            drive(target, ("alias", source), "an assign")
        for index, (master, name, connections) in enumerate(self.instances):
            cell = cells[master]
            for pin, bits in connections.items():
                if pin not in cell.outputs and pin not in cell.inputs:
                    raise InputError(f"{self.path}: instance {name}: {master} has no pin {pin}")
                names = cell.bits(pin)
                if bits and len(bits) != len(names):
                    raise InputError(f"{self.path}: instance {name}: pin {pin} takes {len(names)} bits "
                                     f"and is given {len(bits)}")
                if pin in cell.outputs:
                    for bit_name, net in zip(names, bits):
                        drive(net, ("cell", index, bit_name), f"{name}/{bit_name}")


# Signatures. Every distinct structure gets one number, shared by both
# netlists, so equal numbers mean equal cones.

class Signatures:
    def __init__(self):
        self.numbers = {}

    def number(self, key):
        found = self.numbers.get(key)
        if found is None:
            found = len(self.numbers)
            self.numbers[key] = found
        return found


def register_keys(netlist):
    keys = {}
    stripped = {}
    for index, (master, name, _) in enumerate(netlist.instances):
        if netlist.cells[master].kind in ("flip-flop", "latch", "clock gate"):
            stripped.setdefault(SUFFIX.sub("", name), []).append(index)
    # Keep the full name of a register whose short name is not unique
    for short, indices in stripped.items():
        for index in indices:
            keys[index] = short if len(indices) == 1 else netlist.instances[index][1]
    return keys


# Also mark every net whose cone holds a gate of a changed unit, to tell
# the differences that a changed unit carries out through its outputs
def cone_signatures(netlist, signatures, changed, kept=None):
    keys = register_keys(netlist)
    gate_unit = {}
    memo = {}
    through = set()
    undriven = signatures.number(("undriven",))
    open_input = signatures.number(("open",))
    cells = netlist.cells
    drivers = netlist.drivers
    instances = netlist.instances
    gate_inputs = {}

    # Name every leaf, and list the inputs of every gate output
    for net, driver in drivers.items():
        if driver[0] == "port":
            memo[net] = signatures.number(("port", driver[1]))
        elif driver[0] == "cell":
            master, name, connections = instances[driver[1]]
            cell = cells[master]
            if cell.kind == "logic":
                inputs = []
                for pin in cell.inputs:
                    inputs.extend(connections.get(pin) or [None] * len(cell.bits(pin)))
                gate_inputs[net] = (signatures.number(("master", master, driver[2])), inputs,
                                    unit_of(name, kept) in changed)
                gate_unit[net] = unit_of(name, kept)
            elif cell.kind == "tie":
                memo[net] = signatures.number(("constant", cell.outputs[driver[2].split("[")[0]]))
            elif cell.kind == "macro":
                memo[net] = signatures.number(("macro", name, driver[2]))
            else:
                memo[net] = signatures.number(("register", keys[driver[1]], driver[2]))

    # With kept units, a cone stops where it meets a gate of another unit,
    # and the net there is its leaf, named as the netlist names it
    def final_net(net):
        for _ in range(len(drivers)):
            driver = drivers.get(net)
            if driver is None or driver[0] != "alias":
                return net
            net = driver[1]
        return net

    def crosses(net, unit):
        if kept is None or net is None:
            return False
        source = final_net(net)
        return source in gate_unit and gate_unit[source] != unit

    def boundary(net):
        return signatures.number(("boundary", shown(net)))

    def value(net):
        if net is None:
            return open_input
        found = memo.get(net)
        if found is not None:
            return found
        if net.startswith("="):
            return signatures.number(("constant", net[1:]))
        if net not in drivers:
            return undriven
        return None

    # Walk depth first without recursion, since cones run deep
    visiting = set()
    for start in list(gate_inputs) + [net for net, driver in drivers.items() if driver[0] == "alias"]:
        if start in memo:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            driver = drivers[net]
            sources = [driver[1]] if driver[0] == "alias" else gate_inputs[net][1]
            unit = gate_unit.get(net)
            missing = [source for source in sources
                       if not (driver[0] == "cell" and crosses(source, unit)) and value(source) is None]
            if not missing:
                visiting.discard(net)
                stack.pop()
                if driver[0] == "alias":
                    memo[net] = value(driver[1])
                else:
                    memo[net] = signatures.number(
                        (gate_inputs[net][0], tuple(boundary(source) if crosses(source, unit) else value(source)
                                                    for source in sources)))
                if (driver[0] == "cell" and gate_inputs[net][2]) or any(source in through for source in sources):
                    through.add(net)
                continue
            visiting.add(net)
            for source in missing:
                if source in visiting:
                    raise InputError(f"{netlist.path}: combinational loop through {shown(source)}")
                stack.append(source)

    # Collect the endpoints: every non-clock input of a register, clock gate
    # or latch, every input bit of a macro and every output port bit
    endpoints = {}
    for name, direction in netlist.ports.items():
        if direction == "output":
            width = netlist.widths[name]
            for net in ([name] if width is None else [f"{name} {bit}" for bit in span(*width)]):
                number = boundary(net) if crosses(net, "top") else value(net)
                endpoints[shown(net)] = ("output port", (("", number),), net in through)
    for index, (master, name, connections) in enumerate(instances):
        cell = cells[master]
        if cell.kind in ("logic", "tie"):
            continue
        for pin in cell.inputs:
            if pin in cell.clocks:
                continue
            bits = connections.get(pin) or [None] * len(cell.bits(pin))
            unit = unit_of(name, kept)
            for bit_name, net in zip(cell.bits(pin), bits):
                number = boundary(net) if crosses(net, unit) else value(net)
                if cell.kind == "macro":
                    endpoints[f"{name}/{bit_name}"] = ("macro pin", ((bit_name, number),), net in through)
                else:
                    key = keys[index]
                    kind, pins, crossed = endpoints.get(key, (cell.kind, (), False))
                    endpoints[key] = (kind, pins + ((bit_name, number),), crossed or net in through)
    undriven_count = sum(1 for _, pins, _ in endpoints.values() for _, number in pins if number == undriven)
    return endpoints, undriven_count


# A name's unit is its first component. Given the kept units, a unit that
# synthesis mapped with the top level counts as the top level.
def unit_of(name, kept=None):
    head, dot, _ = name.partition(".")
    if kept is None:
        return head if dot else "top"
    parts = name.split(".")
    for length in range(1, len(parts)):
        prefix = ".".join(parts[:length])
        if prefix in kept:
            return prefix
    return "top"


# The kept units are those whose own gates carry the names that the mapper
# gives inside a module
def kept_units(netlist):
    kept = set()
    for master, name, _ in netlist.instances:
        prefix, dot, rest = name.rpartition(".")
        if dot and netlist.cells[master].kind == "logic" and GATE_NAME.fullmatch(rest):
            kept.add(prefix)
    return kept


def main():
    parser = argparse.ArgumentParser(
        description="Compare the fan-in cone of every register, macro input and output port of two flat "
                    "mapped netlists.")
    parser.add_argument("base")
    parser.add_argument("variant")
    parser.add_argument("liberty", nargs="+", help="Liberty files (.lib or .lib.gz) of every cell used")
    parser.add_argument("--changed", action="append", default=[], metavar="UNIT",
                        help="a unit whose endpoints may differ (repeatable)")
    parser.add_argument("--report-only", action="store_true",
                        help="count the differences without a verdict on them")
    parser.add_argument("--list", metavar="FILE", help="write every differing endpoint to FILE")
    parser.add_argument("--row", metavar="FILE", help="append one row of results to the table in FILE")
    parser.add_argument("--label", default=None, help="name of the comparison in the row")
    parser.add_argument("--unit-cones", action="store_true",
                        help="stop each cone at the gates of other kept units, so that it compares one "
                             "unit's own gates; units mapped with the top level count as the top level")
    options = parser.parse_args()
    started = time.time()
    label = options.label or os.path.basename(os.path.dirname(os.path.abspath(options.variant)))

    # Read both netlists and the cells they use
    try:
        netlists = []
        for path, side in ((options.base, "base"), (options.variant, "variant")):
            say(f"reading the {side} {path}")
            netlist = Netlist(path, side)
            say(f"  {len(netlist.instances)} instances, {len(netlist.assigns)} assigned bits "
                f"({time.time() - started:.1f} s)")
            netlists.append(netlist)
        wanted = {master for netlist in netlists for master, _, _ in netlist.instances}
        say(f"reading {len(wanted)} cells from {len(options.liberty)} Liberty files")
        cells = read_liberty(options.liberty, wanted)
        kinds = {}
        for cell in cells.values():
            kinds[cell.kind] = kinds.get(cell.kind, 0) + 1
        say("  " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
            + f" ({time.time() - started:.1f} s)")

        signatures = Signatures()
        results = []
        for netlist in netlists:
            netlist.link(cells)
        kept = None
        if options.unit_cones:
            kept = kept_units(netlists[0])
            if kept != kept_units(netlists[1]):
                raise InputError("the two netlists keep different units: "
                                 + " ".join(sorted(kept ^ kept_units(netlists[1]))))
            if not kept:
                raise InputError(f"{options.base} keeps no unit apart from the top level")
            say(f"kept units: {' '.join(sorted(kept))}; the rest counts as top")
        for netlist in netlists:
            endpoints, undriven_count = cone_signatures(netlist, signatures, set(options.changed), kept)
            counts = {}
            for kind, _, _ in endpoints.values():
                counts[kind] = counts.get(kind, 0) + 1
            say(f"{netlist.label}: " + ", ".join(f"{count} {kind}s" for kind, count in sorted(counts.items()))
                + f", {undriven_count} undriven endpoint inputs ({time.time() - started:.1f} s)")
            results.append(endpoints)
    except InputError as error:
        say(f"FAIL {error}")
        return 2

    base, variant = results
    units = sorted({unit_of(name, kept) for name in list(base) + list(variant)})
    unknown = [unit for unit in options.changed if unit not in units]
    if unknown:
        say(f"FAIL --changed names {' '.join(unknown)}, in neither netlist (units: {' '.join(units)})")
        return 2

    # Compare endpoint by endpoint. An entry is through when its cone, in
    # either netlist, holds a gate of a changed unit.
    table = {unit: {"compared": 0, "differ": 0, "base only": 0, "variant only": 0} for unit in units}
    flip_flops = {"compared": 0, "differ": 0}
    listed = []
    for name in sorted(set(base) | set(variant)):
        unit = unit_of(name, kept)
        if name not in variant or name not in base:
            side = "base" if name in base else "variant"
            kind, _, through = base.get(name) or variant.get(name)
            table[unit][f"{side} only"] += 1
            listed.append((unit, name, kind, f"only in the {side}", through))
            continue
        kind = base[name][0]
        table[unit]["compared"] += 1
        if kind == "flip-flop":
            flip_flops["compared"] += 1
        base_pins = dict(base[name][1])
        variant_pins = dict(variant[name][1])
        if base_pins != variant_pins:
            table[unit]["differ"] += 1
            if kind == "flip-flop":
                flip_flops["differ"] += 1
            pins = sorted(pin for pin in set(base_pins) | set(variant_pins)
                          if base_pins.get(pin) != variant_pins.get(pin))
            listed.append((unit, name, kind, "differs at " + " ".join(pins), base[name][2] or variant[name][2]))

    # Print the table by unit, and a few of the differences outside
    say(f"{'unit':<24} {'compared':>9} {'differ':>7} {'base only':>10} {'variant only':>13}")
    for unit in units:
        row = table[unit]
        mark = "  (changed)" if unit in options.changed else ""
        say(f"{unit:<24} {row['compared']:>9} {row['differ']:>7} {row['base only']:>10} "
            f"{row['variant only']:>13}{mark}")
    outside = [entry for entry in listed if entry[0] not in options.changed]
    inside = [entry for entry in listed if entry[0] in options.changed]
    for unit in units:
        for _, name, kind, reason, through in [entry for entry in outside if entry[0] == unit][:3]:
            say(f"  {kind} {name} {reason}" + (", through a changed unit" if through else ""))

    if options.list:
        try:
            with open(options.list, "w") as stream:
                for unit, name, kind, reason, through in listed:
                    stream.write(f"{unit} {kind.replace(' ', '_')} {name} {reason}"
                                 + (", through a changed unit\n" if through else "\n"))
        except OSError as error:
            say(f"FAIL cannot write {options.list}: {error}")
            return 2

    compared = sum(row["compared"] for row in table.values())
    one_side = sum(1 for entry in listed if entry[3].startswith("only"))
    differ_inside = sum(1 for entry in inside if entry[3].startswith("differs"))
    differ_outside = sum(1 for entry in outside if entry[3].startswith("differs"))
    outside_through = sum(1 for entry in outside if entry[4])
    elapsed = time.time() - started
    allowed = " ".join(options.changed) or "none"
    if options.report_only:
        verdict = "REPORT"
        say(f"REPORT {flip_flops['differ']} of {flip_flops['compared']} flip-flops have a different cone, "
            f"{len(listed) - one_side} of {compared} endpoints in all, {one_side} endpoints in one netlist only "
            f"({elapsed:.1f} s)")
        status = 0
    elif outside:
        verdict = "FAIL"
        by_unit = {}
        for unit, *_ in outside:
            by_unit[unit] = by_unit.get(unit, 0) + 1
        say(f"FAIL endpoints outside the changed units ({allowed}) that differ or stand in one netlist only: "
            f"{len(outside)} (" + ", ".join(f"{unit} {count}" for unit, count in sorted(by_unit.items()))
            + f"), {outside_through} of them with a gate of a changed unit in their cone ({elapsed:.1f} s)")
        status = 1
    else:
        verdict = "PASS"
        say(f"PASS no endpoint outside the changed units ({allowed}) differs, of {compared} compared; "
            f"{len(inside)} inside them differ or are in one netlist only ({elapsed:.1f} s)")
        status = 0

    # Append the row of this comparison to the results table
    if options.row:
        try:
            new = not os.path.exists(options.row) or os.path.getsize(options.row) == 0
            with open(options.row, "a") as stream:
                if new:
                    stream.write(f"{'comparison':<25} {'changed':<16} {'endpoints':>9} {'differ inside':>13} "
                                 f"{'differ outside':>14} {'through changed':>15} {'one side only':>13} "
                                 f"{'flip-flops differing':>20}  verdict\n")
                flops = f"{flip_flops['differ']} of {flip_flops['compared']}"
                stream.write(f"{label:<25} {allowed:<16} {compared:>9} {differ_inside:>13} {differ_outside:>14} "
                             f"{outside_through:>15} {one_side:>13} {flops:>20}  {verdict}\n")
        except OSError as error:
            say(f"FAIL cannot write {options.row}: {error}")
            return 2
    return status

if __name__ == "__main__":
    sys.exit(main())
