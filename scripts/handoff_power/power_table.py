#!/usr/bin/env python3
"""Power and supply tables for the integration note, from each level's sign-off."""

import argparse
import json
import pathlib
import re
import sys
import tomllib

MARK = "power table"
RAILS = ("VDD", "VSS")


class TableError(Exception):
    pass


def need(match, what, source):
    if not match:
        raise TableError(f"{source}: no {what}")
    return match


def check_items(report, check, source):
    entry = report.get("checks", {}).get(check)
    if not isinstance(entry, dict) or not isinstance(entry.get("items"), list):
        raise TableError(f"{source}: no {check} check")
    if entry.get("status") != "pass":
        raise TableError(f"{source}: the {check} check is {entry.get('status')}, not pass")
    return entry


def figure(report, name, source):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise TableError(f"{source}: no figure {name}")
    return float(value)


def read_ir_log(path):
    if not path.is_file():
        raise TableError(f"{path} is missing")
    text = path.read_text()
    fields = {}
    for key, label in (("power_w", "Total power"), ("supply_v", "Supply voltage"),
                       ("drop_v", "Worstcase IR drop"), ("segment_a", "Maximum current")):
        match = need(re.search(rf"^{label}\s*:\s*(\S+)\s*[WVA]$", text, re.M), label, path)
        fields[key] = float(match.group(1))
    return fields


def read_level(folder, level):
    source = folder / "report.json"
    if not source.is_file():
        raise TableError(f"{source} is missing")
    report = json.loads(source.read_text())
    if report.get("top") != level:
        raise TableError(f"{source}: the report is of {report.get('top')}, not {level}")
    if report.get("verdict") not in ("PASS", "OPEN"):
        raise TableError(f"{source}: verdict {report.get('verdict')}")

    # POWER
    power = check_items(report, "power", source)
    total = next((item["text"] for item in power["items"] if item.get("name") == "total"), None)
    match = need(re.fullmatch(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)", total or ""),
                 "power total item", source)
    level_power = {
        "power_mw": figure(report, "power_mw", source),
        "macro_mw": figure(report, "macro_power_mw", source),
        "clock_mw": figure(report, "clock_power_mw", source),
        "leakage_mw": figure(report, "leakage_power_mw", source),
        "workload": match.group(2),
        "mode": match.group(3),
        "corner": match.group(4),
    }
    # The item is rounded to four figures.
    if abs(float(match.group(1)) - level_power["power_mw"]) > max(0.01, 5e-4 * level_power["power_mw"]):
        raise TableError(f"{source}: power item {match.group(1)} mW, figure {level_power['power_mw']} mW")

    # IR DROP
    ir = check_items(report, "ir", source)
    feeds = {}
    for note in ir.get("notes", []):
        for rail in RAILS:
            found = re.search(rf"\b{rail} (?:over|at) (?:its |the )?([^;]+?)(?:;|$)", note)
            if found:
                feeds[rail] = found.group(1).replace("points of power.sources", "bump feed points")
    rails = {}
    logs = {rail: read_ir_log(folder / "ir" / f"{rail}.log") for rail in RAILS}
    supply_v = logs["VDD"]["supply_v"]
    if supply_v <= 0:
        raise TableError(f"{folder}/ir/VDD.log: supply voltage {supply_v} V")
    for rail in RAILS:
        item = next((item["text"] for item in ir["items"] if item.get("name") == f"drop/{rail}"), None)
        match = need(re.fullmatch(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)",
                                  item or ""), f"drop/{rail} item", source)
        log = logs[rail]
        if abs(log["drop_v"] * 1000 - float(match.group(3))) > 0.015:
            raise TableError(f"{source}: {rail} drop {match.group(3)} mV, its log {log['drop_v'] * 1000:.3f} mV")
        if abs(log["power_w"] * 1000 - level_power["power_mw"]) > 0.01 * level_power["power_mw"]:
            raise TableError(f"{source}: the {rail} analysis took {log['power_w'] * 1000:.2f} mW,"
                             f" the power check {level_power['power_mw']:.2f} mW")
        if rail not in feeds:
            raise TableError(f"{source}: the ir notes do not say where {rail} is fed")
        rails[rail] = {
            "drop_pct": float(match.group(1)),
            "share_pct": float(match.group(2)),
            "drop_mv": float(match.group(3)),
            "where": (match.group(4), float(match.group(5)), float(match.group(6))),
            "current_ma": level_power["power_mw"] / supply_v,
            "segment_ma": log["segment_a"] * 1000,
            "fed": feeds[rail],
        }
    return {"power": level_power, "rails": rails, "supply_v": supply_v, "verdict": report["verdict"]}


def read_lef_pins(path):
    if not path.is_file():
        raise TableError(f"{path} is missing")
    text = path.read_text()
    pins = {}
    for rail in RAILS:
        body = need(re.search(rf"^\s*PIN {rail}\s*$(.*?)^\s*END {rail}\s*$", text, re.M | re.S),
                    f"PIN {rail}", path).group(1)
        use = need(re.search(r"USE (POWER|GROUND)", body), f"USE of {rail}", path).group(1)
        layers = {}
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise TableError(f"{path}: {rail} has a RECT before any LAYER")
                layers[layer] = layers.get(layer, 0) + 1
        if not layers:
            raise TableError(f"{path}: {rail} has no pin shapes")
        pins[rail] = (use, layers)
    return pins


