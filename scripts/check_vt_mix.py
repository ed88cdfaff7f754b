"""SLVT share of the placed standard cells in each netlist and in the whole die, against its limit."""

import argparse
import collections
import re
import sys

MODULE = re.compile(r"^\s*module\s+\\?(\S+?)\s*[(;#](.*?)^\s*endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\(", re.M)
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL|SRAM)$")
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACRO = re.compile(r"^fake(ram|regfile)_")
FLAVOURS = ("L", "R", "SL", "SRAM")


def share(flavours):
    total = sum(flavours.values())
    return total, 100.0 * flavours["SL"] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--max-slvt-pct", type=float, default=28.0)
    args = parser.parse_args()

    failed = False
    modules = {}
    owner = {}
    for path in args.netlist:
        try:
            text = open(path).read()
        except OSError as error:
            print(f"FAIL {path}: {error}")
            failed = True
            continue
        found = MODULE.findall(text)
        if not found:
            print(f"FAIL {path}: no module found")
            failed = True
        for name, body in found:
            modules[name] = body
            owner[name] = path

    # Standard cells of each module, and its instances of other modules
    own = {}
    children = {}
    for name, body in modules.items():
        flavours = collections.Counter()
        subs = collections.Counter()
        unknown = set()
        for cell in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            match = CELL.match(cell)
            if match:
                if not NOT_LOGIC.match(match.group(1)):
                    flavours[match.group(2)] += 1
            elif cell in modules:
                subs[cell] += 1
            elif not MACRO.match(cell):
                unknown.add(cell)
        for cell in sorted(unknown):
            print(f"FAIL {owner[name]}: {name} instantiates {cell}, which is neither a kit cell, a macro nor a module read")
            failed = True
        own[name] = flavours
        children[name] = subs

    def flattened(name):
        flavours = collections.Counter(own[name])
        for child, copies in children[name].items():
            for flavour, count in flattened(child).items():
                flavours[flavour] += copies * count
        return flavours

    for name in modules:
        total, slvt = share(own[name])
        if total == 0:
            print(f"FAIL {owner[name]}: {name} holds no ASAP7 cells")
            failed = True
            continue
        counts = ", ".join(f"{flavour} {own[name][flavour]}" for flavour in FLAVOURS)
        verdict = "PASS" if slvt <= args.max_slvt_pct else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {owner[name]}: {name}, {total} cells ({counts}), SLVT {slvt:.1f}% against {args.max_slvt_pct}%")

        if children[name]:
            whole = flattened(name)
            total, slvt = share(whole)
            copies = ", ".join(f"{count} x {child}" for child, count in sorted(children[name].items()))
            verdict = "PASS" if slvt <= args.max_slvt_pct else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} {name} with {copies}: {total} cells, SLVT {slvt:.1f}% against {args.max_slvt_pct}%")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
