import argparse
import collections
import re
import sys
import time

import klayout.db as db

METAL_NAME = re.compile(r"(Top)?(Metal|Via)\d+$")
SUFFIXES = (({"NET", "SPNET", "VIA", "ALL"}, ""), ({"PIN", "LEFPIN"}, ".pin"), ({"FILL"}, ".fill"), ({"LEFOBS"}, ".obs"))
EXAMPLES = 5


def fail(message):
    print(f"mask diff: {message}")
    sys.exit(1)


def read_map(path):
    names = {}
    metal = set()
    try:
        lines = open(path).readlines()
    except OSError as error:
        fail(f"cannot read the layer map: {error}")
    for line in lines:
        fields = line.split()
        if len(fields) != 4 or line.startswith("#") or not (fields[2].isdigit() and fields[3].isdigit()):
            continue
        layer = (int(fields[2]), int(fields[3]))
        if fields[0] == "NAME":
            base = fields[1].split("/")[0]
            name = base + ".label"
        else:
            base = fields[0]
            purposes = set(fields[1].split(","))
            suffix = next((suffix for group, suffix in SUFFIXES if group & purposes), "." + fields[1].lower())
            name = base + suffix
        # the drawn purpose names a pair that other purposes share, as on the vias
        if layer not in names or name == base:
            names[layer] = name
        if METAL_NAME.match(base):
            metal.add(layer)
    if not names:
        fail(f"no layers in {path}")
    return names, metal


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    if not layout.has_cell(top_name):
        fail(f"{path} has no cell {top_name}")
    return layout


def layer_indexes(layout):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layers


def label(layer, names):
    number = f"{layer[0]}/{layer[1]}"
    return f"{names[layer]} ({number})" if layer in names else number


# a via cell: a leaf whose shapes all lie on metal and via layers
def routing_cells(layout, metal):
    layers = layer_indexes(layout)
    metal_indexes = {index for layer, index in layers.items() if layer in metal}
    cells = set()
    for cell in layout.each_cell():
        if cell.child_instances():
            continue
        used = {index for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}
        if used and used <= metal_indexes:
            cells.add(cell.name)
    return cells


def instance_keys(layout, cell, skip):
    keys = collections.Counter()
    shown = {}
    for instance in cell.each_inst():
        name = layout.cell_name(instance.cell_index)
        if name in skip:
            continue
        key = (name, str(instance.cplx_trans))
        if instance.is_regular_array():
            key += (str(instance.a), str(instance.b), instance.na, instance.nb)
        keys[key] += 1
        shown.setdefault(key, f"{name} at {instance.dcplx_trans}")
    return keys, shown


def text_keys(texts):
    return {(text.string, str(text.trans)) for text in texts.each()}


# exact comparison of every cell but the top, which is compared by layer below
def compare_cells(base, eco, top_name, names):
    differences = set()
    where = {"cell": None, "layer": None}
    diff = db.LayoutDiff()

    def begin_cell(base_cell, eco_cell):
        where["cell"] = (base_cell or eco_cell).name

    def begin_layer(info, base_index, eco_index):
        where["layer"] = (info.layer, info.datatype)

    def shapes():
        if where["cell"] != top_name:
            differences.add((where["cell"], label(where["layer"], names)))

    def instances():
        if where["cell"] != top_name:
            differences.add((where["cell"], "instances"))

    # without the verbose flag only the first event of each group is given, which is enough here
    diff.on_begin_cell(begin_cell)
    diff.on_begin_layer(begin_layer)
    for kind in ("box", "path", "polygon", "text", "edge", "edge_pair"):
        getattr(diff, f"on_begin_{kind}_differences")(shapes)
    diff.on_begin_inst_differences(instances)
    flags = (db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.FlattenArrayInsts
             | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames | db.LayoutDiff.DontSummarizeMissingLayers)
    diff.compare(base, eco, flags)
    return [f"not metal-only: cell {cell} differs on {what}" for cell, what in sorted(differences)]


# drops the placed cells, so that the top holds its own shapes and those of its via cells
def flatten_routing(layout, top, routing):
    placed = [cell.cell_index() for cell in layout.each_cell() if cell.name not in routing and cell.name != top.name]
    layout.delete_cells(placed)
    top.flatten(True)