def read_bumps(path):
    config = tomllib.loads(path.read_text())
    sources = config.get("power", {}).get("sources", {})
    bumps = {}
    for rail in RAILS:
        points = sources.get(rail)
        if not points:
            raise TableError(f"{path}: no [power] sources.{rail}")
        groups = []
        for layer, x, y in sorted(points, key=lambda point: (point[2], point[1])):
            # Feed points under one bump pad lie within its 12 um.
            for group in groups:
                if abs(group["x"][0] - x) <= 12.0 and abs(group["y"][0] - y) <= 12.0:
                    group["x"].append(x)
                    group["y"].append(y)
                    break
            else:
                groups.append({"layer": layer, "x": [x], "y": [y]})
        bumps[rail] = [((min(g["x"]) + max(g["x"])) / 2, (min(g["y"]) + max(g["y"])) / 2, g["layer"], len(g["x"]))
                       for g in groups]
        bumps[rail + "_points"] = len(points)
    return bumps


def simple_table(header, rows):
    widths = [max(len(str(text)) for text in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)

    def line(values):
        return " ".join(str(value).ljust(width) for value, width in zip(values, widths)).rstrip()

    return "\n".join([rule, line(header), rule, *(line(row) for row in rows), rule]) + "\n"


def render(levels, pins, bumps, run):
    parts = []
    corners = {data["power"]["corner"] for data in levels.values()}
    workloads = {(data["power"]["workload"], data["power"]["mode"]) for data in levels.values()}
    if len(corners) != 1 or len(workloads) != 1:
        raise TableError(f"the levels were measured at different corners or workloads: {corners} {workloads}")
    supply = {data["supply_v"] for data in levels.values()}
    if len(supply) != 1:
        raise TableError(f"the levels were analysed at different supplies: {supply}")
    corner = corners.pop()
    workload, mode = workloads.pop()
    parts.append(f"From the sign-off of {run}: power at corner {corner} ({supply.pop():.2f} V), mode ``{mode}``,"
                 f" on the bench run ``{workload}``, and static IR drop at that power.\n")

    rows = []
    for level, data in levels.items():
        power = data["power"]
        rows.append((f"``{level}``", f"{power['power_mw']:.2f}", f"{power['macro_mw']:.2f}", f"{power['clock_mw']:.2f}",
                     f"{power['leakage_mw']:.2f}"))
    parts.append(simple_table(("Level", "Power (mW)", "Macros (mW)", "Clock (mW)", "Leakage (mW)"), rows))

    rows = []
    for level, data in levels.items():
        for rail, figures in data["rails"].items():
            instance, x, y = figures["where"]
            rows.append((f"``{level}``", f"``{rail}``", f"{figures['current_ma']:.1f}", f"{figures['segment_ma']:.2f}",
                         f"{figures['drop_mv']:.2f} ({figures['drop_pct']:.2f}%)", f"{figures['share_pct']:.1f}%",
                         f"({x:.1f}, {y:.1f})", figures["fed"]))
    parts.append(simple_table(("Level", "Rail", "Current (mA)", "Largest segment (mA)", "Static drop (mV)", "Share",
                               "Worst at (um)", "Supply in the analysis"), rows))

    rows = []
    for level, level_pins in pins.items():
        for rail, (use, layers) in level_pins.items():
            shapes = ", ".join(f"{count:,} on {layer}" for layer, count in sorted(layers.items()))
            rows.append((f"``{level}``", f"``{rail}``", use.lower(), shapes))
    parts.append(simple_table(("Abstract", "Pin", "Use", "Pin shapes"), rows))

    rows = []
    for rail in RAILS:
        by_row = {}
        for x, y, layer, count in bumps[rail]:
            by_row.setdefault(round(y, 2), []).append(x)
        for y, xs in sorted(by_row.items()):
            rows.append((f"``{rail}``", f"{y:.2f}", len(xs), ", ".join(f"{x:.2f}" for x in sorted(xs))))
    parts.append(simple_table(("Rail", "y (um)", "Bumps", "x of each bump's feed points, centre (um)"), rows))
    return "\n".join(parts)


def replace_in_note(note, table, mark=MARK):
    begin, end = f".. {mark} begin", f".. {mark} end"
    text = note.read_text()
    pattern = re.compile(rf"^{re.escape(begin)}\n(.*?)^{re.escape(end)}\n", re.M | re.S)
    if len(pattern.findall(text)) != 1:
        raise TableError(f"{note}: expected one block between '{begin}' and '{end}'")
    note.write_text(pattern.sub(lambda match: f"{begin}\n\n{table}\n{end}\n", text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=SIGNOFF_FOLDER,LEF",
                        help="a level's sign-off folder and its hand-off abstract, partition first")
    parser.add_argument("--sources", type=pathlib.Path, required=True,
                        help="the top's sign-off configuration, whose [power] sources are its bump feed points")
    parser.add_argument("--run", required=True, help="the run that the figures come from, as the note names it")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--note", type=pathlib.Path, help="note whose marked power tables are replaced")
    parser.add_argument("--mark", default=MARK, help="name of the note's marks, '.. NAME begin' and '.. NAME end'")
    args = parser.parse_args()
    try:
        levels = {}
        pins = {}
        for entry in args.level:
            match = need(re.fullmatch(r"(\w+)=([^,]+),(.+)", entry), "NAME=SIGNOFF_FOLDER,LEF", entry)
            level = match.group(1)
            levels[level] = read_level(pathlib.Path(match.group(2)), level)
            pins[level] = read_lef_pins(pathlib.Path(match.group(3)))
        table = render(levels, pins, read_bumps(args.sources), args.run)
        args.out.write_text(table)
        if args.note:
            replace_in_note(args.note, table, args.mark)
    except (TableError, OSError, ValueError, KeyError, TypeError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"power_table: {error}")
    print(f"power_table: {', '.join(levels)} written to {args.out}" + (f" and {args.note}" if args.note else ""))


if __name__ == "__main__":
    main()
