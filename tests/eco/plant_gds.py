import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Copy a GDS with one planted fault.")
parser.add_argument("gds")
parser.add_argument("faulty_gds")
parser.add_argument("--top", default="wdet_top")
fault = parser.add_mutually_exclusive_group(required=True)
fault.add_argument("--move-instance", action="store_true", help="move the first logic cell of the top to the right")
fault.add_argument("--add-shape", metavar="LAYER/DATATYPE", help="add a 1 um square on this layer")
parser.add_argument("--cell", help="cell that gets the square, the top unless given")
parser.add_argument("--distance", type=float, default=0.48, help="move in um")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"{arguments.gds}: no cell {arguments.top}")

if arguments.move_instance:
    logic = re.compile(r"sg13g2_(?!fill_|decap_)")
    for instance in top.each_inst():
        name = layout.cell_name(instance.cell_index)
        if logic.match(name):
            before = instance.dcplx_trans
            instance.transform(db.DTrans(arguments.distance, 0))
            print(f"{name} at {before} moved by {arguments.distance} um")
            break
    else:
        sys.exit(f"{arguments.gds}: no logic cell in {arguments.top}")

if arguments.add_shape:
    match = re.fullmatch(r"(\d+)/(\d+)", arguments.add_shape)
    if not match:
        sys.exit(f"layer {arguments.add_shape}: give LAYER/DATATYPE")
    cell = layout.cell(arguments.cell) if arguments.cell else top
    if cell is None:
        sys.exit(f"{arguments.gds}: no cell {arguments.cell}")
    layer = layout.layer(int(match.group(1)), int(match.group(2)))
    center = cell.dbbox().center()
    square = db.DBox(center.x - 0.5, center.y - 0.5, center.x + 0.5, center.y + 0.5)
    cell.shapes(layer).insert(square)
    print(f"{cell.name}: square {square} added on {arguments.add_shape}")

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(arguments.faulty_gds, options)