def layer_shapes(layout, layers, top, layer):
    if layer not in layers:
        return db.Region(), db.Texts()
    shapes = layout.cell(top).shapes(layers[layer])
    return db.Region(shapes), db.Texts(shapes)


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers on which a metal-only ECO changes the top cell.")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--map", required=True, help="the platform's layer map, used to name GDS layers")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    start = time.monotonic()

    names, metal = read_map(arguments.map)
    base = read_layout(arguments.base, arguments.top)
    eco = read_layout(arguments.eco, arguments.top)
    if abs(base.dbu - eco.dbu) > 1e-9:
        fail(f"database units differ: {base.dbu} and {eco.dbu} um")
    dbu = base.dbu
    base_layers = layer_indexes(base)
    eco_layers = layer_indexes(eco)
    problems = []

    # cell names, apart from via cells that the router adds or drops
    base_names = {cell.name for cell in base.each_cell()}
    eco_names = {cell.name for cell in eco.each_cell()}
    base_routing = routing_cells(base, metal)
    eco_routing = routing_cells(eco, metal)
    routing = (base_routing & eco_routing) | (base_routing - eco_names) | (eco_routing - base_names)
    for side, only in (("base", base_names - eco_names), ("ECO", eco_names - base_names)):
        if only - routing:
            problems.append(f"not metal-only: {len(only - routing)} cells only in the {side}: "
                            + " ".join(sorted(only - routing)[:EXAMPLES * 4]))
        if only & routing:
            print(f"mask diff: {len(only & routing)} via cells only in the {side}: " + " ".join(sorted(only & routing)))

    # every cell below the top
    problems += compare_cells(base, eco, arguments.top, names)
    print(f"mask diff: {len(base_names & eco_names) - 1} cells below {arguments.top} compared")

    # placed instances of the top
    base_top = base.cell(arguments.top)
    eco_top = eco.cell(arguments.top)
    base_instances, base_shown = instance_keys(base, base_top, routing)
    eco_instances, eco_shown = instance_keys(eco, eco_top, routing)
    for side, only, shown in (("base", base_instances - eco_instances, base_shown),
                              ("ECO", eco_instances - base_instances, eco_shown)):
        if only:
            count = sum(only.values())
            problems.append(f"not metal-only: {count} {'instance' if count == 1 else 'instances'} of {arguments.top} "
                            f"only in the {side} (a cell added, removed or moved)")
            problems += [f"not metal-only: only in the {side}: {shown[key]}" for key in sorted(only)[:EXAMPLES]]
    print(f"mask diff: {sum(base_instances.values())} placed instances in the base, "
          f"{sum(eco_instances.values())} in the ECO")

    # the top's own shapes and via cells, layer by layer
    flatten_routing(base, base_top, routing)
    flatten_routing(eco, eco_top, routing)
    rows = []
    changed = []
    for layer in sorted(set(base_layers) | set(eco_layers)):
        base_region, base_texts = layer_shapes(base, base_layers, arguments.top, layer)
        eco_region, eco_texts = layer_shapes(eco, eco_layers, arguments.top, layer)
        if base_region.is_empty() and eco_region.is_empty() and base_texts.is_empty() and eco_texts.is_empty():
            continue
        xor_area = (base_region ^ eco_region).area() * dbu * dbu
        base_labels = text_keys(base_texts)
        eco_labels = text_keys(eco_texts)
        differs = xor_area > 0 or base_labels != eco_labels
        if differs:
            changed.append(layer)
            if layer not in metal:
                problems.append(f"not metal-only: layer {label(layer, names)} of {arguments.top} differs, "
                                f"XOR {xor_area:.3f} um2")
        rows.append([names.get(layer, f"{layer[0]}/{layer[1]}"), f"{layer[0]}/{layer[1]}",
                     "yes" if layer in metal else "no", base_region.count(), eco_region.count(), f"{xor_area:.4f}",
                     len(base_labels), len(eco_labels), len(base_labels - eco_labels), len(eco_labels - base_labels),
                     "yes" if differs else "no"])

    with open(arguments.report, "w") as report:
        report.write("\t".join(["layer", "gds", "metal", "polygons_base", "polygons_eco", "xor_um2",
                                "texts_base", "texts_eco", "texts_only_base", "texts_only_eco", "differs"]) + "\n")
        for row in rows:
            report.write("\t".join(str(field) for field in row) + "\n")

    if changed:
        count = f"{len(changed)} layer differs" if len(changed) == 1 else f"{len(changed)} layers differ"
        print(f"masks: {count}: " + ", ".join(label(layer, names) for layer in changed))
    else:
        print("masks: no layer differs")
    for problem in problems:
        print(problem)
    print(f"mask diff: {len(rows)} layers of {arguments.top} compared in {time.monotonic() - start:.1f} s")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
