#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

EXHAUSTIVE_LIMIT = 16
RANDOM_PATTERNS = 2048
SYNCHRONIZER_MODULES = ("pfp_sync", "pfp_reset_sync")


def fail(message):
    sys.exit(f"netlist-diff: FAIL: {message}")


# LIBERTY
# A bus of a macro's view gives the direction of each of its bits
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


LIBERTY_ITEM = re.compile(
    r"\b(cell|pin|bus)\s*\(\s*\"?([^\"\s)]+)\"?\s*\)|\b(ff|latch|statetable)\s*\("
    r"|\bdirection\s*:\s*(\w+)|\bfunction\s*:\s*\"([^\"]*)\"")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        bus = None
        for match in LIBERTY_ITEM.finditer(text):
            group, name, storage, direction, function = match.groups()
            if group == "cell":
                cell = cells.setdefault(name, Cell(name))
                pin = bus = None
            elif cell is None:
                continue
            elif group == "bus":
                bus, pin = name, None
            elif group == "pin":
                pin = name
            elif storage:
                cell.sequential = True
            elif direction:
                name = pin if pin is not None else bus
                if name is None:
                    continue
                if direction == "input" and name not in cell.inputs:
                    cell.inputs.append(name)
                elif direction == "output":
                    cell.outputs.setdefault(name, None)
            elif function is not None and pin is not None and pin in cell.outputs:
                cell.outputs[pin] = function
    return cells


# Liberty function to a Python expression on truth-table integers
def compile_function(text, mask_name="mask"):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()} & {mask_name})"
        if token == "(":
            value = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = mask_name
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(~{value} & {mask_name})"
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value} ^ {conjunction()})"
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    result = expression()
    if position != len(tokens):
        raise ValueError(f"unread tokens in function {text}")
    return result


# NETLIST
# Attributes are dropped before the statements are split at their
# semicolons. A bit is (name, index) within its module.
IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.assigns = []
        self.cells = []


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENT + r")\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(strip_escape(match.group(1)))
        module.ports = [strip_escape(port.strip()) for port in match.group(2).split(",") if port.strip()]
        for statement in split_statements(match.group(3)):
            read_statement(module, statement)
        modules[module.name] = module
    if not modules:
        fail(f"no module in {path}")
    return modules


def split_statements(body):
    statements = []
    current = []
    depth = 0
    token_pattern = re.compile(r"\\\S+\s|[^;()\\]+|[()]|;|\\")
    for token in token_pattern.findall(body):
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        if token == ";" and depth == 0:
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(token)
    if "".join(current).strip():
        statements.append("".join(current).strip())
    return statements


def read_statement(module, statement):
    match = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
    if match:
        kind, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = strip_escape(name.strip())
            if not name:
                continue
            width = None if msb is None else (int(msb), int(lsb))
            if kind != "wire" or name not in module.widths:
                module.widths[name] = width
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
        return
    match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
    if match:
        module.assigns.append((match.group(1), match.group(2)))
        return
    match = re.match(r"(" + IDENT + r")\s*(?:#\s*\((.*)\)\s*)?(" + IDENT + r")\s*\((.*)\)\s*$", statement, re.S)
    if match:
        cell_type, _, name, body = match.groups()
        connections = {}
        for pin in re.finditer(r"\.(" + IDENT + r")\s*\(", body):
            start = pin.end()
            depth = 1
            end = start
            while depth:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                end += 1
            connections[strip_escape(pin.group(1))] = body[start:end - 1].strip()
        module.cells.append((strip_escape(cell_type), strip_escape(name), connections))
        return
    fail(f"unread statement in {module.name}: {statement[:120]}")


