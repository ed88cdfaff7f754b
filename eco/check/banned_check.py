import argparse
import sys
from collections import Counter
from pathlib import Path

import odb


def load(path):
    if not Path(path).is_file():
        raise FileNotFoundError(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return db.getChip().getBlock()


def banned_list(path):
    if not Path(path).is_file():
        raise FileNotFoundError(f"no banned cell list {path} (make kit-update writes it)")
    names = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    if not names:
        raise RuntimeError(f"{path} is empty")
    return set(names)


def banned_instances(block, banned):
    return Counter(inst.getMaster().getName() for inst in block.getInsts()
                   if inst.getMaster().getName() in banned)


def print_counts(label, counts, copies=1):
    total = sum(counts.values()) * copies
    print(f"{'PASS' if total == 0 else 'FAIL'}  {label}: {total} banned instances")
    for cell, count in sorted(counts.items()):
        suffix = f" x {copies} = {count * copies}" if copies != 1 else ""
        print(f"        {cell:28s} {count}{suffix}")
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banned", required=True)
    parser.add_argument("--part", required=True, help="partition database")
    parser.add_argument("--top", required=True, help="top database")
    parser.add_argument("--partition", default="pfp_part", help="master name of the partition in the top")
    args = parser.parse_args()

    banned = banned_list(args.banned)
    print(f"{len(banned)} banned cells from {args.banned}")
    part = load(args.part)
    top = load(args.top)
    failed = []

    # PARTITION
    part_counts = banned_instances(part, banned)
    print(f"partition {part.getName()}: {args.part}, {len(part.getInsts())} instances")
    if print_counts("partition database", part_counts):
        failed.append("partition")

    # TOP
    top_counts = banned_instances(top, banned)
    print(f"top {top.getName()}: {args.top}, {len(top.getInsts())} instances")
    if print_counts("top database, own cells", top_counts):
        failed.append("top")

    # PARTITION COPIES IN THE TOP
    # The top holds the partition as a black box, so the cells inside its
    # copies are the partition database's, counted once for every instance.
    # The black box must have the partition's outline and pins for that to hold.
    copies = [inst for inst in top.getInsts() if inst.getMaster().getName() == args.partition]
    if not copies:
        print(f"FAIL  top holds no instance of {args.partition}")
        failed.append("copies")
    else:
        master = copies[0].getMaster()
        die = part.getDieArea()
        master_pins = {mterm.getName() for mterm in master.getMTerms()}
        part_pins = {bterm.getName() for bterm in part.getBTerms()}
        same_size = (master.getWidth(), master.getHeight()) == (die.dx(), die.dy())
        same_pins = master_pins == part_pins
        print(f"{'PASS' if same_size and same_pins else 'FAIL'}  {args.partition} in the top against the "
              f"partition database: {master.getWidth()} x {master.getHeight()} against {die.dx()} x {die.dy()}, "
              f"{len(master_pins)} pins against {len(part_pins)}, {len(master_pins ^ part_pins)} differ")
        if not (same_size and same_pins):
            failed.append("black box")
        print(f"top holds {len(copies)} instances of {args.partition}: "
              f"{', '.join(sorted(inst.getName() for inst in copies))}")
        if print_counts(f"partition copies in the top ({len(copies)} x partition database)",
                        part_counts, len(copies)):
            failed.append("copies")

    total = sum(part_counts.values()) * (1 + len(copies)) + sum(top_counts.values())
    if failed:
        print(f"eco-banned-check: FAIL ({total} banned instances over the partition, the top and its copies)")
        return 1
    print("eco-banned-check: PASS (no banned instance at any level)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  eco-banned-check could not run: {type(error).__name__}: {error}")
        sys.exit(2)
