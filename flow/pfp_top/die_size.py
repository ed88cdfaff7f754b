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

    # The die is W x W/2 with five column pitches of W/5. The pitch is the largest
    # that keeps both a plain channel (W/5 - width) and the middle channel
    # (W/2 - 2 height - 2 strips) within channel_max, on the common grid.
    by_width = width + channel_max
    by_height = (2 * height + channel_max + 2 * strip) * 2 / 5
    pitch = math.floor(min(by_width, by_height) / GRID + 1e-9) * GRID
    die_w = 5 * pitch
    die_h = die_w / 2
    channel = pitch - width
    middle = die_h - 2 * height - 2 * strip
    if not (0 <= channel <= channel_max and 0 < middle <= channel_max):
        sys.exit(f"die_size: a {width} x {height} partition gives channels of {channel:.3f} and {middle:.3f} um")

    if what == "die":
        box = (0, 0, die_w, die_h)
    else:
        rows = math.floor((die_h - 2 * CORE_INSET) / ROW + 1e-9)
        sites = math.floor((die_w - 2 * CORE_INSET) / SITE + 1e-9)
        box = (CORE_INSET, CORE_INSET, CORE_INSET + sites * SITE, CORE_INSET + rows * ROW)
    print(" ".join(f"{value:.3f}" for value in box))


main()
