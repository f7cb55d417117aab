#!/usr/bin/env python3
# XOR cone equivalence
import gzip
import os
import re
import signal
import sys
import time

TIMEOUT_S = 600
NODE_LIMIT = 4000000
ZERO = "<0>"
ONE = "<1>"


class CheckError(Exception):
    pass


class Bdd:
    def __init__(self, count):
        self.var = [count, count]
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.cache = {}

    def node(self, var, low, high):
        if low == high:
            return low
        key = (var, low, high)
        found = self.unique.get(key)
        if found is None:
            if len(self.var) >= NODE_LIMIT:
                raise CheckError(f"BDD passed {NODE_LIMIT} nodes")
            found = len(self.var)
            self.var.append(var)
            self.low.append(low)
            self.high.append(high)
            self.unique[key] = found
        return found

    def variable(self, index):
        return self.node(index, 0, 1)

    def apply(self, op, a, b):
        if a > b:
            a, b = b, a
        if b <= 1:
            return {"and": a & b, "or": a | b, "xor": a ^ b}[op]
        if a == 0:
            return 0 if op == "and" else b
        if a == 1 and op != "xor":
            return 1 if op == "or" else b
        if a == b:
            return 0 if op == "xor" else a
        key = (op, a, b)
        result = self.cache.get(key)
        if result is None:
            top = min(self.var[a], self.var[b])
            a_low, a_high = (self.low[a], self.high[a]) if self.var[a] == top else (a, a)
            b_low, b_high = (self.low[b], self.high[b]) if self.var[b] == top else (b, b)
            result = self.node(top, self.apply(op, a_low, b_low), self.apply(op, a_high, b_high))
            self.cache[key] = result
        return result

    def invert(self, a):
        return self.apply("xor", a, 1)

    # Walk to a 1 terminal and list the variables set high on the way
    def example(self, root):
        ones = []
        while root > 1:
            if self.high[root] != 0:
                ones.append(self.var[root])
                root = self.high[root]
            else:
                root = self.low[root]
        return ones


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'()*&|+^])")


def parse_function(text):
    tokens = []
    text = text.strip()
    position = 0
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"unparsed Liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = either()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and (token[0].isalpha() or token[0] == "_"):
            node = ("var", token)
        else:
            raise CheckError(f"unparsed Liberty function '{text}'")
        while tokens[index] == "'":
            take()
            node = ("not", node)
        return node

    # XOR binds tighter than AND, and a space between operands is an AND
    def exclusive():
        node = primary()
        while tokens[index] == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while tokens[index] not in (None, "+", "|", ")"):
            if tokens[index] in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = conjunction()
        while tokens[index] in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = either()
    if tokens[index] is not None:
        raise CheckError(f"unparsed Liberty function '{text}'")
    return tree


def function_inputs(tree, found):
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            function_inputs(child, found)
    return found


def evaluate(tree, values, bdd):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return bdd.invert(evaluate(tree[1], values, bdd))
    return bdd.apply(kind, evaluate(tree[1], values, bdd), evaluate(tree[2], values, bdd))


# Liberty cells

LIBERTY_SCAN = re.compile(
    r'"(?:[^"\\]|\\.)*"|/\*.*?\*/'
    r'|(\w+)\s*\(([^(){};]*)\)\s*\{'
    r'|(\})'
    r'|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}\n]*?)\s*;', re.S)
LIBERTY_CELL = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
LIBERTY_TYPE = re.compile(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)\}')


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.kind = "logic"
        self.state_names = None
        self.next_state = None
        self.functions = {}
        self.polarity = None

    def pin_bits(self, pin):
        width = self.pins[pin]["width"]
        if width is None:
            return [pin]
        return [f"{pin}[{bit}]" for bit in span(*width)]

    def function(self, pin):
        if pin not in self.functions:
            text = self.pins[pin]["function"]
            if self.kind != "logic" or not text:
                raise CheckError(f"{self.name}/{pin} has no Liberty function")
            tree = parse_function(text)
            self.functions[pin] = (tree, function_inputs(tree, []))
        return self.functions[pin]

    # Map each output to the sampled D value or its complement, with SE low
    def output_inverted(self, pin):
        if self.polarity is None:
            if not self.next_state:
                raise CheckError(f"{self.name} has no next_state")
            tree = parse_function(self.next_state)
            names = function_inputs(tree, [])
            if "D" not in names:
                raise CheckError(f"{self.name} next state does not read D")
            bdd = Bdd(len(names))
            values = {name: bdd.variable(index) for index, name in enumerate(names)}
            values["SE"] = 0
            state = evaluate(tree, values, bdd)
            if state not in (values["D"], bdd.invert(values["D"])):
                raise CheckError(f"{self.name} next state is neither D nor !D with SE low")
            state_inverted = state != values["D"]
            self.polarity = {}
            for name, entry in self.pins.items():
                if entry["direction"] != "output":
                    continue
                if not entry["function"]:
                    raise CheckError(f"{self.name}/{name} has no Liberty function")
                bdd = Bdd(1)
                true_state = bdd.variable(0)
                states = {self.state_names[0]: true_state, self.state_names[1]: bdd.invert(true_state)}
                result = evaluate(parse_function(entry["function"]), states, bdd)
                if result not in states.values():
                    raise CheckError(f"{self.name}/{name} is not a state output")
                self.polarity[name] = (result != true_state) != state_inverted
        return self.polarity[pin]