def bits_of(module, expression):
    """Bits of an expression, most significant first: (name, index) or ('const', value)."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        inner = expression[1:expression.rindex("}")]
        parts = []
        depth = 0
        current = ""
        for char in inner:
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
            else:
                current += char
        parts.append(current)
        return [bit for part in parts for bit in bits_of(module, part)]
    match = re.match(r"(\d+)'([bhdo])([0-9a-fA-FxXzZ_]+)$", expression)
    if match:
        width = int(match.group(1))
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2)]
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ]", digits):
            value = 0
        else:
            value = int(digits, base)
        return [("const", (value >> i) & 1) for i in reversed(range(width))]
    match = re.match(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(?:\[(\d+)(?::(\d+))?\])?$", expression)
    if not match:
        fail(f"unread expression in {module.name}: {expression[:80]}")
    name = strip_escape(match.group(1))
    if name not in module.widths:
        # An escaped name may hold a bit select of its own, as in \held[3]
        return [(name, None)]
    width = module.widths[name]
    if match.group(2) is None:
        if width is None:
            return [(name, None)]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [(name, i) for i in range(msb, lsb + step, step)]
    high = int(match.group(2))
    low = int(match.group(3)) if match.group(3) is not None else high
    step = -1 if high >= low else 1
    return [(name, i) for i in range(high, low + step, step)]


# FLAT DESIGN
# Leaf cells by hierarchical path. A flat net is the set of bits that ports
# and assigns join.
class Flat:
    def __init__(self):
        self.parent = {}
        self.cells = {}
        self.modules = {}
        self.constants = {}
        self.ports = {}

    def find(self, bit):
        self.parent.setdefault(bit, bit)
        root = bit
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[bit] != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.parent[ra] = rb


def flatten(modules, top):
    flat = Flat()
    counter = [0]

    def local(path, bit):
        if bit[0] == "const":
            counter[0] += 1
            node = ("const", bit[1], counter[0])
            flat.constants[node] = bit[1]
            return node
        return (path, bit[0], bit[1])

    def visit(module_name, path):
        module = modules[module_name]
        flat.modules[path] = module_name
        for left, right in module.assigns:
            lbits = bits_of(module, left)
            rbits = bits_of(module, right)
            if len(lbits) != len(rbits):
                fail(f"assign of unequal widths in {module_name}: {left} = {right}")
            for lb, rb in zip(lbits, rbits):
                flat.join(local(path, lb), local(path, rb))
        for cell_type, name, connections in module.cells:
            child_path = path + (name,)
            if cell_type in modules:
                child = modules[cell_type]
                for pin, expression in connections.items():
                    outer = bits_of(module, expression)
                    inner = bits_of(child, pin)
                    if len(outer) != len(inner):
                        fail(f"{'/'.join(child_path)}.{pin} connects {len(outer)} bits to {len(inner)}")
                    for ob, ib in zip(outer, inner):
                        flat.join(local(path, ob), local(child_path, ib))
                visit(cell_type, child_path)
            else:
                pins = {}
                for pin, expression in connections.items():
                    bits = bits_of(module, expression)
                    if len(bits) == 1:
                        pins[pin] = local(path, bits[0])
                    else:
                        for index, bit in zip(reversed(range(len(bits))), bits):
                            pins[f"{pin}[{index}]"] = local(path, bit)
                flat.cells[child_path] = (cell_type, pins)

    visit(top, ())
    module = modules[top]
    for name in module.ports:
        for bit in bits_of(module, name):
            label = name if bit[1] is None else f"{name}[{bit[1]}]"
            flat.ports[label] = (module.directions[name], ((), bit[0], bit[1]))
    return flat


# DESIGN GRAPH
# Sequential cells, macros and black boxes cut the cones
class Design:
    def __init__(self, flat, library):
        self.flat = flat
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.cells = flat.cells
        for node, value in flat.constants.items():
            self.set_driver(flat.find(node), ("const", value))
        for label, (direction, node) in flat.ports.items():
            if direction == "input":
                self.set_driver(flat.find(node), ("port", label))
            else:
                self.loads[flat.find(node)].append(("port", label))
        unknown_pins = []
        for path, (cell_type, pins) in flat.cells.items():
            cell = library.get(cell_type)
            for pin, node in pins.items():
                net = flat.find(node)
                if cell is not None and pin in cell.outputs:
                    self.set_driver(net, ("pin", path, pin))
                elif cell is not None and pin in cell.inputs:
                    self.loads[net].append(("pin", path, pin))
                elif cell is not None and pin.split("[")[0] in cell.outputs:
                    self.set_driver(net, ("pin", path, pin))
                elif cell is not None and pin.split("[")[0] in cell.inputs:
                    self.loads[net].append(("pin", path, pin))
                else:
                    unknown_pins.append((path, pin, net))
        # A black box without a view: a pin is its output where nothing else
        # drives the net
        for path, pin, net in unknown_pins:
            if net in self.driver:
                self.loads[net].append(("pin", path, pin))
            else:
                self.set_driver(net, ("pin", path, pin))

    def set_driver(self, net, driver):
        if net in self.driver and self.driver[net] != driver:
            fail(f"net driven twice: {self.driver[net]} and {driver}")
        self.driver[net] = driver

    # A macro's view gives its outputs no function
    def is_cut(self, path):
        cell = self.library.get(self.cells[path][0])
        return (cell is None or cell.sequential or not cell.outputs
                or any(function is None for function in cell.outputs.values()))

    def net_of(self, path, pin):
        return self.flat.find(self.cells[path][1][pin])


# Register name without Yosys's type suffix ($_SDFFE_PN0P_ and the like),
# which follows the inferred enable and reset and so may change with them
def register_key(path):
    return path[:-1] + (re.sub(r"\$_[A-Z0-9_]+_$", "", path[-1]),)


def db_name(path):
    return "/".join(part.replace("[", "\\[").replace("]", "\\]") for part in path)


# ENDPOINTS
# Data pins of sequential cells and black boxes, and output ports
def endpoints(design):
    points = {}
    for path, (cell_type, pins) in design.cells.items():
        if not design.is_cut(path):
            continue
        cell = design.library.get(cell_type)
        key_path = register_key(path)
        for pin in pins:
            net = design.flat.find(pins[pin])
            if design.driver.get(net) == ("pin", path, pin):
                continue
            if cell is not None and cell.sequential and pin == "CLK":
                continue
            points[("pin", key_path, pin)] = net
    for label, (direction, node) in design.flat.ports.items():
        if direction == "output":
            points[("port", label)] = design.flat.find(node)
    return points


def cut_key(design, driver):
    if driver[0] == "pin":
        return ("pin", register_key(driver[1]), driver[2])
    return driver


class Cones:
    """Structural hashes and functions of the cones behind nets."""

    def __init__(self, design):
        self.design = design
        self.hashes = {}
        self.compiled = {}

    def driver_of(self, net):
        driver = self.design.driver.get(net)
        if driver is None:
            return ("const", 0)
        if driver[0] == "pin" and not self.design.is_cut(driver[1]):
            return driver
        return ("cut", cut_key(self.design, driver)) if driver[0] != "const" else driver

    def structure(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            driver = self.driver_of(current)
            if driver[0] != "pin":
                self.hashes[current] = hashlib.sha1(repr(driver).encode()).hexdigest()
                stack.pop()
                continue
            path, pin = driver[1], driver[2]
            cell_type, pins = self.design.cells[path]
            inputs = self.design.library[cell_type].inputs
            pending = [self.design.flat.find(pins[name]) for name in inputs if name in pins
                       and self.design.flat.find(pins[name]) not in self.hashes]
            if pending:
                stack.extend(pending)
                continue
            parts = [cell_type, pin] + [f"{name}={self.hashes[self.design.flat.find(pins[name])]}"
                                        for name in inputs if name in pins]
            self.hashes[current] = hashlib.sha1("|".join(parts).encode()).hexdigest()
            stack.pop()
        return self.hashes[net]

    def cone(self, net):
        """Combinational cells behind a net, in evaluation order, and the cut variables."""
        order = []
        seen = set()
        support = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            driver = self.driver_of(current)
            if driver[0] == "cut":
                support.add(driver[1])
                continue
            if driver[0] != "pin":
                continue
            path = driver[1]
            if expanded:
                if path not in seen:
                    seen.add(path)
                    order.append(path)
                continue
            if path in seen:
                continue
            stack.append((current, True))
            cell_type, pins = self.design.cells[path]
            for name in self.design.library[cell_type].inputs:
                if name in pins:
                    stack.append((self.design.flat.find(pins[name]), False))
        return order, support

    def evaluate(self, net, values, mask):
        order, _ = self.cone(net)
        nets = {}

        def value_of(node):
            driver = self.driver_of(node)
            if driver[0] == "cut":
                return values[driver[1]]
            if driver[0] == "const":
                return mask if driver[1] else 0
            return nets[node]

        for path in order:
            cell_type, pins = self.design.cells[path]
            cell = self.design.library[cell_type]
            v = {name: value_of(self.design.flat.find(pins[name])) for name in cell.inputs if name in pins}
            for output, function in cell.outputs.items():
                if output not in pins:
                    continue
                if function is None:
                    fail(f"{cell_type} output {output} has no function")
                key = (cell_type, output)
                if key not in self.compiled:
                    self.compiled[key] = eval(f"lambda v, mask: {compile_function(function)}")
                nets[self.design.flat.find(pins[output])] = self.compiled[key](v, mask)
        return value_of(net)


def variable_patterns(support, exhaustive):
    variables = sorted(support, key=repr)
    if exhaustive:
        count = 1 << len(variables)
        mask = (1 << count) - 1
        values = {}
        for index, variable in enumerate(variables):
            period = 1 << index
            block = ((1 << period) - 1) << period
            pattern = 0
            for start in range(0, count, 2 * period):
                pattern |= block << start
            values[variable] = pattern & mask
        return values, mask
    generator = random.Random(952)
    mask = (1 << RANDOM_PATTERNS) - 1
    return {variable: generator.getrandbits(RANDOM_PATTERNS) for variable in variables}, mask


# EXACT CHECK
# Cones with more inputs than the exhaustive limit that agree on random
# patterns are proved equal by Yosys's SAT solver on a miter of both.
def verilog_of_cone(cones, net, prefix, names):
    order, support = cones.cone(net)
    lines = []
    design = cones.design

    def ref(node):
        driver = cones.driver_of(node)
        if driver[0] == "cut":
            return names[driver[1]]
        if driver[0] == "const":
            return "1'b1" if driver[1] else "1'b0"
        return f"{prefix}_{abs(hash(node))}"

    for path in order:
        cell_type, pins = design.cells[path]
        cell = design.library[cell_type]
        for output, function in cell.outputs.items():
            if output not in pins:
                continue
            expression = compile_function(function, "1'b1")
            expression = re.sub(r"v\['([^']+)'\]", lambda m: ref(design.flat.find(pins[m.group(1)])), expression)
            lines.append(f"  wire {ref(design.flat.find(pins[output]))} = {expression};")
    return lines, ref(net)


def prove_equal(pairs):
    """pairs: (key, old cones, old net, new cones, new net); returns the keys proved equal."""
    if not pairs:
        return set()
    text = []
    for index, (key, old, old_net, new, new_net) in enumerate(pairs):
        names = {}
        for cones, net in ((old, old_net), (new, new_net)):
            for variable in sorted(cones.cone(net)[1], key=repr):
                names.setdefault(variable, f"in_{len(names)}")
        old_lines, old_ref = verilog_of_cone(old, old_net, "a", names)
        new_lines, new_ref = verilog_of_cone(new, new_net, "b", names)
        text.append(f"module miter_{index} ({', '.join(list(names.values()) + ['differ'])});")
        text += [f"  input {name};" for name in names.values()]
        text.append("  output differ;")
        text += old_lines + new_lines
        text += [f"  assign differ = {old_ref} ^ {new_ref};", "endmodule"]
    with tempfile.TemporaryDirectory() as work:
        miter = Path(work) / "miter.v"
        miter.write_text("\n".join(text) + "\n")
        script = f"read_verilog {miter}; " + "; ".join(f"sat -prove differ 0 miter_{index}" for index in range(len(pairs)))
        result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True)
        verdicts = re.findall(r"SAT proof finished - .*: (SUCCESS|FAIL)!", result.stdout)
        if len(verdicts) != len(pairs):
            fail(f"yosys sat gave {len(verdicts)} verdicts for {len(pairs)} miters: {result.stderr[-300:]}")
    return {pair[0] for pair, verdict in zip(pairs, verdicts) if verdict == "SUCCESS"}


# COMPARISON
def is_register(design, path):
    cell = design.library.get(design.cells[path][0])
    return cell is not None and cell.sequential


def clock_root(design, path):
    """The input port or clock gate behind a sequential cell's clock pin."""
    net = design.net_of(path, "CLK")
    for _ in range(64):
        driver = design.driver.get(net)
        if driver is None:
            return ("none",)
        if driver[0] == "port":
            return ("port", driver[1])
        if driver[0] != "pin":
            return ("const",)
        cell_type = design.cells[driver[1]][0]
        if cell_type.startswith("ICG"):
            return ("gate", driver[1])
        cell = design.library.get(cell_type)
        if cell is None or cell.sequential or len(cell.inputs) != 1:
            return ("cell", driver[1])
        net = design.net_of(driver[1], cell.inputs[0])
    return ("deep",)


