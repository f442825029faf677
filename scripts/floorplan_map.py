#!/usr/bin/env python3
"""Floorplan picture: units, macros and pins from floorplan_dump.tcl, optionally with the
markers of a detailed-router violation report, written as a PNG."""
import argparse
import re
import struct
import sys
import zlib

import numpy as np

UNIT_COLOURS = {
    "u_apb": (0x9e, 0xc5, 0xe8), "u_cdc": (0x9e, 0xc5, 0xe8), "u_rst_sync": (0x9e, 0xc5, 0xe8),
    "u_apb_rst_sync": (0x9e, 0xc5, 0xe8), "u_apb_rst_core_sync": (0x9e, 0xc5, 0xe8), "apb_reset_trail": (0x9e, 0xc5, 0xe8),
    "u_pixel_in": (0xa0, 0xd8, 0xe8), "u_coord": (0x8f, 0xd1, 0xc4),
    "u_footprint": (0xb8, 0xe0, 0x98), "u_sched": (0xf2, 0xa3, 0x6b), "u_bank": (0xe8, 0xd0, 0x70),
    "u_gather": (0xa8, 0xb8, 0xf0), "u_filter": (0xd8, 0xa8, 0xe8), "u_delay": (0xc8, 0xc8, 0x90),
    "u_composite": (0xf0, 0xa8, 0xb8), "u_pixel_out": (0xa0, 0xd8, 0xe8), "u_isp": (0x70, 0xc0, 0x70),
    "clock": (0x60, 0x60, 0x60),
}
OTHER = (0xd0, 0xd0, 0xd0)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def read_dump(path):
    items = []
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.split()
            if len(fields) < 5 or fields[0] not in ("die", "core", "macro", "cell", "pin"):
                sys.exit(f"floorplan_map: FAIL cannot read line {number} of {path}: {line.strip()}")
            items.append((fields[0], tuple(float(value) for value in fields[1:5]), " ".join(fields[5:])))
    if not any(kind == "die" for kind, _, _ in items):
        sys.exit(f"floorplan_map: FAIL no die in {path}")
    return items


def read_markers(path):
    markers = []
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
    with open(path) as report:
        for line in report:
            if "bbox" in line:
                match = pattern.search(line)
                if not match:
                    sys.exit(f"floorplan_map: FAIL cannot read marker line: {line.strip()}")
                markers.append(tuple(float(match.group(i)) for i in range(1, 5)))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("png")
    parser.add_argument("--markers", help="detailed-router violation report")
    parser.add_argument("--scale", type=float, default=5.0, help="pixels per um")
    args = parser.parse_args()

    items = read_dump(args.dump)
    die = next(box for kind, box, _ in items if kind == "die")
    width = int(round((die[2] - die[0]) * args.scale))
    height = int(round((die[3] - die[1]) * args.scale))
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    def pixels(box, grow=0):
        x0 = int((box[0] - die[0]) * args.scale) - grow
        x1 = int(np.ceil((box[2] - die[0]) * args.scale)) + grow
        y0 = int((die[3] - box[3]) * args.scale) - grow
        y1 = int(np.ceil((die[3] - box[1]) * args.scale)) + grow
        return max(y0, 0), min(max(y1, y0 + 1), height), max(x0, 0), min(max(x1, x0 + 1), width)

    def fill(box, colour, grow=0):
        y0, y1, x0, x1 = pixels(box, grow)
        image[y0:y1, x0:x1] = colour

    def outline(box, colour):
        y0, y1, x0, x1 = pixels(box)
        image[y0, x0:x1] = colour
        image[y1 - 1, x0:x1] = colour
        image[y0:y1, x0] = colour
        image[y0:y1, x1 - 1] = colour

    for kind, box, _ in items:
        if kind == "core":
            fill(box, (0xf4, 0xf4, 0xf4))
    for kind, box, unit in items:
        if kind == "cell":
            fill(box, UNIT_COLOURS.get(unit, OTHER))
    # spare cells in black, one pixel larger so that the clusters show
    for kind, box, unit in items:
        if kind == "cell" and unit == "spare":
            fill(box, (0x10, 0x10, 0x10), grow=1)
    for kind, box, _ in items:
        if kind == "macro":
            fill(box, (0x50, 0x50, 0x50))
            outline(box, (0, 0, 0))
    for kind, box, _ in items:
        if kind == "pin":
            fill(box, (0, 0, 0), grow=1)

    # ISP corridor, as wide as the ISP pin fields
    isp = [box for kind, box, name in items if kind == "pin" and name.startswith("isp_")]
    if isp:
        corridor = (min(box[0] for box in isp), die[1], max(box[2] for box in isp), die[3])
        y0, y1, x0, x1 = pixels(corridor)
        for x in (x0, x1 - 1):
            image[y0:y1:6, x] = (0x10, 0x80, 0x10)
            image[y0 + 1:y1:6, x] = (0x10, 0x80, 0x10)
            image[y0 + 2:y1:6, x] = (0x10, 0x80, 0x10)

    count = 0
    if args.markers:
        markers = read_markers(args.markers)
        for box in markers:
            fill(box, (0xe0, 0x10, 0x10), grow=1)
        count = len(markers)
    write_png(args.png, image)
    print(f"floorplan_map: {args.png} {width}x{height}, {sum(1 for kind, _, _ in items if kind == 'cell')} cells,"
          f" {count} markers")


if __name__ == "__main__":
    main()
