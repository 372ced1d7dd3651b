import argparse
import collections
import fnmatch
import math
import os
import re
import subprocess
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_cells  # noqa: E402

TILE = "isect_tile"
ARRAY = "isect_array"

# TARGETS
UTILIZATION_PCT = {TILE: 70.0, ARRAY: 62.0}
# A floorplan counts as on target within this many points: denser routes worse, sparser grows the array.
UTILIZATION_BAND_PCT = 2.0
MAX_CHANNEL_UM = 10.0
GRID_ROWS = 4
GRID_COLUMNS = 4
CORNER_REACH_UM = 10.0
TOP_LAYER = {TILE: "M6", ARRAY: "M7"}
MAX_CHAIN_FLOPS = 500
# Farthest a logic cell may stand from the centre of its nearest spare cluster. The tile's 5 x 5 grid puts every
# cell within 10.1 um of one, and a grid that lacks an interior cluster leaves cells some 14 um from the next. The
# column's clusters stand beside their units, which leaves its corners about 20 um from the nearest.
SPARE_REACH_UM = {TILE: 12.0, ARRAY: 22.0}
SPARE_CLUSTERS = {TILE: 25, ARRAY: 52}  # as the plan places them

# Ports by edge, first match wins; "NE" is the northeast corner.
PIN_SIDES = {
    TILE: [
        ("stream_in_*", "W"), ("chain_out_*", "W"),
        ("stream_out_*", "E"), ("chain_in_*", "E"),
        ("clk", "N"), ("rst_n", "N"), ("scan_en", "N"), ("scan_in*", "N"), ("scan_out*", "N"),
    ],
    ARRAY: [
        ("req_*", "W"), ("hit_*", "W"), ("l1_*", "W"),
        ("axi_*", "N"), ("clk_div_phase", "N"), ("rst_n", "N"), ("aresetn", "N"),
        ("clk", "NE"),
        ("test_mode", "S"), ("scan_en", "S"), ("scan_in*", "S"), ("scan_out*", "S"),
    ],
}

# Flow settings by level: each must equal its value, or stay at or under it where marked.
SETTINGS = {
    TILE: [("TARGET_UTILIZATION", "70", "="), ("MAX_ROUTING_LAYER", "M6", "="), ("SCAN_CHAIN_LIMIT", "500", "<=")],
    ARRAY: [("TOP_UTILIZATION", "62", "="), ("CHANNEL_MAX", "10", "<="), ("MAX_ROUTING_LAYER", "M7", "="),
            ("SCAN_CHAIN_LIMIT", "500", "<=")],
}

# Flops that stay out of the chains by design, by name. The divider's flop clocks the AXI4-Lite domain, and the
# spare flops have their clock tied off until an ECO uses them.
UNCHAINED_FLOPS = {TILE: ["spare_*"], ARRAY: ["u_clk_div.u_divider", "spare_*"]}

SRAM_PREFIX = "fakeram"
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP")
TIE_CELLS = ("CORE_TIEHIGH", "CORE_TIELOW")
SPARE_NAME = re.compile(r"spare_c(\d{2,})_(\d+|tie)")


class CannotEvaluate(Exception):
    pass


# READING
def read_design(def_path, extra_lefs):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")]
    lefs += sorted(os.path.join(platform, name) for name in os.listdir(platform) if name.startswith(SRAM_PREFIX))
    lefs += extra_lefs
    db = odb.dbDatabase.create()
    for path in lefs:
        if not os.path.isfile(path):
            raise CannotEvaluate(f"no LEF {path}")
        odb.read_lef(db, path)
    if not os.path.isfile(def_path):
        raise CannotEvaluate(f"no DEF {def_path}")

    # The reader stops the program on a cell that no LEF defines, so the masters are looked up first.
    masters = set()
    with open(def_path) as text:
        in_components = False
        for line in text:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and (match := re.match(r"\s*-\s+\S+\s+(\S+)", line)):
                masters.add(match[1])
    missing = sorted(name for name in masters if db.findMaster(name) is None)
    if missing:
        raise CannotEvaluate(f"no LEF defines {', '.join(missing)}")

    chip = odb.read_def(db.getTech(), def_path)
    if chip is None or chip.getBlock() is None:
        raise CannotEvaluate(f"{def_path} could not be read")
    return chip.getBlock()


