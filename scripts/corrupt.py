import argparse
import fnmatch
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_cells  # noqa: E402
import netlist  # noqa: E402
import scan_shift  # noqa: E402


def read(path):
    with open(path) as text:
        return text.read()


def write(path, text):
    with open(path, "w") as out:
        out.write(text)


def statement_span(text, instance):
    """Start and end of the Verilog statement that instantiates instance."""
    for written in (f"\\{instance} ", f" {instance} "):
        start = text.find(written)
        if start >= 0:
            return start, text.index(";", start)
    raise SystemExit(f"corrupt: no instance {instance}")


# SCAN CHAIN
def short_chain(args):
    """Takes the second flop of the first chain out: the third flop takes the first one's output."""
    chains = scan_shift.read_record(args.record)
    flops = chains[min(chains)]
    module = next(iter(netlist.read(args.input).values()))
    bypassed, next_flop = flops[1], flops[2]
    source = module.instances[bypassed][1]["SI"][0]
    text = read(args.input)
    for flop, net in ((next_flop, netlist_name(source)), (bypassed, "1'b0")):
        start, end = statement_span(text, flop)
        body = re.sub(r"\.SI\([^)]*\)", lambda match: f".SI({net})", text[start:end], count=1)
        text = text[:start] + body + text[end:]
    write(args.output, text)
    print(f"corrupt: {next_flop} takes its scan input from ahead of {bypassed}, so chain {min(chains)} is one flop short")


def netlist_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else f"\\{name} "


# OPEN OUTPUT
def open_output(args):
    """Cuts the driver of an output port away from it, so that the port floats."""
    text = read(args.input)
    port = args.port
    cut = f"{port}_open"
    text, connections = re.subn(rf"\(\s*{re.escape(port)}\s*\)", f"({cut})", text)
    text, assigns = re.subn(rf"assign\s+{re.escape(port)}\s*=", f"assign {cut} =", text)
    text, declared = re.subn(rf"(\n\s*output\s+{re.escape(port)}\s*;)", rf"\1\n wire {cut};", text, count=1)
    if connections + assigns == 0 or declared != 1:
        raise SystemExit(f"corrupt: no driver or declaration of {port}")
    write(args.output, text)
    print(f"corrupt: {port} is cut from its driver ({connections + assigns} connections)")


# HOLD BUFFERS
def hold_buffers(args):
    """Adds hold buffers to a DEF until they are the given share of the cell area."""
    sizes = check_cells.read_sizes(args.lef)
    design, components = check_cells.read_components(args.input)
    counts = check_cells.tally(components, sizes)
    cell = "BUFx2_ASAP7_75t_R"
    share = args.percent / 100.0
    added = math.ceil((share * counts["area"] - counts["hold_area"]) / ((1 - share) * sizes[cell]))
    text = read(args.input)
    match = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    lines = "".join(f"- hold{900000 + index} {cell} + PLACED ( 0 0 ) N ;\n" for index in range(added))
    text = text[:match.start()] + f"COMPONENTS {int(match[1]) + added} ;\n" + lines + text[match.end():]
    write(args.output, text)
    print(f"corrupt: {added} hold buffers added to {design}")


# MOVED TILE
def move_tile(args):
    """Moves one instance of a DEF north by the given distance."""
    text = read(args.input)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    pattern = rf"(^\s*-\s+{re.escape(args.instance)}\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+)(-?\d+)"
    text, moved = re.subn(pattern, lambda match: f"{match[1]}{int(match[3]) + round(args.north_um * units)}", text,
                          count=1, flags=re.M)
    if moved != 1:
        raise SystemExit(f"corrupt: no placed instance {args.instance}")
    write(args.output, text)
    print(f"corrupt: {args.instance} moved {args.north_um:g} um north")


# MISSING SPARE CLUSTER
SPARE_NAME = re.compile(r"spare_c(\d{2,})_(?:\d+|tie)$")


