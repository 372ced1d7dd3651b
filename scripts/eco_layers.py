"""Compares the routed wiring of two DEFs layer by layer, for a metal-only ECO."""
import argparse
import re
import sys
from collections import Counter

# An element runs from its layer keyword to the next one, and the text after the layer names it.
ELEMENT = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+(.*?)(?=\s+NEW\s|\s*;?$)")


class Unreadable(Exception):
    pass


def read_wiring(path):
    """Each net's wiring elements, counted by layer, and the DEF's components with their placement."""
    wiring = {}
    components = {}
    section = None
    net = None
    try:
        source = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with source:
        for line in source:
            stripped = line.strip()
            if section is None:
                if stripped.startswith(("NETS ", "COMPONENTS ", "SPECIALNETS ")):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    components[words[1]] = " ".join(words[2:])
                continue
            if stripped.startswith("- "):
                net = stripped.split()[1]
                if section == "SPECIALNETS":
                    net = "special " + net
                wiring[net] = Counter()
            if net is None:
                continue
            for match in ELEMENT.finditer(stripped):
                text = re.sub(r"\s+", " ", match[1]).strip()
                layer = text.split()[0]
                wiring[net][(layer, text)] += 1
    if not components or not wiring:
        raise Unreadable(f"{path} holds no components or no nets")
    return wiring, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("--report", help="file for the table")
    parser.add_argument("--changed", help="the nets whose pins the ECO changed, one a line; no other net may change")
    arguments = parser.parse_args()
    try:
        base, base_components = read_wiring(arguments.base)
        patched, patched_components = read_wiring(arguments.patched)
    except Unreadable as error:
        print(f"FAIL  ECO layers: {error}")
        return 1
    lines = []
    moved = [name for name in base_components if patched_components.get(name) != base_components[name]]
    added = [name for name in patched_components if name not in base_components]
    changed_nets = Counter()
    changed_elements = Counter()
    totals = Counter()
    rerouted = set()
    for net in sorted(set(base) | set(patched)):
        before = base.get(net, Counter())
        after = patched.get(net, Counter())
        for layer, text in before:
            totals[layer] += before[(layer, text)]
        if before == after:
            continue
        rerouted.add(net)
        difference = (before - after) + (after - before)
        for layer in {layer for layer, _ in difference}:
            changed_nets[layer] += 1
            changed_elements[layer] += sum(count for (item_layer, _), count in difference.items() if item_layer == layer)
    lines.append(f"ECO layers: {len(rerouted)} nets with other wiring than the base")
    lines.append(f"{'layer':<8} {'nets':>6} {'elements':>9} {'base elements':>14}")
    for layer in sorted(totals | changed_nets, key=lambda name: (re.sub(r"\d", "", name), name)):
        lines.append(f"{layer:<8} {changed_nets[layer]:>6} {changed_elements[layer]:>9} {totals[layer]:>14}")
    unchanged = sorted(layer for layer in totals if not changed_nets[layer])
    lines.append(f"ECO layers: changed {' '.join(sorted(changed_nets)) or 'none'}; unchanged {' '.join(unchanged)}")
    lines.append(f"ECO layers: nets {' '.join(sorted(rerouted))}")
    status = 0
    if arguments.changed:
        try:
            expected = set(open(arguments.changed).read().split())
        except OSError as error:
            print(f"FAIL  ECO layers: cannot read {arguments.changed}: {error.strerror}")
            return 1
        others = sorted(rerouted - expected)
        if not expected:
            lines.append(f"FAIL  ECO layers: {arguments.changed} names no net")
            status = 1
        elif others:
            lines.append(f"FAIL  ECO layers: {len(others)} nets changed whose pins did not, such as {others[0]}")
            status = 1
        else:
            lines.append(f"ECO layers: only the {len(expected)} nets with changed pins have other wiring")
    if moved or added:
        lines.append(f"FAIL  ECO layers: {len(moved)} components differ from the base and {len(added)} are new, "
                     f"such as {(moved + added)[0]}")
        status = 1
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as out:
            out.write(text + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
