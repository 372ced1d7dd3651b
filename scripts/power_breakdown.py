import argparse
import collections
import csv
import gzip
import json
import os
import re
import sys
import tomllib

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

TOLERANCE = 0.001                      # of sign-off's power_mw
CLOCK_SLEW_PS = 30.0                   # at the register clock pins; the SLVT flops' tables rise with it
FREE_RUNNING = 0.99                    # of the root clock's transitions, for a register clocked every cycle
RARELY = 0.01                          # output changes per cycle, for a register that is nearly idle

INSTANCES_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# UNITS
# Registers, clock gates and macros keep their RTL path, so a name gives the unit. The first match wins.
UNITS = {
    "isect_tile": [
        ("u_stream", r"u_stream\."),
        ("u_chain", r"u_chain\."),
        ("u_div", r"u_engine\.u_div\."),
        ("g_add", r"u_engine\.g_add\["),
        ("g_mul", r"u_engine\.g_mul\["),
        ("g_store", r"u_engine\.g_store(_gate)?\["),
        ("ray_q", r"u_engine\.(ray_q\[|u_ray_gate\.)"),
        ("select_q", r"u_engine\.select_q\["),
        ("g_finish", r"u_engine\.g_finish\["),
        ("records", r"u_engine\.record_q\["),
        ("phase", r"u_engine\.phase_q\["),
        ("engine control", r"u_engine\."),
        ("spare cells", r"spare_c"),
    ],
    "isect_array": [
        ("request intake", r"u_req_intake\."),
        ("ray store and lists", r"u_ray_store\.|u_ray_lists\."),
        ("leaf directory and buffers", r"u_leaf_dir\.|g_leaf_buffer\["),
        ("ray setup", r"u_dispatcher\.u_ray_setup\."),
        ("dispatchers", r"u_dispatcher\."),
        ("hit return", r"u_hit_return\."),
        # The ray count and idle flag stand at the top and feed only the status register.
        ("cfg regs", r"u_cfg_regs\.|rays_held\[|status_idle\$"),
        ("clock/reset", r"u_clk_div\.|u_reset_pipe\."),
        ("tiles", r"u_tile_r\d+c\d+$"),
        ("spare cells", r"spare_c"),
    ],
}
SHARED_CLOCK = {"isect_tile": "clock tree", "isect_array": "clock/reset"}
TILE_UNIT = "tiles"

# Cells that timing and port repair insert, by the names the flow gives them.
REPAIR_KINDS = [
    ("hold buffers", r"hold\d+$"),
    ("setup rebuffering", r"rebuffer\d+$"),
    ("remapped gates", r"remap\d+$"),
    ("slew and load buffers", r"load_slew\d+$"),
    ("port buffers", r"(input|output|port_input|port_output|port_mend)\d+$"),
]
SLVT = re.compile(r"_ASAP7_75t_SL$")


class BreakdownError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"missing file {path}")
    return path


def read_text(path):
    need(path)
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as source:
            return source.read()
    with open(path) as source:
        return source.read()


# SIGN-OFF RUN
def read_report(run):
    path = need(os.path.join(run, "report.json"))
    with open(path) as source:
        report = json.load(source)
    power = report.get("checks", {}).get("power")
    if power is None:
        raise BreakdownError(f"{path}: the run has no power check")
    if power.get("status") != "pass":
        texts = "; ".join(item.get("text", "") for item in power.get("items", []))
        raise BreakdownError(f"{path}: the power check says {power.get('status')}: {texts}")
    figures = report.get("figures", {})
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise BreakdownError(f"{path}: no figure {name}")
    return report["name"], figures


def read_instances(path):
    need(path)
    with open(path) as source:
        lines = source.read().split("\n")
    if lines[-1] != "":
        raise BreakdownError(f"{path}:{len(lines)}: the file ends inside a line")
    lines.pop()
    if not lines or lines[0].split("\t") != INSTANCES_HEADER:
        raise BreakdownError(f"{path}:1: header is not {' '.join(INSTANCES_HEADER)}")
    instances = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6 or not fields[0] or not fields[1]:
            raise BreakdownError(f"{path}:{number}: cannot read {line[:80]!r}")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise BreakdownError(f"{path}:{number}: cannot read {line[:80]!r}") from None
        # The timer adds in single precision.
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
            raise BreakdownError(f"{path}:{number}: total is not the sum of its parts")
        if fields[0] in instances:
            raise BreakdownError(f"{path}:{number}: {fields[0]} stands twice")
        instances[fields[0]] = (fields[1], internal, switching, leakage)
    return instances


