#!/usr/bin/env python3

import argparse
import re
import struct
import zlib

import numpy

EDGE = re.compile(
    r"violation type: (\w+) congestion\n.*\n\s+comment: capacity:(\d+) usage:(\d+) congestion:\d+\n"
    r"\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
)

# usage over capacity from 1.0 up, in steps of a quarter
SCALE = [(255, 230, 90), (255, 160, 40), (230, 60, 30), (150, 0, 60), (90, 0, 120)]
BACKGROUND = (40, 40, 40)
CORE = (235, 235, 235)
PARTITION = (120, 150, 200)
MEMORY = (110, 170, 120)
CUT = (0, 0, 0)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_layout(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    core_rows = [float(v) / units for v in re.findall(r"^ROW \S+ \S+ \S+ (\S+)", text, re.M)]
    blocks = []
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+).*?\+ (?:FIXED|PLACED) \( (\S+) (\S+) \)", text, re.M):
        if master in sizes:
            width, height = sizes[master]
            blocks.append((master, float(x) / units, float(y) / units, width, height))
    return die, min(core_rows), blocks


def fill(image, box, colour, scale, top):
    x0, y0, x1, y1 = box
    columns = slice(max(0, int(x0 / scale)), max(1, int(round(x1 / scale))))
    rows = slice(max(0, int(round((top - y1) / scale))), max(1, int(round((top - y0) / scale))))
    image[rows, columns] = colour


def outline(image, box, colour, scale, top):
    x0, y0, x1, y1 = box
    fill(image, (x0, y0, x0 + scale, y1), colour, scale, top)
    fill(image, (x1 - scale, y0, x1, y1), colour, scale, top)
    fill(image, (x0, y1 - scale, x1, y1), colour, scale, top)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--height", type=float, default=800.0, help="um of the die shown from its south edge")
    parser.add_argument("--scale", type=float, default=2.4, help="um a pixel")
    parser.add_argument("--cut-step", type=float, default=100.0)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    die, core_y0, blocks = def_layout(options.def_file, lef_sizes(options.lef))
    top = min(die[3], options.height)
    scale = options.scale
    image = numpy.zeros((int(round(top / scale)), int(round(die[2] / scale)), 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND
    fill(image, (die[0] + 10, core_y0, die[2] - 10, top), CORE, scale, top)
    for master, x, y, width, height in blocks:
        fill(image, (x, y, x + width, y + height), MEMORY if master.startswith("RM_") else PARTITION, scale, top)

    # the worse direction colours each gcell
    ratio = {}
    for direction, capacity, usage, x0, y0, x1, y1 in EDGE.findall(open(options.congestion).read()):
        box = (float(x0), float(y0), float(x1), float(y1))
        value = int(usage) / max(int(capacity), 1)
        ratio[box] = max(ratio.get(box, 0.0), value)
    for box, value in ratio.items():
        if box[1] >= top:
            continue
        step = min(int((value - 1.0) / 0.25), len(SCALE) - 1)
        fill(image, box, SCALE[max(step, 0)], scale, top)

    for master, x, y, width, height in blocks:
        outline(image, (x, y, x + width, y + height), (20, 20, 20), scale, top)

    cut = die[0] + 10 + options.cut_step
    while cut < die[2] - 10:
        fill(image, (cut - scale / 2, 0, cut + scale / 2, 12 * scale), CUT, scale, top)
        cut += options.cut_step

    # legend at the top left, over the partition row
    for index, colour in enumerate(SCALE):
        fill(image, (40 + index * 60, top - 40, 100 + index * 60, top - 16), colour, scale, top)
    write_png(options.out, image)
    print(f"{options.out}: {len(ratio)} gcells over capacity drawn, {image.shape[1]} x {image.shape[0]} pixels")


if __name__ == "__main__":
    main()
