#!/usr/bin/env python3
import argparse
import gzip
import re
import subprocess
import sys
from pathlib import Path

# BAN RULES OF THE LATE KIT RELEASE
BANNED_DRIVE = "xp33"
COMPLEX_GATE = re.compile(r"^(AOI|OAI)\d")
OTHER_COMPOUND = re.compile(r"^[AO][0-9AO]*I$")
MIN_COMPLEX_INPUTS = 5

VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^(?P<function>[A-Z0-9]+?)(?P<drive>x[0-9p]+[a-zA-Z]*)_ASAP7_75t_(?P<suffix>R|L|SL)$")
TOKEN = re.compile(
    r"(?P<group>[A-Za-z_]\w*)\s*\((?P<name>[^)]*)\)\s*\{"
    r"|(?P<close>\})"
    r"|\bdirection\s*:\s*\"?(?P<direction>\w+)\"?\s*;"
)


class LibertyError(Exception):
    pass


def flow_library_files(platform_dir, vt_list):
    # Ask the platform's own make settings, so that the list is the one the flow reads.
    makefile = (
        "include $(PLATFORM_DIR)/config.mk\n"
        "print:\n"
        "\t@echo $(WC_NLDM_LIB_FILES) $(BC_NLDM_LIB_FILES) $(TC_NLDM_LIB_FILES)\n"
    )
    result = subprocess.run(
        ["make", "-s", "--no-print-directory", "-f", "-", "print",
         f"PLATFORM_DIR={platform_dir}", f"ASAP7_USE_VT={' '.join(vt_list)}", "LIB_MODEL=NLDM"],
        input=makefile, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise LibertyError(f"make could not read {platform_dir}/config.mk: {result.stderr.strip()}")
    files = [Path(name) for name in result.stdout.split()]
    if not files:
        raise LibertyError("the platform lists no NLDM library files")
    for path in files:
        if not path.is_file():
            raise LibertyError(f"missing library file {path}")
    return files


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", encoding="ascii", errors="strict") as handle:
        return handle.read()


def read_cells(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.DOTALL)
    text = text.replace("\\\n", " ")
    stack = []
    cells = {}
    cell = None
    pin = None
    for match in TOKEN.finditer(text):
        if match.group("group"):
            kind = match.group("group")
            name = match.group("name").strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                if cell is not None or len(stack) != 2:
                    raise LibertyError(f"{path}: cell {name} is not directly under the library")
                cell = {"name": name, "pins": {}}
            elif kind in ("bus", "bundle") and cell is not None:
                raise LibertyError(f"{path}: cell {cell['name']} has a {kind}, which is not counted")
            elif kind == "pin" and cell is not None and len(stack) == 3:
                if "," in name:
                    raise LibertyError(f"{path}: pin group ({name}) of {cell['name']} names several pins")
                if name in cell["pins"]:
                    raise LibertyError(f"{path}: pin {name} of {cell['name']} appears twice")
                pin = name
                cell["pins"][pin] = None
        elif match.group("close"):
            if not stack:
                raise LibertyError(f"{path}: unbalanced braces")
            kind = stack.pop()
            if kind == "pin" and len(stack) == 2:
                if cell["pins"][pin] is None:
                    raise LibertyError(f"{path}: pin {pin} of {cell['name']} has no direction")
                pin = None
            elif kind == "cell":
                if not cell["pins"]:
                    raise LibertyError(f"{path}: cell {cell['name']} has no pins")
                cells[cell["name"]] = cell["pins"]
                cell = None
        elif pin is not None and len(stack) == 3:
            cell["pins"][pin] = match.group("direction")
    if stack:
        raise LibertyError(f"{path}: {len(stack)} groups left open at the end")
    if not cells:
        raise LibertyError(f"{path}: no cells found")
    return cells


def ban_reasons(name, pins):
    match = CELL_NAME.match(name)
    if not match:
        return None, []
    reasons = []
    if match.group("drive") == BANNED_DRIVE:
        reasons.append(f"drive {BANNED_DRIVE}")
    inputs = sum(1 for direction in pins.values() if direction == "input")
    if COMPLEX_GATE.match(match.group("function")) and inputs >= MIN_COMPLEX_INPUTS:
        reasons.append(f"{inputs}-input {match.group('function')[:3]}")
    return VT_OF_SUFFIX[match.group("suffix")], reasons


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder of the flow")
    parser.add_argument("--vt", nargs="+", default=["LVT", "RVT", "SLVT"])
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    files = flow_library_files(args.platform, args.vt)

    # CELLS PER VT AND CORNER
    corner_sets = {}
    unnamed = set()
    banned = {}
    kept_compound = set()
    for path in files:
        file_vt = re.search(r"_(LVT|RVT|SLVT)_(SS|FF|TT)_", path.name)
        if not file_vt:
            raise LibertyError(f"cannot tell the Vt and corner of {path.name}")
        cells = read_cells(path)
        for name, pins in cells.items():
            vt, reasons = ban_reasons(name, pins)
            if vt is None:
                unnamed.add(name)
                continue
            if vt != file_vt.group(1):
                raise LibertyError(f"{name} is in the {file_vt.group(1)} file {path.name}")
            corner_sets.setdefault((vt, file_vt.group(2)), set())
            if reasons:
                corner_sets[(vt, file_vt.group(2))].add(name)
                banned.setdefault(vt, {})[name] = reasons
            elif OTHER_COMPOUND.match(CELL_NAME.match(name).group("function")):
                inputs = sum(1 for direction in pins.values() if direction == "input")
                if inputs >= MIN_COMPLEX_INPUTS:
                    kept_compound.add(f"{name} ({inputs} inputs)")
        print(f"read {path.name}: {len(cells)} cells")

    # Every corner of one Vt must ban the same cells, or the views disagree.
    for vt in args.vt:
        sets = {corner: names for (each_vt, corner), names in corner_sets.items() if each_vt == vt}
        if len(sets) < 2:
            raise LibertyError(f"{vt}: cells read at {len(sets)} corner(s) only")
        reference = next(iter(sets.values()))
        for corner, names in sets.items():
            if names != reference:
                raise LibertyError(f"{vt}: banned cells differ at {corner}: {sorted(names ^ reference)}")
    if unnamed:
        print(f"not judged (no drive in the name): {' '.join(sorted(unnamed))}")
    if kept_compound:
        print(f"kept, since the ban names AOI and OAI cells only: {', '.join(sorted(kept_compound))}")

    # REPORT AND LISTS
    all_banned = []
    for vt in args.vt:
        names = sorted(banned.get(vt, {}))
        if not names:
            raise LibertyError(f"{vt}: the ban matched no cell, so the names were not read as expected")
        by_drive = [n for n in names if any(r.startswith("drive") for r in banned[vt][n])]
        by_inputs = [n for n in names if any("input" in r for r in banned[vt][n])]
        print(f"{vt}: {len(names)} banned ({len(by_drive)} by drive {BANNED_DRIVE}, "
              f"{len(by_inputs)} AOI/OAI with {MIN_COMPLEX_INPUTS} or more inputs, "
              f"{len(set(by_drive) & set(by_inputs))} both)")
        for name in names:
            print(f"  {name:28s} {', '.join(banned[vt][name])}")
        all_banned.extend(names)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "banned_cells.txt").write_text("".join(f"{name}\n" for name in all_banned))
    (out / "dont_use.txt").write_text(" ".join(all_banned) + "\n")
    print(f"wrote {out / 'banned_cells.txt'} and {out / 'dont_use.txt'}: {len(all_banned)} cells")


if __name__ == "__main__":
    try:
        main()
    except (LibertyError, OSError, UnicodeError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)
