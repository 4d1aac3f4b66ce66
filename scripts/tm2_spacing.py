import argparse
import sys

import klayout.db as db

DRAWN_PURPOSES = {"NET", "SPNET", "PIN"}


def drawn_layers(map_file, layer_name):
    layers = set()
    with open(map_file) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 4 or fields[0] != layer_name:
                continue
            if DRAWN_PURPOSES & set(fields[1].split(",")):
                layers.add((int(fields[2]), int(fields[3])))
    return sorted(layers)


def width_um(polygon, dbu):
    box = polygon.bbox()
    return min(box.width(), box.height()) * dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--wide", type=float, required=True, help="width in um above which a line is wide")
    parser.add_argument("--space", type=float, required=True, help="least space in um beside a wide line")
    parser.add_argument("--run", type=float, required=True, help="parallel run in um above which the space applies")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    name = f"tm2 spacing: {arguments.top}"

    layers = drawn_layers(arguments.map, arguments.layer)
    if not layers:
        sys.exit(f"{name}: no drawn {arguments.layer} in {arguments.map}")
    layer_map = db.LayerMap()
    for index, (number, datatype) in enumerate(layers):
        layer_map.map(db.LayerInfo(number, datatype), index)
    options = db.LoadLayoutOptions()
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(arguments.gds, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"{name}: {arguments.gds} has no cell {arguments.top}")
    dbu = layout.dbu

    metal = db.Region()
    for index in layout.layer_indexes():
        metal += db.Region(top.begin_shapes_rec(index))
    metal.merge()
    layer_text = " ".join(f"{number}/{datatype}" for number, datatype in layers)
    out = open(arguments.report, "w")

    def say(text):
        print(text)
        out.write(text + "\n")

    if metal.is_empty():
        say(f"{name}: no {arguments.layer} shapes on {layer_text}, so no line to check")
        return 0

    # a line wider than the limit survives shrinking by half the limit and growing back
    half = round(arguments.wide / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    wide_edges = wide.edges()
    boxes = [polygon for polygon in metal.each() if polygon.is_box()]
    widths = sorted({round(width_um(polygon, dbu), 3) for polygon in boxes})
    say(f"{name}: {metal.count()} {arguments.layer} shapes on {layer_text}, "
        f"{len(boxes)} of them rectangles {min(widths) if widths else 0:.3f} to {max(widths) if widths else 0:.3f} um wide, "
        f"{wide.count()} parts wider than {arguments.wide:.3f} um")

    # pairs within twenty times the limit, so that the margin shows too
    reach = round(20 * arguments.space / dbu)
    least_run = round(arguments.run / dbu) + 1
    pairs = metal.space_check(reach, metrics=db.Metrics.Projection, min_projection=least_run)
    if not pairs.is_empty():
        say(f"{name}: least space between any two lines over a run of more than {arguments.run:.3f} um: "
            f"{min(pair.distance() for pair in pairs.each()) * dbu:.3f} um")
    beside_wide = []
    for pair in pairs.each():
        if any(not (db.Edges([edge]) & wide_edges).is_empty() for edge in (pair.first, pair.second)):
            beside_wide.append(pair)
    if not beside_wide:
        say(f"{name}: no line runs beside a wide part for over {arguments.run:.3f} um "
            f"within {20 * arguments.space:.3f} um")
        return 0

    limit = round(arguments.space / dbu)
    violations = [pair for pair in beside_wide if pair.distance() < limit]
    least = min(pair.distance() for pair in beside_wide) * dbu
    say(f"{name}: least space beside a wide part over a run of more than {arguments.run:.3f} um: {least:.3f} um, "
        f"limit {arguments.space:.3f} um")
    for pair in violations[:20]:
        box = pair.bbox()
        run = min(pair.first.length(), pair.second.length()) * dbu
        say(f"{name}: space {pair.distance() * dbu:.3f} um over {run:.3f} um at "
            f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
    say(f"{name}: {len(violations)} spacing violations")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
