import re
import sys
from collections import defaultdict

lef_file, output = sys.argv[1:3]

# ABSTRACT
with open(lef_file) as source:
    text = source.read()
macro = re.search(r"^MACRO (\S+)", text, re.M)
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
if not macro or not size:
    sys.exit(f"{lef_file}: no MACRO with a SIZE")
name = macro.group(1)
width, height = float(size.group(1)), float(size.group(2))

pins = []
for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
    body = match.group(2)
    direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
    use = re.search(r"USE (\w+)", body).group(1).lower()
    shapes = []
    layer = None
    for line in body.splitlines():
        line = line.strip()
        if line.startswith("LAYER"):
            layer = line.split()[1]
        elif line.startswith("RECT"):
            shapes.append((layer, *map(float, line.split()[1:5])))
    if not shapes:
        sys.exit(f"{lef_file}: pin {match.group(1)} has no shape")
    pins.append((match.group(1), direction, use, shapes))


def edge_of(x0, y0, x1, y1):
    """The edge that a shape touches, and its centre along that edge."""
    if x0 <= 0.0:
        return "west", (y0 + y1) / 2
    if x1 >= width:
        return "east", (y0 + y1) / 2
    if y0 <= 0.0:
        return "south", (x0 + x1) / 2
    if y1 >= height:
        return "north", (x0 + x1) / 2
    return "inside", (x0 + x1) / 2


# SIGNAL PINS
rows = []
buses = defaultdict(list)
for pin, direction, use, shapes in pins:
    if use in ("power", "ground"):
        continue
    layer, x0, y0, x1, y1 = shapes[0]
    edge, position = edge_of(x0, y0, x1, y1)
    rows.append((pin, direction, edge, layer, position))
    buses[re.sub(r"\[\d+\]$", "", pin)].append((direction, edge, layer, position))

# SUPPLY PINS
# A supply pin is a set of straps; those that run the die's full height or width are counted.
supplies = []
for pin, direction, use, shapes in pins:
    if use not in ("power", "ground"):
        continue
    by_layer = defaultdict(list)
    for layer, x0, y0, x1, y1 in shapes:
        if y1 - y0 >= height - 1e-6:
            by_layer[layer].append(("vertical", x0, x1))
        elif x1 - x0 >= width - 1e-6:
            by_layer[layer].append(("horizontal", y0, y1))
    for layer, straps in sorted(by_layer.items()):
        straps = sorted(set(straps))
        centres = [(low + high) / 2 for _, low, high in straps]
        pitch = min((b - a for a, b in zip(centres, centres[1:])), default=0.0)
        strap_width = straps[0][2] - straps[0][1]
        supplies.append((pin, use, layer, straps[0][0], len(straps), strap_width, pitch, centres[0]))

with open(output, "w") as report:
    report.write(f"# Pins of {name}, from {lef_file} by flow/common/handoff_pins.py.\n")
    report.write(f"# Outline {width:.3f} x {height:.3f} um. A position is the pin's centre in um along its edge,\n")
    report.write("# from the south end of a west or east edge and from the west end of a north or south edge.\n\n")

    report.write("BUSES\n")
    report.write(f"{'bus':<20} {'direction':<9} {'pins':>5}  {'edge':<6} {'layers':<8} {'from':>9} {'to':>9}\n")
    for bus, members in sorted(buses.items(), key=lambda item: (item[1][0][1], min(m[3] for m in item[1]))):
        directions = sorted({m[0] for m in members})
        edges = sorted({m[1] for m in members})
        layers = ",".join(sorted({m[2] for m in members}))
        for edge in edges:
            on_edge = [m for m in members if m[1] == edge]
            spots = [m[3] for m in on_edge]
            report.write(f"{bus:<20} {'/'.join(directions):<9} {len(on_edge):>5}  {edge:<6} {layers:<8} "
                         f"{min(spots):>9.3f} {max(spots):>9.3f}\n")

    report.write("\nSUPPLIES\n")
    report.write(f"{'net':<6} {'use':<7} {'layer':<6} {'straps':<11} {'count':>5} {'width':>7} {'pitch':>7} "
                 f"{'first':>9}\n")
    for pin, use, layer, course, count, strap_width, pitch, first in supplies:
        report.write(f"{pin:<6} {use:<7} {layer:<6} {course:<11} {count:>5} {strap_width:>7.3f} {pitch:>7.3f} "
                     f"{first:>9.3f}\n")

    report.write("\nPINS\n")
    report.write(f"{'pin':<24} {'direction':<9} {'edge':<6} {'layer':<6} {'position':>9}\n")
    for pin, direction, edge, layer, position in sorted(rows, key=lambda row: (row[2], row[4], row[0])):
        report.write(f"{pin:<24} {direction:<9} {edge:<6} {layer:<6} {position:>9.3f}\n")

inside = [row[0] for row in rows if row[2] == "inside"]
if inside:
    sys.exit(f"{lef_file}: {len(inside)} pins touch no edge, the first {inside[0]}")
edge_count = len({row[2] for row in rows})
print(f"Pins: {len(rows)} signal pins of {name} on {edge_count} edges, {len(supplies)} supply layers")
