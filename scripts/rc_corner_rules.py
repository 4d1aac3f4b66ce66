#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_update

# The sign-off extracts the installed kit once and times the slow corner at
# 1.12 and the fast corner at 0.88 of that capacitance (the units of its SPEF
# files), while own rules are taken as given. The derived kit's rules get the
# same spread here, on every layer, with resistance unchanged.
SPREAD = {"max": 1.12, "min": 0.88}

parser = argparse.ArgumentParser(description="Write maximum and minimum capacitance copies of a kit's extraction rules.")
parser.add_argument("kit", type=Path, help="folder of the derived kit")
parser.add_argument("out", type=Path)
arguments = parser.parse_args()

text = (arguments.kit / "rcx_patterns.rules").read_text()
levels = kit_update.rules_levels((arguments.kit / "lef" / "sg13g2_tech.lef").read_text())
arguments.out.mkdir(parents=True, exist_ok=True)
for corner, factor in SPREAD.items():
    lines = []
    rows = 0
    for number, line, pattern in kit_update.rules_rows(text, levels):
        if pattern and pattern[1] != "RESOVER":
            pieces = re.split(r"(\s+)", line)
            fields = [index for index, piece in enumerate(pieces) if piece and not piece.isspace()]
            if len(fields) != 4:
                raise SystemExit(f"error: extraction rules line {number + 1} has not four fields")
            for index in fields[1:3]:
                pieces[index] = f"{float(pieces[index]) * factor:.9g}"
            line = "".join(pieces)
            rows += 1
        lines.append(line)
    if not rows:
        raise SystemExit("error: no capacitance rows found in the extraction rules")
    target = arguments.out / f"rcx_patterns.{corner}.rules"
    target.write_text("".join(lines))
    print(f"{target}: {rows} capacitance rows x {factor}")
