#!/usr/bin/env python3
import argparse
import json
import os
import sys

BENCH_RUN_LIMIT = 12


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--src", required=True, help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("--runs", required=True, help="bench runs to add, one plusargs entry a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        for folder in ("rtl/", "tb/"):
            if path.startswith(folder):
                return os.path.join(args.src, path)
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]

    with open(args.runs) as handle:
        runs = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    for run in runs:
        if run in bench["plusargs"]:
            sys.exit(f"design_json: run '{run}' is already in {args.design}")
        bench["plusargs"].append(run)
    if len(bench["plusargs"]) > BENCH_RUN_LIMIT:
        sys.exit(f"design_json: {len(bench['plusargs'])} bench runs, sign-off takes {BENCH_RUN_LIMIT} at most")

    missing = [path for path in design["files"] + bench["files"] if not os.path.exists(path)]
    if missing:
        sys.exit("design_json: missing " + " ".join(missing))

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design_json: {args.out}, {len(design['files'])} RTL files from {args.src}, "
          f"{len(bench['plusargs'])} bench runs ({len(runs)} added)")


if __name__ == "__main__":
    main()
