#!/usr/bin/env python3
"""Changed logic cones between two synthesized netlists, written as an edit for the layout."""

import argparse
import functools
import glob
import gzip
import os
import random
import re
import shlex
import subprocess
import sys
import tempfile


# Liberty

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.next_state = None
        self.state_pins = ()
        self.kind = "logic"


def tokenize_function(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!()*+^&|']", text)


@functools.lru_cache(maxsize=None)
def parse_function(text):
    """Boolean expression of a Liberty function, as nested tuples."""
    tokens = tokenize_function(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", tuple(terms))

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", tuple(terms))

    def parse_and():
        terms = [parse_not()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else ("and", tuple(terms))

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        term = parse_atom()
        while peek() == "'":
            take()
            term = ("not", term)
        return term

    def parse_atom():
        token = take()
        if token == "(":
            term = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            return term
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    term = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return term


def variables(term):
    if term[0] == "var":
        return {term[1]}
    if term[0] == "const":
        return set()
    if term[0] == "not":
        return variables(term[1])
    found = set()
    for part in term[1]:
        found |= variables(part)
    return found


def python_expression(term):
    kind = term[0]
    if kind == "var":
        return "v_" + term[1]
    if kind == "const":
        return "mask" if term[1] else "0"
    if kind == "not":
        return f"(~{python_expression(term[1])} & mask)"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_expression(part) for part in term[1]) + ")"


def smt_expression(term, names):
    kind = term[0]
    if kind == "var":
        return names[term[1]]
    if kind == "const":
        return "true" if term[1] else "false"
    if kind == "not":
        return f"(not {smt_expression(term[1], names)})"
    return f"({kind} " + " ".join(smt_expression(part, names) for part in term[1]) + ")"


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        pin_direction = None
        bus_types = {}
        current_type = None
        with open_text(path) as handle:
            text = handle.read()
        text = text.replace("\\\n", " ")
        for line in text.splitlines():
            line = line.strip()
            match = re.match(r"type\s*\(\s*(\w+)\s*\)", line)
            if match:
                current_type = match.group(1)
                bus_types[current_type] = [0, 0]
                continue
            match = re.match(r"bit_(from|to)\s*:\s*(\d+)", line)
            if match and current_type:
                bus_types[current_type][0 if match.group(1) == "from" else 1] = int(match.group(2))
                continue
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                pin_direction = None
                if match.group(1) == "bus":
                    cell.buses[pin] = None
                continue
            match = re.match(r"bus_type\s*:\s*\"?(\w+)\"?", line)
            if match and pin in cell.buses:
                cell.buses[pin] = tuple(bus_types[match.group(1)])
                continue
            match = re.match(r"direction\s*:\s*(\w+)", line)
            if match and pin is not None:
                pin_direction = match.group(1)
                if pin_direction == "input":
                    cell.inputs.append(pin)
                elif pin_direction == "output":
                    cell.outputs.setdefault(pin, None)
                continue
            match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
            if match and pin is not None and pin_direction == "output":
                cell.outputs[pin] = match.group(1)
                continue
            match = re.match(r"(ff|latch)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", line)
            if match:
                cell.kind = "register" if match.group(1) == "ff" else "latch"
                cell.state_pins = (match.group(2), match.group(3))
                continue
            match = re.match(r"next_state\s*:\s*\"([^\"]*)\"", line)
            if match:
                cell.next_state = match.group(1)
                continue
            if re.match(r"clock_gating_integrated_cell\s*:", line):
                cell.kind = "clock_gate"
                continue
            if re.match(r"(statetable|memory)\b", line) and cell.kind == "logic":
                cell.kind = "state"
    for cell in cells.values():
        if cell.name.startswith("fakeram"):
            cell.kind = "macro"
        elif cell.kind == "logic" and any(function is None for function in cell.outputs.values()):
            cell.kind = "state"
    return cells


@functools.lru_cache(maxsize=None)
def output_polarity(cell, pin):
    """True where a register's output pin gives the captured D inverted, with scan shift off."""
    state, state_inverse = cell.state_pins
    output = parse_function(cell.outputs[pin])
    next_state = parse_function(cell.next_state)
    names = sorted(variables(next_state))
    code = eval("lambda " + ", ".join("v_" + name for name in names) + ", mask: " + python_expression(next_state))
    values = {name: 0 for name in names}
    values["D"] = 1
    captured_one = code(mask=1, **{"v_" + name: value for name, value in values.items()})
    values["D"] = 0
    captured_zero = code(mask=1, **{"v_" + name: value for name, value in values.items()})
    if captured_one == captured_zero:
        raise ValueError(f"{cell.name}: next state does not follow D with SE low")
    state_inverted = captured_one == 0
    if output == ("var", state):
        return state_inverted
    if output == ("var", state_inverse) or output == ("not", ("var", state)):
        return not state_inverted
    raise ValueError(f"{cell.name}/{pin}: output function {cell.outputs[pin]!r} is not the state")


# Netlist

class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.read(path, cells)

    def read(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        widths = {}
        for direction, msb, lsb, names in re.findall(r"\b(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text):
            for name in names.split(","):
                name = name.strip()
                if msb:
                    widths[name] = (int(msb), int(lsb))
                if direction == "wire":
                    continue
                if msb:
                    step = 1 if int(lsb) >= int(msb) else -1
                    for bit in range(int(msb), int(lsb) + step, step):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction

        def expand(expression):
            expression = expression.strip()
            if expression.startswith("{"):
                bits = []
                for part in split_top(expression[1:-1]):
                    bits.extend(expand(part))
                return bits
            if expression == "":
                return []
            name = unescape(expression)
            if name in widths:
                msb, lsb = widths[name]
                step = 1 if lsb >= msb else -1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [name]

        pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
        for master, name, body in pattern.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            if master not in cells:
                raise ValueError(f"{path}: no Liberty cell {master} for {name}")
            cell = cells[master]
            name = unescape(name)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                bits = expand(expression)
                if pin in cell.buses and cell.buses[pin] is not None:
                    first, last = cell.buses[pin]
                    step = 1 if last >= first else -1
                    indices = list(range(first, last + step, step))
                    if len(indices) != len(bits):
                        raise ValueError(f"{path}: {name}.{pin} has {len(bits)} bits, the bus {len(indices)}")
                    for index, bit in zip(indices, bits):
                        pins[f"{pin}[{index}]"] = bit
                elif len(bits) == 1:
                    pins[pin] = bits[0]
                elif bits:
                    raise ValueError(f"{path}: {name}.{pin} has {len(bits)} bits")
            self.instances[name] = (master, pins)
            outputs = set(cell.outputs)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in outputs or pin in outputs:
                    if net in self.driver:
                        raise ValueError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char in "{("
        depth -= char in "})"
        current += char
    if current.strip():
        parts.append(current)
    return parts


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_base(name):
    """A register's name without the suffix that tells its cell type."""
    return name[:name.rfind("$_")] if "$_" in name else name


def rename_instance(netlist, old, new):
    netlist.instances[new] = netlist.instances.pop(old)
    for net, (instance, pin) in list(netlist.driver.items()):
        if instance == old:
            netlist.driver[net] = (new, pin)


# Classes of equal nets

class Classes:
    """Nets of both netlists sorted into classes of equal function. A literal
    is twice a class number, plus one for the class inverted. Gates fall into
    a class by their truth table with interchangeable inputs sorted, and
    where that finds none, by random simulation and a proof over a small cut
    of the classes below them, as a SAT sweep does."""

    def __init__(self, cells, width, cut_limit):
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.cut_limit = cut_limit
        self.keys = {}
        self.definitions = []
        self.patterns = {}
        self.functions = {}
        self.shapes = {}
        self.sources = {}
        self.proofs = 0
        self.merged = 0

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            term = parse_function(self.cells[master].outputs[pin])
            names = sorted(variables(term))
            code = eval("lambda " + "".join(f"v_{name}, " for name in names) + "mask: " + python_expression(term))
            self.functions[key] = (term, names, code)
        return self.functions[key]

    def shape(self, master, pin):
        """Truth table made 0 for all inputs 0, whether it was inverted for
        that, and the families of inputs that can be exchanged: the inputs of
        a group one by one, and the groups of a family as wholes."""
        key = (master, pin)
        if key in self.shapes:
            return self.shapes[key]
        term, names, code = self.function(master, pin)
        count = len(names)
        size = 1 << count
        mask = (1 << size) - 1
        patterns = [sum(1 << row for row in range(size) if row >> index & 1) for index in range(count)]
        table = code(*patterns, mask)
        inverted = bool(table & 1)
        if inverted:
            table ^= mask

        def permuted(order):
            value = code(*[patterns[order[index]] for index in range(count)], mask)
            return value ^ mask if inverted else value

        parent = list(range(count))

        def root(index):
            while parent[index] != index:
                index = parent[index]
            return index

        for first in range(count):
            for second in range(first + 1, count):
                if root(first) == root(second):
                    continue
                order = list(range(count))
                order[first], order[second] = second, first
                if permuted(order) == table:
                    parent[root(second)] = root(first)
        groups = {}
        for index in range(count):
            groups.setdefault(root(index), []).append(index)
        groups = list(groups.values())
        family_of = list(range(len(groups)))
        for first in range(len(groups)):
            for second in range(first + 1, len(groups)):
                if len(groups[first]) != len(groups[second]) or family_of[second] != second:
                    continue
                order = list(range(count))
                for a, b in zip(groups[first], groups[second]):
                    order[a], order[b] = b, a
                if permuted(order) == table:
                    family_of[second] = family_of[first]
        families = {}
        for index, group in enumerate(groups):
            families.setdefault(family_of[index], []).append(group)
        result = (count, table, inverted, list(families.values()))
        self.shapes[key] = result
        return result

    def new_class(self, definition):
        self.definitions.append(definition)
        return 2 * (len(self.definitions) - 1)

    def register_pattern(self, literal, value):
        normal, phase = (value, 0) if not value & 1 else (value ^ self.mask, 1)
        self.patterns.setdefault(normal, literal ^ phase)

    def source(self, source):
        key = ("source",) + source
        if key not in self.keys:
            if source not in self.sources:
                self.sources[source] = random.getrandbits(self.width)
            literal = self.new_class(None)
            self.keys[key] = literal
            self.register_pattern(literal, self.sources[source])
        return self.keys[key], self.sources[source]

    def gate(self, master, pin, inputs, values):
        term, names, code = self.function(master, pin)
        value = code(*values, self.mask)
        count, table, inverted, families = self.shape(master, pin)
        if count == 1 and table == 2:
            return (inputs[0] ^ 1 if inverted else inputs[0]), value
        arrangement = tuple(tuple(sorted(tuple(sorted(inputs[index] for index in group)) for group in family))
                            for family in families)
        key = ("gate", count, table, arrangement)
        if key not in self.keys:
            class_value = value ^ self.mask if inverted else value
            literal = self.new_class((code, tuple(inputs), inverted, term, names))
            normal, phase = (class_value, 0) if not class_value & 1 else (class_value ^ self.mask, 1)
            candidate = self.patterns.get(normal)
            if candidate is not None and self.prove(literal, candidate ^ phase):
                literal = candidate ^ phase
                self.merged += 1
            else:
                self.register_pattern(literal, class_value)
            self.keys[key] = literal
        literal = self.keys[key]
        return (literal ^ 1 if inverted else literal), value

    def evaluate(self, literal, values, mask):
        number = literal >> 1
        if number not in values:
            code, inputs, inverted = self.definitions[number][:3]
            value = code(*[self.evaluate(item, values, mask) for item in inputs], mask)
            values[number] = value ^ mask if inverted else value
        return values[number] ^ mask if literal & 1 else values[number]

    def expand(self, number):
        definition = self.definitions[number]
        return {number} if definition is None else {item >> 1 for item in definition[1]}

    def prove(self, first, second):
        """Whether two literals are equal, by truth tables over a cut that
        grows from their inputs down to the sources."""
        self.proofs += 1
        frontier = self.expand(first >> 1) | self.expand(second >> 1)
        while len(frontier) <= self.cut_limit:
            ordered = sorted(frontier)
            size = 1 << len(ordered)
            mask = (1 << size) - 1
            values = {}
            for index, number in enumerate(ordered):
                values[number] = sum(1 << row for row in range(size) if row >> index & 1)
            if self.evaluate(first, values, mask) == self.evaluate(second, values, mask):
                return True
            inner = [number for number in frontier if self.definitions[number] is not None]
            if not inner:
                return False
            deepest = max(inner)
            frontier.discard(deepest)
            frontier |= self.expand(deepest)
        return False

    def add(self, netlist, order):
        """Literal and simulated value of every driven net of a netlist."""
        literals = {}
        values = {}
        for net in order:
            source = source_of(netlist, self.cells, net)
            if source is not None:
                literals[net], values[net] = self.source(source)
                continue
            instance, pin = netlist.driver[net]
            master, pins = netlist.instances[instance]
            term, names, code = self.function(master, pin)
            if any(pins.get(name) is None for name in names):
                raise ValueError(f"{netlist.path}: {instance} has an open input")
            inputs = [pins[name] for name in names]
            literals[net], values[net] = self.gate(master, pin, [literals[item] for item in inputs],
                                                   [values[item] for item in inputs])
        return literals, values


def source_of(netlist, cells, net):
    """Name of the source that drives a net where the cone stops: a port, a
    register, a clock gate or a macro output."""
    driver = netlist.driver.get(net)
    if driver is None:
        return ("undriven", net)
    instance, pin = driver
    if instance == "port":
        return ("port", pin)
    master = netlist.instances[instance][0]
    kind = cells[master].kind
    if kind == "logic":
        return None
    if kind == "register":
        inverted = output_polarity(cells[master], pin)
        return ("register", instance, "inverted" if inverted else "true")
    return (kind, instance, pin)


def topological(netlist, cells):
    order = []
    seen = set()
    for start in netlist.driver:
        if start in seen:
            continue
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            stack.append((net, True))
            if source_of(netlist, cells, net) is not None:
                continue
            instance, pin = netlist.driver[net]
            master, pins = netlist.instances[instance]
            for name in sorted(variables(parse_function(cells[master].outputs[pin]))):
                if pins.get(name) is not None and pins[name] not in seen:
                    stack.append((pins[name], False))
    return order


# Points: where a cone ends

def points_of(netlist, cells):
    """Every pin or port whose driving cone is compared: register data and
    clock, clock-gate enables, macro inputs and output ports."""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if cell.kind == "register":
            points[("register", name, "D")] = pins.get("D")
            points[("clock", name, "CLK")] = pins.get("CLK")
        elif cell.kind == "clock_gate":
            for pin in cell.inputs:
                if pin != "CLK":
                    points[("gate", name, pin)] = pins.get(pin)
            points[("clock", name, "CLK")] = pins.get("CLK")
        elif cell.kind == "macro":
            for pin, net in pins.items():
                if pin.split("[")[0] in cell.inputs and pin != "clk":
                    points[("macro", name, pin)] = net
            points[("clock", name, "clk")] = pins.get("clk")
        elif cell.kind in ("state", "latch"):
            raise ValueError(f"{netlist.path}: no rule for {master} ({name})")
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("port", port, "")] = port
    return points


def clock_source(netlist, cells, net):
    """The clock gate or port that clocks a pin, through buffers."""
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        instance, pin = driver
        if instance == "port":
            return ("port", pin)
        master, pins = netlist.instances[instance]
        cell = cells[master]
        if cell.kind == "clock_gate":
            return ("gate", instance)
        function = cell.outputs.get(pin)
        if cell.kind == "logic" and function and parse_function(function)[0] == "var":
            net = pins[parse_function(function)[1]]
            continue
        return ("cell", instance, pin)
    raise ValueError(f"{netlist.path}: clock path too long at {net}")


# Proof of what the sweep left open

def prove_with_solver(classes, pairs, timeout_ms):
    """The pairs of literals that z3 proves equal, over the class definitions."""
    if not pairs:
        return set()
    lines = [f"(set-option :timeout {timeout_ms})"]
    defined = set()

    def name(literal):
        return f"(not c{literal >> 1})" if literal & 1 else f"c{literal >> 1}"

    def define(literal):
        stack = [literal >> 1]
        while stack:
            number = stack[-1]
            if number in defined:
                stack.pop()
                continue
            definition = classes.definitions[number]
            if definition is None:
                lines.append(f"(declare-const c{number} Bool)")
                defined.add(number)
                stack.pop()
                continue
            code, inputs, inverted, term, names = definition
            missing = [item >> 1 for item in inputs if item >> 1 not in defined]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            body = smt_expression(term, {pin: name(item) for pin, item in zip(names, inputs)})
            if inverted:
                body = f"(not {body})"
            lines.append(f"(define-fun c{number} () Bool {body})")
            defined.add(number)

    for first, second in pairs:
        define(first)
        define(second)
        lines.append(f"(push)(assert (distinct {name(first)} {name(second)}))(check-sat)(pop)")
    with tempfile.NamedTemporaryFile("w", suffix=".smt2") as handle:
        handle.write("\n".join(lines) + "\n")
        handle.flush()
        result = subprocess.run(["z3", "-smt2", handle.name], capture_output=True, text=True)
    answers = [line.strip() for line in result.stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
    if len(answers) != len(pairs):
        raise RuntimeError(f"z3 answered {len(answers)} of {len(pairs)} queries: {result.stderr[-500:]}")
    return {pair for pair, answer in zip(pairs, answers) if answer == "unsat"}


# Metal-only edit onto spare cells

SPARE_KINDS = ("INVx1", "AO32x1", "AOI21x1", "OAI21x1", "AO21x1", "AND2x2", "OR2x2", "NAND2x1",
               "NOR2x1", "AOI22x1", "XNOR2x2", "BUFx4", "TIEHIx1", "TIELOx1")


def liberty_groups(text, keyword):
    """Name and text of every top-level group of one keyword inside a library."""
    found = []
    for match in re.finditer(r"\b" + keyword + r"\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        depth = 0
        for end in range(match.end() - 1, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    found.append((match.group(1), text[match.start():end + 1]))
                    break
    return found


def write_spare_liberty(paths, kinds, out):
    """A Liberty file with the spare kinds alone, for mapping the cones."""
    header = None
    templates = {}
    groups = {}
    wanted = {f"{kind}_ASAP7_75t_L" for kind in kinds}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        first_cell = re.search(r"\bcell\s*\(", text)
        head = text[:first_cell.start()] if first_cell else text
        if header is None:
            header = head[:head.index("{") + 1]
            header += re.sub(r"\b(lu_table_template|power_lut_template)\s*\([^)]*\)\s*\{[^{}]*\}", "",
                             head[head.index("{") + 1:])
        for keyword in ("lu_table_template", "power_lut_template"):
            for name, group in liberty_groups(head, keyword):
                templates.setdefault(name, group)
        for name, group in liberty_groups(text, "cell"):
            if name in wanted:
                groups[name] = group
    missing = sorted(wanted - set(groups))
    if missing:
        raise ValueError(f"no Liberty view of the spare kinds {missing}")
    with open(out, "w") as handle:
        handle.write(header.replace("library (", "library (spares_", 1).rstrip() + "\n")
        for group in templates.values():
            handle.write("  " + group + "\n")
        for name in sorted(groups):
            handle.write("  " + groups[name] + "\n")
        handle.write("}\n")


def layout_components(path):
    """Master and origin in um of every placed component of a DEF, by name."""
    found = {}
    units = 1000.0
    in_components = False
    for line in open_text(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", line)
            if match:
                name, master, x, y = match.groups()
                found[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    if not found:
        raise ValueError(f"no placed components in {path}")
    return found


def spares_in_reach(components, places, reach):
    """Free spares by kind, and their clusters, within the reach of the box
    round the given places. Tie cells of the clusters hold the other spares'
    inputs and are never free."""
    xs = [x for x, _ in places]
    ys = [y for _, y in places]
    supply = {}
    clusters = set()
    for name, (master, x, y) in components.items():
        match = re.match(r"spare_(c\d+)_(\w+)$", name)
        if not match or match.group(2) == "tie_lo":
            continue
        gap = max(min(xs) - x, 0, x - max(xs)) + max(min(ys) - y, 0, y - max(ys))
        if gap <= reach:
            kind = re.sub(r"_ASAP7_75t_L$", "", master)
            supply[kind] = supply.get(kind, 0) + 1
            clusters.add(match.group(1))
    return supply, clusters


def verilog_expression(term, names):
    kind = term[0]
    if kind == "var":
        return names[term[1]]
    if kind == "const":
        return "1'b1" if term[1] else "1'b0"
    if kind == "not":
        return f"~{verilog_expression(term[1], names)}"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(verilog_expression(part, names) for part in term[1]) + ")"


def read_mapped(path):
    """Cells and aliases of the mapper's structural netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(");") + 2:]
    cells = []
    for master, name, pins in re.findall(r"^\s*(\w+_ASAP7_75t_L)\s+(\S+)\s*\((.*?)\);", body, re.S | re.M):
        connections = {pin: unescape(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\\?[^\s()]+)\s*\)", pins)}
        cells.append((master, connections))
    aliases = {unescape(left): unescape(right)
               for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", body, re.M)}
    return cells, aliases


def cell_function(cells, master, pin, cache={}):
    """Input pins and bitwise code of one output of a cell."""
    if (master, pin) not in cache:
        term = parse_function(cells[master].outputs[pin])
        names = sorted(variables(term))
        code = eval("lambda " + "".join(f"v_{name}, " for name in names) + "mask: " + python_expression(term))
        cache[(master, pin)] = (names, code)
    return cache[(master, pin)]


def check_mapping(cells, new, inputs, gates, identifiers, point_ports, mapped, aliases):
    """The mapped netlist against the cones, on every input pattern where the
    cones have 16 inputs or fewer, and on 4096 random ones otherwise."""
    port_of = {net: identifiers[net] + ("_base" if kind == "base inverted" else "") for net, (kind, _) in inputs.items()}
    ports = sorted(port_of.values())
    if len(ports) <= 16:
        size = 1 << len(ports)
        patterns = {port: sum(1 << row for row in range(size) if row >> index & 1) for index, port in enumerate(ports)}
    else:
        size = 4096
        patterns = {port: random.getrandbits(size) for port in ports}
    mask = (1 << size) - 1

    # The cones as the new netlist has them
    cone_values = {}

    def cone_value(net):
        if net not in cone_values:
            if net in inputs:
                value = patterns[port_of[net]]
                cone_values[net] = value ^ mask if inputs[net][0] == "base inverted" else value
            else:
                instance, pin = gates[net]
                master, pins = new.instances[instance]
                names, code = cell_function(cells, master, pin)
                cone_values[net] = code(*[cone_value(pins[name]) for name in names], mask)
        return cone_values[net]

    # The mapped cells, in any order that reaches every output
    driven = {}
    for master, connections in mapped:
        for pin in cells[master].outputs:
            if pin in connections:
                driven[connections[pin]] = (master, connections, pin)
    mapped_values = dict(patterns)

    def mapped_value(signal, depth=0):
        while signal in aliases:
            signal = aliases[signal]
        if signal not in mapped_values:
            if signal in ("1'b0", "1'h0"):
                return 0
            if signal in ("1'b1", "1'h1"):
                return mask
            if signal not in driven or depth > len(mapped):
                raise ValueError(f"the mapped netlist leaves {signal} undriven or in a loop")
            master, connections, pin = driven[signal]
            names, code = cell_function(cells, master, pin)
            mapped_values[signal] = code(*[mapped_value(connections[name], depth + 1) for name in names], mask)
        return mapped_values[signal]

    for port, (point, net) in point_ports.items():
        if mapped_value(port) != cone_value(net):
            raise ValueError(f"the mapped netlist differs from the cones at {port} ({point[1]}/{point[2]})")


def spare_edit(args, cells, old, new, renamed, old_literals, new_literals, old_points, new_points, changed, added):
    """Edit for a metal-only ECO: the changed cones, cut at every net that the
    base netlist already has, mapped onto the spare kinds."""
    new_registers = [point[1] for point in added if point[0] == "register"]

    # New gated state needs a new clock gate, whose branch of the clock tree
    # a metal fix cannot build.
    old_gates = {name for name, (master, _) in old.instances.items() if cells[master].kind == "clock_gate"}
    for name, (master, pins) in new.instances.items():
        if cells[master].kind == "clock_gate" and name not in old_gates:
            raise SystemExit(f"eco_cones: {name} is a new clock gate. A fix with new gated state is made "
                             "as a functional ECO, not on the spare cells.")
    for name in new_registers:
        clock = clock_source(new, cells, new.instances[name][1]["CLK"])
        if clock[0] == "gate" and clock[1] not in old_gates:
            raise SystemExit(f"eco_cones: new register {name} is clocked by {clock[1]}, which the base "
                             "netlist lacks. It needs a functional ECO.")

    # Nets of the base netlist by function. A register output is the best
    # cut, then a port or macro output, then any gate.
    rank = {"register": 0, "port": 1, "macro": 1}
    old_nets = {}
    for net, literal in old_literals.items():
        source = source_of(old, cells, net)
        if source is not None and source[0] == "undriven":
            continue
        order = rank.get(source[0], 3) if source else 2
        if literal not in old_nets or order < old_nets[literal][0]:
            old_nets[literal] = (order, net)

    def old_reference(net):
        source = source_of(old, cells, net)
        if source is not None and source[0] == "port":
            return f"port {source[1]}"
        instance, pin = old.driver[net]
        kind = source[0] if source is not None and source[0] in ("register", "macro") else "cell"
        return f"{kind} {instance} {pin}"

    # Cones cut at sources and at nets with a function the base already has
    inputs = {}
    gates = {}
    seen = set()
    outputs = []
    for point in changed:
        net = new_points[point]
        if net is None:
            continue
        outputs.append((point, net))
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = source_of(new, cells, net)
            literal = new_literals[net]
            if source is not None and source[0] == "register" and source[1] in new_registers:
                inputs[net] = ("new register", new.driver[net])
                continue
            if source is None and not variables(parse_function(
                    cells[new.instances[new.driver[net][0]][0]].outputs[new.driver[net][1]])):
                gates[net] = new.driver[net]
                continue
            if literal in old_nets:
                inputs[net] = ("base", old_reference(old_nets[literal][1]))
                continue
            if literal ^ 1 in old_nets:
                inputs[net] = ("base inverted", old_reference(old_nets[literal ^ 1][1]))
                continue
            if source is not None:
                raise ValueError(f"cone input {net} comes from {source}, which the base netlist lacks")
            instance, pin = new.driver[net]
            gates[net] = (instance, pin)
            master, pins = new.instances[instance]
            for name in sorted(variables(parse_function(cells[master].outputs[pin]))):
                stack.append(pins[name])

    # Cones as one module of plain logic
    identifiers = {}

    def identifier(net):
        if net not in identifiers:
            identifiers[net] = f"n{len(identifiers)}"
        return identifiers[net]

    ports = []
    lines = []
    for net, (kind, reference) in sorted(inputs.items()):
        if kind == "base inverted":
            ports.append(f"input {identifier(net)}_base")
            lines.append(f"  assign {identifier(net)} = ~{identifier(net)}_base;")
            lines.insert(0, f"  wire {identifier(net)};")
        else:
            ports.append(f"input {identifier(net)}")
    for net, (instance, pin) in sorted(gates.items()):
        master, pins = new.instances[instance]
        term = parse_function(cells[master].outputs[pin])
        names = {name: identifier(pins[name]) for name in variables(term)}
        lines.insert(0, f"  wire {identifier(net)};")
        lines.append(f"  assign {identifier(net)} = {verilog_expression(term, names)};")
    point_ports = {}
    for index, (point, net) in enumerate(outputs):
        port = f"p{index}"
        point_ports[port] = (point, net)
        ports.append(f"output {port}")
        lines.append(f"  assign {port} = {identifier(net)};")
    os.makedirs(args.work, exist_ok=True)
    cone_file = os.path.join(args.work, "cones.v")
    with open(cone_file, "w") as handle:
        handle.write("module eco_cones (\n    " + ",\n    ".join(ports) + "\n);\n")
        handle.write("\n".join(lines) + "\nendmodule\n")

    # Spares within reach
    # Counted round the box of the points and of the base cells and registers
    # that drive the cones. Ports and macros are left out, since a macro's
    # origin is far from its pins. The count is an estimate, because each
    # cell's place is only known in the edit.
    components = layout_components(args.layout)
    layout_name = {after: before for before, after in renamed.items()}
    places = []
    for point, _ in outputs:
        name = layout_name.get(point[1], point[1])
        if name in components:
            places.append(components[name][1:])
    for kind, reference in inputs.values():
        words = reference.split() if isinstance(reference, str) else []
        if len(words) == 3 and words[0] in ("register", "cell") and words[1] in components:
            places.append(components[words[1]][1:])
    if not places:
        raise ValueError("no point or cone driver of the change is placed in the layout")
    supply, clusters = spares_in_reach(components, places, args.reach)

    # Mapping onto the spare kinds
    # A kind that the mapping needs more of than the reach offers is left out
    # of the Liberty file and the cones are mapped again, so that NAND2 and
    # NOR2 build the function instead. A constant zero takes no cell, since
    # the edit joins it to a cluster's tie net.
    lib_dir = os.path.join(args.platform, "lib/NLDM")
    liberty = os.path.join(args.work, "spares.lib")
    mapped_file = os.path.join(args.work, "mapped.v")
    excluded = []
    mappings = []
    while True:
        kinds = [kind for kind in SPARE_KINDS if kind not in excluded]
        write_spare_liberty([path for group in ("AO", "INVBUF", "OA", "SIMPLE")
                             for path in sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_LVT_SS_nldm_*.lib*"))],
                            kinds, liberty)
        # The mapping command takes the netlist to write, the Liberty file, the
        # top and the source, and must leave the spare kinds alone in the netlist.
        if os.path.exists(mapped_file):
            os.remove(mapped_file)
        command = shlex.split(args.mapper) + [mapped_file, liberty, "eco_cones", cone_file]
        with open(os.path.join(args.work, f"map{len(mappings)}.log"), "w") as log_file:
            result = subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0 or not os.path.isfile(mapped_file):
            raise RuntimeError(f"mapping of the cones without {excluded or 'no kind'} failed with status "
                               f"{result.returncode}, see {args.work}/map{len(mappings)}.log")
        mapped, aliases = read_mapped(mapped_file)
        allowed = {f"{kind}_ASAP7_75t_L" for kind in kinds}
        for master, _ in mapped:
            if master not in allowed:
                raise ValueError(f"the mapper used {master}, which is no spare kind left to it")
        check_mapping(cells, new, inputs, gates, identifiers, point_ports, mapped, aliases)
        demand = {}
        for master, _ in mapped:
            kind = re.sub(r"_ASAP7_75t_L$", "", master)
            if kind != "TIELOx1":
                demand[kind] = demand.get(kind, 0) + 1
        if new_registers:
            demand["SDFHx1"] = demand.get("SDFHx1", 0) + len(new_registers)
        short = sorted(kind for kind, count in demand.items() if count > supply.get(kind, 0))
        mappings.append((list(excluded), dict(demand), short))
        print(f"mapping without {','.join(excluded) or 'no kind'}: "
              + " ".join(f"{kind} {count}" for kind, count in sorted(demand.items()))
              + f"; short {','.join(short) or 'none'}")
        if not short:
            break
        if "SDFHx1" in short or "INVx1" in short or all(kind in excluded for kind in short):
            raise SystemExit(f"eco_cones: the mapping needs {', '.join(f'{demand[kind]} {kind}' for kind in short)}, "
                             f"and the reach offers {', '.join(f'{supply.get(kind, 0)}' for kind in short)}. "
                             "The fix needs a functional ECO.")
        excluded += [kind for kind in short if kind not in excluded]

    # References as the layout script names them
    by_identifier = {value: net for net, value in identifiers.items()}

    def new_name(name):
        return args.prefix + re.sub(r"\W", "_", name)

    tie_low = {connections.get("L") for master, connections in mapped if master.startswith("TIELOx1")}

    def resolve(signal):
        while signal in aliases:
            signal = aliases[signal]
        if signal in tie_low or signal in ("1'b0", "1'h0"):
            return "tie low"
        if signal in point_ports:
            signal = identifier(point_ports[signal][1])
        if signal.endswith("_base") and signal[:-5] in by_identifier:
            return inputs[by_identifier[signal[:-5]]][1]
        if signal in by_identifier and by_identifier[signal] in inputs:
            kind, reference = inputs[by_identifier[signal]]
            if kind == "new register":
                return f"net {new_name(by_identifier[signal])}"
            if kind == "base":
                return reference
        if signal in ("1'b1", "1'h1"):
            raise ValueError(f"the mapper left the constant {signal} without a tie cell")
        return f"net {new_name('cone_' + re.sub(r'[^A-Za-z0-9]', '', signal))}"

    edit = [f"# Written by flow/eco_cones.py from {args.old} and {args.new}, mapped onto the spare kinds"]
    for before, after in sorted(renamed.items()):
        edit.append(" ".join(["rename", tcl_word(before), tcl_word(after)]))
    for name in new_registers:
        master, pins = new.instances[name]
        clock = clock_source(new, cells, pins["CLK"])
        connections = []
        for pin in cells[master].outputs:
            if pins.get(pin) is not None:
                connections += [pin, tcl_word(f"net {new_name(pins[pin])}")]
        edit.append(" ".join(["register", tcl_word(name), "SDFHx1_ASAP7_75t_L", tcl_word(" ".join(clock)),
                              tcl_word(" ".join(connections))]))
    cell_lines = []
    for index, (master, connections) in enumerate(mapped):
        if master.startswith("TIELOx1"):
            continue
        pins = []
        for pin in cells[master].inputs:
            pins += [pin, tcl_word(resolve(connections[pin]))]
        for pin in cells[master].outputs:
            if pin in connections:
                pins += [pin, tcl_word(resolve(connections[pin]))]
        cell_lines.append(" ".join(["cell", tcl_word(f"{args.prefix}cell_{index}"), master, tcl_word(" ".join(pins))]))
    edit += cell_lines
    for port, (point, net) in sorted(point_ports.items(), key=lambda item: int(item[0][1:])):
        kind, name, pin = point
        edit.append(" ".join(["connect", kind, tcl_word(name), tcl_word(pin), tcl_word(resolve(port))]))
    with open(args.edit, "w") as handle:
        handle.write("\n".join(edit) + "\n")

    # Nets that the edit will route again, counted from the netlists: new
    # nets, base nets that gain a load, the nets that the points leave and the
    # base cells that this frees, the tie nets that spares leave and freed
    # cells and constants join, and for a new flop its clock leaf, scan enable
    # and place on a chain. Every spare of a cluster hangs on the cluster's
    # one tie net, so the tie nets are at most the clusters within reach.
    cells_taken = [(master, connections) for master, connections in mapped if not master.startswith("TIELOx1")]
    new_nets = set()
    base_nets = set()
    for master, connections in cells_taken:
        for pin, signal in connections.items():
            reference = resolve(signal)
            if reference != "tie low":
                (new_nets if reference.startswith("net ") else base_nets).add(reference)
    constants = 0
    for port in point_ports:
        reference = resolve(port)
        if reference == "tie low":
            constants += 1
        else:
            (new_nets if reference.startswith("net ") else base_nets).add(reference)
    loads = {}
    for name, (master, pins) in old.instances.items():
        for pin in cells[master].inputs:
            if pins.get(pin) is not None:
                loads.setdefault(pins[pin], []).append(name)
    for port, direction in old.ports.items():
        if direction == "output":
            loads.setdefault(port, []).append("port")
    left = {}
    for point, net in outputs:
        if point in added:
            continue
        old_net = old_points.get(point)
        if old_net is not None:
            left[old_net] = left.get(old_net, 0) + 1
    freed = []
    freed_nets = set(left)
    work = list(left)
    while work:
        net = work.pop()
        if len(loads.get(net, [])) > left.get(net, 0) or net not in old.driver:
            continue
        instance, pin = old.driver[net]
        if instance == "port" or cells[old.instances[instance][0]].kind != "logic" or instance in freed:
            continue
        freed.append(instance)
        master, pins = old.instances[instance]
        for name in cells[master].inputs:
            if pins.get(name) is not None:
                freed_nets.add(pins[name])
                left[pins[name]] = left.get(pins[name], 0) + 1
                work.append(pins[name])
    tie_users = len(cells_taken) + len(new_registers) + len(freed) + constants + \
        sum(1 for _, connections in cells_taken for signal in connections.values() if resolve(signal) == "tie low")
    tie_nets = min(tie_users, len(clusters))
    estimate = len(new_nets | base_nets | freed_nets) + tie_nets + 3 * len(new_registers)
    counts = {}
    for master, _ in cells_taken:
        counts[master] = counts.get(master, 0) + 1
    summary = {
        "cone_gates": len(gates),
        "cone_inputs": len(inputs),
        "cone_inputs_reused": sum(1 for kind, _ in inputs.values() if kind.startswith("base")),
        "spare_cells": len(cells_taken) + len(new_registers),
        "constants_tied_low": constants + sum(1 for _, connections in cells_taken for signal in connections.values()
                                              if resolve(signal) == "tie low"),
        "base_cells_freed": len(freed),
        "clusters_in_reach": len(clusters),
        "kinds_excluded": ",".join(excluded) or "none",
        "nets_estimate": estimate,
    }
    details = [f"\nSpares within reach of the points and cone drivers ({sum(supply.values())} in {len(clusters)} clusters)"]
    details += [f"{kind} {count}" for kind, count in sorted(supply.items())]
    details.append(f"\nMappings ({len(mappings)}): kinds left out, cells needed, kinds short")
    for left_out, demand, short in mappings:
        details.append(f"without {','.join(left_out) or 'none'}: "
                       + " ".join(f"{kind} {count}" for kind, count in sorted(demand.items()))
                       + f"; short {','.join(short) or 'none'}")
    details.append(f"\nSpare cells by kind ({len(cells_taken) + len(new_registers)})")
    details += [f"{master} {count}" for master, count in sorted(counts.items())]
    if new_registers:
        details.append(f"SDFHx1_ASAP7_75t_L {len(new_registers)}")
    details.append(f"\nMapped cells ({len(cell_lines)})")
    details += [line[5:] for line in cell_lines]
    details.append(f"\nBase cells that lose their loads ({len(freed)})")
    details += sorted(freed)
    details.append(f"\nNets estimate ({estimate}): {len(new_nets | base_nets | freed_nets)} new nets, base nets "
                   f"read and nets left by points and freed cells, {tie_nets} tie nets ({tie_users} users, "
                   f"{len(clusters)} clusters in reach), {3 * len(new_registers)} clock leaf, scan enable and "
                   f"chain nets of new flops")
    return summary, details


# Edit

def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--prefix", default="eco1_", help="prefix of new cell and net names")
    parser.add_argument("--edit", required=True, help="edit for the layout script (Tcl lists)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--width", type=int, default=4096, help="random patterns of the simulation")
    parser.add_argument("--cut-limit", type=int, default=8, help="largest cut of a sweep proof")
    parser.add_argument("--timeout-ms", type=int, default=60000, help="time for each proof")
    parser.add_argument("--mode", choices=("functional", "spares"), default="functional",
                        help="new cells placed anew (ECO 1), or cones mapped onto the spare kinds")
    parser.add_argument("--work", help="folder for the cones and their mapping (spares mode)")
    parser.add_argument("--mapper", help="command that maps the cones onto a Liberty file (spares mode): "
                        "MAPPER OUT LIBERTY TOP FILE")
    parser.add_argument("--layout", help="DEF of the layout, for the spares within reach (spares mode)")
    parser.add_argument("--reach", type=float, default=20.0, help="reach of a spare in um (spares mode)")
    args = parser.parse_args()
    if args.mode == "spares" and not (args.work and args.mapper and args.layout):
        parser.error("--mode spares needs --work, --mapper and --layout")
    random.seed(1)

    # The slow corner's LVT and SLVT cells and the SRAMs, as synthesis reads them
    lib_dir = os.path.join(args.platform, "lib/NLDM")
    libraries = []
    for vt in ("L", "SL"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            libraries += sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{vt}VT_SS_nldm_*.lib*"))
    libraries += [f"{lib_dir}/{macro}.lib" for macro in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")]
    cells = read_liberty(libraries)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    log = []

    # Scan twins must keep the output polarity that the cones read.
    for name, (master, pins) in new.instances.items():
        cell = cells[master]
        if cell.kind != "register":
            continue
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if not match:
            raise ValueError(f"{name}: register cell {master} has no scan twin rule")
        twin = cells.get(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        for pin in cell.outputs:
            if twin is None or pin not in twin.outputs or output_polarity(twin, pin) != output_polarity(cell, pin):
                raise ValueError(f"{name}: scan twin of {master} differs on {pin}")

    # Registers that synthesis named by another cell type, such as one that
    # gained an enable ($_DFF_P_ to $_DFFE_PP_), are the same register. The
    # layout takes the new name, and the old netlist is read with it too.
    def registers(netlist):
        return {name for name, (master, pins) in netlist.instances.items() if cells[master].kind == "register"}

    renamed = {}
    old_only = registers(old) - registers(new)
    new_only = registers(new) - registers(old)
    new_bases = {}
    for name in new_only:
        new_bases.setdefault(register_base(name), []).append(name)
    old_bases = {}
    for name in old_only:
        old_bases.setdefault(register_base(name), []).append(name)
    for base, names in sorted(old_bases.items()):
        if len(names) == 1 and len(new_bases.get(base, [])) == 1:
            old_master = old.instances[names[0]][0]
            new_master = new.instances[new_bases[base][0]][0]
            old_outputs = {pin: output_polarity(cells[old_master], pin) for pin in cells[old_master].outputs}
            new_outputs = {pin: output_polarity(cells[new_master], pin) for pin in cells[new_master].outputs}
            if old_outputs == new_outputs:
                renamed[names[0]] = new_bases[base][0]
    for before, after in renamed.items():
        rename_instance(old, before, after)

    classes = Classes(cells, args.width, args.cut_limit)
    old_literals, old_values = classes.add(old, topological(old, cells))
    new_literals, new_values = classes.add(new, topological(new, cells))
    old_points = points_of(old, cells)
    new_points = points_of(new, cells)

    # Clocks must stay where they are, and new registers need a known gate.
    for point in sorted(new_points):
        if point[0] != "clock":
            continue
        new_clock = clock_source(new, cells, new_points[point])
        if new_clock[0] not in ("gate", "port"):
            raise ValueError(f"{point[1]}: clock from {new_clock}, not from a clock gate or port")
        if point in old_points and clock_source(old, cells, old_points[point]) != new_clock:
            raise ValueError(f"{point[1]}: clock source changed, which this edit does not cover")

    # Points whose nets fell into different classes
    added = sorted(point for point in new_points if point not in old_points and point[0] != "clock")
    dropped = sorted(point for point in old_points if point not in new_points and point[0] != "clock")
    compared = sorted(point for point in new_points if point in old_points and point[0] != "clock")
    for point in compared:
        if (old_points[point] is None) != (new_points[point] is None):
            raise ValueError(f"{point}: connected in one netlist only")
    different = [point for point in compared if new_points[point] is not None
                 and old_literals[old_points[point]] != new_literals[new_points[point]]]
    failing = {point for point in different if old_values[old_points[point]] != new_values[new_points[point]]}
    open_points = [point for point in different if point not in failing]
    pairs = {point: (old_literals[old_points[point]], new_literals[new_points[point]]) for point in open_points}
    equal_pairs = prove_with_solver(classes, sorted(set(pairs.values())), args.timeout_ms)
    proved = {point for point in open_points if pairs[point] in equal_pairs}
    unproved = sorted(set(open_points) - proved)
    changed = sorted(set(different) - proved) + added
    if args.mode == "spares":
        spare_summary, spare_details = spare_edit(args, cells, old, new, renamed, old_literals, new_literals,
                                                  old_points, new_points, changed, added)

    # Cones of the changed points in the new netlist, cut at sources
    cone = {}
    needed_nets = set()
    for point in changed:
        net = new_points[point]
        if net is None:
            continue
        stack = [net]
        while stack:
            net = stack.pop()
            if net in needed_nets:
                continue
            needed_nets.add(net)
            if source_of(new, cells, net) is not None:
                continue
            instance, pin = new.driver[net]
            master, pins = new.instances[instance]
            cone[instance] = master
            for name in cells[master].inputs:
                if pins.get(name) is not None:
                    stack.append(pins[name])

    new_registers = [point[1] for point in added if point[0] == "register"]

    def new_name(name):
        return args.prefix + re.sub(r"\W", "_", name)

    def reference(net):
        """Where a cone input comes from, as the layout script names it."""
        source = source_of(new, cells, net)
        if source is None or (source[0] == "register" and source[1] in new_registers):
            return f"net {new_name(net)}"
        if source[0] == "port":
            return f"port {source[1]}"
        if source[0] == "register":
            instance, pin = new.driver[net]
            return f"register {instance} {pin}"
        if source[0] == "macro":
            return f"macro {source[1]} {source[2]}"
        raise ValueError(f"cone input {net} comes from {source}")

    # Edit lines: new registers, then cells in name order, then the points
    lines = [f"# Written by flow/eco_cones.py from {args.old} and {args.new}"]
    for before, after in sorted(renamed.items()):
        lines.append(" ".join(["rename", tcl_word(before), tcl_word(after)]))
    for name in new_registers:
        master, pins = new.instances[name]
        clock = clock_source(new, cells, pins["CLK"])
        connections = []
        for pin in cells[master].outputs:
            if pins.get(pin) is not None:
                connections += [pin, tcl_word(f"net {new_name(pins[pin])}")]
        lines.append(" ".join(["register", tcl_word(name), master, tcl_word(" ".join(clock)),
                               tcl_word(" ".join(connections))]))
    for name in sorted(cone):
        master, pins = new.instances[name]
        connections = []
        for pin in cells[master].inputs:
            if pins.get(pin) is not None:
                connections += [pin, tcl_word(reference(pins[pin]))]
        for pin in cells[master].outputs:
            if pins.get(pin) in needed_nets:
                connections += [pin, tcl_word(f"net {new_name(pins[pin])}")]
        lines.append(" ".join(["cell", tcl_word(new_name(name)), master, tcl_word(" ".join(connections))]))
    for point in changed:
        kind, name, pin = point
        net = new_points[point]
        if net is None:
            continue
        lines.append(" ".join(["connect", kind, tcl_word(name), tcl_word(pin), tcl_word(reference(net))]))
    if args.mode == "functional":
        with open(args.edit, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    # Report
    def point_name(point):
        kind, name, pin = point
        return f"{kind} {name}" + (f"/{pin}" if pin else "")

    log.append(f"points compared {len(compared)}")
    log.append(f"points equal by sweep {len(compared) - len(different)}")
    log.append(f"points equal by solver {len(proved)}")
    log.append(f"points changed {len(failing)}")
    log.append(f"points unproved {len(unproved)}")
    log.append(f"points new {len(added)}")
    log.append(f"points dropped {len(dropped)}")
    log.append(f"registers new {len(new_registers)}")
    log.append(f"registers renamed {len(renamed)}")
    log.append(f"cone cells {len(cone)}")
    log.append(f"sweep proofs {classes.proofs}, merges {classes.merged}")
    summary = list(log)
    log.append("")
    log.append(f"Changed in simulation ({len(failing)})")
    log += [point_name(point) for point in sorted(failing)]
    log.append(f"\nEqual in simulation, not proved, taken as changed ({len(unproved)})")
    log += [point_name(point) for point in unproved]
    log.append(f"\nNew ({len(added)})")
    log += [point_name(point) for point in added]
    log.append(f"\nDropped, left in the layout ({len(dropped)})")
    log += [point_name(point) for point in dropped]
    log.append(f"\nRenamed registers ({len(renamed)})")
    log += [f"{before} -> {after}" for before, after in sorted(renamed.items())]
    log.append(f"\nCone cells by master ({len(cone)})")
    masters = {}
    for master in cone.values():
        masters[master] = masters.get(master, 0) + 1
    log += [f"{master} {count}" for master, count in sorted(masters.items())]
    if args.mode == "spares":
        summary += [f"{key} {value}" for key, value in spare_summary.items()]
        log[len(summary) - len(spare_summary):len(summary) - len(spare_summary)] = \
            [f"{key} {value}" for key, value in spare_summary.items()]
        log += spare_details
    with open(args.report, "w") as handle:
        handle.write("\n".join(log) + "\n")
    for line in summary:
        print("eco_cones:", line)


if __name__ == "__main__":
    sys.exit(main())
