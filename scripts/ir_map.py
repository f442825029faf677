#!/usr/bin/env python3
"""Static IR-drop map of one supply net from a sign-off run folder, as a PNG."""

import argparse
import csv
import glob
import os
import re
import struct
import sys
import zlib

import numpy

GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    ":": ["00000", "01100", "01100", "00000", "01100", "01100", "00000"],
    "+": ["00000", "00100", "00100", "11111", "00100", "00100", "00000"],
    " ": ["00000"] * 7,
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "d": ["00001", "00001", "01101", "10011", "10001", "10001", "01111"],
    "e": ["00000", "00000", "01110", "10001", "11111", "10000", "01110"],
    "f": ["00110", "01001", "01000", "11100", "01000", "01000", "01000"],
    "i": ["00100", "00000", "01100", "00100", "00100", "00100", "01110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    "n": ["00000", "00000", "10110", "11001", "10001", "10001", "10001"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "p": ["00000", "00000", "11110", "10001", "11110", "10000", "10000"],
    "r": ["00000", "00000", "10110", "11001", "10000", "10000", "10000"],
    "s": ["00000", "00000", "01110", "10000", "01110", "00001", "11110"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
}

# colour scale from low to high drop
SCALE = numpy.array([
    [48, 18, 59], [70, 107, 227], [40, 188, 235], [50, 241, 152],
    [164, 252, 60], [237, 208, 58], [251, 128, 34], [210, 48, 5], [122, 4, 3],
], dtype=float)


def colour(fraction):
    fraction = numpy.clip(fraction, 0.0, 1.0) * (len(SCALE) - 1)
    low = numpy.floor(fraction).astype(int)
    high = numpy.minimum(low + 1, len(SCALE) - 1)
    weight = (fraction - low)[..., None]
    return (SCALE[low] * (1 - weight) + SCALE[high] * weight).astype(numpy.uint8)


def text(image, x, y, string, size=2, ink=(0, 0, 0)):
    for character in string:
        glyph = GLYPHS.get(character)
        if glyph is None:
            raise SystemExit(f"ir_map: no glyph for {character!r}")
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top = y + row * size
                    left = x + column * size
                    image[top:top + size, left:left + size] = ink
        x += 6 * size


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


def read_def(path):
    units = 1000.0
    die = None
    placed = []
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    placed.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    if die is None:
        raise SystemExit(f"ir_map: no DIEAREA in {path}")
    return units, die, placed


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    # signoff keeps each macro's view under macros/NAME/ with a neutral name
                    macro = words[1] if words[1] != "signoff_view" else os.path.basename(os.path.dirname(path))
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_solver_script(path, units):
    # supply and feed boxes (database units) as signoff passed them to the solver
    supply = None
    sources = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("set ::so::volts "):
                supply = float(line.split('"')[1])
            elif line.startswith("set ::so::sources"):
                boxes = re.findall(r'\[list "\w+" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)
                sources = [[float(value) / units for value in box] for box in boxes]
    if supply is None or not sources:
        raise SystemExit(f"ir_map: no supply or source list in {path}")
    return supply, sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder (holds ir/ and layout/)")
    parser.add_argument("net", help="supply net, e.g. VDD")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--supply", type=float, help="nominal supply in volts (default: the solver script's)")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so its drop is its voltage")
    parser.add_argument("--lef", action="append", default=[], help="LEF with macro sizes, if the run has no macros/ folder")
    parser.add_argument("--scale-mv", type=float, default=0.0, help="top of the colour scale (default: the worst drop)")
    parser.add_argument("--pixels-per-um", type=int, default=4)
    arguments = parser.parse_args()

    voltage_file = os.path.join(arguments.run, "ir", f"{arguments.net}.voltage.csv")
    def_file = os.path.join(arguments.run, "layout", "final.def")
    script_file = os.path.join(arguments.run, "ir", f"{arguments.net}.tcl")
    lef_files = arguments.lef or sorted(glob.glob(os.path.join(arguments.run, "macros", "*", "signoff_view.lef")))
    for path in [voltage_file, def_file, script_file] + lef_files:
        if not os.path.isfile(path):
            raise SystemExit(f"ir_map: missing {path}")
    if not lef_files:
        raise SystemExit("ir_map: no macro LEF; give --lef")

    units, die, placed = read_def(def_file)
    supply, sources = read_solver_script(script_file, units)
    if arguments.supply:
        supply = arguments.supply

    # node voltages
    xs, ys, drops, names = [], [], [], []
    with open(voltage_file) as stream:
        reader = csv.reader(stream)
        header = next(reader)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise SystemExit(f"ir_map: unexpected header in {voltage_file}: {header}")
        for row in reader:
            volts = float(row[5])
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            drops.append(1000.0 * (volts if arguments.ground else supply - volts))
            names.append(row[0])
    if not drops:
        raise SystemExit(f"ir_map: no nodes in {voltage_file}")
    xs, ys, drops = numpy.array(xs), numpy.array(ys), numpy.array(drops)
    worst = int(numpy.argmax(drops))

    sizes = read_sizes(lef_files)
    macros = []
    for name, master, x, y, orient in placed:
        if master in sizes:
            width, height = sizes[master]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            macros.append((name, x, y, x + width, y + height))

    # worst drop per square micron
    scale = arguments.scale_mv or drops.max()
    columns = int(numpy.ceil(die[2] - die[0]))
    rows = int(numpy.ceil(die[3] - die[1]))
    grid = numpy.full((rows, columns), numpy.nan)
    column_index = numpy.clip((xs - die[0]).astype(int), 0, columns - 1)
    row_index = numpy.clip((ys - die[1]).astype(int), 0, rows - 1)
    order = numpy.argsort(drops)
    grid[row_index[order], column_index[order]] = drops[order]
    macro_names = {macro[0] for macro in macros}
    macro_drop = {}
    for index, name in enumerate(names):
        if name in macro_names:
            macro_drop[name] = max(drops[index], macro_drop.get(name, drops[index]))
    for name, x0, y0, x1, y1 in macros:
        if name in macro_drop:
            grid[int(y0 - die[1]):int(numpy.ceil(y1 - die[1])), int(x0 - die[0]):int(numpy.ceil(x1 - die[0]))] = macro_drop[name]

    # picture, north up
    zoom = arguments.pixels_per_um
    map_rgb = numpy.full((rows, columns, 3), 200, dtype=numpy.uint8)
    known = ~numpy.isnan(grid)
    map_rgb[known] = colour(grid[known] / scale)
    map_rgb = numpy.repeat(numpy.repeat(map_rgb[::-1], zoom, axis=0), zoom, axis=1)

    def pixel(x, y):
        return int((x - die[0]) * zoom), int((die[3] - y) * zoom)

    for name, x0, y0, x1, y1 in macros:
        left, top = pixel(x0, y1)
        right, bottom = pixel(x1, y0)
        map_rgb[top:bottom, left:left + 2] = 0
        map_rgb[top:bottom, right - 2:right] = 0
        map_rgb[top:top + 2, left:right] = 0
        map_rgb[bottom - 2:bottom, left:right] = 0
    for x0, y0, x1, y1 in sources:
        left, top = pixel(x0, y1)
        right, bottom = pixel(x1, y0)
        map_rgb[max(top, 0):bottom, max(left, 0):right] = 255
        map_rgb[max(top - 1, 0):top + 1, max(left, 0):right] = 0
        map_rgb[bottom - 1:bottom + 1, max(left, 0):right] = 0
        map_rgb[max(top, 0):bottom, max(left - 1, 0):left + 1] = 0
        map_rgb[max(top, 0):bottom, right - 1:right + 1] = 0
    worst_x, worst_y = pixel(xs[worst], ys[worst])
    for offset in range(-6, 7):
        for dx, dy in ((offset, offset), (offset, -offset)):
            if 0 <= worst_y + dy < map_rgb.shape[0] and 0 <= worst_x + dx < map_rgb.shape[1]:
                map_rgb[worst_y + dy, max(worst_x + dx - 1, 0):worst_x + dx + 1] = 255

    # frame, title and colour bar
    margin = 20
    title_height = 40
    bar_height = 60
    height = title_height + map_rgb.shape[0] + bar_height + margin
    width = map_rgb.shape[1] + 2 * margin
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    image[title_height:title_height + map_rgb.shape[0], margin:margin + map_rgb.shape[1]] = map_rgb
    percent = 100.0 * drops.max() / (1000.0 * supply)
    text(image, margin, 12, f"{arguments.net} drop: max {drops.max():.1f} mV ({percent:.2f}%) at "
         f"({xs[worst]:.1f}, {ys[worst]:.1f})", size=2)
    bar_top = title_height + map_rgb.shape[0] + 12
    bar_width = map_rgb.shape[1]
    ramp = colour(numpy.linspace(0.0, 1.0, bar_width))
    image[bar_top:bar_top + 14, margin:margin + bar_width] = ramp[None, :, :]
    for step in range(5):
        value = scale * step / 4
        left = margin + int((bar_width - 1) * step / 4)
        image[bar_top + 14:bar_top + 20, left] = 0
        label = f"{value:.0f} mV" if scale >= 20 else f"{value:.1f} mV"
        text(image, min(max(left - 6 * len(label), 2), width - 12 * len(label) - 2), bar_top + 24, label, size=2)

    write_png(arguments.output, image)
    summary = f"{arguments.net}: worst {drops.max():.2f} mV ({percent:.2f}%) at {names[worst]} ({xs[worst]:.2f}, {ys[worst]:.2f})"
    print(summary)
    for name in sorted(macro_drop):
        print(f"  {name}: {macro_drop[name]:.2f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
