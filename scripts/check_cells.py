import argparse
import collections
import os
import re
import sys

TILE = "isect_tile"
ARRAY = "isect_array"
TILE_COUNT = 16
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SPARES_MK = os.path.join(REPOSITORY, "flow", "common", "spares.mk")

# TARGETS
HOLD_AREA_PCT = 7.0                    # under this share of the cell area
SLVT_CELLS_PCT = 28.0                  # at most this share of the cells
SPARE_CLUSTERS = {TILE: 25, ARRAY: 52}  # as the plan places them

# Cells that carry no logic are left out of both counts.
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)")
# Timing repair names each hold buffer hold<N>; the kit's HB cells are delay cells for hold alone.
HOLD_NAME = re.compile(r"hold\d+$")
HOLD_MASTER = re.compile(r"HB\d")
SLVT = re.compile(r"_ASAP7_75t_SL$")
# Spare cells wait, unconnected, for an ECO, so they are counted apart and left out of both percentages. None may
# be SLVT, which would count against the SLVT share once an ECO uses it.
SPARE_NAME = re.compile(r"spare_")
SPARE_CELL = re.compile(r"spare_c(\d{2,})_(\d+|tie)$")


class CannotEvaluate(Exception):
    pass


def read_library(paths):
    """Area of each macro, and the direction of each of its pins other than power and ground."""
    sizes = {}
    pins = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CannotEvaluate(f"no LEF {path}")
        macro = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    pins[macro] = {}
                elif macro is None:
                    continue
                elif words[:1] == ["SIZE"]:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[:1] == ["PIN"]:
                    pin, direction, use = words[1], None, None
                elif words[:1] == ["DIRECTION"] and pin is not None:
                    direction = words[1]
                elif words[:1] == ["USE"] and pin is not None:
                    use = words[1]
                elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
                    if use not in ("POWER", "GROUND"):
                        pins[macro][pin] = direction
                    pin = None
                elif words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    return sizes, pins


def read_sizes(paths):
    return read_library(paths)[0]


def read_make_settings(path, names):
    """Plain assignments of the named variables in a make file, with continuation lines joined."""
    if not os.path.isfile(path):
        raise CannotEvaluate(f"no make file {path}")
    with open(path) as text:
        joined = re.sub(r"\\\n", " ", text.read())
    values = {}
    for line in joined.splitlines():
        if line.startswith("\t"):
            continue
        match = re.match(r"\s*(?:(?:export|override)\s+)*([A-Za-z_]\w*)\s*([?:+!]*=)(.*)", line.split("#", 1)[0])
        if not match or match[1] not in names:
            continue
        name, operator, value = match[1], match[2], match[3].strip()
        if operator not in ("=", ":=", "::=") or "$" in value:
            raise CannotEvaluate(f"cannot read {name} in {path}: {line.strip()[:80]}")
        if name in values:
            raise CannotEvaluate(f"{path} sets {name} more than once")
        values[name] = value
    missing = [name for name in names if not values.get(name)]
    if missing:
        raise CannotEvaluate(f"{path} sets no {' or '.join(missing)}")
    return values


def read_spare_mix(path):
    """The masters of one spare cluster with their counts, and its tie cell, from the flow's spare settings."""
    values = read_make_settings(path, ("SPARE_CLUSTER", "SPARE_TIE_CELL"))
    words = values["SPARE_CLUSTER"].split()
    mix = collections.Counter()
    for master, count in zip(words[::2], words[1::2] + [""]):
        if re.fullmatch(r"\d+", master) or not re.fullmatch(r"[1-9]\d*", count) or master in mix:
            raise CannotEvaluate(f"cannot read SPARE_CLUSTER in {path} at '{master} {count}'")
        mix[master] = int(count)
    tie = values["SPARE_TIE_CELL"].split()
    if len(tie) != 1:
        raise CannotEvaluate(f"cannot read SPARE_TIE_CELL in {path}: '{values['SPARE_TIE_CELL']}'")
    return mix, tie[0]


def mix_text(mix):
    return ", ".join(f"{count} {master}" for master, count in mix.items())


def shown_path(path):
    relative = os.path.relpath(path)
    return path if relative.startswith(os.pardir) else relative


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


