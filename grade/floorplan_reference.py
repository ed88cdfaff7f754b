import argparse
import hashlib
import json
import os
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "eco" / "check"))

from floorplan_check import (Report, block_instances, cells_in_keep_outs, keep_outs, load, outline, pin_order,
                             pins, power_grid, rows)

GENERATOR = "grade/floorplan_reference.py write"
EDGES = ("west", "east", "south", "north", "off the edges")


# JSON FORMS
def plain(value):
    if isinstance(value, (list, tuple)):
        return [plain(item) for item in value]
    if isinstance(value, dict):
        return {str(key): plain(item) for key, item in value.items()}
    return value


def frozen(value):
    if isinstance(value, list):
        return tuple(frozen(item) for item in value)
    if isinstance(value, dict):
        return {key: frozen(item) for key, item in value.items()}
    return value


def entries(tally):
    return sorted(([plain(key), count] for key, count in tally.items()), key=json.dumps)


def counter(stored):
    return Counter({frozen(key): count for key, count in stored})


# Grid wires and vias run to tens of thousands per net, so the reference keeps
# their number and a digest of the sorted text of the whole Counter.
def digest(shapes):
    lines = sorted(f"{json.dumps(plain(key))} {count}" for key, count in shapes.items())
    return {"count": sum(shapes.values()), "sha256": hashlib.sha256("\n".join(lines).encode()).hexdigest()}


def figures(block):
    shapes = pins(block)
    placement, routing, regions = keep_outs(block)
    nets, wires, vias = power_grid(block)
    return plain({
        "outline": outline(block),
        "rows": entries(rows(block)),
        "pins": {name: {"direction": direction, "shapes": boxes} for name, (direction, boxes) in shapes.items()},
        "pin_order": pin_order(block, shapes),
        "block_instances": block_instances(block),
        "placement_blockages": entries(placement),
        "routing_blockages": entries(routing),
        "regions": entries(regions),
        "special_nets": nets,
        "grid_wires": {net: digest(wires[net]) for net in nets},
        "grid_vias": {net: digest(vias[net]) for net in nets},
    })


# Three levels of the document go on lines of their own, so that a pin, a row
# or a blockage is one line of a diff. Deeper values stay on their line.
def layout(value, depth=0):
    if depth == 3 or not isinstance(value, (dict, list)) or not value:
        return json.dumps(value, sort_keys=True)
    pad = "  " * (depth + 1)
    if isinstance(value, dict):
        keys = list(value) if depth == 0 else sorted(value)
        lines = [f"{pad}{json.dumps(key)}: {layout(value[key], depth + 1)}" for key in keys]
        return "{\n" + ",\n".join(lines) + "\n" + "  " * depth + "}"
    lines = [pad + layout(item, depth + 1) for item in value]
    return "[\n" + ",\n".join(lines) + "\n" + "  " * depth + "]"


# WRITE
def write(args):
    block = load(args.db)
    document = {"generated_by": GENERATOR, "database": args.db}
    if args.note:
        document["made_from"] = args.note
    document["level"] = args.level
    document["figures"] = figures(block)
    text = layout(document) + "\n"

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    scratch = out.with_name(f"{out.name}.{os.getpid()}")
    scratch.write_text(text)
    scratch.replace(out)
    found = document["figures"]
    print(f"grade-floorplan-reference {args.level}: wrote {out} ({len(text.encode())} bytes) from {args.db}, "
          f"{len(found['pins'])} pins, {sum(len(v) for v in found['block_instances'].values())} block instances, "
          f"{len(found['special_nets'])} special nets")
    return 0


# CHECK
def layers(shapes):
    return {pin: sorted({box[0] for box in value["shapes"]}) for pin, value in shapes.items()}


def geometry(shapes):
    return {pin: sorted(tuple(box[:5]) for box in value["shapes"]) for pin, value in shapes.items()}


def statuses(shapes):
    return {pin: tuple(sorted({box[5] for box in value["shapes"]})) for pin, value in shapes.items()}


def order_details(start, final):
    details = [f"position {index}: {before} at start, {after} now"
               for index, (before, after) in enumerate(zip(start, final)) if before != after]
    if len(start) != len(final):
        details.append(f"{len(start)} pins at start, {len(final)} now")
    return details


# NAMED CHANGES
# A change from release 1.1's floorplan that a report calls for is named in
# a file of its own, with its cause, and added to the reference before the
# comparison: the database must then hold release 1.1's items and the named
# ones exactly. Only entries added to the counted items can be named.
NAMEABLE = ("placement_blockages",)


def apply_changes(figures, path, level):
    if not path:
        return []
    with open(path) as handle:
        changes = json.load(handle)
    if changes.get("level") != level:
        raise ValueError(f"{path} names changes of level {changes.get('level')}, not {level}")
    lines = []
    for change in changes["changes"]:
        field = change["item"]
        if field not in NAMEABLE or not change.get("cause") or not change.get("add"):
            raise ValueError(f"{path}: a change needs an item of {NAMEABLE}, entries to add and a cause")
        for entry in change["add"]:
            figures[field].append([entry, 1])
        lines.append(f"NAMED {field.replace('_', ' ')}: {len(change['add'])} added to the reference, "
                     f"because {change['cause']}")
    return lines


