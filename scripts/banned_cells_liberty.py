#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_update

# The frozen netlist still holds the banned cells, so a comparison with it on
# the derived kit reads them from this Liberty, which keeps only those cells
# of the installed file.

parser = argparse.ArgumentParser(description="Write the installed kit's banned cells alone, one Liberty file a corner.")
parser.add_argument("kit", type=Path, help="folder of the derived kit")
parser.add_argument("out", type=Path)
parser.add_argument("--pdk-root", required=True)
parser.add_argument("--flow-home", required=True)
arguments = parser.parse_args()

manifest = json.loads((arguments.kit / "manifest.json").read_text())
banned = set(manifest["banned_cells"])
installed = kit_update.installed_kit(arguments.pdk_root, arguments.flow_home)
arguments.out.mkdir(parents=True, exist_ok=True)
written = 0
for name, path in installed.items():
    if not name.startswith("lib/"):
        continue
    text = path.read_text()
    library = kit_update.parse_liberty(text)
    cells = kit_update.liberty_cells(library)
    kept = sorted(set(cells) & banned)
    if not kept:
        raise SystemExit(f"error: {path} holds none of the banned cells")
    subset = kit_update.without_groups(text, [cell for cell in cells.values() if cell.name not in banned])
    subset, count = re.subn(r"library\s*\(\s*\"?([\w.]+)\"?\s*\)", lambda match: f"library ({match.group(1)}_banned)", subset, count=1)
    if count != 1:
        raise SystemExit(f"error: no library group in {path}")
    target = arguments.out / Path(name).name.replace("sg13g2_stdcell", "sg13g2_banned")
    target.write_text(subset)
    print(f"{target}: {', '.join(kept)}")
    written += 1
if written != 3:
    raise SystemExit(f"error: {written} Liberty files written, not one for each of the three corners")