def flow_setting(config, name):
    rule = "print-%:\n\t@echo '$($*)'\n"
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", config, "-f", "-", f"print-{name}"],
                            input=rule, capture_output=True, text=True, timeout=60)
    value = result.stdout.strip()
    if result.returncode != 0 or not value:
        raise CannotEvaluate(f"{name} is not set in {config}")
    return value


# GEOMETRY
class Geometry:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.die = block.getDieArea()
        self.core = block.getCoreArea()

    def um(self, value):
        return value / self.dbu

    def sides(self, box):
        found = set()
        if box.xMin() <= self.die.xMin():
            found.add("W")
        if box.xMax() >= self.die.xMax():
            found.add("E")
        if box.yMin() <= self.die.yMin():
            found.add("S")
        if box.yMax() >= self.die.yMax():
            found.add("N")
        return found


def pin_box(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        raise CannotEvaluate(f"port {bterm.getName()} has no pin shape")
    return boxes[0]


def signal_ports(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def is_counted_cell(inst):
    kind = inst.getMaster().getType()
    return kind.startswith("CORE") and kind not in PHYSICAL_ONLY


def counted_cells(block):
    cells = [inst for inst in block.getInsts() if is_counted_cell(inst)]
    unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
    if unplaced:
        raise CannotEvaluate(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")
    return cells


def cell_area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


def subtract_intervals(start, end, cuts):
    pieces = [(start, end)]
    for cut_start, cut_end in cuts:
        kept = []
        for low, high in pieces:
            if cut_end <= low or cut_start >= high:
                kept.append((low, high))
                continue
            if cut_start > low:
                kept.append((low, cut_start))
            if cut_end < high:
                kept.append((cut_end, high))
        pieces = kept
    return pieces


def inside(box, x, y):
    low_x, low_y, high_x, high_y = box
    return low_x <= x < high_x and low_y <= y < high_y


def center(box):
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def tiles_by_place(block):
    tiles = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != TILE:
            continue
        match = re.fullmatch(r"u_tile_r(\d+)c(\d+)", inst.getName())
        if not match:
            raise CannotEvaluate(f"tile instance {inst.getName()} is not named u_tile_r<row>c<column>")
        tiles[int(match[1]), int(match[2])] = inst
    return tiles


# ITEMS
def is_spare(inst):
    return inst.getName().startswith("spare_")


def plain_name(inst):
    return inst.getName().replace("\\", "")


def utilization_tile(geometry, block):
    cells = counted_cells(block)
    area = sum(cell_area(inst) for inst in cells)
    spares = sum(cell_area(inst) for inst in cells if is_spare(inst))
    core = geometry.core.dx() * geometry.core.dy()
    value = 100.0 * area / core
    target = UTILIZATION_PCT[TILE]
    ok = abs(value - target) <= UTILIZATION_BAND_PCT
    return ok, f"{value:.1f}% ({geometry.um(geometry.um(area)):.0f} um2 of cells, " \
               f"{geometry.um(geometry.um(spares)):.1f} um2 of spares among them, over a core of " \
               f"{geometry.um(geometry.um(core)):.0f} um2; target {target:g} +/- {UTILIZATION_BAND_PCT:g})"


def control_column(geometry, block):
    """The column's box (x low, y low, x high, y high): the core west of the tiles, less the channel before them."""
    tiles = tiles_by_place(block)
    if not tiles:
        raise CannotEvaluate("no tiles, so the control column has no east edge")
    # The column ends a channel short of the tiles, as the floorplan sizes it; that channel is counted apart.
    west_edge = min(inst.getBBox().xMin() for inst in tiles.values())
    east_of_first = min(inst.getBBox().xMin() for inst in tiles.values() if inst.getBBox().xMin() > west_edge)
    first = next(iter(tiles.values())).getBBox()
    channel = east_of_first - west_edge - (first.xMax() - first.xMin())
    return geometry.core.xMin(), geometry.core.yMin(), west_edge - channel, geometry.core.yMax()


def utilization_array(geometry, block):
    column = control_column(geometry, block)

    # Placeable area: rows in the column less the SRAMs, their halos and every placement blockage.
    obstacles = []
    for inst in block.getInsts():
        if inst.getMaster().getType() == "BLOCK":
            box = inst.getBBox()
            halo = inst.getHalo()
            left, bottom, right, top = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) if halo else (0, 0, 0, 0)
            obstacles.append((box.xMin() - left, box.yMin() - bottom, box.xMax() + right, box.yMax() + top))
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        obstacles.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    placeable = 0
    for row in block.getRows():
        box = row.getBBox()
        if box.yMin() >= column[3] or box.yMax() <= column[1]:
            continue
        cuts = [(low_x, high_x) for low_x, low_y, high_x, high_y in obstacles if low_y < box.yMax() and high_y > box.yMin()]
        start, end = max(box.xMin(), column[0]), min(box.xMax(), column[2])
        if start < end:
            placeable += sum(high - low for low, high in subtract_intervals(start, end, cuts)) * box.dy()
    if placeable == 0:
        raise CannotEvaluate("the control column has no placeable rows")

    in_column = 0
    spares = 0
    in_channels = 0
    channel_cells = 0
    for inst in counted_cells(block):
        x, y = center(inst.getBBox())
        if inside(column, x, y) and not any(inside(obstacle, x, y) for obstacle in obstacles):
            in_column += cell_area(inst)
            spares += cell_area(inst) if is_spare(inst) else 0
        else:
            in_channels += cell_area(inst)
            channel_cells += 1
    value = 100.0 * in_column / placeable
    target = UTILIZATION_PCT[ARRAY]
    ok = abs(value - target) <= UTILIZATION_BAND_PCT
    return ok, f"{value:.1f}% of the column's placeable {geometry.um(geometry.um(placeable)):.0f} um2 " \
               f"(target {target:g} +/- {UTILIZATION_BAND_PCT:g}), {geometry.um(geometry.um(spares)):.1f} um2 of " \
               f"spares counted as cells; beside it {channel_cells} cells of " \
               f"{geometry.um(geometry.um(in_channels)):.1f} um2 in channels and margins"


def tile_grid(geometry, block):
    tiles = tiles_by_place(block)
    faults = []
    expected = {(row, column) for row in range(GRID_ROWS) for column in range(GRID_COLUMNS)}
    if set(tiles) != expected:
        faults.append(f"{len(tiles)} tiles, named {sorted(tiles)}")
    faults += [f"{inst.getName()} is {inst.getOrient()}" for inst in tiles.values() if inst.getOrient() != "R0"]
    if not faults:
        for row in range(GRID_ROWS):
            if len({tiles[row, column].getBBox().yMin() for column in range(GRID_COLUMNS)}) != 1:
                faults.append(f"row {row} is not level")
        for column in range(GRID_COLUMNS):
            if len({tiles[row, column].getBBox().xMin() for row in range(GRID_ROWS)}) != 1:
                faults.append(f"column {column} is not aligned")
        for row in range(GRID_ROWS - 1):
            if tiles[row, 0].getBBox().yMin() <= tiles[row + 1, 0].getBBox().yMin():
                faults.append(f"row {row} is not north of row {row + 1}")
        for column in range(GRID_COLUMNS - 1):
            if tiles[0, column].getBBox().xMin() >= tiles[0, column + 1].getBBox().xMin():
                faults.append(f"column {column} is not west of column {column + 1}")
    figure = f"{len(tiles)} tiles, R0, in {GRID_ROWS} rows of {GRID_COLUMNS}"
    return not faults, "; ".join(faults) if faults else figure


def channels(geometry, block):
    tiles = tiles_by_place(block)
    if len(tiles) != GRID_ROWS * GRID_COLUMNS:
        raise CannotEvaluate(f"{len(tiles)} tiles, not a grid of {GRID_ROWS} by {GRID_COLUMNS}")
    gaps = []
    for row in range(GRID_ROWS):
        for column in range(GRID_COLUMNS - 1):
            gaps.append(tiles[row, column + 1].getBBox().xMin() - tiles[row, column].getBBox().xMax())
    for row in range(GRID_ROWS - 1):
        for column in range(GRID_COLUMNS):
            gaps.append(tiles[row, column].getBBox().yMin() - tiles[row + 1, column].getBBox().yMax())
    widest, narrowest = geometry.um(max(gaps)), geometry.um(min(gaps))
    ok = widest <= MAX_CHANNEL_UM and narrowest >= 0
    return ok, f"channels {narrowest:.2f} to {widest:.2f} um (at most {MAX_CHANNEL_UM:g})"


def pin_sides(geometry, block, level):
    faults = []
    for bterm in signal_ports(block):
        name = bterm.getName()
        wanted = next((side for pattern, side in PIN_SIDES[level] if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            faults.append(f"{name} has no side in the targets")
            continue
        box = pin_box(bterm)
        found = geometry.sides(box)
        if wanted == "NE":
            x, y = center(box)
            near = geometry.um(geometry.die.xMax() - x) <= CORNER_REACH_UM and \
                geometry.um(geometry.die.yMax() - y) <= CORNER_REACH_UM
            if not (found & {"N", "E"}) or not near:
                faults.append(f"{name} at ({geometry.um(x):.2f}, {geometry.um(y):.2f}), not within "
                              f"{CORNER_REACH_UM:g} um of the northeast corner")
        elif wanted not in found:
            faults.append(f"{name} on {''.join(sorted(found)) or 'no edge'}, not {wanted}")
    count = len(signal_ports(block))
    return not faults, f"{len(faults)} of {count} ports misplaced: " + "; ".join(faults[:5]) if faults \
        else f"{count} ports on their edges"


def east_partner(name):
    for west, east in (("stream_in_", "stream_out_"), ("chain_out_", "chain_in_")):
        if name.startswith(west):
            return east + name[len(west):]
    return None


def pin_partners(geometry, block):
    faults = []
    pairs = 0
    for bterm in signal_ports(block):
        partner_name = east_partner(bterm.getName())
        if partner_name is None:
            continue
        partner = block.findBTerm(partner_name)
        if partner is None:
            faults.append(f"{bterm.getName()} has no partner {partner_name}")
            continue
        west, east = pin_box(bterm), pin_box(partner)
        pairs += 1
        if west.getTechLayer().getName() != east.getTechLayer().getName() or \
                (west.yMin(), west.yMax()) != (east.yMin(), east.yMax()):
            faults.append(f"{bterm.getName()} {west.getTechLayer().getName()} at {geometry.um(west.yMin()):.3f} um, "
                          f"{partner_name} {east.getTechLayer().getName()} at {geometry.um(east.yMin()):.3f} um")
    if pairs == 0:
        raise CannotEvaluate("no west and east port pairs")
    return not faults, f"{len(faults)} of {pairs} pairs differ: " + "; ".join(faults[:5]) if faults \
        else f"{pairs} east pins at the height and layer of their west partners"


def macro_orientation(geometry, block):
    faults = []
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(SRAM_PREFIX)]
    if not srams:
        raise CannotEvaluate("no SRAM macros")
    for inst in srams:
        box = inst.getBBox()
        facing = set()
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            x, y = center(iterm.getBBox())
            distances = {"W": x - box.xMin(), "E": box.xMax() - x, "S": y - box.yMin(), "N": box.yMax() - y}
            facing.add(min(distances, key=distances.get))
        if facing != {"E"}:
            faults.append(f"{inst.getName()} {inst.getOrient()} has pins facing {''.join(sorted(facing))}")
    return not faults, "; ".join(faults) if faults else f"{len(srams)} SRAMs with their pins facing east"


def layer_level(tech, name):
    layer = tech.findLayer(name)
    if layer is None or layer.getRoutingLevel() == 0:
        raise CannotEvaluate(f"{name} is no routing layer")
    return layer.getRoutingLevel()


def routing_layers(geometry, block, level):
    tech = block.getTech()
    top = layer_level(tech, TOP_LAYER[level])
    faults = []
    for bterm in signal_ports(block):
        layer = pin_box(bterm).getTechLayer()
        if layer.getRoutingLevel() > top:
            faults.append(f"port {bterm.getName()} on {layer.getName()}")
    wired = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        wired += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        highest = None
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            if step == odb.dbWireDecoder.TECH_VIA:
                layer = decoder.getTechVia().getTopLayer()
            elif step == odb.dbWireDecoder.VIA:
                layer = decoder.getVia().getTopLayer()
            elif step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
            else:
                continue
            if layer.getRoutingLevel() > top and (highest is None or layer.getRoutingLevel() > highest.getRoutingLevel()):
                highest = layer
        if highest is not None:
            faults.append(f"net {net.getName()} on {highest.getName()}")
    figure = f"ports and {wired} routed signal nets within M1 to {TOP_LAYER[level]}"
    return not faults, f"{len(faults)} above {TOP_LAYER[level]}: " + "; ".join(faults[:5]) if faults else figure


def spare_mix(path):
    try:
        return check_cells.read_spare_mix(path)
    except check_cells.CannotEvaluate as reason:
        raise CannotEvaluate(str(reason)) from None


def spare_tie_off(clusters):
    """Pins off the tie-off, and the counts checked: inputs and the tie's output on the tie net, other outputs open."""
    loose = []
    counts = {"inputs": 0, "ties": 0, "open": 0}
    for cluster, members in sorted(clusters.items()):
        tie_net = f"spare_c{cluster}_tie_lo"
        for inst in members:
            is_tie = inst.getName() == f"spare_c{cluster}_tie"
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                if iterm.getIoType() == "INPUT":
                    wanted, kind = tie_net, "inputs"
                elif is_tie and iterm.getIoType() == "OUTPUT":
                    wanted, kind = tie_net, "ties"
                else:
                    wanted, kind = None, "open"
                counts[kind] += 1
                net = iterm.getNet()
                found = net.getName() if net is not None else None
                if found != wanted:
                    loose.append(f"{inst.getName()} {iterm.getMTerm().getName()} on {found or 'no net'}, "
                                 f"not {wanted or 'open'}")
    return loose, counts


def spare_clusters(geometry, block, level, spares_mk):
    mix, tie = spare_mix(spares_mk)
    cells = counted_cells(block)
    clusters = {}
    strays = []
    logic = []
    for inst in cells:
        if is_spare(inst):
            match = SPARE_NAME.fullmatch(inst.getName())
            if match:
                clusters.setdefault(match[1], []).append(inst)
            else:
                strays.append(inst.getName())
        elif inst.getMaster().getType() not in TIE_CELLS:
            logic.append(inst)
    if not clusters:
        return False, "no spare cells: no instance is named spare_c<NN>_<i> or spare_c<NN>_tie"

    # Centre of a cluster: the mean of its cells' centres as placed.
    centres = {}
    for cluster, members in clusters.items():
        points = [center(inst.getBBox()) for inst in members]
        centres[cluster] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))

    def nearest(inst):
        x, y = center(inst.getBBox())
        return min((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in centres.items())

    # At the array only the control column is held to the bound. The cells in the channels are reported apart.
    outside = []
    if level == ARRAY:
        east = control_column(geometry, block)[2]
        outside = [inst for inst in logic if center(inst.getBBox())[0] >= east]
        logic = [inst for inst in logic if center(inst.getBBox())[0] < east]
    if not logic:
        raise CannotEvaluate("no logic cells to measure against the clusters")
    reaches = {inst.getName(): nearest(inst) for inst in logic + outside}
    cell = max(logic, key=lambda inst: reaches[inst.getName()])
    distance, cluster = reaches[cell.getName()]

    faults = []
    planned = SPARE_CLUSTERS[level]
    if len(clusters) != planned:
        faults.append(f"{len(clusters)} clusters, not the {planned} planned")

    # Each cluster holds the mix and one tie cell.
    off_mix = []
    for number, members in sorted(clusters.items()):
        tie_name = f"spare_c{number}_tie"
        ties = [inst.getMaster().getName() for inst in members if inst.getName() == tie_name]
        found = collections.Counter(inst.getMaster().getName() for inst in members if inst.getName() != tie_name)
        differences = [f"lacks {count} {master}" for master, count in (mix - found).items()]
        differences += [f"has {count} {master} beyond the mix" for master, count in (found - mix).items()]
        if not ties:
            differences.append(f"has no {tie_name}")
        elif ties[0] != tie:
            differences.append(f"has a {ties[0]} as its tie cell, not a {tie}")
        if differences:
            off_mix.append(f"c{number} " + " and ".join(differences))
    if off_mix:
        faults.append(f"{len(off_mix)} clusters off the mix, such as {off_mix[0]}")
    loose, tied = spare_tie_off(clusters)
    if loose:
        faults.append(f"{len(loose)} spare pins off the tie-off, such as {loose[0]}")
    if strays:
        faults.append(f"{len(strays)} spare cells outside the naming, such as {sorted(strays)[0]}")
    reach = geometry.um(distance)
    bound = SPARE_REACH_UM[level]
    if reach > bound:
        faults.append(f"a logic cell {reach:.2f} um from the nearest cluster, over {bound:g} um")

    spare_cells = sum(len(members) for members in clusters.values())
    spare_area = sum(cell_area(inst) for members in clusters.values() for inst in members)
    total_area = sum(cell_area(inst) for inst in cells)
    x, y = center(cell.getBBox())
    figure = f"{len(clusters)} clusters ({planned} planned), {spare_cells} spare cells of " \
             f"{geometry.um(geometry.um(spare_area)):.1f} um2 " \
             f"({100.0 * spare_area / total_area:.2f}% of the standard-cell area); farthest logic cell " \
             f"{reach:.2f} um from the centre of c{cluster} (at most {bound:g}): {plain_name(cell)} at " \
             f"({geometry.um(x):.2f}, {geometry.um(y):.2f})"
    notes = [f"each cluster held to {check_cells.mix_text(mix)} and a {tie} ({check_cells.shown_path(spares_mk)}); "
             f"{tied['inputs']} signal inputs and {tied['ties']} tie outputs on their cluster's tie net, "
             f"{tied['open']} other outputs open"]
    if outside:
        far_cell = max(outside, key=lambda inst: reaches[inst.getName()])
        far, far_cluster = reaches[far_cell.getName()]
        notes.append(f"{len(outside)} logic cells east of the control column are not held to the bound; the "
                     f"farthest, {plain_name(far_cell)}, stands {geometry.um(far):.2f} um from c{far_cluster}")
    text = f"{len(faults)} faults: " + "; ".join(faults) + "; " + figure if faults else figure
    return not faults, text, notes


def is_flop(inst):
    return re.match(r"(SDF|DFF)", inst.getMaster().getName()) is not None


BUFFER_CELLS = r"(BUF|INV|HB|CKINVDC)"


def chain_targets(net):
    """The scan inputs and scan outputs that a net reaches, through buffers and inverters."""
    targets = []
    nets = [net]
    seen = set()
    while nets:
        net = nets.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        targets += [("port", bterm) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out[")]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if is_flop(inst) and pin == "SI":
                targets.append(("flop", inst))
            elif inst.getMaster().getType() == "BLOCK" and pin.startswith("scan_in["):
                targets.append(("block", iterm))
            elif re.match(BUFFER_CELLS, inst.getMaster().getName()) and iterm.isInputSignal():
                nets += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet() is not None]
    return targets


def trace_chains(block, chain_ports):
    """{port index: (links in order, end)}: each link a flop or a tile's scan input, the end a port name or a fault."""
    chains = {}
    for index in chain_ports:
        start = block.findBTerm(f"scan_in[{index}]")
        net = start.getNet() if start is not None else None
        links = []
        end = None if net is not None else "no net"
        while end is None:
            targets = chain_targets(net)
            if len(targets) != 1:
                end = f"{len(targets)} scan inputs on net {net.getName()}"
                break
            kind, target = targets[0]
            if kind == "port":
                end = target.getName()
                break
            if len(links) > 100 * MAX_CHAIN_FLOPS:
                end = "a loop"
                break
            links.append(target)
            if kind == "flop":
                out = target.findITerm("QN") or target.findITerm("Q")
                owner = target.getName()
            else:
                out = target.getInst().findITerm("scan_out" + target.getMTerm().getName()[len("scan_in"):])
                owner = target.getInst().getName()
            if out is None or out.getNet() is None:
                end = f"{owner}, which drives no net"
                break
            net = out.getNet()
        chains[index] = (links, end)
    return chains


def unchained_by_design(name, level):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in UNCHAINED_FLOPS[level])


def scan_chains(geometry, block, level):
    ports = sorted(int(match[1]) for bterm in block.getBTerms()
                   if (match := re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())))
    if not ports:
        raise CannotEvaluate("no scan_in ports")
    chains = trace_chains(block, ports)
    faults = []
    lengths = []
    on_chain = set()
    tile_chains = 0
    for index, (links, end) in chains.items():
        if end != f"scan_out[{index}]":
            faults.append(f"scan_in[{index}] ends at {end}")
        flops = [link for link in links if isinstance(link, odb.dbInst)]
        blocks = [link for link in links if not isinstance(link, odb.dbInst)]
        if blocks:
            tile_chains += 1
            faults += tile_slice_faults(index, blocks)
            if flops:
                faults.append(f"scan_in[{index}] joins {len(flops)} flops of the top to a tile's chain")
        if flops:
            lengths.append(len(flops))
        on_chain.update(inst.getName() for inst in flops)
    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    apart = {inst.getName() for inst in flops if unchained_by_design(inst.getName(), level)}
    unchained = [inst.getName() for inst in flops if inst.getName() not in on_chain and inst.getName() not in apart]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")
             and inst.getName() not in apart]
    if unchained:
        faults.append(f"{len(unchained)} flops on no chain, such as {', '.join(sorted(unchained)[:3])}")
    chained_spares = sorted(name for name in on_chain if name.startswith("spare_"))
    if chained_spares:
        faults.append(f"{len(chained_spares)} spare flops on a chain, such as {chained_spares[0]}")
    if plain:
        faults.append(f"{len(plain)} flops without scan, such as {', '.join(sorted(plain)[:3])}")
    longest = max(lengths, default=0)
    if longest > MAX_CHAIN_FLOPS:
        faults.append(f"a chain of {longest} flops (at most {MAX_CHAIN_FLOPS})")
    figure = f"{len(lengths)} chains of {min(lengths, default=0)} to {longest} flops (at most {MAX_CHAIN_FLOPS}), " \
             f"{len(on_chain)} flops all on a chain"
    if tile_chains:
        figure += f", {tile_chains} chains through tiles"
    off_chain = sorted(apart - on_chain)
    if off_chain:
        spares = sum(1 for name in off_chain if name.startswith("spare_"))
        figure += f"; {len(off_chain)} off the chains by design, {spares} of them spares"
    return not faults, f"{len(faults)} faults: " + "; ".join(faults[:4]) if faults else figure