def drop_cluster(args):
    """Takes one spare cluster out of a DEF: its cells, their pins on nets and places in groups, and empty nets."""
    lines = read(args.input).splitlines(keepends=True)
    clusters = {}
    for line in lines:
        match = re.match(r"\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", line)
        if match and (spare := SPARE_NAME.match(match[1])):
            clusters.setdefault(spare[1], []).append((int(match[2]), int(match[3])))
    if not clusters:
        raise SystemExit("corrupt: no placed spare cluster")
    centres = {name: (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
               for name, points in clusters.items()}

    # By default the cluster deepest inside the others, which is an interior one of a grid.
    low_x, high_x = min(x for x, y in centres.values()), max(x for x, y in centres.values())
    low_y, high_y = min(y for x, y in centres.values()), max(y for x, y in centres.values())
    depth = {name: min(x - low_x, high_x - x, y - low_y, high_y - y) for name, (x, y) in centres.items()}
    cluster = args.cluster or max(sorted(depth), key=depth.get)
    if cluster not in clusters:
        raise SystemExit(f"corrupt: no spare cluster c{cluster}")
    prefix = f"spare_c{cluster}_"

    def ours(name):
        return name.startswith(prefix) and SPARE_NAME.match(name) is not None

    pin = re.compile(r"\(\s*(\S+)\s+\S+\s*\)\s?")
    out = []
    section = None
    statement = []
    cells = pins = nets = 0
    for line in lines:
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"], ["SPECIALNETS"], ["GROUPS"]):
            section = words[0]
            out.append(line)
            continue
        if words[:1] == ["END"]:
            section = None
        if section is None:
            out.append(line)
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        body = "".join(statement)
        statement = []
        name = body.split()[1] if body.lstrip().startswith("-") else None
        if section == "COMPONENTS" and name is not None and ours(name):
            cells += 1
            continue
        if section in ("NETS", "SPECIALNETS"):
            kept = pin.sub(lambda match: "" if ours(match[1]) else match[0], body)
            if kept != body:
                pins += len(pin.findall(body)) - len(pin.findall(kept))
                head = kept.split("+", 1)[0]
                if section == "NETS" and "(" not in head:
                    nets += 1
                    continue
            body = kept
        if section == "GROUPS":
            body = re.sub(r"[ \t]+(\S+)", lambda match: "" if ours(match[1]) else match[0], body)
            body = re.sub(r"^[ \t]*\n", "", body, flags=re.M)
        out.append(body)
    text = "".join(out)
    for header, taken in (("COMPONENTS", cells), ("NETS", nets)):
        text = re.sub(rf"^{header} (\d+) ;", lambda match: f"{header} {int(match[1]) - taken} ;", text, count=1,
                      flags=re.M)
    write(args.output, text)
    print(f"corrupt: cluster c{cluster} taken out of {args.input}: {cells} cells, {pins} net pins, {nets} nets")


# HEAVY NETS
def heavy_nets(args):
    """Scales the capacitance of the SPEF nets whose names match a pattern."""
    names = {}
    nets = 0
    out = []
    scaling = False
    section = None
    for line in read(args.input).splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["*NAME_MAP"]:
            section = "map"
        elif words[:1] == ["*D_NET"]:
            section = "net"
            name = names.get(words[1], words[1]).replace("\\", "")
            scaling = fnmatch.fnmatchcase(name, args.nets)
            nets += scaling
            if scaling:
                line = f"*D_NET {words[1]} {float(words[2]) * args.factor:g}\n"
        elif section == "map" and len(words) == 2 and words[0].startswith("*"):
            names[words[0]] = words[1]
        elif words[:1] in (["*CAP"], ["*RES"], ["*CONN"], ["*END"]):
            section = words[0]
        elif section == "*CAP" and scaling and len(words) in (3, 4):
            words[-1] = f"{float(words[-1]) * args.factor:g}"
            line = " ".join(words) + "\n"
        out.append(line)
    if nets == 0:
        raise SystemExit(f"corrupt: no net matches {args.nets}")
    write(args.output, "".join(out))
    print(f"corrupt: capacitance of {nets} nets matching {args.nets} times {args.factor:g}")


def drop_nets(args):
    """Leaves the SPEF nets whose names match a pattern out of the copy."""
    names = {}
    nets = 0
    out = []
    dropping = False
    section = None
    for line in read(args.input).splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["*NAME_MAP"]:
            section = "map"
        elif words[:1] == ["*D_NET"]:
            section = "net"
            name = names.get(words[1], words[1]).replace("\\", "")
            dropping = fnmatch.fnmatchcase(name, args.nets)
            nets += dropping
        elif section == "map" and len(words) == 2 and words[0].startswith("*"):
            names[words[0]] = words[1]
        if dropping:
            if words[:1] == ["*END"]:
                dropping = False
            continue
        out.append(line)
    if nets == 0:
        raise SystemExit(f"corrupt: no net matches {args.nets}")
    write(args.output, "".join(out))
    print(f"corrupt: {nets} nets matching {args.nets} left out")


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a check's input with one known fault.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("short-chain")
    command.add_argument("input")
    command.add_argument("record")
    command.add_argument("output")
    command.set_defaults(run=short_chain)

    command = commands.add_parser("open-output")
    command.add_argument("input")
    command.add_argument("port")
    command.add_argument("output")
    command.set_defaults(run=open_output)

    command = commands.add_parser("hold-buffers")
    command.add_argument("input")
    command.add_argument("output")
    command.add_argument("--percent", type=float, default=8.0)
    command.add_argument("--lef", action="append", required=True)
    command.set_defaults(run=hold_buffers)

    command = commands.add_parser("move-tile")
    command.add_argument("input")
    command.add_argument("instance")
    command.add_argument("output")
    command.add_argument("--north-um", type=float, default=3.0)
    command.set_defaults(run=move_tile)

    command = commands.add_parser("heavy-nets")
    command.add_argument("input")
    command.add_argument("nets")
    command.add_argument("output")
    command.add_argument("--factor", type=float, default=50.0)
    command.set_defaults(run=heavy_nets)

    command = commands.add_parser("drop-nets")
    command.add_argument("input")
    command.add_argument("nets")
    command.add_argument("output")
    command.set_defaults(run=drop_nets)

    command = commands.add_parser("drop-cluster")
    command.add_argument("input")
    command.add_argument("output")
    command.add_argument("--cluster", help="the cluster's number NN (default the one deepest inside the others)")
    command.set_defaults(run=drop_cluster)

    args = parser.parse_args()
    args.run(args)


main()