def in_synchronizer(flat, path):
    for depth in range(1, len(path)):
        module = flat.modules.get(path[:depth], "")
        plain = re.sub(r"\$.*$", "", module)
        if plain.startswith(SYNCHRONIZER_MODULES):
            return True
    return False


def compare(old, new):
    old_points = endpoints(old)
    new_points = endpoints(new)
    old_cones = Cones(old)
    new_cones = Cones(new)
    old_registers = {register_key(path): path for path in old.cells if is_register(old, path)}
    new_registers = {register_key(path): path for path in new.cells if is_register(new, path)}
    for registers, design in ((old_registers, old), (new_registers, new)):
        count = sum(1 for path in design.cells if is_register(design, path))
        if count != len(registers):
            fail("two registers share a name once their type suffix is dropped")

    changed = []
    undecided = []
    for key, new_net in sorted(new_points.items(), key=repr):
        if key not in old_points:
            changed.append((key, "new"))
            continue
        old_net = old_points[key]
        if old_cones.structure(old_net) == new_cones.structure(new_net):
            continue
        _, old_support = old_cones.cone(old_net)
        _, new_support = new_cones.cone(new_net)
        support = old_support | new_support
        exhaustive = len(support) <= EXHAUSTIVE_LIMIT
        values, mask = variable_patterns(support, exhaustive)
        if old_cones.evaluate(old_net, values, mask) != new_cones.evaluate(new_net, values, mask):
            changed.append((key, "function"))
        elif not exhaustive:
            undecided.append((key, old_cones, old_net, new_cones, new_net))
    proved = prove_equal(undecided)
    for item in undecided:
        if item[0] not in proved:
            changed.append((item[0], "function"))

    removed = sorted(set(old_points) - set(new_points), key=repr)
    clocks = []
    for key in sorted(set(old_registers) & set(new_registers), key=repr):
        if old.cells[old_registers[key]][0].startswith("ICG") != new.cells[new_registers[key]][0].startswith("ICG"):
            fail(f"{db_name(key)} changes from clock gate to register or back")
        old_root = clock_root(old, old_registers[key])
        new_root = clock_root(new, new_registers[key])
        if old_root[0] == "gate":
            old_root = ("gate", register_key(old_root[1]))
        if new_root[0] == "gate":
            new_root = ("gate", register_key(new_root[1]))
        if old_root != new_root:
            clocks.append((key, old_root, new_root))
    return changed, removed, clocks, new_cones, new_registers, old_registers


