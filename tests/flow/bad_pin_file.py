import argparse
import sys
from decimal import Decimal

parser = argparse.ArgumentParser(description="Write a copy of a pin file with some rows changed.")
parser.add_argument("pin_file")
parser.add_argument("faulty_pin_file")
parser.add_argument("edits", nargs="+", help="drop:PIN, copy:PIN:NEW_NAME, set:PIN:COLUMN:VALUE or shift:PIN:COLUMN:MICRONS")
arguments = parser.parse_args()

with open(arguments.pin_file) as source:
    lines = source.read().splitlines()
header = next(index for index, line in enumerate(lines) if line.startswith("name,"))
columns = lines[header].split(",")
rows = {line.split(",")[0]: index for index, line in enumerate(lines) if index > header}

added = []
dropped = set()
for edit in arguments.edits:
    kind, pin, *values = edit.split(":")
    if pin not in rows:
        sys.exit(f"{arguments.pin_file}: no pin {pin}")
    index = rows[pin]
    fields = lines[index].split(",")
    if kind == "drop":
        dropped.add(index)
    elif kind == "copy":
        added.append(",".join([values[0]] + fields[1:]))
    elif kind == "set":
        fields[columns.index(values[0])] = values[1]
        lines[index] = ",".join(fields)
    elif kind == "shift":
        column = columns.index(values[0])
        fields[column] = str(Decimal(fields[column]) + Decimal(values[1]))
        lines[index] = ",".join(fields)
    else:
        sys.exit(f"unknown edit {edit}")

with open(arguments.faulty_pin_file, "w") as out:
    for index, line in enumerate(lines):
        if index not in dropped:
            out.write(line + "\n")
    for line in added:
        out.write(line + "\n")
