#!/usr/bin/env python3
import argparse
import sys

import numpy


# Manhattan distance from each ordinary cell to the nearest spare of each kind,
# one line a kind: kind, spares, farthest distance in um, that cell, its centre
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("centres", help="kind, x and y in um and name, tab separated; kind - for an ordinary cell")
    parser.add_argument("--kinds", required=True, help="spare kinds, comma separated")
    arguments = parser.parse_args()

    names = []
    cells = []
    spares = {kind: [] for kind in arguments.kinds.split(",")}
    with open(arguments.centres) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t", 3)
            if len(fields) != 4:
                sys.exit(f"{arguments.centres} line {number}: not understood")
            kind, x, y, name = fields
            if kind == "-":
                names.append(name)
                cells.append((float(x), float(y)))
            elif kind in spares:
                spares[kind].append((float(x), float(y)))
            else:
                sys.exit(f"{arguments.centres} line {number}: unknown kind {kind}")
    if not cells:
        sys.exit(f"{arguments.centres}: no cells")

    cells = numpy.array(cells)
    for kind, places in spares.items():
        if not places:
            sys.exit(f"no spare of kind {kind}")
        places = numpy.array(places)
        nearest = numpy.full(len(cells), numpy.inf)
        for x, y in places:
            nearest = numpy.minimum(nearest, numpy.abs(cells[:, 0] - x) + numpy.abs(cells[:, 1] - y))
        farthest = int(nearest.argmax())
        x, y = cells[farthest]
        print(f"{kind}\t{len(places)}\t{nearest[farthest]:.1f}\t{names[farthest]}\t{x:.1f}\t{y:.1f}")


if __name__ == "__main__":
    main()
