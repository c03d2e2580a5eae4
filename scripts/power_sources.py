"""Feed points of VDD and VSS on the grid's M7 straps, for [power] sources.

Run with: openroad -python -no_init scripts/power_sources.py DB PITCH -o OUT
"""
import argparse
import math
import os
import sys

import odb

NETS = ("VDD", "VSS")


def fail(message):
    print(f"power_sources: {message}", file=sys.stderr)
    sys.stderr.flush()
    # openroad's interpreter prints a traceback for sys.exit, so leave directly.
    os._exit(1)


def wires(block, net_name, layer_name, shape_type):
    """(x0, y0, x1, y1) in um of a net's special wires on one layer."""
    dbu = block.getDbUnitsPerMicron()
    boxes = []
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer_name:
                continue
            if box.getWireShapeType() != shape_type:
                continue
            boxes.append(tuple(value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return sorted(boxes)


def along(box, pitch):
    """Points at the pitch along the long side of a wire, centred on its span.

    The ends of the span are left out unless the span is a whole number of
    pitches. The end pieces are then shorter than half a pitch and fed from
    one side, so they drop no more than a full piece between two points.
    """
    x0, y0, x1, y1 = box
    vertical = y1 - y0 >= x1 - x0
    low, high = (y0, y1) if vertical else (x0, x1)
    middle = (x0 + x1) / 2 if vertical else (y0 + y1) / 2
    count = int(math.floor((high - low) / pitch + 1e-9)) + 1
    first = (low + high) / 2 - (count - 1) * pitch / 2
    points = []
    for index in range(count):
        position = first + index * pitch
        points.append((middle, position) if vertical else (position, middle))
    return points


def ends(box):
    """The centres of the two end squares of a wire, one wire width in from each end."""
    x0, y0, x1, y1 = box
    half = min(x1 - x0, y1 - y0) / 2
    if y1 - y0 >= x1 - x0:
        return [((x0 + x1) / 2, y0 + half), ((x0 + x1) / 2, y1 - half)]
    return [(x0 + half, (y0 + y1) / 2), (x1 - half, (y0 + y1) / 2)]


def main():
    parser = argparse.ArgumentParser(prog="power_sources.py")
    parser.add_argument("db", help="database with the power grid (3_pdn.odb or later)")
    parser.add_argument("pitch", type=float, nargs="?", help="landing pitch along each strap, um")
    parser.add_argument("--ends", action="store_true", help="feed each strap at its two ends only")
    parser.add_argument("--ring", action="store_true", help="feed the ring alone, at the pitch along each side")
    parser.add_argument("--layer", default="M7", help="strap layer (default M7)")
    parser.add_argument("-o", "--out", required=True, help="TOML fragment to write")
    options = parser.parse_args(sys.argv[1:])
    if options.ends and options.ring:
        fail("--ends and --ring exclude each other")
    if not options.ends and (options.pitch is None or options.pitch <= 0):
        fail("a pitch above 0 um is needed, unless --ends is given")

    if not os.path.isfile(options.db):
        fail(f"no database {options.db}")
    db = odb.dbDatabase.create()
    odb.read_db(db, options.db)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{options.db} holds no block")
    block = chip.getBlock()
    tech = db.getTech()
    layer = tech.findLayer(options.layer)
    if layer is None or layer.getType() != "ROUTING":
        fail(f"{options.db} has no routing layer {options.layer}")

    # straps and ring of each net
    sources = {}
    for net_name in NETS:
        if block.findNet(net_name) is None:
            fail(f"{options.db} has no net {net_name}")
        straps = [box for box in wires(block, net_name, options.layer, "STRIPE") if box[3] - box[1] > box[2] - box[0]]
        ring = {name: wires(block, net_name, name, "RING") for name in ("M6", "M7")}
        if not straps:
            fail(f"{options.db}: {net_name} has no vertical {options.layer} straps")
        if options.ring and not any(ring.values()):
            fail(f"{options.db}: {net_name} has no ring on M6 or M7")

        points = []
        if options.ring:
            for name, boxes in ring.items():
                points += [(name, x, y) for box in boxes for x, y in along(box, options.pitch)]
        else:
            # The ring's M7 sides are block pins like the straps, so the chip can land on them too.
            for box in straps + ring.get(options.layer, []):
                spots = ends(box) if options.ends else along(box, options.pitch)
                points += [(options.layer, x, y) for x, y in spots]
        if options.ring:
            wired = f"{sum(len(boxes) for boxes in ring.values())} ring sides"
        else:
            wired = f"{len(straps)} straps and {len(ring.get(options.layer, []))} ring sides"
        sources[net_name] = (points, wired)

    # fragment
    if options.ends:
        how = "at the ends of each strap"
    elif options.ring:
        how = f"on the ring alone, at a {options.pitch:g} um pitch"
    else:
        how = f"at a {options.pitch:g} um pitch along each strap"
    lines = [f"# Generated by scripts/power_sources.py from the grid of {os.path.basename(options.db)}, {how}. Do not edit; run the script again.", "", "[power]"]
    for net_name, (points, wired) in sources.items():
        lines.append(f"# {net_name}: {wired}, {len(points)} points")
        lines.append(f"sources.{net_name} = [")
        lines += [f'  ["{name}", {x:.3f}, {y:.3f}],' for name, x, y in points]
        lines.append("]")
    with open(options.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for net_name, (points, wired) in sources.items():
        print(f"power_sources: {net_name} {wired}, {len(points)} points, {how}")
    print(f"power_sources: wrote {options.out}")


main()
