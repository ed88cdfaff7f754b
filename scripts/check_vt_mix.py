"""SLVT share of the placed standard cells in a netlist, against its limit."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|R|SL|SRAM)\s+\S+\s*\(", re.M)
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--max-slvt-pct", type=float, default=28.0)
    args = parser.parse_args()

    failed = False
    for path in args.netlist:
        try:
            text = open(path).read()
        except OSError as error:
            print(f"FAIL {path}: {error}")
            failed = True
            continue
        flavours = collections.Counter(
            flavour for name, flavour in CELL.findall(text) if not NOT_LOGIC.match(name))
        total = sum(flavours.values())
        if total == 0:
            print(f"FAIL {path}: no ASAP7 cells found")
            failed = True
            continue
        share = 100.0 * flavours["SL"] / total
        counts = ", ".join(f"{flavour} {flavours[flavour]}" for flavour in ("L", "R", "SL", "SRAM"))
        verdict = "PASS" if share <= args.max_slvt_pct else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {path}: {total} cells ({counts}), SLVT {share:.1f}% against {args.max_slvt_pct}%")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
