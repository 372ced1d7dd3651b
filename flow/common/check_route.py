import argparse
import fnmatch
import os
import re
import sys

# A marker of the router's DRC report: its rule, the shapes or nets at fault, and its box and layer.
RULE = re.compile(r"violation type: (.+)")
SOURCES = re.compile(r"\s+srcs:.*")
BOX = re.compile(r"\s+bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"
SCENE = re.compile(rf"(\w+) (\w+) setup_wns_ps ({NUMBER}) hold_wns_ps ({NUMBER})")


class CannotJudge(Exception):
    pass


def newer(path, than):
    for needed in (path, than):
        if not os.path.isfile(needed):
            raise CannotJudge(f"no {needed}")
    if os.path.getmtime(path) < os.path.getmtime(than):
        raise CannotJudge(f"{path} is older than {than}, so it is not of this layout")


# DRC
# The ECO routes again whatever it changed, and its report then stands for the layout. Without an ECO route since
# the fill, the main route's report does.
def drc_report(reports, results):
    eco = os.path.join(reports, "5_4_eco_drc.rpt")
    fill = os.path.join(results, "5_3_fillcell.odb")
    if os.path.isfile(eco) and os.path.isfile(fill) and os.path.getmtime(eco) >= os.path.getmtime(fill):
        return eco, "the ECO's detailed route"
    route = os.path.join(reports, "5_route_drc.rpt")
    newer(route, os.path.join(results, "5_1_grt.odb"))
    return route, "the detailed route"


def read_markers(path):
    """{rule/layer: [boxes]} of the markers that the report lists."""
    markers = {}
    rule = sources = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if (match := RULE.fullmatch(line)) and rule is None:
                rule, sources = match.group(1).strip().replace(" ", "_"), False
            elif SOURCES.fullmatch(line) and rule is not None and not sources:
                sources = True
            elif (match := BOX.fullmatch(line)) and rule is not None:
                box = "({}, {}) - ({}, {})".format(*match.groups()[:4])
                markers.setdefault(f"{rule}/{match.group(5)}", []).append(box)
                rule = None
            else:
                raise CannotJudge(f"{path} line {number} is not read: {line.strip()[:120]}")
    if rule is not None:
        raise CannotJudge(f"{path} ends inside a marker")
    return markers


# SLACK
def read_scenes(path):
    """[(mode/corner, setup ps, hold ps)] of the final report."""
    scenes = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = SCENE.fullmatch(line.strip())
            if match is None:
                raise CannotJudge(f"{path} line {number} is not read: {line.strip()[:120]}")
            scenes.append((f"{match.group(1)}/{match.group(2)}", match.group(3), match.group(4)))
    names = [name for name, _, _ in scenes]
    if not scenes:
        raise CannotJudge(f"{path} times no scene")
    if len(set(names)) != len(names):
        raise CannotJudge(f"{path} names a scene twice")
    return scenes


# A slack printed as -0.0 was negative before it was rounded.
def negative(text):
    return text.startswith("-")


# PENDING
# The gate's rows in signoff/pending are keyed STEP:ITEM, the CI step's name and one of the items below, and ITEM
# may hold *. Sign-off reads keys of its own configurations' names only, so it leaves these to the project. A row's
# reason opens with the figure that it lists, a slack as '-19.4 ps:' or a count as '3 markers:', and a miss worse
# than that figure fails: by more than SLACK_SLOP on a slack, or by any marker on a count.
SLACK_SLOP = 0.5
LISTED_SLACK = re.compile(rf"({NUMBER}) ps:")
LISTED_COUNT = re.compile(r"(\d+) markers?:")
def read_pending(path, step):
    rows = {}
    with open(path) as pending:
        for line in pending:
            key, *reason = line.split(None, 1) or [""]
            if key.startswith(step + ":"):
                rows[key[len(step) + 1:]] = " ".join(reason).strip()
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--step", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()
    step = arguments.step

    # ITEMS
    # drc/RULE/LAYER for the markers of one rule on one layer, setup/MODE/CORNER and hold/MODE/CORNER for slack.
    items = []
    try:
        path, source = drc_report(arguments.reports, arguments.results)
        markers = read_markers(path)
        scenes_path = os.path.join(arguments.reports, "6_final_scenes.txt")
        newer(scenes_path, os.path.join(arguments.results, "6_final.odb"))
        scenes = read_scenes(scenes_path)
        rows = read_pending(arguments.pending, step)
    except (CannotJudge, OSError) as error:
        print(f"FAIL  {step}: {error}")
        return 1

    for kind, boxes in sorted(markers.items()):
        count = f"{len(boxes)} marker" + ("s" if len(boxes) > 1 else "")
        items.append((f"drc/{kind}", False, f"{count} in {path}, the first at {boxes[0]} um", len(boxes)))
    for name, setup, hold in scenes:
        items.append((f"setup/{name}", not negative(setup), f"{float(setup):+.1f} ps", float(setup)))
        items.append((f"hold/{name}", not negative(hold), f"{float(hold):+.1f} ps", float(hold)))

    failed = listed = 0
    if not markers:
        print(f"PASS  {step} drc: no marker in {path} ({source})")
    used = set()
    for item, passed, text, value in items:
        patterns = [pattern for pattern in rows if fnmatch.fnmatchcase(item, pattern)]
        if passed:
            print(f"PASS  {step} {item}: {text}")
        elif patterns:
            used.update(patterns)
            reason = rows[patterns[0]]
            if item.startswith("drc/"):
                figure = LISTED_COUNT.match(reason)
                worse = figure is not None and value > int(figure.group(1))
            else:
                figure = LISTED_SLACK.match(reason)
                worse = figure is not None and value < float(figure.group(1)) - SLACK_SLOP
            if figure is None:
                failed += 1
                print(f"FAIL  {step} {item}: {text}; the row {step}:{patterns[0]} opens with no figure")
            elif worse:
                failed += 1
                print(f"FAIL  {step} {item}: {text}, worse than the {figure.group(0)[:-1]} that {step}:{patterns[0]} lists")
            else:
                listed += 1
                print(f"listed miss: {step} {item}: {text}; listed as {step}:{patterns[0]}, {reason}")
        else:
            failed += 1
            print(f"FAIL  {step} {item}: {text}")
    for pattern in sorted(set(rows) - used):
        failed += 1
        print(f"FAIL  {step}: {arguments.pending} lists {step}:{pattern}, under which nothing fails; remove the row")

    print(f"Route gate {step}: {len(markers)} marker kinds, {len(scenes)} scenes, {failed} failed, {listed} listed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
