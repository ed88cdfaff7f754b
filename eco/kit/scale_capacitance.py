#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

# CAPACITANCE FACTORS OF THE LATE KIT RELEASE
FACTOR = {
    "M1": Decimal("1.10"), "M2": Decimal("1.10"), "M3": Decimal("1.10"),
    "M4": Decimal("1.06"), "M5": Decimal("1.06"), "M6": Decimal("1.06"), "M7": Decimal("1.06"),
}
UNCHANGED = Decimal("1")

# set_wire_rc has no layer, so it takes the larger factor, to keep the
# placement and CTS estimates from being optimistic.
WIRE_RC_FACTOR = max(FACTOR.values())

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class FormatError(Exception):
    pass


def routing_layers(tech_lef):
    layers = []
    current = None
    for line in tech_lef.read_text().splitlines():
        start = re.match(r"^LAYER\s+(\S+)\s*$", line)
        if start:
            current = start.group(1)
        elif current and re.match(r"^\s+TYPE\s+ROUTING\s*;", line):
            layers.append(current)
            current = None
        elif current and re.match(rf"^END\s+{re.escape(current)}\s*$", line):
            current = None
    if not layers:
        raise FormatError(f"{tech_lef}: no routing layers")
    return layers


def factor_of(layer):
    return FACTOR.get(layer, UNCHANGED)


def scaled(token, factor):
    value = Decimal(token)
    if factor == UNCHANGED or value == 0:
        return token
    return f"{(value * factor).normalize():e}"


# RCX RULES
# Every line must match the grammar below, and any other line stops the run.
HEADER = [
    re.compile(r"^Extraction Rules for OpenRCX$"),
    re.compile(r"^DIAGMODEL (ON|OFF)$"),
    re.compile(r"^LayerCount (\d+)$"),
    re.compile(r"^DensityRate (\d+)\s+" + NUMBER + r"$"),
    re.compile(r"^DensityModel (\d+)$"),
    re.compile(r"^END DensityModel (\d+)$"),
]
SECTION = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$")
WIDTH_TABLE = re.compile(r"^WIDTH Table (\d+) entries:((?:\s+" + NUMBER + r")*)\s*$")
PATTERN = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)(?: UNDER (\d+))?$")
DIST = re.compile(r"^DIST count (\d+) width (" + NUMBER + r")$")
ROW = re.compile(r"^(" + NUMBER + r") (" + NUMBER + r") (" + NUMBER + r") (" + NUMBER + r")$")


def scale_rules(lines, layers):
    # Columns of an OVER, UNDER, DIAGUNDER or OVER/UNDER row: spacing, coupling
    # capacitance, fringe capacitance, resistance. The reader forms the total as
    # coupling plus fringe, so no total is stored. RESOVER rows hold two spacings,
    # a third geometry figure and the resistance, and carry no capacitance.
    out = []
    tables = []
    section = None
    section_widths = None
    table = None
    layer_count = None
    index = 0
    while index < len(lines):
        line = lines[index].rstrip("\n")
        number = index + 1
        index += 1
        text = line.strip()

        if table is not None:
            if text == "END DIST":
                if len(table["rows"]) != table["count"]:
                    raise FormatError(f"line {number}: table has {len(table['rows'])} rows, "
                                      f"DIST count says {table['count']}")
                tables.append(table)
                table = None
                out.append(line)
                continue
            row = ROW.match(text)
            if not row:
                raise FormatError(f"line {number}: not a four-number row: {line!r}")
            spacing, coupling, fringe, resistance = row.groups()
            factor = UNCHANGED if table["kind"] == "RESOVER" else table["factor"]
            new = (spacing, scaled(coupling, factor), scaled(fringe, factor), resistance)
            table["rows"].append(((spacing, coupling, fringe, resistance), new))
            out.append(" ".join(new))
            continue

        if not text:
            out.append(line)
            continue
        if any(pattern.match(text) for pattern in HEADER):
            count = HEADER[2].match(text)
            if count:
                layer_count = int(count.group(1))
                if layer_count != len(layers):
                    raise FormatError(f"line {number}: LayerCount {layer_count}, the tech LEF has "
                                      f"{len(layers)} routing layers")
            rate = HEADER[3].match(text)
            if rate and rate.group(1) != "1":
                raise FormatError(f"line {number}: {rate.group(1)} density models, one is supported")
            out.append(line)
            continue
        header = SECTION.match(text)
        if header:
            section = (int(header.group(1)), header.group(2))
            width = WIDTH_TABLE.match(lines[index].strip()) if index < len(lines) else None
            if not width:
                raise FormatError(f"line {number + 1}: no WIDTH Table after {text!r}")
            if int(width.group(1)) != len(width.group(2).split()):
                raise FormatError(f"line {number + 1}: WIDTH Table count does not match its entries")
            section_widths = int(width.group(1))
            out.append(line)
            out.append(lines[index].rstrip("\n"))
            index += 1
            continue
        pattern = PATTERN.match(text)
        if pattern:
            metal = int(pattern.group(1))
            kind = pattern.group(2)
            expected = "OVERUNDER" if pattern.group(4) else kind
            if section != (metal, expected):
                raise FormatError(f"line {number}: {text!r} outside its Metal {metal} {expected} section")
            if not 1 <= metal <= len(layers):
                raise FormatError(f"line {number}: metal {metal} beyond the tech LEF")
            dist = DIST.match(lines[index].strip()) if index < len(lines) else None
            if not dist and section_widths == 0:
                out.append(line)
                continue
            if not dist:
                raise FormatError(f"line {number + 1}: no DIST line after {text!r}")
            layer = layers[metal - 1]
            table = {"name": text, "layer": layer, "kind": kind if expected != "OVERUNDER" else expected,
                     "factor": factor_of(layer), "count": int(dist.group(1)), "rows": []}
            out.append(line)
            out.append(lines[index].rstrip("\n"))
            index += 1
            continue
        raise FormatError(f"line {number}: cannot parse {line!r}")

    if table is not None:
        raise FormatError(f"table {table['name']!r} has no END DIST")
    if layer_count is None:
        raise FormatError("no LayerCount line")
    return out, tables