def read_spare_nets(path, spares):
    """{net: {(instance, pin)}} of the DEF's nets that are named spare_ or reach a pin of one of the spares."""
    nets = {}
    declared = None
    count = 0
    head = None
    ended = True
    with open(path) as text:
        for line in text:
            if declared is None:
                if line.startswith("NETS "):
                    declared = int(line.split()[1])
                continue
            if line.startswith("END NETS"):
                break
            if ended:
                if not line.strip():
                    continue
                if not line.lstrip().startswith("- "):
                    raise CannotEvaluate(f"{path}: cannot read the net {line.strip()[:60]}")
                count += 1
                head = line
            elif head is not None:
                head += line
            ended = line.rstrip().endswith(";")
            if head is None:
                continue
            # The pins end at the first option. A routed net's points that follow are in parentheses too.
            words = head.split(None, 2)
            parts = re.split(r"[+;]", words[2], maxsplit=1) if len(words) == 3 else []
            if len(parts) < 2:
                continue
            name = words[1].replace("\\", "")
            pins = {(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", parts[0])}
            if SPARE_NAME.match(name) or any(inst in spares for inst, pin in pins):
                nets[name] = pins
            head = None
    if declared is None:
        raise CannotEvaluate(f"{path} has no NETS section")
    if count != declared or not ended:
        raise CannotEvaluate(f"{path}: {count} nets read, {declared} declared")
    return nets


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


def spare_clusters(level, components, nets, pins, mix, tie):
    """Faults of a level's spare clusters against the planned count, the mix and the tie-off, what was checked,
    and what a pass holds."""
    clusters = {}
    strays = []
    for name, master in components:
        if not SPARE_NAME.match(name):
            continue
        match = SPARE_CELL.match(name)
        if match:
            clusters.setdefault(match[1], {})[name] = master
        else:
            strays.append(name)
    if not clusters:
        raise CannotEvaluate("no spare cells: no instance is named spare_c<NN>_<i> or spare_c<NN>_tie")

    faults = []
    planned = SPARE_CLUSTERS[level]
    if len(clusters) != planned:
        faults.append(f"{len(clusters)} clusters, not the {planned} planned")
    if strays:
        faults.append(f"{len(strays)} spare cells outside the naming, such as {sorted(strays)[0]}")

    off_mix = []
    tie_faults = []
    spare_pins = set()
    inputs = outputs = 0
    for cluster, members in sorted(clusters.items()):
        tie_name = f"spare_c{cluster}_tie"
        found = collections.Counter(master for name, master in members.items() if name != tie_name)
        differences = [f"lacks {count} {master}" for master, count in (mix - found).items()]
        differences += [f"has {count} {master} beyond the mix" for master, count in (found - mix).items()]
        if tie_name not in members:
            differences.append(f"has no {tie_name}")
        elif members[tie_name] != tie:
            differences.append(f"has a {members[tie_name]} as its tie cell, not a {tie}")
        if differences:
            off_mix.append(f"c{cluster} " + " and ".join(differences))

        # The tie net holds the tie cell's output and every signal input of the cluster, and nothing else.
        wanted = set()
        for name, master in members.items():
            if master not in pins:
                raise CannotEvaluate(f"no LEF gives the pins of {master}")
            direction = "OUTPUT" if name == tie_name else "INPUT"
            tied = {(name, pin) for pin, kind in pins[master].items() if kind == direction}
            if name == tie_name:
                outputs += len(tied)
            else:
                inputs += len(tied)
            wanted |= tied
            spare_pins |= {(name, pin) for pin in pins[master]}
        net_name = f"{tie_name}_lo"
        if net_name not in nets:
            tie_faults.append(f"no net {net_name}")
            continue
        missing = sorted(wanted - nets[net_name])
        foreign = sorted(nets[net_name] - wanted)
        if missing:
            tie_faults.append(f"{net_name} lacks {len(missing)} pins ({' '.join(missing[0])})")
        if foreign:
            tie_faults.append(f"{net_name} holds {len(foreign)} pins beyond its cluster's ({' '.join(foreign[0])})")
    if off_mix:
        faults.append(f"{len(off_mix)} clusters off the mix, such as {off_mix[0]}")
    if tie_faults:
        faults.append(f"{len(tie_faults)} tie-off faults: {' and '.join(tie_faults[:3])}")

    # No spare pin, output or input, may be on a net other than its cluster's tie net.
    tie_nets = {f"spare_c{cluster}_tie_lo" for cluster in clusters}
    elsewhere = sorted((net, inst, pin) for net, members in nets.items() if net not in tie_nets
                       for inst, pin in members if (inst, pin) in spare_pins)
    if elsewhere:
        net, inst, pin = elsewhere[0]
        faults.append(f"{len(elsewhere)} spare pins on other nets, such as {inst} {pin} on {net}")

    figure = f"{len(clusters)} spare clusters ({planned} planned), {len(tie_nets & set(nets))} tie nets, " \
             f"{outputs} tie outputs and {inputs} spare signal inputs checked"
    held = f"each cluster holds the {sum(mix.values())} spares of the mix and a {tie}, each tie net exactly its " \
           f"cluster's tie output and signal inputs, and no other net a spare pin"
    return faults, figure, held


def spare_cluster_item(label, level, path, components, pins, spare_mix):
    try:
        if isinstance(spare_mix, CannotEvaluate):
            raise spare_mix
        mix, tie = spare_mix
        spares = {name for name, master in components if SPARE_NAME.match(name)}
        faults, figure, held = spare_clusters(level, components, read_spare_nets(path, spares), pins, mix, tie)
    except CannotEvaluate as reason:
        return False, f"{label}: spare clusters cannot be evaluated: {reason}"
    if faults:
        return False, f"{label}: {len(faults)} spare faults: {'; '.join(faults)}; {figure}"
    return True, f"{label}: {figure}; {held}"


def main():
    parser = argparse.ArgumentParser(description="Holds each level, and the whole block, to the hold-buffer and "
                                     "SLVT targets, and each level's spare clusters to the plan.")
    parser.add_argument("--tile", required=True, help="the tile's DEF")
    parser.add_argument("--array", required=True, help="the array's DEF")
    parser.add_argument("--lef", action="append", required=True, help="a cell library's LEF")
    parser.add_argument("--spares", default=SPARES_MK, help="the flow's spare settings (default flow/common/spares.mk)")
    args = parser.parse_args()

    # A spare mix that cannot be read fails the cluster items alone.
    try:
        spare_mix = read_spare_mix(args.spares)
        print(f"spare cluster from {shown_path(args.spares)}: {mix_text(spare_mix[0])} and a {spare_mix[1]}")
    except CannotEvaluate as reason:
        spare_mix = reason

    results = []
    try:
        sizes, pins = read_library(args.lef)
        levels = {}
        layouts = {}
        for level, path in ((TILE, args.tile), (ARRAY, args.array)):
            design, components = read_components(path)
            if design != level:
                raise CannotEvaluate(f"{path} holds {design}, not {level}")
            levels[level] = tally(components, sizes)
            layouts[level] = (path, components)
            print(f"{level}: {levels[level]['cells']} cells and {levels[level]['spares']} spares from {path}")
        if levels[ARRAY]["tiles"] != TILE_COUNT:
            raise CannotEvaluate(f"the array places {levels[ARRAY]['tiles']} tiles, not {TILE_COUNT}")
    except CannotEvaluate as reason:
        print(f"FAIL  cells: cannot evaluate: {reason}")
        sys.exit(1)

    block = {key: levels[ARRAY][key] + TILE_COUNT * levels[TILE][key] for key in levels[TILE] if key != "kinds"}
    block["kinds"] = levels[ARRAY]["kinds"] + collections.Counter(
        {master: TILE_COUNT * count for master, count in levels[TILE]["kinds"].items()})
    for level, label, counts in ((TILE, TILE, levels[TILE]), (ARRAY, ARRAY + " alone", levels[ARRAY]),
                                 (None, "whole block", block)):
        checks = items(label, counts) + [spare_item(label, counts)]
        if level:
            checks.append(spare_cluster_item(label, level, *layouts[level], pins, spare_mix))
        for ok, text in checks:
            results.append(ok)
            print(f"{'PASS' if ok else 'FAIL'}  {text}")
    failed = results.count(False)
    print(f"{len(results) - failed} of {len(results)} items passed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
