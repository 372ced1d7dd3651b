import argparse
import collections
import os
import re
import sys

TILE = "isect_tile"
ARRAY = "isect_array"
TILE_COUNT = 16

# TARGETS
HOLD_AREA_PCT = 7.0                    # under this share of the cell area
SLVT_CELLS_PCT = 28.0                  # at most this share of the cells

# Cells that carry no logic are left out of both counts.
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)")
# Timing repair names each hold buffer hold<N>; the kit's HB cells are delay cells for hold alone.
HOLD_NAME = re.compile(r"hold\d+$")
HOLD_MASTER = re.compile(r"HB\d")
SLVT = re.compile(r"_ASAP7_75t_SL$")
# Spare cells wait, unconnected, for an ECO, so they are counted apart and left out of both percentages. None may
# be SLVT, which would count against the SLVT share once an ECO uses it.
SPARE_NAME = re.compile(r"spare_")


class CannotEvaluate(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CannotEvaluate(f"no LEF {path}")
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro is not None:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    return sizes


def read_components(path):
    """(design name, [(instance, master)]) from a DEF's COMPONENTS section."""
    if not os.path.isfile(path):
        raise CannotEvaluate(f"no DEF {path}")
    design = None
    components = []
    declared = None
    with open(path) as text:
        inside = False
        statement = ""
        for line in text:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                statement += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
                if not match:
                    raise CannotEvaluate(f"{path}: cannot read the component {statement.strip()[:60]}")
                components.append((match[1].replace("\\", ""), match[2]))
                statement = ""
    if declared is None or declared != len(components):
        raise CannotEvaluate(f"{path}: {len(components)} components read, {declared} declared")
    return design, components


def tally(components, sizes):
    counts = {"cells": 0, "area": 0.0, "hold": 0, "hold_area": 0.0, "slvt": 0, "tiles": 0,
              "spares": 0, "spare_area": 0.0, "kinds": collections.Counter()}
    unknown = set()
    for name, master in components:
        if master == TILE:
            counts["tiles"] += 1
            continue
        if PHYSICAL_ONLY.match(master) or master.startswith("fakeram"):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        if SPARE_NAME.match(name):
            counts["spares"] += 1
            counts["spare_area"] += sizes[master]
            counts["kinds"][master] += 1
            continue
        counts["cells"] += 1
        counts["area"] += sizes[master]
        if HOLD_NAME.match(name) or HOLD_MASTER.match(master):
            counts["hold"] += 1
            counts["hold_area"] += sizes[master]
        if SLVT.search(master):
            counts["slvt"] += 1
    if unknown:
        raise CannotEvaluate(f"no LEF gives the size of {', '.join(sorted(unknown)[:3])}")
    if counts["cells"] == 0:
        raise CannotEvaluate("no standard cells")
    return counts


def items(label, counts):
    hold_pct = 100.0 * counts["hold_area"] / counts["area"]
    slvt_pct = 100.0 * counts["slvt"] / counts["cells"]
    return [
        (hold_pct < HOLD_AREA_PCT, f"{label}: hold buffers {hold_pct:.2f}% of the cell area, {counts['hold']} cells "
                                   f"(under {HOLD_AREA_PCT:g}%); spares in neither count"),
        (slvt_pct <= SLVT_CELLS_PCT, f"{label}: SLVT {slvt_pct:.2f}% of {counts['cells']} cells "
                                     f"(at most {SLVT_CELLS_PCT:g}%); spares in neither count"),
    ]


def spare_item(label, counts):
    kinds = counts["kinds"]
    others = sorted(master for master in kinds if SLVT.search(master))
    listed = ", ".join(f"{count} {master}" for master, count in sorted(kinds.items())) or "none"
    text = f"{label}: {counts['spares']} spares of {counts['spare_area']:.2f} um2 apart from the counts, " \
           f"{len(kinds)} kinds: {listed}"
    if others:
        text += f"; SLVT: {', '.join(others)}"
    return not others, text


def main():
    parser = argparse.ArgumentParser(description="Holds each level, and the whole block, to the hold-buffer and "
                                     "SLVT targets.")
    parser.add_argument("--tile", required=True, help="the tile's DEF")
    parser.add_argument("--array", required=True, help="the array's DEF")
    parser.add_argument("--lef", action="append", required=True, help="a cell library's LEF")
    args = parser.parse_args()

    results = []
    try:
        sizes = read_sizes(args.lef)
        levels = {}
        for level, path in ((TILE, args.tile), (ARRAY, args.array)):
            design, components = read_components(path)
            if design != level:
                raise CannotEvaluate(f"{path} holds {design}, not {level}")
            levels[level] = tally(components, sizes)
            print(f"{level}: {levels[level]['cells']} cells and {levels[level]['spares']} spares from {path}")
        if levels[ARRAY]["tiles"] != TILE_COUNT:
            raise CannotEvaluate(f"the array places {levels[ARRAY]['tiles']} tiles, not {TILE_COUNT}")
    except CannotEvaluate as reason:
        print(f"FAIL  cells: cannot evaluate: {reason}")
        sys.exit(1)

    block = {key: levels[ARRAY][key] + TILE_COUNT * levels[TILE][key] for key in levels[TILE] if key != "kinds"}
    block["kinds"] = levels[ARRAY]["kinds"] + collections.Counter(
        {master: TILE_COUNT * count for master, count in levels[TILE]["kinds"].items()})
    for label, counts in ((TILE, levels[TILE]), (ARRAY + " alone", levels[ARRAY]), ("whole block", block)):
        for ok, text in items(label, counts) + [spare_item(label, counts)]:
            results.append(ok)
            print(f"{'PASS' if ok else 'FAIL'}  {text}")
    failed = results.count(False)
    print(f"{len(results) - failed} of {len(results)} items passed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
