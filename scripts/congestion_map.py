#!/usr/bin/env python3
"""Picture of a global route's congestion report over the die and its macros.

    congestion_map.py REPORT DEF OUT.png [--scale PIXELS_PER_UM]

Each gcell edge over its capacity is drawn in red, brighter with the tracks short of it, and the
macros in grey. Fails on a report line that it cannot read and on a DEF without a die area.
"""
import argparse
import re
import struct
import sys
import zlib

VIOLATION = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")
COMMENT = re.compile(r"^\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
BOX = re.compile(r"^\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer .*$")


def read_report(path):
    edges = []
    entry = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if VIOLATION.match(line):
            entry = {}
        elif line.strip().startswith("srcs:"):
            continue
        elif COMMENT.match(line) and entry is not None:
            entry["over"] = int(COMMENT.match(line).group(3))
        elif BOX.match(line) and entry is not None and "over" in entry:
            entry["box"] = tuple(float(v) for v in BOX.match(line).groups())
            edges.append(entry)
            entry = None
        elif line.strip():
            sys.exit(f"{path}:{number}: unread line: {line[:80]}")
    return edges


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        sys.exit(f"{path}: no units or die area")
    scale = int(units.group(1))
    macros = []
    sizes = {"fakeram7_64x256": (33.25, 46.8), "fakeregfile_128x64": (8.36, 33.6)}
    for master, x, y, orient in re.findall(r"^\s+- \S+ (fake\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M):
        width, height = sizes[master]
        macros.append((int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height))
    return [int(v) / scale for v in die.groups()], macros


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--scale", type=float, default=3.0)
    args = parser.parse_args()
    edges = read_report(args.report)
    (die_lx, die_ly, die_ux, die_uy), macros = read_def(args.def_file)
    width = int((die_ux - die_lx) * args.scale) + 1
    height = int((die_uy - die_ly) * args.scale) + 1
    pixels = bytearray(b"\x10\x10\x10" * width * height)

    def fill(box, colour, blend=False):
        lx, ly, ux, uy = box
        for y in range(max(0, int((die_uy - uy) * args.scale)), min(height, int((die_uy - ly) * args.scale) + 1)):
            for x in range(max(0, int((lx - die_lx) * args.scale)), min(width, int((ux - die_lx) * args.scale) + 1)):
                at = 3 * (y * width + x)
                if blend:
                    pixels[at] = min(255, max(pixels[at], colour[0]))
                    pixels[at + 1] = min(pixels[at + 1], colour[1])
                    pixels[at + 2] = min(pixels[at + 2], colour[2])
                else:
                    pixels[at:at + 3] = bytes(colour)
    for box in macros:
        fill(box, (90, 90, 90))
    worst = max([edge["over"] for edge in edges], default=1)
    for edge in edges:
        level = 110 + int(145 * edge["over"] / worst)
        fill(edge["box"], (level, 0, 0), blend=True)
    write_png(args.out, pixels, width, height)
    print(f"Congestion map: {len(edges)} gcell edges over capacity (worst by {worst} tracks), "
          f"{len(macros)} macros, {width} x {height} pixels in {args.out}")


if __name__ == "__main__":
    main()
