#!/usr/bin/env python3
"""Give every data input of a partition's Liberty view a max_transition."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("library")
    parser.add_argument("--max-transition", type=float, required=True, help="ps")
    parser.add_argument("--clock", default="core_clk")
    args = parser.parse_args()

    with open(args.library) as handle:
        lines = handle.read().split("\n")
    if any("max_transition" in line for line in lines):
        sys.exit(f"view_pin_limits: {args.library} already has max_transition")

    pin = None
    limited = 0
    output = []
    for line in lines:
        output.append(line)
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
            continue
        if pin is not None and re.match(r"\s*direction\s*:\s*input\s*;", line):
            if pin != args.clock:
                indent = line[: len(line) - len(line.lstrip())]
                output.append(f"{indent}max_transition : {args.max_transition:g};")
                limited += 1
            pin = None
    if limited == 0:
        sys.exit(f"view_pin_limits: no input pin found in {args.library}")

    with open(args.library, "w") as handle:
        handle.write("\n".join(output))
    print(f"view_pin_limits: {limited} inputs of {args.library} limited to {args.max_transition:g} ps")


if __name__ == "__main__":
    main()
