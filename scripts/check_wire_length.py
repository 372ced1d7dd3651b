import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

# Every net between two tiles is at most its channel plus this margin.
MARGIN_UM = 2.0
REPEATERS = re.compile(r"(BUF|INV|HB|CKINVDC)")


def tile_sinks(net, tiles):
    """The tile input pins that a net reaches, through repeaters in the channel, and every net on the way."""
    sinks = []
    nets = []
    queue = [net]
    while queue:
        net = queue.pop()
        if net in nets:
            continue
        nets.append(net)
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal():
                continue
            if inst.getName() in tiles:
                sinks.append(iterm)
            elif REPEATERS.match(inst.getMaster().getName()):
                queue += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet() is not None]
    return sinks, nets


def channel(geometry, tile_a, tile_b, places):
    """Width of the channel between two neighbor tiles in um, or None where they are not neighbors."""
    (row_a, column_a), (row_b, column_b) = places
    box_a, box_b = tile_a.getBBox(), tile_b.getBBox()
    if row_a == row_b and abs(column_a - column_b) == 1:
        west, east = (box_a, box_b) if column_a < column_b else (box_b, box_a)
        return geometry.um(east.xMin() - west.xMax())
    if column_a == column_b and abs(row_a - row_b) == 1:
        north, south = (box_a, box_b) if row_a < row_b else (box_b, box_a)
        return geometry.um(north.yMin() - south.yMax())
    return None


def main():
    parser = argparse.ArgumentParser(description="Holds every net between two tiles to its channel plus 2 um.",
                                     usage="openroad -python %(prog)s DEF --lef TILE_LEF [--estimate]")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="the tile's abstract")
    parser.add_argument("--estimate", action="store_true",
                        help="measure unrouted nets from pin to pin, for a placed layout; the result is an estimate")
    args = parser.parse_args()

    try:
        block = floorplan.read_design(args.def_file, args.lef)
        geometry = floorplan.Geometry(block)
        places = {inst.getName(): place for place, inst in floorplan.tiles_by_place(block).items()}
        if len(places) != floorplan.GRID_ROWS * floorplan.GRID_COLUMNS:
            raise floorplan.CannotEvaluate(f"{len(places)} tiles in {args.def_file}")
        tiles = {inst.getName(): inst for inst in block.getInsts() if inst.getName() in places}

        measured = []
        faults = []
        unrouted = 0
        for name, tile in tiles.items():
            for source in tile.getITerms():
                if not source.isOutputSignal() or source.getNet() is None:
                    continue
                sinks, nets = tile_sinks(source.getNet(), tiles)
                sinks = [sink for sink in sinks if sink.getInst().getName() != name]
                if not sinks:
                    continue
                routed = sum(net.getWire().getLength() for net in nets if net.getWire() is not None)
                if routed == 0:
                    unrouted += 1
                for sink in sinks:
                    sink_name = sink.getInst().getName()
                    label = f"{name}/{source.getMTerm().getName()} to {sink_name}/{sink.getMTerm().getName()}"
                    width = channel(geometry, tile, sink.getInst(), (places[name], places[sink_name]))
                    if width is None:
                        faults.append(f"{label} joins tiles that are not neighbors")
                        continue
                    # A wire is never shorter than the distance between its pins, which also catches a tile that
                    # moved after routing.
                    (x_a, y_a), (x_b, y_b) = floorplan.center(source.getBBox()), floorplan.center(sink.getBBox())
                    length = geometry.um(max(routed, abs(x_a - x_b) + abs(y_a - y_b)))
                    measured.append((length - width, length, width, label))
                    if length > width + MARGIN_UM:
                        faults.append(f"{label} {length:.2f} um over a channel of {width:.2f} um")
        if not measured:
            raise floorplan.CannotEvaluate("no net joins two tiles")
        if unrouted and not args.estimate:
            raise floorplan.CannotEvaluate(f"{unrouted} of the nets between tiles have no routed wire")
    except floorplan.CannotEvaluate as reason:
        print(f"FAIL  tile wires: cannot evaluate: {reason}", flush=True)
        floorplan.leave(1)

    excess, length, width, label = max(measured)
    kind = "estimated from pin to pin on the placed layout" if unrouted else "routed"
    for fault in faults[:10]:
        print(f"FAIL  tile wires: {fault}", flush=True)
    print(f"{'FAIL' if faults else 'PASS'}  tile wires: {len(measured)} connections between tiles, {kind}, "
          f"{len(faults)} over their channel plus {MARGIN_UM:g} um; the longest over its channel is {label}, "
          f"{length:.2f} um over {width:.2f} um", flush=True)
    floorplan.leave(1 if faults else 0)


if __name__ == "__main__":
    main()