def read_power_script(path):
    text = read_text(path)
    libraries = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    annotate = re.search(r'^set ::so::annotate "([^"]+)"$', text, re.M)
    if libraries is None or annotate is None:
        raise BreakdownError(f"{path}: no Liberty list or activity file")
    return re.findall(r'"([^"]+)"', libraries.group(1)), annotate.group(1)


# The activity file sets one array entry a pin or port, then hands them to the timer in this loop.
ACTIVITY_ENTRY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_LOOP = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] "
    "sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


def read_activity(path):
    pins = {}
    ports = {}
    loop = []
    with open(need(path)) as source:
        for number, line in enumerate(source, start=1):
            entry = ACTIVITY_ENTRY.match(line.rstrip("\n"))
            if entry is None:
                loop.append(line.strip())
                if loop != ACTIVITY_LOOP[:len(loop)]:
                    raise BreakdownError(f"{path}:{number}: cannot read {line.strip()[:80]!r}")
                continue
            if loop:
                raise BreakdownError(f"{path}:{number}: an entry after the loop")
            name = entry.group(1).replace("\\", "")
            try:
                value = (float(entry.group(2)), float(entry.group(3)))
            except ValueError:
                raise BreakdownError(f"{path}:{number}: cannot read {line.strip()[:80]!r}") from None
            instance, dot, pin = name.rpartition(".")
            if dot:
                pins[(instance, pin)] = value
            else:
                ports[name] = value
    if loop != ACTIVITY_LOOP:
        raise BreakdownError(f"{path}: the loop that applies the activity is missing or cut short")
    return pins, ports


def read_clock_groups(path):
    groups = collections.defaultdict(set)
    finished = False
    with open(need(path)) as source:
        for line in source:
            if line.startswith("GROUP "):
                words = line.split(None, 2)
                if len(words) != 3:
                    raise BreakdownError(f"{path}: cannot read {line.strip()!r}")
                groups[words[1]].add(words[2].strip())
            elif line.startswith("SCRIPT FINISHED"):
                finished = True
    if not finished:
        raise BreakdownError(f"{path}: the script did not finish")
    return groups


def read_clock_roots(path):
    text = read_text(path)
    roots = []
    for name, target in re.findall(r"^create_clock -name (\S+) .*\[get_ports \{([^}]+)\}\]\s*$", text, re.M):
        roots.append((name, None, target))
    for name, target in re.findall(r"^create_generated_clock -name (\S+) .*\[get_pins \{([^}]+)\}\]\s*$", text,
                                   re.M):
        instance, _, pin = target.replace("\\", "").rpartition("/")
        roots.append((name, instance, pin))
    if not any(instance is None for _, instance, _ in roots):
        raise BreakdownError(f"{path}: no clock on a port")
    return roots


def read_macros(config):
    """Macro cells and hardened blocks of the configuration and its includes, and the power in mW that sign-off
    adds to each instance."""
    adders = {}
    macros = set()
    reports = {}
    pending = [config]
    while pending:
        path = pending.pop()
        with open(need(path if os.path.isabs(path) else os.path.join(REPOSITORY, path)), "rb") as source:
            settings = tomllib.load(source)
        include = settings.get("include", [])
        pending.extend([include] if isinstance(include, str) else include)
        adders.update(settings.get("power", {}).get("macro_mw", {}))
        for macro in settings.get("macro", []):
            macros.add(macro["name"])
            if "report" in macro:
                reports[macro["name"]] = macro["report"]
    # A hardened block with no figure of its own counts at its own run's power.
    for name, report in reports.items():
        if name not in adders:
            with open(need(os.path.join(REPOSITORY, report))) as source:
                adders[name] = json.load(source)["checks"]["power"]["figures"]["power_mw"]["value"]
    return macros, set(reports), adders


# LIBERTY
BRACE = re.compile(r"[{}]")