# PATCH
# One record a line, fields split by single spaces, for cone.tcl:
#   cell NAME MASTER ROLE            new cell (ROLE logic, flop, sync or gate)
#   net REF new NAME                 new net
#   net REF pin INSTANCE PIN         the net on an existing output pin
#   net REF port PORT                the net of an input port, after its buffer
#   net REF const VALUE              a new tie cell's net
#   pin INSTANCE PIN REF             a new cell's pin
#   endpoint INSTANCE PIN REF        an existing pin that takes the new cone
#   endpoint_port PORT REF           an output port that takes the new cone
#   clock INSTANCE port PORT | gate INSTANCE | net REF
def write_patch(path, old, new, cones, changed, new_registers, old_registers, instances):
    lines = []
    refs = {}
    new_cells = {}
    new_nets = set()

    # Old gates that the database still has with the same function at the
    # pin: a new net of the same structure is taken from them
    old_cones = Cones(old)
    reuse = {}
    for cell_path, (cell_type, pins) in old.cells.items():
        if old.is_cut(cell_path) or db_name(cell_path) not in instances:
            continue
        master = old.library.get(instances[db_name(cell_path)])
        for pin, function in old.library[cell_type].outputs.items():
            if pin in pins and master is not None and master.outputs.get(pin) == function:
                reuse.setdefault(old_cones.structure(old.flat.find(pins[pin])), (db_name(cell_path), pin))
    reused = {}

    def unique(name, taken):
        candidate = name
        index = 1
        while candidate in taken:
            index += 1
            candidate = f"{name}_{index}"
        taken.add(candidate)
        return candidate

    def plain(name):
        return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_") or "n"

    def net_ref(net):
        if net in refs:
            return refs[net]
        driver = new.driver.get(net)
        ref = f"n{len(refs)}"
        refs[net] = ref
        if driver is None or driver[0] == "const":
            lines.append(f"net {ref} const {driver[1] if driver else 0}")
        elif driver[0] == "port":
            lines.append(f"net {ref} port {driver[1]}")
        elif net in reused:
            lines.append(f"net {ref} pin {reused[net][0]} {reused[net][1]}")
        elif driver[0] == "pin" and driver[1] in new_cells:
            cell_path = driver[1]
            name = unique("/".join([db_name(cell_path[:-1]), f"fix_net_{plain(cell_path[-1])}"]).lstrip("/"), new_nets)
            lines.append(f"net {ref} new {name}")
        elif driver[0] == "pin":
            key = register_key(driver[1])
            if is_register(new, driver[1]) and key not in old_registers:
                fail(f"{db_name(driver[1])} is read but neither old nor copied")
            owner = old_registers.get(key, driver[1])
            lines.append(f"net {ref} pin {db_name(owner)} {driver[2]}")
        return ref

    # Cells: changed or new registers and gates, and the cones behind every
    # changed endpoint
    copied = []
    for key, reason in changed:
        if key[0] == "pin" and key[1] in new_registers and key[1] not in old_registers:
            register = new_registers[key[1]]
            if register not in new_cells:
                new_cells[register] = None
                copied.append(register)
    visited = set()
    for key, reason in changed:
        stack = [new_points_net(new, key)]
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            driver = cones.driver_of(net)
            if driver[0] != "pin":
                continue
            match = reuse.get(cones.structure(net))
            if match is not None:
                reused[net] = match
                continue
            cell_path = driver[1]
            if cell_path not in new_cells:
                new_cells[cell_path] = None
                copied.append(cell_path)
            cell_type, pins = new.cells[cell_path]
            stack += [new.flat.find(pins[pin]) for pin in new.library[cell_type].inputs if pin in pins]

    taken = set()
    for cell_path in copied:
        cell_type = new.cells[cell_path][0]
        if is_register(new, cell_path):
            name = db_name(cell_path)
            if cell_type.startswith("ICG"):
                role = "gate"
            elif in_synchronizer(new.flat, cell_path):
                role = "sync"
            else:
                role = "flop"
        else:
            name = "/".join([db_name(cell_path[:-1]), f"fix_{plain(cell_path[-1])}"]).lstrip("/")
            role = "logic"
        name = unique(name, taken)
        new_cells[cell_path] = name
        lines.append(f"cell {name} {cell_type} {role}")

    # Inputs first; an output pin is written only where the copy reads its net
    for cell_path in copied:
        cell_type, pins = new.cells[cell_path]
        cell = new.library[cell_type]
        for pin in cell.inputs:
            if pin not in pins:
                continue
            net = new.flat.find(pins[pin])
            if cell.sequential and pin == "CLK":
                root = clock_root(new, cell_path)
                if root[0] == "port":
                    lines.append(f"clock {new_cells[cell_path]} port {root[1]}")
                elif root[0] == "gate" and root[1] in new_cells:
                    lines.append(f"clock {new_cells[cell_path]} net {net_ref(new.net_of(root[1], 'GCLK'))}")
                elif root[0] == "gate":
                    lines.append(f"clock {new_cells[cell_path]} gate {db_name(root[1])}")
                else:
                    fail(f"no clock port or gate behind {db_name(cell_path)}: {root}")
                continue
            lines.append(f"pin {new_cells[cell_path]} {pin} {net_ref(net)}")

    for key, reason in changed:
        if key[0] == "pin" and key[1] in new_registers and key[1] not in old_registers:
            continue
        net = new_points_net(new, key)
        if key[0] == "port":
            lines.append(f"endpoint_port {key[1]} {net_ref(net)}")
        else:
            target = old_registers.get(key[1])
            name = db_name(target) if target is not None else db_name(key[1])
            lines.append(f"endpoint {name} {key[2]} {net_ref(net)}")

    for net, ref in list(refs.items()):
        driver = new.driver.get(net)
        if driver is not None and driver[0] == "pin" and driver[1] in new_cells:
            lines.append(f"pin {new_cells[driver[1]]} {driver[2]} {ref}")

    Path(path).write_text("\n".join(lines) + "\n")
    return copied, reused


