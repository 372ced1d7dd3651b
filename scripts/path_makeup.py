"""Breaks the failing setup paths that scripts/path_makeup.tcl wrote down into shares of their delay: logic
cells by threshold voltage, the repair's buffers, hold and port buffers, and wires."""
import argparse
import collections
import math
import re
import sys

from grade_paths import unit_of

VT = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}
KINDS = ("SLVT", "LVT", "RVT", "repair buffers", "hold buffers", "port buffers", "wires")


def vt_of(master):
    match = re.search(r"_ASAP7_75t(_SL|_L|_R)$", master)
    return VT[match.group(1)] if match else None


def kind_of(instance, master):
    """What a cell on a path is: one of the buffers that a step put in, or logic of a threshold voltage."""
    if master.startswith(("BUF", "HB")):
        if re.match(r"(rebuffer|split|wire|place)\d", instance):
            return "repair buffers"
        if instance.startswith("hold"):
            return "hold buffers"
        if re.match(r"(input|output)\d", instance):
            return "port buffers"
    return vt_of(master)


def read_paths(path):
    paths = {}
    try:
        rows = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL  {path}: {error}")
    for number, row in enumerate(rows, 1):
        fields = row.split("\t")
        try:
            if fields[0] == "path" and len(fields) == 5:
                slack = float(fields[2])
                if not math.isfinite(slack):
                    raise ValueError("slack")
                paths[fields[1]] = {"slack": slack, "start": fields[3], "end": fields[4], "points": []}
            elif fields[0] == "point" and len(fields) == 7:
                paths[fields[1]]["points"].append((fields[2], fields[3], fields[4], float(fields[5]), fields[6]))
            else:
                raise ValueError("row")
        except (ValueError, KeyError):
            sys.exit(f"FAIL  {path}:{number}: unparsed row: {row[:120]}")
    if not paths:
        sys.exit(f"FAIL  {path}: no path")
    return paths


def makeup(path):
    """Delay of each kind along one path, from the first point to the endpoint."""
    shares = collections.Counter()
    points = path["points"]
    for before, after in zip(points, points[1:]):
        delay = after[3] - before[3]
        if (before[4] == "output" or before[1] == "port") and after[4] == "input":
            shares["wires"] += delay
        elif before[1] == after[1] and before[1] != "port":
            kind = kind_of(after[1], after[2])
            if kind is None:
                sys.exit(f"FAIL  unknown cell kind: {after[1]} {after[2]}")
            shares[kind] += delay
        else:
            sys.exit(f"FAIL  unparsed step {before[0]} -> {after[0]}")
    return shares, points[-1][3] - points[0][3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("points")
    parser.add_argument("--top", type=int, default=100)
    args = parser.parse_args()

    groups = collections.defaultdict(list)
    for path in read_paths(args.points).values():
        start = path["start"]
        key = "from an input" if unit_of(start) == "port" else unit_of(path["end"])
        groups[key].append(path)

    print(f"{'group':32s} {'ends':>5s} {'worst':>7s} {'delay':>6s} " + " ".join(f"{k:>8s}" for k in KINDS))
    for key, paths in sorted(groups.items(), key=lambda item: min(p["slack"] for p in item[1])):
        paths.sort(key=lambda p: p["slack"])
        total = collections.Counter()
        delay = 0.0
        for path in paths[: args.top]:
            shares, length = makeup(path)
            total.update(shares)
            delay += length
        if delay <= 0:
            sys.exit(f"FAIL  group {key}: no delay")
        count = min(len(paths), args.top)
        print(f"{key:32s} {len(paths):5d} {paths[0]['slack']:7.1f} {delay / count:6.1f} "
              + " ".join(f"{100.0 * total[k] / delay:7.1f}%" for k in KINDS))


if __name__ == "__main__":
    main()
