import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"mutate: FAIL, {message}")


def main():
    parser = argparse.ArgumentParser(description="Write a renamed copy of an RTL module with one change applied.")
    parser.add_argument("source", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--module", required=True, help="name of the copy")
    parser.add_argument("--line", type=int, required=True, help="line of the change in the source")
    parser.add_argument("--find", required=True)
    parser.add_argument("--replace", required=True)
    args = parser.parse_args()

    lines = args.source.read_text().splitlines(keepends=True)
    text = "".join(lines)

    # RENAME
    declarations = re.findall(r"^module\s+(\w+)\b", text, flags=re.MULTILINE)
    if len(declarations) != 1:
        fail(f"{args.source} declares {len(declarations)} modules, expected exactly one")
    lines = [re.sub(rf"^module\s+{declarations[0]}\b", f"module {args.module}", line) for line in lines]

    # CHANGE
    # The text must sit on the given line and nowhere else, so that a moved
    # or edited source stops the proof instead of mutating something else.
    count = text.count(args.find)
    if count != 1:
        fail(f"'{args.find}' occurs {count} times in {args.source}, expected exactly once")
    if not 1 <= args.line <= len(lines) or args.find not in lines[args.line - 1]:
        fail(f"'{args.find}' is not on line {args.line} of {args.source}")
    lines[args.line - 1] = lines[args.line - 1].replace(args.find, args.replace)

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("".join(lines))
    print(f"mutate: {args.output} from {args.source}:{args.line}, '{args.find}' to '{args.replace}'")


if __name__ == "__main__":
    main()