def check_rules(tables, layers):
    # Exact in decimal: every capacitance is the old one times its factor, and
    # every other figure is the same text as before.
    rows = 0
    for table in tables:
        factor = UNCHANGED if table["kind"] == "RESOVER" else table["factor"]
        for old, new in table["rows"]:
            if old[0] != new[0] or old[3] != new[3]:
                raise FormatError(f"{table['name']}: spacing or resistance changed")
            for before, after in zip(old[1:3], new[1:3]):
                if Decimal(after) != Decimal(before) * factor:
                    raise FormatError(f"{table['name']}: {after} is not {before} x {factor}")
            rows += 1
    seen = {table["layer"] for table in tables}
    for layer in FACTOR:
        if layer not in seen:
            raise FormatError(f"no rule tables for {layer}")
    return rows


def reference_summary(tables, layers):
    print("layer  factor  reference pattern        coupling old -> new          fringe old -> new            total ratio")
    for layer in layers:
        candidates = [t for t in tables if t["layer"] == layer and t["kind"] == "OVER"
                      and any(Decimal(old[1]) + Decimal(old[2]) > 0 for old, _ in t["rows"])]
        if not candidates:
            print(f"{layer:6s} {factor_of(layer)!s:7s} no OVER table with capacitance")
            continue
        table = candidates[0]
        old, new = next((o, n) for o, n in table["rows"] if Decimal(o[1]) + Decimal(o[2]) > 0)
        total_old = Decimal(old[1]) + Decimal(old[2])
        total_new = Decimal(new[1]) + Decimal(new[2])
        print(f"{layer:6s} {factor_of(layer)!s:7s} {table['name'] + ' s=' + old[0]:24s} "
              f"{old[1]:>12s} -> {new[1]:<14s} {old[2]:>12s} -> {new[2]:<14s} {total_new / total_old}")


# SETRC
LAYER_RC = re.compile(r"^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(" + NUMBER + r")\s+-capacitance\s+(" + NUMBER + r")\s*$")
VIA_RC = re.compile(r"^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(" + NUMBER + r")\s*$")
WIRE_RC = re.compile(r"^set_wire_rc\s+-(signal|clock)\s+-resistance\s+(" + NUMBER + r")\s+-capacitance\s+(" + NUMBER + r")\s*$")


def scale_setrc(lines, layers):
    out = []
    summary = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            out.append(line)
            continue
        layer_rc = LAYER_RC.match(text)
        wire_rc = WIRE_RC.match(text)
        if layer_rc:
            layer, resistance, capacitance = layer_rc.groups()
            if layer not in layers:
                raise FormatError(f"setRC line {number}: unknown layer {layer}")
            factor = factor_of(layer)
            new = scaled(capacitance, factor)
            out.append(f"set_layer_rc -layer {layer} -resistance {resistance} -capacitance {new}")
            summary.append((layer, capacitance, new, factor))
        elif wire_rc:
            kind, resistance, capacitance = wire_rc.groups()
            new = scaled(capacitance, WIRE_RC_FACTOR)
            out.append(f"set_wire_rc -{kind} -resistance {resistance} -capacitance {new}")
            summary.append((f"wire {kind}", capacitance, new, WIRE_RC_FACTOR))
        elif VIA_RC.match(text):
            out.append(line)
        else:
            raise FormatError(f"setRC line {number}: cannot parse {line!r}")
    for name, old, new, factor in summary:
        if Decimal(new) != Decimal(old) * factor:
            raise FormatError(f"setRC {name}: {new} is not {old} x {factor}")
    return out, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True, type=Path, help="OpenRCX rules of the kit")
    parser.add_argument("--setrc", required=True, type=Path, help="setRC.tcl of the kit")
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    layers = routing_layers(args.tech_lef)
    print(f"routing layers, Metal 1 to {len(layers)}: {' '.join(layers)}")

    rules, tables = scale_rules(args.rules.read_text().splitlines(), layers)
    rows = check_rules(tables, layers)
    changed = sum(1 for t in tables for old, new in t["rows"] if old != new)
    print(f"{args.rules.name}: {len(tables)} tables, {rows} rows, {changed} rows changed, "
          f"every capacitance exactly old x factor, spacing and resistance unchanged")
    reference_summary(tables, layers)

    setrc, summary = scale_setrc(args.setrc.read_text().splitlines(), layers)
    print(f"{args.setrc.name}:")
    for name, old, new, factor in summary:
        print(f"  {name:12s} capacitance {old:>12s} -> {new:<14s} x {factor}")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "rcx_patterns.rules").write_text("\n".join(rules) + "\n")
    (args.out / "setRC.tcl").write_text("\n".join(setrc) + "\n")

    # Read the written rules back, so that the files on disk are what was checked.
    reread, reread_tables = scale_rules((args.out / "rcx_patterns.rules").read_text().splitlines(),
                                        layers)
    for before, after in zip(tables, reread_tables):
        if [new for _, new in before["rows"]] != [old for old, _ in after["rows"]]:
            raise FormatError(f"{before['name']}: file on disk differs from the scaled table")
    print(f"wrote {args.out / 'rcx_patterns.rules'} and {args.out / 'setRC.tcl'}")


if __name__ == "__main__":
    try:
        main()
    except (FormatError, OSError, ArithmeticError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)
