#!/usr/bin/env python3
"""Clock arrival table of one hand-off build for the integration note."""

import argparse
import csv
import pathlib
import re
import sys

LEVELS = ("pfp_part", "pfp_top")
CORNERS = ("slow", "typical", "fast")
COLUMNS = ("clock", "sinks", "count", "earliest_ps", "latest_ps", "earliest_fall_ps", "latest_fall_ps")
BLOCKS = {"pfp_part": "SRAM", "pfp_top": "partition"}
MARK = "clock table"


class TableError(Exception):
    pass


def sink_label(level, kind):
    labels = {
        "registers": "registers",
        "gated_registers": "registers behind a clock gate",
        "clock_gates": "clock gates",
        "macro_pins": f"{BLOCKS[level]} clock pins",
        "macro_registers": f"{BLOCKS[level]} registers",
        "view": "view arcs",
    }
    if kind not in labels:
        raise TableError(f"{level}: unknown kind of sink {kind}")
    return labels[kind]


def read_arrivals(path):
    if not path.is_file():
        raise TableError(f"{path} is missing")
    rows = {}
    with path.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if tuple(header or ()) != COLUMNS:
            raise TableError(f"{path}: header {header} is not {list(COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise TableError(f"{path}:{number}: {len(row)} fields, expected {len(COLUMNS)}")
            clock, kind = row[0], row[1]
            try:
                count = int(row[2])
                earliest, latest = float(row[3]), float(row[4])
            except ValueError as error:
                raise TableError(f"{path}:{number}: {error}") from None
            if earliest > latest:
                raise TableError(f"{path}:{number}: earliest {earliest} after latest {latest}")
            rows[(clock, kind)] = (count, earliest, latest)
    for clock in {clock for clock, _ in rows}:
        if (clock, "view") not in rows or (clock, "registers") not in rows:
            raise TableError(f"{path}: {clock} has no registers or no view row")
    return rows


def level_rows(folder, level):
    corners = {corner: read_arrivals(folder / level / f"{level}_{corner}_clocks.tsv") for corner in CORNERS}
    keys = list(corners["slow"])
    for corner, rows in corners.items():
        if set(rows) != set(keys):
            raise TableError(f"{level}: {corner} has the sinks {sorted(rows)}, slow has {sorted(keys)}")
        for key in keys:
            if rows[key][0] != corners["slow"][key][0]:
                raise TableError(f"{level}: {key} counts {rows[key][0]} at {corner}, {corners['slow'][key][0]} at slow")
    order = ("registers", "gated_registers", "clock_gates", "macro_pins", "macro_registers", "view")
    table = []
    for clock in dict.fromkeys(clock for clock, _ in keys):
        kinds = [kind for kind in order if (clock, kind) in keys]
        # A block without its own clock tree adds nothing to its pin.
        if "macro_registers" in kinds and all(
            rows[(clock, "macro_registers")][1:] == rows[(clock, "macro_pins")][1:] for rows in corners.values()
        ):
            kinds.remove("macro_registers")
        for kind in kinds:
            figures = [corners[corner][(clock, kind)] for corner in CORNERS]
            # A block's registers are counted in its own view, not here.
            count = "" if kind in ("view", "macro_registers") else f"{figures[0][0]:,}"
            spans = [f"{earliest:.1f} to {latest:.1f}" for _, earliest, latest in figures]
            table.append((level, clock, sink_label(level, kind), count, *spans))
    return table


def render(rows):
    header = ("Level", "Clock", "Sinks", "Count", "slow (ps)", "typical (ps)", "fast (ps)")
    # A simple table reads a row with an empty first column as more text
    # of the row above, so the level and clock stand on every row.
    cells = [(f"``{level}``", f"``{clock}``", *rest) for level, clock, *rest in rows]
    widths = [max(len(text) for text in column) for column in zip(header, *cells)]
    rule = " ".join("=" * width for width in widths)

    def line(values):
        return " ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()

    return "\n".join([rule, line(header), rule, *(line(row) for row in cells), rule]) + "\n"


def replace_in_note(note, table, mark=MARK):
    begin, end = f".. {mark} begin", f".. {mark} end"
    text = note.read_text()
    pattern = re.compile(rf"^{re.escape(begin)}\n(.*?)^{re.escape(end)}\n", re.M | re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        raise TableError(f"{note}: expected one block between '{begin}' and '{end}', found {len(found)}")
    note.write_text(pattern.sub(lambda match: f"{begin}\n\n{table}\n{end}\n", text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path, help="one build's hand-off folder, such as build/handoff/first")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="RST table to write")
    parser.add_argument("--note", type=pathlib.Path, help="note whose marked table is replaced")
    parser.add_argument("--mark", default=MARK, help="name of the note's marks, '.. NAME begin' and '.. NAME end'")
    parser.add_argument("--run", required=True, help="the build and run of the views, as the note names them")
    args = parser.parse_args()
    try:
        rows = []
        for level in LEVELS:
            rows += level_rows(args.folder, level)
        table = f"From the hand-off views of {args.run}.\n\n" + render(rows)
        args.out.write_text(table)
        if args.note:
            replace_in_note(args.note, table, args.mark)
    except TableError as error:
        sys.exit(f"clock_table: {error}")
    print(f"clock_table: {len(rows)} rows written to {args.out}" + (f" and {args.note}" if args.note else ""))


if __name__ == "__main__":
    main()
