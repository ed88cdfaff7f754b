#!/usr/bin/env python3
"""Run a flow stage when the content of its inputs has changed.

The stamp file of a stage holds one SHA-256 over the stamp of the stage
before it, the command line and every input file (path and content). File
dates play no part, so a build folder restored with new dates is reused, and
any edit to a script, setting or RTL file reruns the stages that read it.
"""

import argparse
import hashlib
import os
import subprocess
import sys


def digest(previous, command, inputs):
    sha = hashlib.sha256()
    if previous:
        with open(previous, "rb") as handle:
            sha.update(handle.read())
    sha.update(b"\0command\0" + " ".join(command).encode())
    for path in sorted(set(inputs)):
        sha.update(b"\0file\0" + os.path.relpath(path).encode() + b"\0")
        with open(path, "rb") as handle:
            sha.update(handle.read())
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--after", help="stamp of the stage before")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    if args.after and not os.path.exists(args.after):
        sys.exit(f"stage {args.name}: {args.after} is missing, run the stage before first")
    missing = [path for path in args.inputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"stage {args.name}: missing inputs {' '.join(missing)}")

    wanted = digest(args.after, command, args.inputs)
    have = None
    if os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            have = handle.read().strip()
    outputs_present = all(os.path.exists(path) for path in args.outputs)
    if have == wanted and outputs_present:
        print(f"stage {args.name}: up to date ({wanted[:12]})")
        return

    reason = "outputs missing" if have == wanted else "inputs changed" if have else "no stamp"
    print(f"stage {args.name}: running, {reason}", flush=True)
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(f"stage {args.name}: failed with exit code {result.returncode}")
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"stage {args.name}: finished without {' '.join(missing)}")
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"stage {args.name}: done ({wanted[:12]})")


if __name__ == "__main__":
    main()