def check(args):
    with open(args.reference) as handle:
        document = json.load(handle)
    named = apply_changes(document["figures"], args.changes, args.level)
    start = frozen(document["figures"])
    source = document.get("made_from", document["database"])
    print(f"{args.level}: {args.db} against {args.reference} (start: {source}, {document['database']})")
    block = load(args.db)
    final = frozen(figures(block))
    report = Report(args.details)
    for line in named:
        print(line)

    # A reference of the other level, or an empty one, would pass nothing real.
    report.item("reference", document["generated_by"] == GENERATOR and document["level"] == args.level
                and bool(start["pins"] and start["block_instances"] and start["special_nets"]),
                f"level {document['level']}, {len(start['pins'])} pins, "
                f"{sum(len(v) for v in start['block_instances'].values())} block instances, "
                f"{len(start['special_nets'])} special nets, by {document['generated_by']}")

    # DIE, CORE AND ROWS
    for name in ("die", "core"):
        before = start["outline"][name]
        now = final["outline"][name]
        report.item(name, before == now, f"{before[0]} at start, {now[0]} now")
    report.counters("rows", counter(start["rows"]), counter(final["rows"]), "rows")

    # PINS
    # Shapes are compared on layer and box. The placement status is an item
    # of its own: a pin now FIRM where it was PLACED at start is the same
    # footprint, fixed (the grade places its pins from the reference); any
    # other change of status fails.
    report.mapping("pin names and directions", {pin: value["direction"] for pin, value in start["pins"].items()},
                   {pin: value["direction"] for pin, value in final["pins"].items()}, "pins")
    report.mapping("pin shapes", geometry(start["pins"]), geometry(final["pins"]), "pins")
    before, now = statuses(start["pins"]), statuses(final["pins"])
    changed = [f"{pin}: {before.get(pin)} at start, {now.get(pin)} now" for pin in sorted(set(before) | set(now))
               if before.get(pin) != now.get(pin) and not (now.get(pin) == ("FIRM",) and before.get(pin) == ("PLACED",))]
    fixed = sum(1 for pin in now if now[pin] == ("FIRM",) and before.get(pin) == ("PLACED",))
    report.item("pin placement status", not changed,
                f"{len(before)} pins at start, {len(now)} now, {fixed} PLACED at start and FIRM now", changed)
    report.mapping("pin layers", layers(start["pins"]), layers(final["pins"]), "pins")
    for edge in EDGES:
        before = start["pin_order"][edge]
        now = final["pin_order"][edge]
        label = "pin order, off the edges" if edge == "off the edges" else f"pin order, {edge} edge"
        report.item(label, before == now, f"{len(before)} pins at start, {len(now)} now", order_details(before, now))

    # PARTITIONS AND MACROS
    for master in sorted(set(start["block_instances"]) | set(final["block_instances"])):
        report.mapping(f"placement of {master}", start["block_instances"].get(master, {}),
                       final["block_instances"].get(master, {}), "instances (x, y, orientation, status, halo)")

    # KEEP-OUTS
    for name, field, noun in (("placement blockages", "placement_blockages", "blockages"),
                              ("routing blockages", "routing_blockages", "obstructions"),
                              ("regions", "regions", "regions")):
        report.counters(name, counter(start[field]), counter(final[field]), noun)
    hard, inside = cells_in_keep_outs(block)
    report.item("cells inside hard placement blockages", not inside,
                f"{len(inside)} cells in {hard} hard blockages now", inside)

    # POWER GRID
    report.mapping("special nets", start["special_nets"], final["special_nets"], "nets")
    absent = {"count": 0, "sha256": None}
    for net in sorted(start["special_nets"]):
        for field, noun in (("grid_wires", "shapes"), ("grid_vias", "vias")):
            before = start[field][net]
            now = final[field].get(net, absent)
            same = before["sha256"] == now["sha256"] and before["count"] == now["count"]
            summary = f"{before['count']} {noun} at start, {now['count']} now"
            if not same:
                summary += ", sha256 differs"
            report.item(f"{field.replace('_', ' ')} of {net}", same, summary)

    if report.failed:
        print(f"grade-floorplan-check {args.level}: FAIL ({len(report.failed)} items: {', '.join(report.failed)})")
        return 1
    print(f"grade-floorplan-check {args.level}: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--level", required=True, choices=("part", "top"))
    writer.add_argument("--db", required=True)
    writer.add_argument("--out", required=True)
    writer.add_argument("--note", help="which build and closure the database is, kept in the file")
    checker = commands.add_parser("check")
    checker.add_argument("--level", required=True, choices=("part", "top"))
    checker.add_argument("--reference", required=True)
    checker.add_argument("--db", required=True)
    checker.add_argument("--details", type=int, default=12, help="differences printed per item")
    checker.add_argument("--changes", help="named changes from the reference, with their causes")
    args = parser.parse_args()
    return write(args) if args.command == "write" else check(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  grade/floorplan_reference.py could not run: {type(error).__name__}: {error}")
        sys.exit(2)
