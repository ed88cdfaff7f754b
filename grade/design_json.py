#!/usr/bin/env python3
import argparse
import json
import os
import sys

RELEASE_CORE_PERIOD_NS = 0.952


# rtl/X and build/fix/src/rtl/X both become RTL/X
def moved(path, rtl):
    parts = path.split("/")
    if "rtl" in parts[:-1]:
        at = len(parts) - 1 - parts[::-1].index("rtl")
        return os.path.join(rtl, *parts[at + 1:])
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--rtl", required=True, help="the grade's RTL folder")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--add", nargs="*", default=[], help="units that the grade adds, read ahead of the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    design["files"] = [moved(p, args.rtl) for p in design["files"]]
    design["inc"] = [moved(p, args.rtl) for p in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(p, args.rtl) for p in bench["files"]]
    bench["inc"] = [moved(p, args.rtl) for p in bench["inc"]]

    for unit in args.add:
        path = os.path.join(args.rtl, unit)
        for files in (design["files"], bench["files"]):
            tops = [i for i, p in enumerate(files) if os.path.basename(p) == f"{design['top']}.sv"]
            if path not in files and tops:
                files.insert(tops[0], path)
        if path not in design["files"]:
            sys.exit(f"design_json: {design['top']}.sv is not in {args.design}, so {unit} has no place")

    core = [c for c in design["clocks"] if abs(c["period_ns"] - RELEASE_CORE_PERIOD_NS) < 1e-9]
    if len(core) != 1:
        sys.exit(f"design_json: {args.design} has {len(core)} clocks at {RELEASE_CORE_PERIOD_NS} ns, not one")
    core[0]["period_ns"] = args.period_ns
    if "target_ns" in core[0]:
        core[0]["target_ns"] = args.period_ns

    missing = [p for p in design["files"] + bench["files"] + bench.get("data", []) if not os.path.exists(p)]
    if missing:
        sys.exit("design_json: missing " + " ".join(missing))

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out + ".tmp", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(args.out + ".tmp", args.out)
    print(f"design_json: {args.out}, {len(design['files'])} RTL files from {args.rtl}, "
          f"core clock at {args.period_ns} ns")


if __name__ == "__main__":
    main()