def span(first, last):
    step = -1 if first > last else 1
    return range(first, last + step, step)


def read_cell(name, text, start, types, source):
    cell = Cell(name)
    depth = 1
    group, arguments = "cell", []
    for match in LIBERTY_SCAN.finditer(text, start):
        opened, argument, closed, key, value = match.groups()
        if opened:
            depth += 1
            if depth == 2:
                group, arguments = opened, [part.strip().strip('"') for part in argument.split(",")]
                if group in ("pin", "bus"):
                    for pin in arguments:
                        cell.pins[pin] = {"direction": None, "function": None, "width": None}
                elif group == "ff":
                    cell.kind = "flop"
                    cell.state_names = arguments
                elif group in ("latch", "statetable"):
                    cell.kind = "latch"
                elif group == "memory":
                    cell.kind = "macro"
        elif closed:
            depth -= 1
            if depth == 0:
                return cell
        elif key and depth == 2:
            value = value.strip('"')
            if group in ("pin", "bus") and key in ("direction", "function"):
                for pin in arguments:
                    cell.pins[pin][key] = value
            elif group == "bus" and key == "bus_type":
                if value not in types:
                    raise CheckError(f"{source}: bus type {value} of {name} not found")
                for pin in arguments:
                    cell.pins[pin]["width"] = types[value]
            elif group == "ff" and key == "next_state":
                cell.next_state = value
    raise CheckError(f"{source}: cell {name} does not end")


