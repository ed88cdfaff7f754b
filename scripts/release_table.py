#!/usr/bin/env python3
"""Compare two releases level by level from their sign-off reports.

Each --column is NAME=SIGNOFF_DIR:NETLIST, where SIGNOFF_DIR is the folder
that `signoff run` wrote (report.json, timing/) and NETLIST the level's
final netlist, which scripts/check_vt_mix.py reads for the SLVT share.
Prints reStructuredText. Every figure must be found, or the script fails.
"""
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"release_table: {message}")


def item_text(report, check, name):
    for item in report["checks"].get(check, {}).get("items", []):
        if item["name"] == name:
            return item["text"]
    fail(f"no item {check}/{name} in {report['name']}")


def figure(report, key):
    if key not in report["figures"]:
        fail(f"no figure {key} in {report['name']}")
    return report["figures"][key]


def slvt_share(netlist):
    out = subprocess.run([sys.executable, str(Path(__file__).with_name("check_vt_mix.py")), netlist],
                         capture_output=True, text=True)
    match = re.search(r"SLVT ([0-9.]+)%", out.stdout)
    if not match:
        fail(f"check_vt_mix.py gave no SLVT share for {netlist}: {out.stdout.strip()} {out.stderr.strip()}")
    return float(match.group(1))


# The worst core_clk setup path of a corner and mode, from its report
def worst_path(folder, mode, corner):
    path = Path(folder) / "timing" / mode / corner / "setup.rpt"
    if not path.exists():
        fail(f"no {path}")
    worst = None
    for block in path.read_text().split("Startpoint: ")[1:]:
        start = block.split("\n", 1)[0].split(" (")[0]
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block)
        group = re.search(r"Path Group: (\S+)", block)
        if not (end and slack and group):
            fail(f"unparsed path in {path}: {block[:80]!r}")
        if group.group(1) != "core_clk":
            continue
        value = float(slack.group(1)) * 1000
        if worst is None or value < worst[0]:
            worst = (value, start, end.group(1))
    if worst is None:
        fail(f"no core_clk path in {path}")
    return worst


def rows_of(folder, netlist):
    report = json.loads((Path(folder) / "report.json").read_text())
    ps = lambda key: f"{figure(report, key) * 1000:+.1f}"
    slew = re.search(r"worst \S+ ([0-9.]+) ns", item_text(report, "electrical", "slew/func/SS"))
    if not slew:
        fail(f"unparsed data slew in {report['name']}")
    rows = [
        ("Configuration", report["name"]),
        ("Verdict", f"{report['verdict']}{' (release)' if report.get('release') else ''}"),
        ("Clock period (ps)", f"{figure(report, 'period_core_clk_ns') * 1000:.0f}"),
        ("Placed cells", f"{figure(report, 'placed_cells'):,}"),
        ("Utilization (%)", f"{figure(report, 'utilisation_pct'):.1f}"),
    ]
    for kind in ("setup", "hold"):
        for mode in ("func", "shift"):
            for corner in ("SS", "FF"):
                rows.append((f"{kind.capitalize()} slack, {mode} {corner} (ps)", ps(f"{kind}_slack_{mode}_{corner}_ns")))
    rows += [
        ("Worst data slew, func SS (ps)", f"{float(slew.group(1)) * 1000:.1f}"),
        ("Worst clock pin slew, TT (ps)", f"{figure(report, 'clock_slew_ps'):.1f}"),
        ("Clock skew (ps)", f"{figure(report, 'clock_skew_ns') * 1000:.1f}"),
        ("Port register skew (ps)", f"{figure(report, 'port_skew_ns') * 1000:.1f}"),
        ("SLVT share (%)", f"{slvt_share(netlist):.1f}"),
        ("Power (mW)", f"{figure(report, 'power_mw'):.1f}"),
        ("Static IR drop (%)", f"{figure(report, 'ir_drop_pct'):.2f}"),
        ("DRC violations", f"{figure(report, 'drc_violations')}"),
    ]
    paths = []
    for corner in ("SS", "FF"):
        slack, start, end = worst_path(folder, "func", corner)
        paths.append((report["name"], f"func {corner}", f"{slack:+.1f}", start, end))
    return rows, paths


def table(header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    line = lambda row: " ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--column", action="append", required=True, help="NAME=SIGNOFF_DIR:NETLIST")
    args = parser.parse_args()
    names, columns, paths = [], [], []
    for spec in args.column:
        name, _, rest = spec.partition("=")
        folder, _, netlist = rest.partition(":")
        if not (name and folder and netlist):
            fail(f"bad --column {spec}")
        rows, worst = rows_of(folder, netlist)
        names.append(name)
        columns.append(rows)
        paths += worst
    labels = [label for label, _ in columns[0]]
    body = [[label] + [dict(column)[label] for column in columns] for label in labels]
    print(table(["Figure"] + names, body))
    print()
    print(table(["Configuration", "Corner", "Slack (ps)", "Startpoint", "Endpoint"], paths))


if __name__ == "__main__":
    main()
