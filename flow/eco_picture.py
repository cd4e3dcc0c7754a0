#!/usr/bin/env python3
# ============================================================================
# eco_picture.py : picture of the cells that an ECO added, resized or removed
# ============================================================================
"""Draws a layout's placement as a PNG from the DEF of its start and of its
result: the SRAM macros dark grey, the density of the standard cells in
shades of grey, and over them each cell that the ECO added (green),
resized (blue) or removed (red) as a dot of a few pixels. Fill cells and
antenna diodes are left out. A DEF without components, or an ECO with no
change, stops the script."""
import argparse
import re
import struct
import sys
import zlib

COLOURS = {"added": (0, 150, 0), "resized": (20, 60, 230), "removed": (220, 0, 0)}
BIN = 6
SKIP = re.compile(r"fill|decap|antenna", re.I)


def fail(message):
    print(f"PICTURE FAIL: {message}")
    sys.exit(1)


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no components")
    cells = {}
    for item in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          item, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            cells[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
    if not cells:
        fail(f"no placed components in {path}")
    return die, cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--start", required=True, help="DEF of the layout that the ECO started from")
    parser.add_argument("--final", required=True, help="DEF of the ECO's result")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' sizes (repeatable)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1750, help="width of the picture in pixels")
    parser.add_argument("--dot", type=int, default=3, help="side of a changed cell's dot in pixels")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, start = read_def(args.start)
    _, final = read_def(args.final)
    changes = {"added": [], "resized": [], "removed": []}
    for name, (master, x, y, _) in final.items():
        if SKIP.search(master):
            continue
        if name not in start:
            changes["added"].append((master, x, y))
        elif start[name][0] != master:
            changes["resized"].append((master, x, y))
    for name, (master, x, y, _) in start.items():
        if not SKIP.search(master) and name not in final:
            changes["removed"].append((master, x, y))
    if not any(changes.values()):
        fail("the two layouts have the same cells")

    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int(round((die[3] - die[1]) * scale))
    density = [0.0] * (width * height)
    pixels = bytearray([255] * (width * height * 3))

    def box(x, y, w, h):
        x0 = int((x - die[0]) * scale)
        y0 = int((die[3] - y - h) * scale)
        return max(0, x0), max(0, y0), min(width, int((x - die[0] + w) * scale) + 1), \
            min(height, int((die[3] - y) * scale) + 1)

    missing = set()
    for name, (master, x, y, orient) in final.items():
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        if master.startswith("RM_"):
            x0, y0, x1, y1 = box(x, y, w, h)
            for py in range(y0, y1):
                for px in range(x0, x1):
                    density[py * width + px] = -1.0
        elif not SKIP.search(master):
            px = min(width - 1, int((x + w / 2 - die[0]) * scale))
            py = min(height - 1, int((die[3] - y - h / 2) * scale))
            density[py * width + px] += w * h * scale * scale
    if missing:
        fail(f"no size for {len(missing)} cells, e.g. {sorted(missing)[:3]}")
    # Cell density over bins of BIN x BIN pixels, macros kept sharp
    bins = {}
    for index, value in enumerate(density):
        if value > 0:
            key = (index % width // BIN, index // width // BIN)
            bins[key] = bins.get(key, 0.0) + value
    for index, value in enumerate(density):
        if value < 0:
            shade = 90
        else:
            share = bins.get((index % width // BIN, index // width // BIN), 0.0) / (BIN * BIN)
            shade = int(255 - min(1.0, share) * 100)
        pixels[index * 3:index * 3 + 3] = bytes((shade, shade, shade))
    half = args.dot // 2
    for kind in ("resized", "added", "removed"):
        for master, x, y in changes[kind]:
            w, h = sizes.get(master, (0, 0))
            cx = int((x + w / 2 - die[0]) * scale)
            cy = int((die[3] - y - h / 2) * scale)
            for py in range(max(0, cy - half), min(height, cy + half + 1)):
                for px in range(max(0, cx - half), min(width, cx + half + 1)):
                    pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(COLOURS[kind])
    write_png(args.out, width, height, pixels)
    print(f"{args.out}: {len(changes['added'])} added (green), {len(changes['resized'])} resized (blue), "
          f"{len(changes['removed'])} removed (red), fill cells and diodes aside")


if __name__ == "__main__":
    main()
