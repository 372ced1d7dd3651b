"""Maps the difference between a routed layout and a newly synthesized netlist onto the layout's spare cells."""
import argparse
import fnmatch
import gzip
import hashlib
import itertools
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SPARE = re.compile(r"^spare_c(\d{2,})_(\d+)$")
SPARE_TIE = re.compile(r"^spare_c(\d{2,})_tie$")
SPARE_TIE_NET = re.compile(r"^spare_c(\d{2,})_tie_lo$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
MAX_PATCH_GATES = 200


class Stop(Exception):
    pass


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}       # pin or bus: input, output, internal
        self.functions = {}        # output pin: Liberty expression
        self.sequential = False
        self.next_state = None
        self.enable_pins = []      # clock gate enables
        self.compiled = {}

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def direction(self, pin):
        return self.directions.get(pin, self.directions.get(pin.split("[")[0]))


GROUP = re.compile(r'^\s*(cell|pin|bus|ff|latch|statetable|test_cell)\s*\(\s*"?([^")]*)"?\s*(?:,[^)]*)?\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(direction|function|next_state|clock_gate_enable_pin|state_function)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as source:
                lines = source.readlines()
        except OSError as error:
            raise Stop(f"cannot read the Liberty file {path}: {error.strerror}")
        cell = None
        cell_depth = 0
        stack = []                 # (group, name, depth)
        depth = 0
        for line in lines:
            group = GROUP.match(line)
            if group:
                kind, name = group.groups()
                if kind == "cell":
                    cell = Cell(name)
                    cells[name] = cell
                    cell_depth = depth + 1
                elif cell is not None and kind in ("ff", "latch", "statetable"):
                    cell.sequential = True
                stack.append((kind, name, depth + 1))
            elif cell is not None:
                attribute = ATTRIBUTE.match(line)
                if attribute and stack:
                    key, value = attribute.groups()
                    kind, name, group_depth = stack[-1]
                    in_pin = kind in ("pin", "bus") and group_depth == cell_depth + 1
                    if key == "direction" and in_pin:
                        cell.directions[name] = value.strip()
                    elif key == "function" and in_pin:
                        cell.functions[name] = value.strip()
                    elif key == "clock_gate_enable_pin" and in_pin and value.strip() == "true":
                        cell.enable_pins.append(name)
                    elif key == "next_state" and kind == "ff" and group_depth == cell_depth + 1:
                        cell.next_state = value.strip()
            depth += line.count("{") - line.count("}")
            while stack and stack[-1][2] > depth:
                stack.pop()
            if cell is not None and depth < cell_depth:
                cell = None
    return cells


# A Liberty expression becomes Python over integers of as many bits as there are patterns; M holds all ones.
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def to_python(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise Stop(f"cannot read the Liberty function {text!r}")
        tokens.append(match[1])
        position = match.end()
        if position < len(text) and text[position] == " " and match[1] not in "!(*&+|^":
            rest = text[position:].lstrip()
            if rest and rest[0] not in "'*&+|^)":
                tokens.append("*")
    names = []
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise Stop(f"unbalanced Liberty function {text!r}")
        elif token == "!":
            value = f"(M ^ {primary()})"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            if token not in names:
                names.append(token)
            value = f"v{names.index(token)}"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def xor():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def both():
        value = xor()
        while peek() in ("*", "&"):
            take()
            value = f"({value} & {xor()})"
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {both()})"
        return value

    expression = either()
    if index != len(tokens):
        raise Stop(f"cannot read the Liberty function {text!r}")
    return names, expression


def compile_function(cell, pin, text):
    key = (pin, text)
    if key not in cell.compiled:
        names, expression = to_python(text)
        arguments = ", ".join(f"v{i}" for i in range(len(names)))
        cell.compiled[key] = (names, eval(f"lambda M{', ' if names else ''}{arguments}: {expression}"))
    return cell.compiled[key]


# DESIGNS
class Design:
    """Instances with one net a pin bit, and the ports with their nets."""

    def __init__(self, kind):
        self.kind = kind
        self.instances = {}        # name: [master, {pin: net}]
        self.inputs = {}           # port: net
        self.outputs = {}          # port: net
        self.locations = {}        # instance or port: (x, y) in um
        self.constants = {}        # net: 0 or 1

    def drivers(self, cells):
        drivers = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if cell.direction(pin) == "output":
                    drivers[net] = (name, pin)
        for port, net in self.inputs.items():
            drivers[net] = ("", port)
        return drivers


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    design = Design("routed")
    section = None
    statement = []
    wiring = False
    units = 1000.0
    try:
        source = open(path)
    except OSError as error:
        raise Stop(f"cannot read the DEF {path}: {error.strerror}")
    with source:
        for line in source:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                for name in ("COMPONENTS", "PINS", "NETS"):
                    if stripped.startswith(name + " "):
                        section = name
                continue
            if not statement and stripped.startswith("END " + section):
                section = None
                continue
            # A net's connections come before its first option; its wiring is not read here.
            if section == "NETS":
                if statement and not wiring and stripped.startswith(("+", "NEW")):
                    wiring = True
                if not wiring:
                    statement.append(stripped.split(" + ")[0])
                    if " + " in stripped:
                        wiring = True
            else:
                statement.append(stripped)
            if stripped.endswith(";"):
                read_def_statement(design, section, statement, units)
                statement = []
                wiring = False
    if not design.instances:
        raise Stop(f"{path} holds no components")
    return design


def read_def_statement(design, section, lines, units):
    words = " ".join(lines).split()
    if not words or words[0] != "-":
        return
    if section == "COMPONENTS":
        name, master = unescape(words[1]), words[2]
        design.instances[name] = [master, {}]
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED") and words[i + 1] == "(":
                design.locations[name] = (int(words[i + 2]) / units, int(words[i + 3]) / units)
                break
    elif section == "PINS":
        name = unescape(words[1])
        net = unescape(words[words.index("NET") + 1]) if "NET" in words else None
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            return
        (design.outputs if direction == "OUTPUT" else design.inputs)[name] = net
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED") and words[i + 1] == "(":
                design.locations[name] = (int(words[i + 2]) / units, int(words[i + 3]) / units)
    elif section == "NETS":
        net = unescape(words[1])
        i = 2
        while i + 3 < len(words) and words[i] == "(":
            instance, pin = unescape(words[i + 1]), unescape(words[i + 2])
            if instance != "PIN":
                if instance not in design.instances:
                    raise Stop(f"the DEF's net {net} names an unknown component {instance}")
                design.instances[instance][1][pin] = net
            i += 4


def read_verilog(path, top=None):
    try:
        modules = netlist.read(path)
    except netlist.NetlistError as error:
        raise Stop(str(error))
    if top is None:
        if len(modules) != 1:
            raise Stop(f"{path} holds {len(modules)} modules; name the top")
        top = next(iter(modules))
    if top not in modules:
        raise Stop(f"{path} has no module {top}")
    module = modules[top]
    connectivity = netlist.Connectivity(module)
    design = Design("new")
    for name, (cell, pins) in module.instances.items():
        bits_of = {}
        for pin, bits in pins.items():
            if len(bits) == 1:
                bits_of[pin] = connectivity.find(bits[0])
            else:
                for index, bit in enumerate(bits):
                    bits_of[f"{pin}[{len(bits) - 1 - index}]"] = connectivity.find(bit)
        design.instances[name] = [cell, bits_of]
    for port, (direction, bits, width) in module.ports.items():
        for bit in bits:
            (design.outputs if direction == "output" else design.inputs)[bit] = connectivity.find(bit)
    for value in (0, 1):
        design.constants[f"1'b{value}"] = value
    return design, module, connectivity


# SIMULATION
def random_word(seed, key, width):
    return int.from_bytes(hashlib.shake_128(f"{seed}/{key}".encode()).digest(width // 8), "little")


class Simulation:
    """One bit-parallel run of a design from values at its cut points."""

    def __init__(self, design, cells, seed, width, held):
        self.design = design
        self.cells = cells
        self.mask = (1 << width) - 1
        self.values = {}
        for net, value in design.constants.items():
            self.values[net] = self.mask if value else 0
        for port, net in design.inputs.items():
            if port in held:
                self.values[net] = self.mask if held[port] else 0
            else:
                self.values[net] = random_word(seed, port, width)
        gates = []
        for name, (master, pins) in design.instances.items():
            cell = cells.get(master)
            if cell is None:
                if not pins or PHYSICAL.search(master):
                    continue
                raise Stop(f"no Liberty cell for {master} ({name})")
            if cell.sequential or not cell.functions:
                for pin, net in pins.items():
                    if cell.direction(pin) == "output":
                        self.values[net] = random_word(seed, f"{name}/{pin}", width)
                continue
            for pin, text in cell.functions.items():
                if pin not in pins:
                    continue
                names, function = compile_function(cell, pin, text)
                gates.append((name, pins[pin], [pins.get(input_pin) for input_pin in names], function))
        self.evaluate(gates)

    def evaluate(self, gates):
        driven = {gate[1] for gate in gates}
        # Nets that nothing drives read 0, as sign-off reads them.
        for gate in gates:
            for net in gate[2]:
                if net is not None and net not in driven and net not in self.values:
                    self.values[net] = 0
        waiting = {}
        missing = {}
        pending = []
        for gate in gates:
            nets = {net for net in gate[2] if net is not None and net not in self.values}
            if nets:
                missing[id(gate)] = len(nets)
                for net in nets:
                    waiting.setdefault(net, []).append(gate)
            else:
                pending.append(gate)
        mask = self.mask
        values = self.values
        while pending:
            name, out, inputs, function = pending.pop()
            values[out] = function(mask, *[values[net] if net is not None else 0 for net in inputs])
            for gate in waiting.pop(out, ()):
                missing[id(gate)] -= 1
                if missing[id(gate)] == 0:
                    pending.append(gate)
        if waiting:
            net = next(iter(waiting))
            left = len({id(gate) for gates in waiting.values() for gate in gates})
            raise Stop(f"{self.design.kind} netlist: {left} gates wait on a loop, such as the one through {net}")

    def state_value(self, cell, pins, held_pins):
        names, function = compile_function(cell, "next_state", cell.next_state)
        arguments = []
        for pin in names:
            if pin in held_pins:
                arguments.append(self.mask if held_pins[pin] else 0)
            else:
                arguments.append(self.values.get(pins.get(pin), 0))
        return function(self.mask, *arguments)


# COMPARE POINTS
def compare_points(design, cells, simulation, ignored_ports):
    """Each register's next state, clock gate enable, macro input and output port, with the pin that carries it."""
    points = {}
    for name, (master, pins) in design.instances.items():
        cell = cells.get(master)
        if cell is None or not pins:
            continue
        if cell.sequential and cell.next_state:
            # Scan inputs are in the next state; the function mode holds SE low.
            value = simulation.state_value(cell, pins, {"SE": 0})
            points[name] = (value, (name, "D"))
        elif cell.sequential:
            for pin in cell.enable_pins:
                points[f"{name}/{pin}"] = (simulation.values.get(pins.get(pin), 0), (name, pin))
        elif not cell.functions:
            for pin, net in pins.items():
                if cell.direction(pin) == "input":
                    points[f"{name}/{pin}"] = (simulation.values.get(net, 0), (name, pin))
    for port, net in design.outputs.items():
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in ignored_ports):
            continue
        points[port] = (simulation.values.get(net, 0), ("", port))
    return points


# PATCH
class Patch:
    def __init__(self):
        self.gates = []            # new netlist instances, outputs first
        self.boundary = {}         # new net: ("net", routed net) | ("inv", routed net) | ("const", 0 or 1)
        self.targets = []          # (point, routed instance, pin, new net)


def nearest(candidates, design, place):
    def distance(net):
        location = design.net_location(net)
        if location is None or place is None:
            return float("inf")
        return abs(location[0] - place[0]) + abs(location[1] - place[1])
    return min(candidates, key=lambda net: (distance(net), net))


def build_patch(new, new_sim, routed, routed_sim, cells, targets, routed_drivers):
    mask = new_sim.mask
    by_value = {}
    for net, value in routed_sim.values.items():
        if net in routed.constants or SPARE_TIE_NET.match(net) or net not in routed_drivers:
            continue
        if value in (0, mask):
            continue
        by_value.setdefault(value, []).append(net)
    new_drivers = new.drivers(cells)
    patch = Patch()
    chosen = set()

    def visit(net, place):
        if net in patch.boundary or net in chosen:
            return
        value = new_sim.values.get(net, 0)
        if net in new.constants or value in (0, mask):
            patch.boundary[net] = ("const", 1 if value else 0)
            return
        if value in by_value:
            patch.boundary[net] = ("net", nearest(by_value[value], routed, place))
            return
        if value ^ mask in by_value:
            patch.boundary[net] = ("inv", nearest(by_value[value ^ mask], routed, place))
            return
        driver = new_drivers.get(net)
        if driver is None or driver[0] == "":
            raise Stop(f"net {net} of the new netlist has no driver and no equal in the layout")
        instance = driver[0]
        master, pins = new.instances[instance]
        cell = cells[master]
        if cell.sequential or not cell.functions:
            raise Stop(f"the change needs {instance} ({master}), which the layout lacks; "
                       "a new register or macro is not a metal-only change")
        chosen.add(net)
        if instance not in patch.gates:
            patch.gates.append(instance)
            if len(patch.gates) > MAX_PATCH_GATES:
                raise Stop(f"the patch passed {MAX_PATCH_GATES} gates; the change is too large for spare cells")
        for pin, input_net in pins.items():
            if cell.direction(pin) == "input":
                visit(input_net, place)

    for point, instance, pin, net in targets:
        patch.targets.append((point, instance, pin, net))
        visit(net, routed.pin_location(instance, pin))
    return patch


# A target whose new function is its old one changed where a few existing nets agree is patched at its pin:
# new = old ^ D, with D a product of up to three nets of the layout, the cheapest patch there is.
DIFFERENCE_DEPTH = 8
MIN_DIFFERENCE_ONES = 8
MAX_TRIPLE_COVERS = 80


def routed_cone(routed, cells, drivers, net, depth):
    cone = []
    seen = {net}
    frontier = [net]
    for level in range(depth):
        following = []
        for item in frontier:
            driver = drivers.get(item)
            if driver is None or not driver[0]:
                continue
            master, pins = routed.instances[driver[0]]
            cell = cells.get(master)
            if cell is None or cell.sequential or not cell.functions:
                continue
            for pin, input_net in pins.items():
                if cell.direction(pin) == "input" and input_net not in seen:
                    seen.add(input_net)
                    cone.append(input_net)
                    following.append(input_net)
        frontier = following
    return cone


def find_product(d, mask, candidates, values):
    """Up to three nets, each maybe inverted, whose AND is d; or None."""
    covers = []
    for net in candidates:
        value = values[net]
        for inverted in (0, 1):
            term = value ^ mask if inverted else value
            if term & d == d and term != mask:
                covers.append((net, inverted, term))
    for size in (1, 2, 3):
        if size == 3 and len(covers) > MAX_TRIPLE_COVERS:
            break
        for terms in itertools.combinations(covers, size):
            if len({net for net, _, _ in terms}) < size:
                continue
            product = mask
            for net, inverted, term in terms:
                product &= term
            if product == d:
                return [(net, inverted) for net, inverted, _ in terms]
    return None


class DifferencePatch:
    def __init__(self):
        self.targets = []          # (point, routed instance, pin, new net, old net, form, terms)


def difference_patch(targets, routed, routed_sim, new_sim, cells, drivers, patch):
    mask = routed_sim.mask
    boundary_nets = [value for kind, value in patch.boundary.values() if kind in ("net", "inv")]
    result = DifferencePatch()
    found = []
    for point, instance, pin, net in targets:
        old_net = routed.instances[instance][1].get(pin) if instance else routed.outputs[pin]
        if old_net is None:
            return None, f"{point} has no net in the layout"
        old = routed_sim.values.get(old_net, 0)
        d = new_sim.values.get(net, 0) ^ old
        ones = bin(d).count("1")
        if ones < MIN_DIFFERENCE_ONES:
            return None, f"{point} differs on only {ones} patterns, too few to trust a product"
        candidates = []
        for item in routed_cone(routed, cells, drivers, old_net, DIFFERENCE_DEPTH) + boundary_nets:
            if item in routed_sim.values and not SPARE_TIE_NET.match(item):
                candidates.append(item)
        candidates = list(dict.fromkeys(candidates))
        # Targets that differ where another does share its product.
        terms, complemented = next(((t, c) for earlier, t, c in found if earlier == d), (None, 0))
        if terms is None:
            for inverse in (0, 1):
                terms = find_product(d ^ mask if inverse else d, mask, candidates, routed_sim.values)
                if terms is not None:
                    complemented = inverse
                    found.append((d, terms, complemented))
                    break
        if terms is None:
            return None, f"{point}: no product of up to three nets of its cone gives the difference"
        if d & ~old & mask == 0:
            form = "clear"             # new = old & ~D
        elif d & old == 0:
            form = "set"               # new = old | D
        else:
            form = "flip"              # new = old ^ D
        result.targets.append((point, instance, pin, net, old_net, form, terms, complemented))
    return result, ""


def write_difference_module(difference, path):
    inputs = {}

    def port(net):
        return inputs.setdefault(net, f"b{len(inputs)}")

    lines = []
    outputs = {}
    for point, instance, pin, net, old_net, form, terms, complemented in difference.targets:
        product = " & ".join(f"{'~' if inverted else ''}{port(term)}" for term, inverted in terms)
        d = f"~({product})" if complemented else f"({product})"
        old = port(old_net)
        expression = {"clear": f"{old} & ~{d}", "set": f"{old} | {d}", "flip": f"{old} ^ {d}"}[form]
        output = outputs.setdefault(net, f"t{len(outputs)}")
        lines.append(f"  assign {output} = {expression};")
    ports = list(inputs.values()) + list(outputs.values())
    with open(path, "w") as out:
        out.write(f"module eco_patch ({', '.join(ports)});\n")
        for name in inputs.values():
            out.write(f"  input {name};\n")
        for name in outputs.values():
            out.write(f"  output {name};\n")
        out.write("\n".join(lines) + "\nendmodule\n")
    return {name: net for net, name in inputs.items()}, {name: net for net, name in outputs.items()}


def truth_table(cell, pin, order):
    names, function = compile_function(cell, pin, cell.functions[pin])
    table = 0
    for row in range(1 << len(order)):
        values = [(row >> order.index(name)) & 1 for name in names]
        table |= (function(1, *values) & 1) << row
    return table


def direct_mapping(patch, new, cells, kinds):
    """Each patch gate as a spare kind with the same function under some order of its inputs, or None."""
    signatures = {}
    for kind in kinds:
        cell = cells[kind]
        outputs = [pin for pin in cell.outputs() if pin in cell.functions]
        if len(outputs) != 1 or cell.sequential:
            continue
        inputs = cell.inputs()
        signatures.setdefault(len(inputs), []).append((kind, inputs, outputs[0], truth_table(cell, outputs[0], inputs)))
    mapped = []
    for instance in patch.gates:
        master, pins = new.instances[instance]
        cell = cells[master]
        outputs = [pin for pin in cell.outputs() if pin in pins]
        inputs = [pin for pin in cell.inputs() if pin in pins]
        if len(outputs) != 1 or len(outputs) != len(cell.functions):
            return None
        found = None
        for kind, kind_inputs, kind_output, table in signatures.get(len(inputs), []):
            for order in itertools.permutations(inputs):
                if truth_table(cell, outputs[0], list(order)) == table:
                    found = (kind, {kind_pin: pins[pin] for kind_pin, pin in zip(kind_inputs, order)},
                             (kind_output, pins[outputs[0]]))
                    break
            if found:
                break
        if found is None:
            return None
        mapped.append(found)
    return mapped


def verilog_name(net):
    return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", net)


def verilog_expression(cell, pin, pins):
    names, expression = to_python(cell.functions[pin])
    for index, name in enumerate(names):
        expression = re.sub(rf"\bv{index}\b", verilog_name(pins[name]), expression)
    expression = re.sub(r"\(M \^ ", "(~", expression)
    expression = re.sub(r"\b0\b", "1'b0", expression)
    return re.sub(r"\bM\b", "1'b1", expression)


def write_patch_module(patch, new, cells, path):
    inputs = {}
    lines = []
    for net, (kind, value) in sorted(patch.boundary.items()):
        if kind == "const":
            lines.append(f"  assign {verilog_name(net)} = 1'b{value};")
        else:
            port = inputs.setdefault(value, f"b{len(inputs)}")
            lines.append(f"  assign {verilog_name(net)} = {'~' if kind == 'inv' else ''}{port};")
    for instance in patch.gates:
        master, pins = new.instances[instance]
        cell = cells[master]
        for pin in cell.functions:
            if pin in pins:
                lines.append(f"  assign {verilog_name(pins[pin])} = {verilog_expression(cell, pin, pins)};")
    outputs = {}
    for point, instance, pin, net in patch.targets:
        port = outputs.setdefault(net, f"t{len(outputs)}")
        lines.append(f"  assign {port} = {verilog_name(net)};")
    wires = {verilog_name(net) for net in patch.boundary}
    for instance in patch.gates:
        master, pins = new.instances[instance]
        wires |= {verilog_name(pins[pin]) for pin in cells[master].functions if pin in pins}
    wires = sorted(wires)
    ports = list(inputs.values()) + list(outputs.values())
    with open(path, "w") as out:
        out.write(f"module eco_patch ({', '.join(ports)});\n")
        for port in inputs.values():
            out.write(f"  input {port};\n")
        for port in outputs.values():
            out.write(f"  output {port};\n")
        for wire in wires:
            out.write(f"  wire {wire};\n")
        out.write("\n".join(lines) + "\nendmodule\n")
    return {port: net for net, port in inputs.items()}, {port: net for net, port in outputs.items()}


def remap(write_module, cells, kinds, command, libs, folder):
    os.makedirs(folder, exist_ok=True)
    source = os.path.join(folder, "patch_in.v")
    result = os.path.join(folder, "patch_out.v")
    input_ports, output_ports = write_module(source)
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ, ECO_REMAP_IN=source, ECO_REMAP_OUT=result, ECO_REMAP_LIBS=" ".join(libs),
                       ECO_REMAP_CELLS=" ".join(kinds), ECO_REMAP_TOP="eco_patch")
    log = os.path.join(folder, "remap.log")
    with open(log, "w") as out:
        status = subprocess.run(shlex.split(command), stdout=out, stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0 or not os.path.exists(result):
        raise Stop(f"the remap of the patch onto the spare kinds failed (exit {status}); see {log}")
    modules = netlist.read(result)
    module = modules.get("eco_patch")
    if module is None:
        raise Stop(f"{result} has no module eco_patch")
    connectivity = netlist.Connectivity(module)
    routed_of = {}
    for port, net in input_ports.items():
        routed_of[connectivity.find(port)] = ("net", net)
    routed_of[connectivity.find("1'b0")] = ("const", 0)
    routed_of[connectivity.find("1'b1")] = ("const", 1)
    mapped = []
    for name, (master, pins) in module.instances.items():
        if master not in kinds:
            raise Stop(f"the remap used {master}, which is no spare kind")
        cell = cells[master]
        inputs = {}
        output = None
        for pin, bits in pins.items():
            net = connectivity.find(bits[0])
            node = routed_of.get(net, ("patch", net))
            if cell.direction(pin) == "output":
                output = (pin, node)
            else:
                inputs[pin] = node
        mapped.append((master, inputs, output))
    outputs = {}
    for port, net in output_ports.items():
        root = connectivity.find(port)
        outputs[net] = routed_of.get(root, ("patch", root))
    return mapped, outputs


def inverter_kind(cells, kinds):
    for kind in kinds:
        cell = cells[kind]
        if len(cell.inputs()) == 1 and len(cell.functions) == 1 and not cell.sequential:
            pin = next(iter(cell.functions))
            if truth_table(cell, pin, cell.inputs()) == 0b01:
                return kind, cell.inputs()[0], pin
    raise Stop("no spare kind is an inverter, which the patch needs")


def mapped_from_direct(patch, direct, inverter):
    """Direct mapping in the form of the remap: nodes are routed nets, constants or patch nets."""
    mapped = []
    inverters = set()

    def node(net):
        if net not in patch.boundary:
            return ("patch", net)
        kind, value = patch.boundary[net]
        if kind != "inv":
            return (kind, value)
        if value not in inverters:
            inverters.add(value)
            kind, input_pin, output_pin = inverter
            mapped.append((kind, {input_pin: ("net", value)}, (output_pin, ("patch", "inv:" + value))))
        return ("patch", "inv:" + value)

    for kind, inputs, (output_pin, output_net) in direct:
        mapped.append((kind, {pin: node(net) for pin, net in inputs.items()}, (output_pin, ("patch", output_net))))
    outputs = {net: node(net) for point, instance, pin, net in patch.targets}
    return mapped, outputs


# SPARES
def free_spares(routed, cells):
    spares = []
    for name, (master, pins) in routed.instances.items():
        match = SPARE.match(name)
        if not match or master not in cells:
            continue
        cell = cells[master]
        inputs_tied = all(SPARE_TIE_NET.match(pins.get(pin) or "") for pin in cell.inputs())
        outputs_free = all(pin not in pins for pin in cell.outputs())
        if inputs_tied and outputs_free:
            spares.append((name, master, routed.locations.get(name), match[1]))
    return spares


def place_gates(mapped, outputs, targets, routed, spares, reach):
    """The nearest free spare of each gate's kind to the centroid of the pins that it joins."""
    target_places = {}
    for point, instance, pin, net in targets:
        target_places.setdefault(net, []).append((point, routed.pin_location(instance, pin)))
    patch_net_targets = {}
    for net, item in outputs.items():
        if item[0] == "patch":
            patch_net_targets.setdefault(item[1], []).extend(target_places[net])
    all_places = [place for places in target_places.values() for _, place in places if place]
    fallback = centroid(all_places)
    assignment = {}
    for round_ in range(2):
        taken = set()
        new_assignment = {}
        order = sorted(range(len(mapped)), key=lambda i: -len(gate_anchors(i, mapped, routed, patch_net_targets,
                                                                          assignment)))
        for i in order:
            kind, inputs, output = mapped[i]
            anchors = gate_anchors(i, mapped, routed, patch_net_targets, assignment)
            place = centroid(anchors) or fallback
            candidates = [spare for spare in spares if spare[1] == kind and spare[0] not in taken and spare[2]]
            if not candidates:
                raise Stop(f"no free spare {kind} is left for the patch of {describe_targets(i, mapped, patch_net_targets)}")
            best = min(candidates, key=lambda spare: (manhattan(spare[2], place), spare[0]))
            distance = manhattan(best[2], place)
            if distance > reach:
                raise Stop(f"no free spare {kind} lies within {reach:g} um of ({place[0]:.2f}, {place[1]:.2f}) for "
                           f"{describe_targets(i, mapped, patch_net_targets)}; the nearest is {best[0]} at "
                           f"({best[2][0]:.2f}, {best[2][1]:.2f}), {distance:.1f} um away")
            taken.add(best[0])
            new_assignment[i] = (best, place, distance)
        assignment = new_assignment
    return assignment


def gate_anchors(i, mapped, routed, patch_net_targets, assignment):
    kind, inputs, output = mapped[i]
    anchors = []
    for node in list(inputs.values()) + [output[1]]:
        if node[0] == "net":
            location = routed.net_location(node[1])
            if location:
                anchors.append(location)
        elif node[0] == "patch":
            for point, place in patch_net_targets.get(node[1], []):
                if place:
                    anchors.append(place)
            for j, (other_kind, other_inputs, other_output) in enumerate(mapped):
                if j == i or j not in assignment:
                    continue
                joined = other_output[1] == node or node in other_inputs.values()
                if joined:
                    anchors.append(assignment[j][0][2])
    return anchors


def fed_targets(i, mapped, patch_net_targets):
    """The targets that gate i feeds, through the gates after it."""
    points = []
    seen = set()
    nodes = [mapped[i][2][1]]
    while nodes:
        node = nodes.pop()
        if node in seen:
            continue
        seen.add(node)
        if node[0] == "patch":
            points += [point for point, _ in patch_net_targets.get(node[1], [])]
        nodes += [output[1] for kind, inputs, output in mapped if node in inputs.values()]
    return sorted(set(points))


def describe_targets(i, mapped, patch_net_targets):
    points = fed_targets(i, mapped, patch_net_targets)
    return ("target " if len(points) == 1 else "targets ") + ", ".join(points) if points else "no target"


def centroid(points):
    points = [point for point in points if point]
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# EDITS
class Edits:
    def __init__(self):
        self.disconnect = []       # (instance, pin) or ("", port)
        self.connect = []          # (instance, pin, net)
        self.create = []           # nets
        self.spares = []           # (spare, kind, location, distance)


def plan_edits(mapped, outputs, assignment, patch, routed, cells):
    edits = Edits()
    patch_nets = {}

    def net_of(node, cluster):
        kind, value = node
        if kind == "net":
            return value
        if kind == "const":
            if value:
                raise Stop("the patch needs a constant 1 on a gate input, which no spare gives")
            return f"spare_c{cluster}_tie_lo"
        if value not in patch_nets:
            patch_nets[value] = f"eco_net_{len(patch_nets)}"
            edits.create.append(patch_nets[value])
        return patch_nets[value]

    for i, (kind, inputs, output) in enumerate(mapped):
        spare, place, distance = assignment[i]
        name, master, location, cluster = spare
        edits.spares.append((name, kind, location, distance, place))
        for pin, node in inputs.items():
            net = net_of(node, cluster)
            if net != f"spare_c{cluster}_tie_lo":
                edits.connect.append((name, pin, net))
        edits.connect.append((name, output[0], net_of(output[1], cluster)))
    for point, instance, pin, net in patch.targets:
        node = outputs[net]
        edits.disconnect.append((instance, pin))
        if node[0] == "const":
            raise Stop(f"target {point} reads the constant {node[1]} on every random pattern; tie it by hand once a "
                       "formal comparison confirms it")
        edits.connect.append((instance, pin, net_of(node, None)))
    return edits


def apply_edits(routed, edits):
    """The routed design as the edits leave it, for a second simulation."""
    patched = Design("patched")
    patched.inputs = dict(routed.inputs)
    patched.outputs = dict(routed.outputs)
    patched.constants = dict(routed.constants)
    patched.instances = {name: [master, dict(pins)] for name, (master, pins) in routed.instances.items()}
    for instance, pin in edits.disconnect:
        if instance:
            patched.instances[instance][1].pop(pin, None)
        else:
            patched.outputs[pin] = None
    for instance, pin, net in edits.connect:
        if instance:
            patched.instances[instance][1][pin] = net
        else:
            patched.outputs[pin] = net
    return patched


def tcl_name(name):
    return "{" + name + "}"


def write_tcl(edits, path, summary):
    with open(path, "w") as out:
        out.write(f"# {summary}\n")
        out.write("set eco_block [ord::get_db_block]\n")
        out.write("set eco_changed_nets {}\n\n")
        out.write("proc eco_inst { name } {\n"
                  "  set inst [$::eco_block findInst $name]\n"
                  "  if { $inst eq \"NULL\" } { utl::error FLW 860 \"ECO: no instance $name\" }\n"
                  "  return $inst\n}\n\n"
                  "proc eco_net { name } {\n"
                  "  set net [$::eco_block findNet $name]\n"
                  "  if { $net eq \"NULL\" } { utl::error FLW 861 \"ECO: no net $name\" }\n"
                  "  return $net\n}\n\n"
                  "# Spares and their tie nets are dont_touch, which bars every connection, so each edit lifts it\n"
                  "# for its own step only.\n"
                  "proc eco_iterm { inst_name pin } {\n"
                  "  set iterm [[eco_inst $inst_name] findITerm $pin]\n"
                  "  if { $iterm eq \"NULL\" } { utl::error FLW 862 \"ECO: no pin $inst_name/$pin\" }\n"
                  "  return $iterm\n}\n\n"
                  "proc eco_touch { objects script } {\n"
                  "  set held {}\n"
                  "  foreach object $objects {\n"
                  "    if { $object ne \"NULL\" && [$object isDoNotTouch] } {\n"
                  "      $object setDoNotTouch 0\n"
                  "      lappend held $object\n"
                  "    }\n"
                  "  }\n"
                  "  uplevel 1 $script\n"
                  "  foreach object $held {\n"
                  "    $object setDoNotTouch 1\n"
                  "  }\n}\n\n"
                  "proc eco_disconnect { inst_name pin } {\n"
                  "  set iterm [eco_iterm $inst_name $pin]\n"
                  "  set net [$iterm getNet]\n"
                  "  if { $net ne \"NULL\" } { lappend ::eco_changed_nets [$net getName] }\n"
                  "  eco_touch [list [$iterm getInst] $net] { $iterm disconnect }\n}\n\n"
                  "proc eco_connect { inst_name pin net_name } {\n"
                  "  set iterm [eco_iterm $inst_name $pin]\n"
                  "  set old [$iterm getNet]\n"
                  "  if { $old ne \"NULL\" } {\n"
                  "    lappend ::eco_changed_nets [$old getName]\n"
                  "    eco_touch [list [$iterm getInst] $old] { $iterm disconnect }\n"
                  "  }\n"
                  "  set net [eco_net $net_name]\n"
                  "  lappend ::eco_changed_nets $net_name\n"
                  "  eco_touch [list [$iterm getInst] $net] { $iterm connect $net }\n}\n\n")
        out.write("# NEW NETS\n")
        for net in edits.create:
            out.write(f"odb::dbNet_create $eco_block {tcl_name(net)}\n")
        out.write("\n# TARGETS\n")
        for instance, pin in edits.disconnect:
            out.write(f"eco_disconnect {tcl_name(instance)} {tcl_name(pin)}\n")
        out.write("\n# SPARES AND TARGETS\n")
        for instance, pin, net in edits.connect:
            out.write(f"eco_connect {tcl_name(instance)} {tcl_name(pin)} {tcl_name(net)}\n")
        out.write("\nset eco_changed_nets [lsort -unique $eco_changed_nets]\n")
        out.write(f"puts \"ECO edits: {len(edits.spares)} spares, {len(edits.create)} new nets, "
                  "[llength $eco_changed_nets] nets with changed pins\"\n")


def add_locators(design, cells):
    drivers = design.drivers(cells)

    def net_location(net):
        driver = drivers.get(net)
        if driver is None:
            return None
        return design.locations.get(driver[0] or driver[1])

    def pin_location(instance, pin):
        return design.locations.get(instance or pin)

    design.net_location = net_location
    design.pin_location = pin_location
    return drivers


# MAIN
def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--netlist", required=True, help="new synthesized netlist")
    parser.add_argument("--top")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells and macros")
    parser.add_argument("--remap-lib", nargs="*", default=[], help="Liberty files for the remap, the spares' own")
    parser.add_argument("--remap-command", default="", help="the synthesis call that maps a patch onto the spares")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reach", type=float, default=40.0, help="um from the centroid of a gate's pins")
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "test_mode=0"])
    parser.add_argument("--ignore-port", nargs="*", default=["scan_out*"])
    parser.add_argument("--spare-kinds", nargs="*", help="masters that may serve; by default every logic master of "
                        "the layout's spares")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    if arguments.patterns % 64:
        raise Stop("--patterns must be a multiple of 64")
    start = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    report = []

    def say(line):
        print(line, flush=True)
        report.append(line)

    cells = read_liberty(arguments.lib)
    routed = read_def(arguments.def_file)
    if not arguments.spare_kinds:
        arguments.spare_kinds = sorted({master for name, (master, pins) in routed.instances.items()
                                        if SPARE.match(name) and master in cells and not cells[master].sequential})
    if not arguments.spare_kinds:
        raise Stop(f"{arguments.def_file} has no spare cells (spare_c<NN>_<i>)")
    missing = [kind for kind in arguments.spare_kinds if kind not in cells]
    if missing:
        raise Stop(f"no Liberty cell for the spare kinds {' '.join(missing)}")
    routed_drivers = add_locators(routed, cells)
    new, module, connectivity = read_verilog(arguments.netlist, arguments.top)
    add_locators(new, cells)
    say(f"ECO patch: layout {arguments.def_file}, {len(routed.instances)} components")
    say(f"ECO patch: new netlist {arguments.netlist}, {len(new.instances)} instances")
    say(f"ECO spares: kinds {' '.join(arguments.spare_kinds)}")
    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = int(value)
    for port in list(held):
        if port not in routed.inputs and port not in new.inputs:
            say(f"ECO compare: no input {port} to hold")
            del held[port]
        elif port not in routed.inputs or port not in new.inputs:
            raise Stop(f"the held input {port} is a port of only one design")

    # COMPARISON
    width = arguments.patterns
    routed_sim = Simulation(routed, cells, arguments.seed, width, held)
    new_sim = Simulation(new, cells, arguments.seed, width, held)
    routed_points = compare_points(routed, cells, routed_sim, arguments.ignore_port)
    new_points = compare_points(new, cells, new_sim, arguments.ignore_port)
    common = sorted(set(routed_points) & set(new_points))
    only_new = sorted(set(new_points) - set(routed_points))
    only_routed = sorted(set(routed_points) - set(new_points))
    say(f"ECO compare: {len(common)} points in both, {len(only_new)} only in the new netlist, "
        f"{len(only_routed)} only in the layout, {width} patterns")
    for point in only_new[:10]:
        say(f"  only in the new netlist: {point}")
    for point in only_routed[:10]:
        say(f"  only in the layout: {point}")
    if not common:
        raise Stop("the two designs share no compare point; are they the same level?")
    if only_new and any(not point.count("/") for point in only_new):
        registers = [point for point in only_new if "/" not in point]
        raise Stop(f"the new netlist has {len(registers)} registers that the layout lacks, such as {registers[0]}; "
                   "a new register needs a spare flop and a clock branch, which this stage does not make")
    targets = []
    for point in common:
        if routed_points[point][0] != new_points[point][0]:
            instance, pin = new_points[point][1]
            routed_instance, routed_pin = routed_points[point][1]
            new_net = new.instances[instance][1][pin] if instance else new.outputs[pin]
            if not routed_instance:
                routed_instance, routed_pin = port_target(routed, cells, routed_pin)
            targets.append((point, routed_instance, routed_pin, new_net))
    say(f"ECO compare: {len(targets)} targets differ")
    for point, instance, pin, net in targets:
        say(f"  target {point}: layout pin {instance}/{pin}, new net {net}")
    if not targets:
        raise Stop(f"the new netlist equals the layout at every compare point on {arguments.patterns} random patterns; "
                   "a difference that these patterns miss needs a formal comparison")

    # PATCH
    patch = build_patch(new, new_sim, routed, routed_sim, cells, targets, routed_drivers)
    say(f"ECO patch: {len(patch.gates)} gates of the new netlist, {len(patch.boundary)} boundary nets")
    for instance in patch.gates:
        say(f"  gate {instance} ({new.instances[instance][0]})")
    for net, (kind, value) in sorted(patch.boundary.items()):
        say(f"  boundary {net}: {kind} {value}")
    choices = []
    direct = direct_mapping(patch, new, cells, arguments.spare_kinds)
    if direct is not None:
        choices.append(("cone", *mapped_from_direct(patch, direct, inverter_kind(cells, arguments.spare_kinds))))
        say(f"ECO map: every gate of the cone is a spare kind, {len(choices[-1][1])} spares")
    elif arguments.remap_command:
        choices.append(("cone", *remap(lambda path: write_patch_module(patch, new, cells, path), cells,
                                       arguments.spare_kinds, arguments.remap_command, arguments.remap_lib or
                                       arguments.lib, os.path.join(arguments.out, "remap_cone"))))
        say(f"ECO map: the cone remapped onto the spare kinds, {len(choices[-1][1])} spares")
    difference, reason = difference_patch(targets, routed, routed_sim, new_sim, cells, routed_drivers, patch)
    if difference is None:
        say(f"ECO map: no patch at the target pins ({reason})")
    else:
        for point, instance, pin, net, old_net, form, terms, complemented in difference.targets:
            product = " & ".join(("!" if inverted else "") + term for term, inverted in terms)
            say(f"  difference {point}: {form} {old_net} by {'!' if complemented else ''}({product})")
        if arguments.remap_command:
            choices.append(("difference", *remap(lambda path: write_difference_module(difference, path), cells,
                                                 arguments.spare_kinds, arguments.remap_command,
                                                 arguments.remap_lib or arguments.lib,
                                                 os.path.join(arguments.out, "remap_difference"))))
            say(f"ECO map: the difference remapped onto the spare kinds, {len(choices[-1][1])} spares")
    if not choices:
        raise Stop("the patch needs a remap onto the spare kinds, and no --remap-command is given")
    name, mapped, outputs = min(choices, key=lambda choice: (len(choice[1]), choice[0] != "difference"))
    say(f"ECO map: the {name} patch, {len(mapped)} spares")

    # SPARES
    spares = free_spares(routed, cells)
    say(f"ECO spares: {len(spares)} free spare cells in the layout")
    assignment = place_gates(mapped, outputs, patch.targets, routed, spares, arguments.reach)
    edits = plan_edits(mapped, outputs, assignment, patch, routed, cells)
    for name, kind, location, distance, place in edits.spares:
        say(f"  spare {name} {kind} at ({location[0]:.3f}, {location[1]:.3f}) um, {distance:.2f} um from "
            f"the centroid ({place[0]:.2f}, {place[1]:.2f})")

    # CHECK
    # The patched layout must equal the new netlist on patterns of another seed at every compare point.
    seed = arguments.seed + 1000
    patched = apply_edits(routed, edits)
    patched_sim = Simulation(patched, cells, seed, width, held)
    check_sim = Simulation(new, cells, seed, width, held)
    patched_points = compare_points(patched, cells, patched_sim, arguments.ignore_port)
    check_points = compare_points(new, cells, check_sim, arguments.ignore_port)
    differ = [point for point in common if patched_points[point][0] != check_points[point][0]]
    if differ:
        raise Stop(f"the patched layout still differs at {len(differ)} points, such as {differ[0]}")
    say(f"ECO check: the patched layout equals the new netlist at all {len(common)} points on {width} fresh random "
        "patterns; this is a simulation, and sign-off's equivalence check proves the patch")

    changed = set()
    for instance, pin in edits.disconnect:
        changed.add(routed.instances[instance][1].get(pin) if instance else routed.outputs[pin])
    for instance, pin, net in edits.connect:
        changed.add(net)
        if instance:
            changed.add(routed.instances[instance][1].get(pin))
    changed.discard(None)
    say(f"ECO nets: {len(changed)} nets change pins: {' '.join(sorted(changed))}")
    summary = (f"{len(patch.targets)} targets, {len(edits.spares)} spares, {len(edits.create)} new nets, "
               f"from {os.path.basename(arguments.netlist)} onto {os.path.basename(arguments.def_file)}")
    write_tcl(edits, os.path.join(arguments.out, "eco_edits.tcl"), summary)
    say(f"ECO patch: {summary}, {time.time() - start:.0f} s")
    with open(os.path.join(arguments.out, "eco_patch.rpt"), "w") as out:
        out.write("\n".join(report) + "\n")


def port_target(routed, cells, port):
    """An output port's net is driven by its port buffer, whose input is what the patch drives."""
    net = routed.outputs[port]
    for name, (master, pins) in routed.instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        inputs = [pin for pin in cell.inputs() if pin in pins]
        if any(pins.get(pin) == net for pin in cell.outputs()) and len(inputs) == 1:
            if cell.functions.get(cell.outputs()[0], "").strip() == inputs[0]:
                return name, inputs[0]
    return "", port


if __name__ == "__main__":
    try:
        main()
    except Stop as stop:
        print(f"ECO stop: {stop}", file=sys.stderr)
        sys.exit(1)