def braces(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[start:match.end()]
    raise BreakdownError("a Liberty group is not closed")


def table_values(text):
    return [float(value) for value in re.sub(r'[\s"\\]', "", text).split(",") if value]


class Cell:
    def __init__(self, name, body, energy_j, time_s):
        self.name = name
        self.time_s = time_s
        self.pins = {}
        self.clock_pins = set()
        self.sequential = re.search(r"\bff\s*\(", body) is not None
        self.clock_power = []
        for header in re.finditer(r'\b(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body):
            group = braces(body, header.end() - 1)
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", group)
            if direction is None:
                raise BreakdownError(f"Liberty cell {name}: pin {header.group(2)} has no direction")
            self.pins.setdefault(header.group(2), direction.group(1))
            if header.group(1) == "pin" and re.search(r"[\s;{]clock\s*:\s*true", group):
                self.clock_pins.add(header.group(2))
                if self.sequential:
                    self.clock_power += self.read_clock_power(group, energy_j)
        if self.sequential and not self.clock_power:
            raise BreakdownError(f"Liberty cell {name}: no internal power at the clock pin")

    def read_clock_power(self, group, energy_j):
        tables = []
        for header in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", group):
            power = braces(group, header.end() - 1)
            when = re.search(r'\bwhen\s*:\s*"([^"]*)"', power)
            edges = []
            for edge in re.finditer(r"\b(rise_power|fall_power)\s*\(\s*(\w*)\s*\)\s*\{", power):
                body = braces(power, edge.end() - 1)
                values = re.search(r"\bvalues\s*\(([^)]*)\)", body)
                index = re.search(r"\bindex_1\s*\(([^)]*)\)", body)
                if values is None:
                    raise BreakdownError(f"Liberty cell {self.name}: a clock pin table has no values")
                values = [value * energy_j for value in table_values(values.group(1))]
                slews = [value * self.time_s for value in table_values(index.group(1))] if index else [0.0]
                if len(slews) != len(values):
                    raise BreakdownError(f"Liberty cell {self.name}: a clock pin table is not one-dimensional")
                edges.append((slews, values))
            if not edges:
                raise BreakdownError(f"Liberty cell {self.name}: clock pin power without a table")
            tables.append((parse_when(when.group(1)) if when else None, edges))
        return tables

    def direction(self, pin):
        direction = self.pins.get(pin)
        if direction is None:
            direction = self.pins.get(re.sub(r"\[\d+\]$", "", pin))
        return direction


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        # Tables are energies in the library's capacitance unit times its voltage unit squared.
        capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        volts = re.search(r'voltage_unit\s*:\s*"?1(m?)V"?', text)
        if capacitance is None or volts is None:
            raise BreakdownError(f"{path}: no capacitance or voltage unit")
        farads = float(capacitance.group(1)) * {"ff": 1e-15, "pf": 1e-12}[capacitance.group(2).lower()]
        energy_j = farads * (1e-3 if volts.group(1) else 1.0) ** 2
        time = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
        if time is None:
            raise BreakdownError(f"{path}: no time unit")
        time_s = {"ps": 1e-12, "ns": 1e-9}[time.group(1)]
        for header in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = header.group(1)
            if name in wanted and name not in cells:
                cells[name] = Cell(name, braces(text, header.end() - 1), energy_j, time_s)
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise BreakdownError(f"no Liberty view of {', '.join(missing[:5])}")
    return cells


def parse_when(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!*&|+^()']|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def term():
        token = take()
        if token == "!":
            node = ("not", term())
        elif token == "(":
            node = either()
            if take() != ")":
                raise BreakdownError(f"cannot read the condition {text!r}")
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise BreakdownError(f"cannot read the condition {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = term()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, term())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(tokens):
        raise BreakdownError(f"cannot read the condition {text!r}")
    return tree


def duty(tree, probability):
    """The timer's duty of a condition, taking pins as independent."""
    kind = tree[0]
    if kind == "pin":
        return probability(tree[1])
    if kind == "not":
        return 1.0 - duty(tree[1], probability)
    left, right = duty(tree[1], probability), duty(tree[2], probability)
    return left * right if kind == "and" else left + right - left * right


def interpolate(slews, values, slew):
    if len(values) == 1:
        return values[0]
    for index in range(len(slews) - 1):
        if slew <= slews[index + 1] or index == len(slews) - 2:
            low, high = slews[index], slews[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (slew - low) / (high - low)


# DEF
def read_def(path):
    components = {}
    nets = []
    section = None
    expected = {}
    statement = None
    wiring = False
    with open(need(path)) as source:
        for number, line in enumerate(source, start=1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS") and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    expected[section] = int(words[1])
                continue
            if words[0] == "END" and words[1:] == [section]:
                if statement is not None:
                    raise BreakdownError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            if statement is None:
                if words[0] != "-" or len(words) < 2:
                    raise BreakdownError(f"{path}:{number}: cannot read {line.strip()[:80]!r}")
                statement = [word.replace("\\", "") for word in words[1:]]
                wiring = False
            elif not wiring:
                statement += [word.replace("\\", "") for word in words]
            if section == "COMPONENTS":
                if len(statement) < 2:
                    raise BreakdownError(f"{path}:{number}: cannot read {line.strip()[:80]!r}")
                if statement[-1] == ";" or line.rstrip().endswith(";"):
                    components[statement[0]] = statement[1]
                    statement = None
                continue
            # A net lists its connections, then its options and wires up to the semicolon.
            if not wiring:
                cut = next((index for index, word in enumerate(statement) if word.startswith("+") or word == ";"),
                           None)
                if cut is not None:
                    connections = statement[1:cut]
                    wiring = True
                    if len(connections) % 4 or any(connections[index] != "(" or connections[index + 3] != ")"
                                                   for index in range(0, len(connections), 4)):
                        raise BreakdownError(f"{path}:{number}: cannot read the connections of {statement[0]}")
                    nets.append((statement[0], [(None if connections[index + 1] == "PIN" else connections[index + 1],
                                                 connections[index + 2])
                                                for index in range(0, len(connections), 4)]))
            if line.rstrip().endswith(";"):
                if not wiring:
                    raise BreakdownError(f"{path}:{number}: cannot read the net {statement[0]}")
                statement = None
    if section is not None:
        raise BreakdownError(f"{path}: the file ends inside {section}")
    if expected.get("COMPONENTS") != len(components) or expected.get("NETS") != len(nets):
        raise BreakdownError(f"{path}: {len(components)} components and {len(nets)} nets against the "
                             f"{expected.get('COMPONENTS')} and {expected.get('NETS')} announced")
    return components, nets


# NETLIST
class Netlist:
    def __init__(self, components, nets, cells):
        self.cells = {instance: cells.get(cell) for instance, cell in components.items()}
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.ports = set()
        self.port_nets = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for net, connections in nets:
            for instance, pin in connections:
                if instance is None:
                    self.ports.add(net)
                    self.port_nets[pin].append(net)
                    continue
                cell = self.cells.get(instance)
                if instance not in self.cells:
                    raise BreakdownError(f"net {net} reaches {instance}, which is no component")
                direction = cell.direction(pin) if cell else None
                if direction is None:
                    raise BreakdownError(f"no direction for pin {pin} of {instance}")
                if direction == "output":
                    self.driver[net] = (instance, pin)
                    self.outputs[instance].append((pin, net))
                else:
                    self.sinks[net].append((instance, pin))
                    self.inputs[instance].append((pin, net))


def trace_clocks(netlist, roots, macros):
    """Cells on clock nets up to the register and macro clock pins, and each register's root clock."""
    clock_cells = set()
    registers = {}
    queue = collections.deque()
    for name, instance, pin in roots:
        if instance is None:
            queue.extend((net, name) for net in netlist.port_nets[pin])
        else:
            clock_cells.add(instance)
            queue.extend((net, name) for out, net in netlist.outputs[instance] if out == pin)
    seen = set()
    while queue:
        net, root = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.sinks[net]:
            cell = netlist.cells[instance]
            if instance in macros:
                continue
            if cell.sequential:
                if pin in cell.clock_pins:
                    registers.setdefault(instance, root)
                continue
            clock_cells.add(instance)
            queue.extend((out, root) for _, out in netlist.outputs[instance])
    return clock_cells, registers


def walk(netlist, start, step, endpoint):
    """Union of endpoint labels over the cone that step() opens from each cell, memoised, without recursion."""
    memo = {}
    for first in start:
        if first in memo:
            continue
        stack = [(first, iter(step(first)))]
        memo[first] = None
        labels = {first: set()}
        while stack:
            cell, neighbours = stack[-1]
            advanced = False
            for neighbour in neighbours:
                label = endpoint(neighbour)
                if label is not None:
                    labels[cell] |= label
                elif neighbour in memo:
                    if memo[neighbour] is not None:
                        labels[cell] |= memo[neighbour]
                else:
                    memo[neighbour] = None
                    labels[neighbour] = set()
                    stack.append((neighbour, iter(step(neighbour))))
                    advanced = True
                    break
            if not advanced:
                stack.pop()
                memo[cell] = frozenset(labels.pop(cell))
                if stack:
                    labels[stack[-1][0]] |= memo[cell]
    return memo


# BREAKDOWN
def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group and by unit.")
    parser.add_argument("run", help="folder of a sign-off run that passed its power check")
    parser.add_argument("def_file", metavar="def", help="the level's final DEF")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--out", required=True, help="folder for the CSV and RST tables")
    parser.add_argument("--clock-slew-ps", type=float, default=CLOCK_SLEW_PS)
    arguments = parser.parse_args()
    try:
        breakdown(arguments)
    except BreakdownError as error:
        print(f"power_breakdown: FAIL: {error}", file=sys.stderr)
        sys.exit(1)


def breakdown(arguments):
    run = arguments.run
    top, figures = read_report(run)
    if top not in UNITS:
        raise BreakdownError(f"no units for {top}")
    instances = read_instances(os.path.join(run, "power", "instances.tsv"))
    libraries, annotate = read_power_script(os.path.join(run, "power", "power.tcl"))
    activity, port_activity = read_activity(annotate)
    groups = read_clock_groups(os.path.join(run, "power", "clocks.log"))
    roots = read_clock_roots(os.path.join(run, "power", "mode.sdc"))
    macro_cells, hardened, adders = read_macros(arguments.config)
    components, nets = read_def(arguments.def_file)

    if set(components) != set(instances):
        missing = sorted(set(components) ^ set(instances))
        raise BreakdownError(f"the DEF and instances.tsv differ in {len(missing)} instances, e.g. {missing[0]}")
    for name, (cell, *_) in instances.items():
        if components[name] != cell:
            raise BreakdownError(f"{name} is {components[name]} in the DEF and {cell} in instances.tsv")
    used = {cell for cell in components.values()}
    cells = read_liberty(libraries, {cell for cell in used if not re.match(r"(FILLER|DECAP|TAPCELL)", cell)})
    netlist = Netlist(components, nets, cells)

    # Macros carry no logic of their own here: their power is the Liberty view's plus sign-off's figure.
    macros = {name for name, cell in components.items() if cell in macro_cells}
    tiles = {name for name in macros if components[name] in hardened}
    srams = macros - tiles
    unit_rules = [(unit, re.compile(pattern)) for unit, pattern in UNITS[top]]

    def named_unit(name):
        return next((unit for unit, rule in unit_rules if rule.match(name)), None)

    # CLOCK NETWORK
    clock_cells, register_roots = trace_clocks(netlist, roots, macros)
    if clock_cells != groups["clock"]:
        extra = sorted(clock_cells - groups["clock"])[:3]
        short = sorted(groups["clock"] - clock_cells)[:3]
        raise BreakdownError(f"the traced clock network differs from sign-off's clock group: extra {extra}, "
                             f"missing {short}")
    registers = {name for name in components if cells.get(components[name]) and cells[components[name]].sequential}
    # Sign-off's timer counts the macros among the registers, and their power apart.
    if registers != groups["sequential"] - macros:
        raise BreakdownError(f"the registers differ from sign-off's sequential group "
                             f"({len(registers)} against {len(groups['sequential'] - macros)})")
    root_density = {}
    for name, instance, pin in roots:
        key = (instance, pin) if instance else None
        value = activity.get(key) if key else port_activity.get(pin)
        if value is None:
            raise BreakdownError(f"no activity at the clock root {pin}")
        root_density[name] = value[0]

    # CLOCK PINS
    def pin_activity(instance, pin):
        value = activity.get((instance, pin))
        if value is None:
            raise BreakdownError(f"no activity at {instance}.{pin}")
        return value

    # The timer averages the rise and fall tables of each condition and weighs it by the condition's duty.
    slews = [arguments.clock_slew_ps * scale * 1e-12 for scale in (1.0, 0.5, 2.0)]

    def clock_pin_power(instance):
        cell = cells[components[instance]]
        if len(cell.clock_pins) != 1:
            raise BreakdownError(f"{cell.name} has {len(cell.clock_pins)} clock pins")
        density = pin_activity(instance, next(iter(cell.clock_pins)))[0]
        power = [0.0, 0.0, 0.0]
        for condition, edges in cell.clock_power:
            share = duty(condition, lambda pin: pin_activity(instance, pin)[1]) if condition else 1.0
            for index, slew in enumerate(slews):
                energy = sum(interpolate(times, values, slew) for times, values in edges) / len(edges)
                power[index] += energy * share * density
        return power

    clock_pin_table = {name: clock_pin_power(name) for name in registers}
    clock_pins = {name: power[0] for name, power in clock_pin_table.items()}
    clock_pins_low = sum(power[1] for power in clock_pin_table.values())
    clock_pins_high = sum(power[2] for power in clock_pin_table.values())

    def outputs_still(instance):
        return all(pin_activity(instance, pin)[0] == 0.0 for pin, _ in netlist.outputs[instance])

    # Registers whose pins other than the clock never move draw internal power at the clock pin alone.
    still = [name for name in registers if clock_pins[name] > 0 and outputs_still(name)
             and all(pin_activity(name, pin)[0] == 0.0 for pin, _ in netlist.inputs[name]
                     if pin not in cells[components[name]].clock_pins)]
    still_derived = sum(clock_pins[name] for name in still)
    still_signoff = sum(instances[name][1] for name in still)

    # GROUPS
    spares = {name for name in components if named_unit(name) == "spare cells"}
    table = collections.OrderedDict((group, [0.0, 0.0, 0.0]) for group in (
        "clock network", "register clock pins", "registers, the rest", "combinational logic", "spare cells",
        "SRAM macros", "hardened tiles"))
    group_of = {}
    for name, (cell, internal, switching, leakage) in instances.items():
        if name in clock_cells:
            group = "clock network"
        elif name in spares:
            group = "spare cells"
        elif name in registers:
            table["register clock pins"][0] += clock_pins[name]
            internal -= clock_pins[name]
            group = "registers, the rest"
        elif name in srams:
            group = "SRAM macros"
        elif name in tiles:
            group = "hardened tiles"
        else:
            group = "combinational logic"
        group_of[name] = group
        for index, value in enumerate((internal, switching, leakage)):
            table[group][index] += value
    added = {}
    for name in macros:
        if components[name] in adders:
            group = "hardened tiles" if name in tiles else "SRAM macros"
            added[group] = added.get(group, 0.0) + adders[components[name]] * 1e-3
        elif name in tiles:
            raise BreakdownError(f"no power figure for the hardened block {name}")
    if not srams:
        table.pop("SRAM macros")
    if not tiles:
        table.pop("hardened tiles")
    total = sum(sum(row) for row in table.values()) + sum(added.values())
    if abs(total * 1e3 - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
        raise BreakdownError(f"the groups add up to {total * 1e3:.4f} mW and sign-off reads "
                             f"{figures['power_mw']:.4f} mW")

    # UNITS OF THE FLATTENED CELLS
    unit_of = {name: named_unit(name) for name in components}
    unnamed = sorted(name for name in registers | macros if unit_of[name] is None)
    if unnamed:
        raise BreakdownError(f"{len(unnamed)} registers or macros match no unit, e.g. {unnamed[0]}")

    def fan_out(instance):
        return [sink for _, net in netlist.outputs[instance] for sink, _ in netlist.sinks[net]] + \
               [None for _, net in netlist.outputs[instance] if net in netlist.ports]

    def fan_in(instance):
        return [netlist.driver[net][0] if net in netlist.driver else None for _, net in netlist.inputs[instance]]

    def endpoint(neighbour):
        if neighbour is None:
            return {"ports"}
        if unit_of[neighbour] is not None:
            return {unit_of[neighbour]}
        if neighbour in clock_cells or neighbour in registers:
            return set()
        return None

    flat = [name for name in components if unit_of[name] is None and name not in clock_cells]
    flat_cells = set(flat)
    forward = walk(netlist, flat, fan_out, endpoint)
    backward = walk(netlist, flat, fan_in, endpoint)
    rule = {}
    for name in flat:
        reached = forward[name] - {"ports"}
        feeding = backward[name] - {"ports"}
        if len(reached) == 1:
            unit_of[name], rule[name] = next(iter(reached)), "fan-out"
        elif len(feeding) == 1:
            unit_of[name], rule[name] = next(iter(feeding)), "fan-in"
        else:
            unit_of[name], rule[name] = "shared logic", "none"

    # A clock cell belongs to a unit when every register below it does.
    def clock_fan_out(instance):
        return [sink for _, net in netlist.outputs[instance] for sink, _ in netlist.sinks[net]]

    def clock_endpoint(neighbour):
        if neighbour in clock_cells:
            return None
        if neighbour in registers or neighbour in macros:
            return {unit_of[neighbour] if neighbour not in tiles else TILE_UNIT}
        return set()

    clocked = walk(netlist, [name for name in clock_cells if named_unit(name) is None], clock_fan_out,
                   clock_endpoint)
    for name, reached in clocked.items():
        if named_unit(name) is not None:
            continue
        only = reached - {TILE_UNIT, "spare cells"}
        unit_of[name] = next(iter(only)) if len(only) == 1 and not reached & {TILE_UNIT} else SHARED_CLOCK[top]

    # UNIT TABLE
    order = [unit for unit, _ in UNITS[top] if unit not in (TILE_UNIT, "spare cells")]
    units = collections.OrderedDict(
        (unit, {"registers": 0.0, "pins": 0.0, "clock": 0.0, "logic": 0.0, "macros": 0.0, "count": 0})
        for unit in order + [SHARED_CLOCK[top], "shared logic", TILE_UNIT, "spare cells"] + sorted(srams))
    if not tiles:
        units.pop(TILE_UNIT)
    for name, (cell, internal, switching, leakage) in instances.items():
        power = internal + switching + leakage
        if name in srams:
            row, column = units[name], "macros"
            power += adders.get(cell, 0.0) * 1e-3
        elif name in tiles:
            row, column = units[TILE_UNIT], "macros"
            power += adders[cell] * 1e-3
        else:
            row = units[unit_of[name]]
            column = "clock" if name in clock_cells else "registers" if name in registers else "logic"
            if name in registers:
                row["count"] += 1
                row["pins"] += clock_pins[name]
        row[column] += power
    unit_total = sum(row["registers"] + row["clock"] + row["logic"] + row["macros"] for row in units.values())
    if abs(unit_total - total) > 1e-9 * max(total, 1.0) + 1e-12:
        raise BreakdownError("the units do not add up to the groups")

    flat_power = sum(sum(instances[name][1:]) for name in flat)
    by_rule = collections.Counter()
    count_by_rule = collections.Counter()
    for name in flat:
        power = sum(instances[name][1:])
        by_rule[rule[name]] += power
        if power > 0:
            count_by_rule[rule[name]] += 1

    # REGISTERS THAT NEVER TOGGLE
    idle = collections.OrderedDict()
    for unit in order:
        idle[unit] = {"registers": 0, "never": 0, "never_free": 0, "free": 0, "free_mw": 0.0, "never_free_mw": 0.0}
    free_running = set()
    never = set()
    rarely = set()
    holding_mw = 0.0
    for name in registers - spares:
        row = idle[unit_of[name]]
        row["registers"] += 1
        clock_pin = next(iter(cells[components[name]].clock_pins))
        root = register_roots.get(name)
        is_free = root is not None and pin_activity(name, clock_pin)[0] >= FREE_RUNNING * root_density[root]
        # Output changes per clock cycle, at most one.
        changes = 0.0
        if root is not None:
            changes = min(1.0, max(pin_activity(name, pin)[0] for pin, _ in netlist.outputs[name]) * 2.0
                          / root_density[root]) if netlist.outputs[name] else 0.0
        if changes < RARELY:
            rarely.add(name)
        if is_free:
            free_running.add(name)
            row["free"] += 1
            row["free_mw"] += clock_pins[name] * 1e3
            holding_mw += clock_pins[name] * (1.0 - changes) * 1e3
        if outputs_still(name):
            never.add(name)
            row["never"] += 1
            if is_free:
                row["never_free"] += 1
                row["never_free_mw"] += clock_pins[name] * 1e3

    # LEVERS
    def only_into(chosen):
        def endpoint_flag(neighbour):
            if neighbour is None or neighbour in macros:
                return {False}
            if neighbour in registers:
                return {neighbour in chosen}
            if neighbour in clock_cells:
                return {False}
            return None if neighbour in flat_cells else {False}
        flags = walk(netlist, flat, fan_out, endpoint_flag)
        return sum(sum(instances[name][1:]) for name in flat if flags[name] == {True}) * 1e3

    logic_into_never = only_into(never)
    logic_into_gated = only_into(registers - free_running - spares)
    logic_into_rarely = only_into(rarely)
    repair = []
    for kind, pattern in REPAIR_KINDS:
        matched = [name for name in components if re.match(pattern, name) and name not in clock_cells]
        repair.append((kind, len(matched), sum(sum(instances[name][1:]) for name in matched) * 1e3))
    leakage = sum(instance[3] for instance in instances.values()) * 1e3
    slvt_leakage = sum(instance[3] for instance in instances.values() if SLVT.search(instance[0])) * 1e3
    clock_network = table["clock network"]

    # REPORT
    mw = 1e3
    group_rows = []
    for group, (internal, switching, leakage_w) in table.items():
        extra = added.get(group, 0.0)
        group_rows.append([group, internal * mw, switching * mw, leakage_w * mw, extra * mw,
                           (internal + switching + leakage_w + extra) * mw])
    group_rows.append(["sum", sum(row[1] for row in group_rows), sum(row[2] for row in group_rows),
                       sum(row[3] for row in group_rows), sum(row[4] for row in group_rows), total * mw])
    group_rows.append(["sign-off power_mw", figures["internal_power_mw"], figures["switching_power_mw"],
                       figures["leakage_power_mw"], None, figures["power_mw"]])
    group_header = ["group", "internal mW", "switching mW", "leakage mW", "added mW", "total mW"]

    unit_rows = []
    for unit, row in units.items():
        power = (row["registers"] + row["clock"] + row["logic"] + row["macros"]) * mw
        unit_rows.append([unit, row["count"], row["registers"] * mw, row["pins"] * mw, row["clock"] * mw,
                          row["logic"] * mw, row["macros"] * mw, power, 100.0 * power / (total * mw)])
    unit_header = ["unit", "registers", "registers mW", "of which clock pins mW", "clock mW", "logic mW", "macros mW",
                   "total mW", "share %"]

    idle_rows = [[unit, row["registers"], row["never"], row["free"], row["never_free"], row["free_mw"],
                  row["never_free_mw"]] for unit, row in idle.items() if row["registers"]]
    idle_rows.append(["all", *[sum(row[index] for row in idle_rows) for index in range(1, 7)]])
    idle_header = ["unit", "registers", "never toggle", "clocked every cycle", "never toggle, clocked every cycle",
                   "clock pins every cycle mW", "clock pins never toggle mW"]

    lever_rows = [
        ["clock pins of registers clocked every cycle", sum(clock_pins[name] for name in free_running) * mw],
        ["  in the cycles where their outputs hold", holding_mw],
        ["  of which registers that never toggle", sum(clock_pins[name] for name in free_running & never) * mw],
        ["clock network", sum(clock_network) * mw],
        ["  of which switching", clock_network[1] * mw],
        ["leakage, all cells and SRAM views", leakage],
        ["  of which SLVT cells", slvt_leakage],
        *[[f"repair: {kind} ({count} cells)", power] for kind, count, power in repair],
        ["logic into registers that never toggle", logic_into_never],
        [f"logic into registers that change in under {RARELY:.0%} of cycles", logic_into_rarely],
        ["logic into registers on gated clocks", logic_into_gated],
    ]
    lever_header = ["lever", "at most mW"]

    check_rows = [
        ["sign-off power_mw", figures["power_mw"]],
        ["groups and added macro figures", total * mw],
        ["difference %", 100.0 * (total * mw - figures["power_mw"]) / figures["power_mw"]],
        ["sign-off clock_power_mw", figures["clock_power_mw"]],
        ["clock network here", sum(clock_network) * mw],
        ["sign-off sequential_power_mw", figures["sequential_power_mw"]],
        ["registers here, spares included", (sum(table["register clock pins"]) + sum(table["registers, the rest"])
                                             + sum(instances[name][1] + instances[name][2] + instances[name][3]
                                                   for name in spares & registers)) * mw],
        ["sign-off combinational_power_mw", figures["combinational_power_mw"]],
        ["combinational logic here, spare gates included",
         (sum(table["combinational logic"]) + sum(sum(instances[name][1:]) for name in spares - registers)) * mw],
        ["sign-off macro_power_mw", figures["macro_power_mw"]],
        ["SRAM macros and tiles here", (sum(sum(instances[name][1:]) for name in macros) + sum(added.values())) * mw],
        [f"clock pins at {arguments.clock_slew_ps:g} ps", sum(clock_pins.values()) * mw],
        ["clock pins at half and double the slew", f"{clock_pins_low * mw:.4f} / {clock_pins_high * mw:.4f}"],
        [f"registers with only the clock moving ({len(still)}), derived", still_derived * mw],
        ["the same registers, sign-off's internal power", still_signoff * mw],
        ["derived against sign-off's on those registers %",
         100.0 * (still_derived - still_signoff) / still_signoff if still_signoff else None],
        ["flattened cells attributed by fan-out", by_rule["fan-out"] * mw],
        ["flattened cells attributed by fan-in", by_rule["fan-in"] * mw],
        ["flattened cells left shared", by_rule["none"] * mw],
        ["flattened cells with power, by fan-out / fan-in / shared",
         f"{count_by_rule['fan-out']} / {count_by_rule['fan-in']} / {count_by_rule['none']}"],
        ["flattened cells, all", flat_power * mw],
    ]
    check_header = ["check", "value"]

    tables = [("groups", group_header, group_rows), ("units", unit_header, unit_rows),
              ("idle_registers", idle_header, idle_rows), ("levers", lever_header, lever_rows),
              ("checks", check_header, check_rows)]
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "instances.csv"), "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["instance", "cell", "group", "unit", "rule", "total_mw", "clock_pin_mw"])
        for name, (cell, internal, switching, leakage) in sorted(instances.items()):
            writer.writerow([name, cell, group_of[name], unit_of[name], rule.get(name, "name"),
                             f"{(internal + switching + leakage) * mw:.6g}", f"{clock_pins.get(name, 0.0) * mw:.6g}"])
    with open(os.path.join(arguments.out, "breakdown.rst"), "w") as document:
        for name, header, rows in tables:
            with open(os.path.join(arguments.out, f"{name}.csv"), "w", newline="") as output:
                writer = csv.writer(output)
                writer.writerow(header)
                writer.writerows([[cell_text(value, 6) for value in row] for row in rows])
            text = rst_table(header, rows)
            document.write(f"{top}: {name.replace('_', ' ')}\n\n{text}\n")
            print(f"{top}: {name.replace('_', ' ')}\n\n{text}")
    print(f"power_breakdown: PASS {top}: {total * mw:.3f} mW against sign-off's {figures['power_mw']:.3f} mW")


def cell_text(value, digits=3):
    if value is None:
        return ""
    if isinstance(value, float):
        return f"{value:.{digits}f}"
    return str(value)


def rst_table(header, rows):
    texts = [header] + [[cell_text(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in texts) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in texts[1:]:
        lines.append("  ".join(text.ljust(width) if index == 0 else text.rjust(width)
                               for index, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    main()