def read_liberty(folder, wanted):
    if not os.path.isdir(folder):
        raise CheckError(f"no Liberty folder {folder}")
    # Functions do not change with the corner, so read the SS files and the macros
    paths = [path for path in sorted(os.listdir(folder))
             if re.search(r"\.lib(\.gz)?$", path) and "_FF_" not in path and "_TT_" not in path]
    if not paths:
        raise CheckError(f"no Liberty files in {folder}")
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(os.path.join(folder, path), "rt") as stream:
            text = stream.read()
        types = {}
        for match in LIBERTY_TYPE.finditer(text):
            bounds = dict(re.findall(r"(bit_from|bit_to)\s*:\s*(\d+)", match.group(2)))
            if len(bounds) == 2:
                types[match.group(1)] = (int(bounds["bit_from"]), int(bounds["bit_to"]))
        for match in LIBERTY_CELL.finditer(text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = read_cell(name, text, match.end(), types, path)
    missing = sorted(wanted - set(cells))
    if missing:
        raise CheckError(f"cells not in the Liberty files: {' '.join(missing[:5])}")
    return cells, len(paths)


# Verilog netlist

VERILOG_TOKEN = re.compile(
    r"(?:\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))*"
    r"(?:(\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bB][01_]+|\d+|[()\[\]{}.,;:=])|(\S)|$)", re.S)
NAME_START = re.compile(r"[A-Za-z_\\]")
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*")


def plain(name):
    return name[1:] if name.startswith("\\") and SIMPLE_NAME.fullmatch(name[1:]) else name


class Netlist:
    def __init__(self, path):
        self.name = os.path.basename(path)
        with open(path) as stream:
            self.text = stream.read()
        self.position = 0
        self.start = 0
        self.ranges = {}
        self.inputs = set()
        self.instances = []
        self.aliases = {}
        self.parse()
        del self.text

    def fail(self, message):
        line = self.text.count("\n", 0, self.start) + 1
        raise CheckError(f"{self.name} line {line}: {message}")

    def peek(self):
        match = VERILOG_TOKEN.match(self.text, self.position)
        if match.group(2):
            self.start = match.start(2)
            self.fail(f"unexpected character '{match.group(2)}'")
        return match.group(1), match.end()

    def take(self, expected=None):
        token, self.position = self.peek()
        self.start = self.position - len(token or "")
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        return token

    # An escaped name that needs no escape is the plain name
    def identifier(self):
        token = self.take()
        if token is None or not NAME_START.match(token):
            self.fail(f"expected a name, found '{token}'")
        return plain(token)

    def number(self):
        token = self.take()
        if token is None or not token.isdigit():
            self.fail(f"expected a number, found '{token}'")
        return int(token)

    # Expand a net expression to its bits, most significant first
    def expression(self):
        token = self.take()
        if token == "{":
            bits = self.expression()
            token = self.take()
            while token == ",":
                bits += self.expression()
                token = self.take()
            if token != "}":
                self.fail(f"expected ',' or '}}', found '{token}'")
            return bits
        if token and "'" in token:
            width, digits = token.split("'")
            digits = digits.lstrip("sS")[1:].replace("_", "")
            width = int(width) if width else len(digits)
            return [ONE if digit == "1" else ZERO for digit in digits.rjust(width, "0")[-width:]]
        if token is None or not NAME_START.match(token):
            self.fail(f"expected a net, found '{token}'")
        token = plain(token)
        if self.peek()[0] != "[":
            if token in self.ranges:
                return [f"{token}[{bit}]" for bit in span(*self.ranges[token])]
            return [token]
        self.take("[")
        first = self.number()
        separator = self.take()
        if separator == "]":
            return [f"{token}[{first}]"]
        if separator != ":":
            self.fail(f"expected ':' or ']', found '{separator}'")
        last = self.number()
        self.take("]")
        return [f"{token}[{bit}]" for bit in span(first, last)]

    def parse(self):
        self.take("module")
        self.identifier()
        self.take("(")
        self.identifier()
        token = self.take()
        while token == ",":
            self.identifier()
            token = self.take()
        if token != ")":
            self.fail(f"expected ')' after the port list, found '{token}'")
        self.take(";")
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "wire"):
                self.declaration(keyword)
            elif keyword == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    self.fail("assign widths differ")
                self.aliases.update(zip(target, source))
            elif keyword and NAME_START.match(keyword):
                self.instance(keyword)
            else:
                self.fail(f"unexpected '{keyword}'")
        if self.take() is not None:
            self.fail("text after endmodule")

    def declaration(self, keyword):
        width = None
        if self.peek()[0] == "[":
            self.take("[")
            first = self.number()
            self.take(":")
            width = (first, self.number())
            self.take("]")
        while True:
            name = self.identifier()
            if width:
                self.ranges[name] = width
            if keyword == "input":
                self.inputs.update([f"{name}[{bit}]" for bit in span(*width)] if width else [name])
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.fail(f"expected ',' or ';', found '{token}'")

    def instance(self, cell):
        name = self.identifier().lstrip("\\")
        pins = {}
        self.take("(")
        token = self.take()
        while token != ")":
            if token != ".":
                self.fail(f"expected a named connection, found '{token}'")
            pin = self.identifier()
            self.take("(")
            if self.peek()[0] != ")":
                pins[pin] = self.expression()
            self.take(")")
            token = self.take()
            if token == ",":
                token = self.take()
        self.take(";")
        self.instances.append((cell, name, pins))

    def link(self, cells):
        self.cells = cells
        self.drivers = {}
        self.registers = {}
        self.macros = {}
        self.conflicts = set()
        for bit in self.inputs:
            self.add_driver(bit, ("port",))
        for bit, source in self.aliases.items():
            self.add_driver(bit, ("alias", source))
        for index, (type_name, name, pins) in enumerate(self.instances):
            cell = cells[type_name]
            if cell.kind == "flop":
                self.registers.setdefault(name.split("$")[0], []).append(index)
            elif cell.kind == "macro":
                self.macros[name] = cell
            for pin, nets in pins.items():
                if pin not in cell.pins:
                    raise CheckError(f"{self.name}: {type_name} has no pin {pin} ({name})")
                if cell.pins[pin]["direction"] != "output":
                    continue
                pin_bits = cell.pin_bits(pin)
                if len(pin_bits) != len(nets):
                    raise CheckError(f"{self.name}: {name}/{pin} has {len(nets)} bits, its cell {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, nets):
                    self.add_driver(net, ("cell", index, pin, pin_bit))

    def add_driver(self, net, driver):
        if net in self.drivers or net in (ZERO, ONE):
            self.conflicts.add(net)
        self.drivers[net] = driver

    def flop(self, key):
        found = self.registers.get(key, [])
        if len(found) != 1:
            raise CheckError(f"{len(found)} flip-flops named {key} in {self.name}")
        return self.instances[found[0]]

    def has_leaf(self, leaf):
        kind, name = leaf
        if kind == "port":
            return name in self.inputs
        if kind == "register":
            return len(self.registers.get(name, [])) == 1
        instance, pin_bit = name.rsplit("/", 1)
        cell = self.macros.get(instance)
        return cell is not None and any(
            pin_bit in cell.pin_bits(pin) for pin, entry in cell.pins.items() if entry["direction"] == "output")


# Cones

# Walk the D cone depth first. Leaves are flip-flop outputs, macro outputs and
# input ports, each kept with its polarity against the leaf's variable.
def walk_cone(netlist, register):
    cell_name, name, pins = netlist.flop(register)
    if len(pins.get("D", [])) != 1:
        raise CheckError(f"{name} has no D connection in {netlist.name}")
    root = pins["D"][0]
    leaves = {}
    gates = []
    done = {ZERO, ONE}
    active = set()
    stack = [(root, False)]
    while stack:
        net, expanded = stack.pop()
        if expanded:
            active.discard(net)
            done.add(net)
            gates.append(net)
            continue
        if net in done:
            continue
        if net in active:
            raise CheckError(f"combinational loop through {net} in {netlist.name}")
        if net in netlist.conflicts:
            raise CheckError(f"{net} has more than one driver in {netlist.name}")
        driver = netlist.drivers.get(net)
        if driver is None:
            raise CheckError(f"{net} has no driver in {netlist.name}")

        if driver[0] == "port":
            leaves[net] = (("port", net), False)
            done.add(net)
            continue
        if driver[0] == "alias":
            inputs = [driver[1]]
        else:
            _, index, pin, pin_bit = driver
            cell_name, instance, connections = netlist.instances[index]
            cell = netlist.cells[cell_name]
            if cell.kind == "flop":
                leaves[net] = (("register", instance.split("$")[0]), cell.output_inverted(pin))
                done.add(net)
                continue
            if cell.kind == "macro":
                leaves[net] = (("macro", f"{instance}/{pin_bit}"), False)
                done.add(net)
                continue
            inputs = []
            for input_pin in cell.function(pin)[1]:
                if len(connections.get(input_pin, [])) != 1:
                    raise CheckError(f"{instance}/{input_pin} is not connected in {netlist.name}")
                inputs.append(connections[input_pin][0])

        active.add(net)
        stack.append((net, True))
        for source in reversed(inputs):
            if source not in done:
                stack.append((source, False))
    return root, leaves, gates


def cone_function(netlist, cone, order, bdd):
    root, leaves, gates = cone
    values = {ZERO: 0, ONE: 1}
    for net, (leaf, inverted) in leaves.items():
        variable = bdd.variable(order[leaf])
        values[net] = bdd.invert(variable) if inverted else variable
    for net in gates:
        driver = netlist.drivers[net]
        if driver[0] == "alias":
            values[net] = values[driver[1]]
            continue
        cell_name, _, connections = netlist.instances[driver[1]]
        tree, inputs = netlist.cells[cell_name].function(driver[2])
        values[net] = evaluate(tree, {pin: values[connections[pin][0]] for pin in inputs}, bdd)
    return values[root]


UNNAMED = re.compile(r"_\d+_")


# Give a leaf of one netlist its name in the other. Synthesis leaves some
# flip-flops without a register name (_NNN_), and those numbers differ
# between the two runs, so such a flip-flop is paired with the unnamed
# flip-flop that drives the same net in the other netlist. Every pair is
# proven like a listed register before the verdict.
def counterpart(net, leaf, other, pairs, forward):
    kind, name = leaf
    if kind != "register" or not UNNAMED.fullmatch(name):
        return leaf if other.has_leaf(leaf) else None
    driver = other.drivers.get(net)
    if net in other.conflicts or not driver or driver[0] != "cell":
        return None
    cell_name, instance, _ = other.instances[driver[1]]
    if other.cells[cell_name].kind != "flop" or not UNNAMED.fullmatch(instance):
        return None
    final_name, reference_name = (name, instance) if forward else (instance, name)
    for paired_final, paired_reference in pairs.items():
        if (paired_final == final_name) != (paired_reference == reference_name):
            raise CheckError(f"{final_name} and {reference_name} break the pair "
                             f"{paired_final} and {paired_reference}")
    pairs[final_name] = reference_name
    return ("register", final_name)


def compare(final, reference, final_register, reference_register, pairs):
    final_cone = walk_cone(final, final_register)
    reference_cone = walk_cone(reference, reference_register)

    # Name every leaf as the final netlist does
    final_leaves = final_cone[1]
    reference_leaves = {}
    for net, (leaf, inverted) in final_leaves.items():
        if counterpart(net, leaf, reference, pairs, True) is None:
            return False, f"leaf {leaf[1]} ({leaf[0]}) not in {reference.name}"
    for net, (leaf, inverted) in reference_cone[1].items():
        named = counterpart(net, leaf, final, pairs, False)
        if named is None:
            return False, f"leaf {leaf[1]} ({leaf[0]}) not in {final.name}"
        reference_leaves[net] = (named, inverted)
    reference_cone = (reference_cone[0], reference_leaves, reference_cone[2])

    # Order the variables as the leaves first appear in the walk of each cone
    order = {}
    for cone in (final_cone, reference_cone):
        for leaf, _ in cone[1].values():
            order.setdefault(leaf, len(order))
    bdd = Bdd(len(order))
    final_function = cone_function(final, final_cone, order, bdd)
    reference_function = cone_function(reference, reference_cone, order, bdd)
    counts = (f"{len(order)} leaves, {len(final_cone[2])} gates "
              f"({len(reference_cone[2])} in the reference), {len(bdd.var)} BDD nodes")
    if final_function == reference_function:
        return True, counts
    names = {index: leaf[1] for leaf, index in order.items()}
    ones = [names[index] for index in bdd.example(bdd.apply("xor", final_function, reference_function))]
    shown = ", ".join(ones[:4]) + (f" and {len(ones) - 4} more" if len(ones) > 4 else "")
    return False, f"functions differ, {counts}; they disagree with {shown or 'no leaf'} high and the rest low"


def read_points(path):
    registers = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or fields[:2] != ["undecided", "registers"]:
                raise CheckError(f"points.txt line {number} is not an undecided register: {line.strip()}")
            registers.append(fields[2])
    if not registers:
        raise CheckError("points.txt lists no undecided register")
    return registers


# Raise an OSError, so that no register's own handler takes it
def timed_out(signal_number, frame):
    raise TimeoutError(f"time-out after {TIMEOUT_S} s")


def main():
    if len(sys.argv) != 6:
        print("usage: xor_cones.py FINAL_V SYNTH_V POINTS_TXT LIBERTY_DIR REPORT", file=sys.stderr)
        return 2
    final_path, reference_path, points_path, liberty_dir, report_path = sys.argv[1:]
    try:
        report = open(report_path, "w")
    except OSError as error:
        print(f"xor_cones: FAIL cannot write the report: {error}")
        return 1

    def say(line):
        print(f"xor_cones: {line}", flush=True)
        report.write(f"xor_cones: {line}\n")
        report.flush()

    started = time.time()
    sys.setrecursionlimit(20000)
    signal.signal(signal.SIGALRM, timed_out)
    signal.alarm(TIMEOUT_S)
    registers = []
    failed = []
    try:
        registers = read_points(points_path)
        say(f"{len(registers)} undecided registers in {points_path}")
        final = Netlist(final_path)
        say(f"read {final_path}: {len(final.instances)} instances")
        reference = Netlist(reference_path)
        say(f"read {reference_path}: {len(reference.instances)} instances")
        wanted = {cell for cell, _, _ in final.instances + reference.instances}
        cells, file_count = read_liberty(liberty_dir, wanted)
        say(f"read {len(cells)} cells from {file_count} Liberty files in {liberty_dir}")
        final.link(cells)
        reference.link(cells)

        pairs = {}
        proven = set()
        work = [(register, register, register) for register in registers]
        while work:
            label, final_register, reference_register = work.pop(0)
            try:
                equal, detail = compare(final, reference, final_register, reference_register, pairs)
            except CheckError as error:
                equal, detail = False, str(error)
            if equal:
                say(f"{label} equal, {detail}")
            else:
                failed.append(label)
                say(f"{label} DIFFERS, {detail}")
            proven.add(final_register)

            # Prove each unnamed pair once the listed registers are done
            if not work:
                for final_name, reference_name in sorted(pairs.items()):
                    if final_name not in proven:
                        work.append((f"{final_name} (reference {reference_name}, unnamed pair)",
                                     final_name, reference_name))
                        proven.add(final_name)
    except (CheckError, OSError) as error:
        signal.alarm(0)
        say(f"FAIL {error}")
        return 1
    signal.alarm(0)

    elapsed = time.time() - started
    paired = f"{len(pairs)} unnamed leaf flip-flops paired by net"
    if failed:
        say(f"FAIL {len(failed)} of {len(registers) + len(pairs)} registers not proven equal "
            f"({paired}): {' '.join(failed)} ({elapsed:.1f} s)")
        return 1
    say(f"PASS {len(registers)} of {len(registers)} registers equal, and the {paired} ({elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
