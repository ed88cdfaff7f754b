"""Slack of a first closure with the stock and the raised extraction rules
(the lines that eco/check/rc_cost.tcl prints), and their difference.
Fails on a line it cannot read or a corner missing from either file."""
import re
import sys

LINE = re.compile(r"^rc_cost: (stock|raised) rules, (\w+) setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps$")


def read(path, rules):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = LINE.match(line.strip())
            if not match or match.group(1) != rules:
                sys.exit(f"rc_cost: unread line in {path}: {line.strip()}")
            figures[match.group(2)] = (float(match.group(3)), float(match.group(4)))
    if not figures:
        sys.exit(f"rc_cost: no figure in {path}")
    return figures


def main():
    level, stock_path, raised_path = sys.argv[1:4]
    stock = read(stock_path, "stock")
    raised = read(raised_path, "raised")
    if set(stock) != set(raised):
        sys.exit(f"rc_cost: corners differ: {sorted(stock)} and {sorted(raised)}")
    for corner in sorted(stock):
        (s_setup, s_hold), (r_setup, r_hold) = stock[corner], raised[corner]
        print(f"eco-rc-cost: {level} {corner}: setup {s_setup:+.1f} to {r_setup:+.1f} ps "
              f"({r_setup - s_setup:+.1f}), hold {s_hold:+.1f} to {r_hold:+.1f} ps ({r_hold - s_hold:+.1f})")


if __name__ == "__main__":
    main()