def new_points_net(design, key):
    if key[0] == "port":
        return design.flat.find(design.flat.ports[key[1]][1])
    for path, (cell_type, pins) in design.cells.items():
        if register_key(path) == key[1] and key[2] in pins:
            return design.flat.find(pins[key[2]])
    fail(f"endpoint {key} not in the new netlist")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="first closure's synthesized netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", default="pfp_top")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--instances", help="instances of the database, a name and a master a line")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    designs = []
    for path in (args.old, args.new):
        flat = flatten(read_netlist(path), args.top)
        design = Design(flat, library)
        missing = sorted({design.cells[cell][0] for cell in design.cells
                          if design.cells[cell][0] not in library and "_ASAP7_" in design.cells[cell][0]})
        if missing:
            fail(f"no Liberty for {' '.join(missing[:5])} in {path}")
        designs.append(design)
    old, new = designs

    changed, removed, clocks, cones, new_registers, old_registers = compare(old, new)
    if clocks:
        for key, old_root, new_root in clocks:
            print(f"netlist-diff: {db_name(key)} moves from clock {old_root} to {new_root}")
        fail(f"{len(clocks)} registers change clock, which the cone copy does not do")
    instances = {}
    if args.instances:
        for line in Path(args.instances).read_text().splitlines():
            fields = line.split()
            if len(fields) == 2:
                instances[fields[0]] = fields[1]
        if not instances:
            fail(f"no instance in {args.instances}")
    copied, reused = write_patch(args.patch, old, new, cones, changed, new_registers, old_registers, instances)

    def describe(key):
        if key[0] == "port":
            return f"port {key[1]}"
        owner = old_registers.get(key[1], new_registers.get(key[1], key[1]))
        return f"{db_name(owner)}/{key[2]}"

    added_registers = sorted(db_name(new_registers[key]) for key in set(new_registers) - set(old_registers))
    gone_registers = sorted(db_name(old_registers[key]) for key in set(old_registers) - set(new_registers))
    rows = [
        ("changed endpoints", len(changed)),
        ("new registers and clock gates", len(added_registers)),
        ("registers gone from the new netlist", len(gone_registers)),
        ("cells copied from the new netlist", len(copied)),
        ("nets taken from the database's gates", len(set(reused.values()))),
    ]
    with open(args.report, "w") as report:
        report.write(f"# old {args.old}\n# new {args.new}\n")
        for label, count in rows:
            report.write(f"{label:40s} {count}\n")
        report.write("\n# endpoint, reason (function: its next state differs; new: not in the old netlist)\n")
        for key, reason in changed:
            report.write(f"{describe(key)} {reason}\n")
        report.write("\n# new registers and clock gates\n")
        report.writelines(f"{name}\n" for name in added_registers)
        report.write("\n# registers of the old netlist that the new one does not have (left in place)\n")
        report.writelines(f"{name}\n" for name in gone_registers)
        report.write("\n# endpoints of the old netlist that the new one does not have\n")
        report.writelines(f"{describe(key)}\n" for key in removed)
    for label, count in rows:
        print(f"netlist-diff: {label}: {count}")
    for key, reason in changed:
        print(f"netlist-diff: {describe(key)} ({reason})")
    if not changed:
        fail("the netlists have the same next state at every register and output")


if __name__ == "__main__":
    main()