def tile_slice_faults(index, pins):
    """A top-level chain port t * n + k passes through scan_in[k] of tile t = 4 * row + column, and nothing else."""
    faults = []
    if len(pins) != 1:
        return [f"scan_in[{index}] passes {len(pins)} tiles"]
    pin = pins[0]
    width = len([mterm for mterm in pin.getInst().getMaster().getMTerms() if mterm.getName().startswith("scan_in[")])
    tile, chain = divmod(index, width)
    wanted = f"u_tile_r{tile // GRID_COLUMNS}c{tile % GRID_COLUMNS}"
    found = f"{pin.getInst().getName()}/{pin.getMTerm().getName()}"
    if found != f"{wanted}/scan_in[{chain}]":
        faults.append(f"scan_in[{index}] enters {found}, not {wanted}/scan_in[{chain}]")
    return faults


def setting_item(config, name, wanted, relation, tech):
    value = flow_setting(config, name)
    if relation == "=":
        ok = value == wanted
    elif re.fullmatch(r"M\d+", wanted):
        ok = layer_level(tech, value) <= layer_level(tech, wanted)
    else:
        ok = float(value) <= float(wanted)
    return ok, f"{value} ({'at most ' if relation == '<=' else ''}{wanted})"


# MAIN
def leave(code):
    # OpenROAD's Python reports sys.exit as an error with a traceback, and gives 1 even for sys.exit(0).
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and its flow settings to the floorplan and scan targets.",
                                     usage="openroad -python %(prog)s DEF [--lef LEF] [--config CONFIG]")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="a macro's LEF beyond the kit's (the tile's abstract)")
    parser.add_argument("--config", help="the level's flow settings (default flow/LEVEL/config.mk)")
    parser.add_argument("--spares", default=check_cells.SPARES_MK,
                        help="the flow's spare settings (default flow/common/spares.mk)")
    args = parser.parse_args()

    results = []

    def run(name, item, *arguments):
        notes = []
        try:
            ok, figure, *rest = item(*arguments)
            notes = rest[0] if rest else []
        except CannotEvaluate as reason:
            ok, figure = False, f"cannot evaluate: {reason}"
        except Exception as error:  # Every item that cannot run fails.
            ok, figure = False, f"cannot evaluate: {type(error).__name__}: {error}"
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'}  {name:<28} {figure}", flush=True)
        for note in notes:
            print(f"note  {name:<28} {note}", flush=True)

    try:
        block = read_design(args.def_file, args.lef)
    except CannotEvaluate as reason:
        print(f"FAIL  {'design':<28} cannot evaluate: {reason}", flush=True)
        leave(1)
    level = block.getName()
    if level not in (TILE, ARRAY):
        print(f"FAIL  {'design':<28} cannot evaluate: {level} is neither {TILE} nor {ARRAY}", flush=True)
        leave(1)
    geometry = Geometry(block)
    config = args.config or os.path.join("flow", level, "config.mk")

    print(f"{level}: die {geometry.um(geometry.die.dx()):.2f} x {geometry.um(geometry.die.dy()):.2f} um, "
          f"from {args.def_file}", flush=True)
    if level == TILE:
        run("utilization", utilization_tile, geometry, block)
        run("pin sides", pin_sides, geometry, block, level)
        run("pin partners", pin_partners, geometry, block)
    else:
        run("utilization", utilization_array, geometry, block)
        run("tile grid", tile_grid, geometry, block)
        run("channels", channels, geometry, block)
        run("pin sides", pin_sides, geometry, block, level)
        run("macro orientation", macro_orientation, geometry, block)
    run("spare clusters", spare_clusters, geometry, block, level, args.spares)
    run("routing layers", routing_layers, geometry, block, level)
    run("scan chains", scan_chains, geometry, block, level)
    for name, wanted, relation in SETTINGS[level]:
        run(f"setting {name}", setting_item, config, name, wanted, relation, block.getTech())

    failed = results.count(False)
    print(f"{len(results) - failed} of {len(results)} items passed", flush=True)
    leave(1 if failed else 0)


if __name__ == "__main__":
    main()
