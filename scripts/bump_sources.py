#!/usr/bin/env python3
"""Feed points of an SoC bump array for the [power] sources of the sign-off configuration."""

import argparse
import sys

# M9 straps of the block's grid in die coordinates (um), from flow/pdn.tcl:
# 1.6 um wide on a 21.6 um pitch per rail, each VSS strap 2.4 um west of its
# VDD strap, from the core's south edge to its north edge. Every feed point
# lies on its strap.
STRAP_PITCH = 21.6
STRAPS = {
    "VDD": [round(6.56 + STRAP_PITCH * k, 2) for k in range(9)],
    "VSS": [round(4.16 + STRAP_PITCH * k, 2) for k in range(10)],
}
STRAP_SOUTH = 2.151
STRAP_NORTH = 126.099

# A pad joins its strap at one point every 1.6 um, the strap's width, because
# a single point a pad overstates the drop in the thin M9.
POINT_STEP = 1.6

# The release model: 16 um pads on a 43.2 um array per rail, the VSS array
# 19.2 um east and 21.6 um north of the VDD array.
ORIGINS = {"VDD": (6.56, 10.8), "VSS": (25.76, 32.4)}


def positions(origin, pitch, low, high):
    """Every origin + k * pitch, for any integer k, within [low, high]."""
    first = origin - pitch * int((origin - low) // pitch)
    found = []
    value = first
    while value <= high + 1e-6:
        if value >= low - 1e-6:
            found.append(round(value, 2))
        value += pitch
    return found


def rail_points(rail, pitch, pad, origin):
    count = round(pad / POINT_STEP)
    if abs(count * POINT_STEP - pad) > 1e-6 or count < 1:
        sys.exit(f"bump_sources: the pad ({pad} um) must be a whole number of {POINT_STEP} um steps")
    if abs(pitch / STRAP_PITCH - round(pitch / STRAP_PITCH)) > 1e-6:
        sys.exit(f"bump_sources: the pitch ({pitch} um) must be a multiple of the strap pitch, {STRAP_PITCH} um")
    reach = (count - 1) * POINT_STEP / 2
    straps = STRAPS[rail]
    columns = positions(origin[0], pitch, straps[0], straps[-1])
    for x in columns:
        if not any(abs(x - strap) < 1e-6 for strap in straps):
            sys.exit(f"bump_sources: a {rail} pad column at x {x} lies on no {rail} strap")
    rows = positions(origin[1], pitch, STRAP_SOUTH + reach, STRAP_NORTH - reach)
    if not columns or not rows:
        sys.exit(f"bump_sources: no {rail} pad fits on the straps")
    pads = []
    for y in rows:
        for x in columns:
            pads.append([["M9", x, round(y - reach + POINT_STEP * step, 2)] for step in range(count)])
    return pads


def toml_lines(rail, pads):
    prefix = f"sources.{rail} = ["
    lines = []
    for index, pad in enumerate(pads):
        text = ", ".join(f'["M9", {x!r}, {y!r}]' for _, x, y in pad)
        lead = prefix if index == 0 else " " * len(prefix)
        tail = "]" if index == len(pads) - 1 else ","
        lines.append(lead + text + tail)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pitch", type=float, default=43.2, help="pad pitch of each rail in x and y (um)")
    parser.add_argument("--pad", type=float, default=16.0, help="pad size along the strap (um)")
    parser.add_argument("--vdd", default=None, help="x,y of one VDD pad centre (um)")
    parser.add_argument("--vss", default=None, help="x,y of one VSS pad centre (um)")
    parser.add_argument("--rail", choices=("VDD", "VSS"), action="append", help="print only this rail")
    arguments = parser.parse_args()

    origins = dict(ORIGINS)
    for rail in ("VDD", "VSS"):
        given = getattr(arguments, rail.lower())
        if given:
            origins[rail] = tuple(float(value) for value in given.split(","))
    for rail in arguments.rail or ("VDD", "VSS"):
        pads = rail_points(rail, arguments.pitch, arguments.pad, origins[rail])
        print("\n".join(toml_lines(rail, pads)))


if __name__ == "__main__":
    main()
