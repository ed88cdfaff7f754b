import argparse
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "eco" / "check"))

from floorplan_check import load

CHECK = ROOT / "grade" / "floorplan_reference.py"


# BAD FLOORPLANS
# The first signal pin by name on the north or south edge goes two of its
# widths east, along its edge
def move_pin(block):
    die = block.getDieArea()
    for bterm in sorted(block.getBTerms(), key=lambda bterm: bterm.getName()):
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            boxes = list(bpin.getBoxes())
            if len(boxes) != 1:
                continue
            box = boxes[0]
            if box.yMin() != die.yMin() and box.yMax() != die.yMax():
                continue
            step = 2 * (box.xMax() - box.xMin())
            layer = box.getTechLayer()
            corners = (box.xMin() + step, box.yMin(), box.xMax() + step, box.yMax())
            odb.dbBox.destroy(box)
            odb.dbBox.create(bpin, layer, *corners)
            return f"pin {bterm.getName()} moved {step} dbu east", "pin shapes"
    raise RuntimeError("no single-shape signal pin on the north or south edge")


def widen_die(block):
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + 540, die.yMax()))
    return "die 540 dbu wider", "die"


def run_check(openroad, reference, database):
    command = [openroad, "-python", "-exit", str(CHECK), "check", "--level", "part",
               "--reference", str(reference), "--db", str(database)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    verdicts = [line for line in result.stdout.splitlines()
                if line.startswith("FAIL") or line.startswith("grade-floorplan-check")]
    return result.returncode, verdicts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--db", required=True, help="a partition database that passes against the reference")
    args = parser.parse_args()

    openroad = shutil.which("openroad")
    if openroad is None:
        raise RuntimeError("openroad is not on the PATH")

    # A database that fails as it stands would make every bad case fail too.
    status, verdicts = run_check(openroad, args.reference, args.db)
    print(f"unchanged: exit {status}, {verdicts[-1] if verdicts else 'no verdict'}")
    if status != 0:
        print("grade-floorplan-bad: FAIL (the unchanged database does not pass)")
        return 1

    failed = []
    scratch = Path(tempfile.mkdtemp(prefix="grade_floorplan_bad.", dir="/tmp"))
    try:
        for change in (move_pin, widen_die):
            block = load(args.db)
            description, expected = change(block)
            bad = scratch / f"{change.__name__}.odb"
            odb.write_db(block.getDataBase(), str(bad))
            status, verdicts = run_check(openroad, args.reference, bad)
            for line in verdicts:
                print(f"{description}: {line}")
            # Exit 2 is a check that could not run, which proves nothing.
            caught = status == 1 and any(line.startswith(f"FAIL  {expected}:") for line in verdicts)
            print(f"{description}: exit {status}, {'caught' if caught else 'NOT caught'} as {expected}")
            if not caught:
                failed.append(change.__name__)
    finally:
        shutil.rmtree(scratch, ignore_errors=True)

    if failed:
        print(f"grade-floorplan-bad: FAIL (not caught: {', '.join(failed)})")
        return 1
    print("grade-floorplan-bad: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"grade-floorplan-bad: FAIL (the test could not run: {type(error).__name__}: {error})")
        sys.exit(2)
