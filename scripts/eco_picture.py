#!/usr/bin/env python3
"""Draw the die from a placed DEF with the cells of an ECO marked, as a PNG."""

import argparse
import re
import struct
import sys
import zlib

BACKGROUND = (0, 0, 0)
CELL = (90, 90, 90)
MACRO = (40, 110, 40)
NEW_LOGIC = (255, 60, 60)
NEW_FLOP = (255, 230, 0)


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


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="report of the added cells, one name a line first")
    parser.add_argument("--flops", required=True, help="report of the new clock sinks, one name a line first")
    parser.add_argument("--um-per-pixel", type=float, default=0.25)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lefs)
    added = {line.split()[0] for line in open(args.cells) if line.strip()}
    flops = {line.split()[0] for line in open(args.flops) if line.strip()}
    if not added or not flops <= added:
        sys.exit("eco_picture: the reports of added cells and new flops do not agree")

    text = open(args.def_file).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    scale = args.um_per_pixel
    width = int((die[2] - die[0]) / scale) + 1
    height = int((die[3] - die[1]) / scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) / scale))
        right = min(width - 1, int((x1 - die[0]) / scale))
        bottom = max(0, int((y0 - die[1]) / scale))
        top = min(height - 1, int((y1 - die[1]) / scale))
        for y in range(bottom, top + 1):
            row = (height - 1 - y) * width
            pixels[(row + left) * 3:(row + right + 1) * 3] = bytes(colour) * (right - left + 1)

    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    pattern = re.compile(r"^\s*- (\S+) (\S+)(?:.|\n)*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    marked = []
    found = set()
    for name, master, x, y, orient in pattern.findall(components):
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        name = name.replace("\\", "")
        w, h = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0 = float(x) / units
        y0 = float(y) / units
        if name in added:
            marked.append((x0, y0, x0 + w, y0 + h, NEW_FLOP if name in flops else NEW_LOGIC))
            found.add(name)
        elif master.startswith("fakeram"):
            fill(x0, y0, x0 + w, y0 + h, MACRO)
        else:
            fill(x0, y0, x0 + w, y0 + h, CELL)
    missing = added - found
    if missing:
        sys.exit(f"eco_picture: {len(missing)} added cells are not in the DEF, such as {sorted(missing)[0]}")

    # marked cells are drawn at least three pixels wide, over everything else
    for x0, y0, x1, y1, colour in marked:
        pad = max(0.0, 1.5 * scale - (x1 - x0) / 2)
        fill(x0 - pad, y0 - scale, x1 + pad, y1 + scale, colour)
    write_png(args.out, width, height, pixels)
    print(f"eco_picture: {len(found)} added cells, {len(flops)} of them flops, on {width} x {height} pixels in {args.out}")


if __name__ == "__main__":
    main()
