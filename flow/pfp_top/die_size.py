#!/usr/bin/env python3
import math
import re
import sys

SITE = 0.054
ROW = 0.27
GRID = 0.432           # common multiple of the site, M3 and M5 pitches
CORE_INSET = 1.08      # 20 sites, 4 rows


def partition_size(lef):
    text = open(lef).read()
    macro = re.search(r"MACRO\s+pfp_part\b(.*?)END\s+pfp_part", text, re.S)
    if not macro:
        sys.exit(f"die_size: no MACRO pfp_part in {lef}")
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1)).groups()
    return float(width), float(height)


def main():
    what, lef, channel_max, strip = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
    width, height = partition_size(lef)

    # Five column pitches, each a partition and the widest plain channel, on the common grid
    pitch = math.floor((width + channel_max) / GRID + 1e-9) * GRID
    die_w = 5 * pitch
    die_h = die_w / 2
    middle = die_h - 2 * height - 2 * strip
    if not 0 < middle <= channel_max:
        sys.exit(f"die_size: a {width} x {height} partition leaves a middle channel of {middle:.3f} um")

    if what == "die":
        box = (0, 0, die_w, die_h)
    else:
        rows = math.floor((die_h - 2 * CORE_INSET) / ROW + 1e-9)
        sites = math.floor((die_w - 2 * CORE_INSET) / SITE + 1e-9)
        box = (CORE_INSET, CORE_INSET, CORE_INSET + sites * SITE, CORE_INSET + rows * ROW)
    print(" ".join(f"{value:.3f}" for value in box))


main()
