#!/usr/bin/env python3
import argparse
import re
import sys

FAILURE = re.compile(r"%Error|MISMATCH|BENCH FAIL|Aborting|Segmentation|watchdog")

# The judgements of the crossing checks and of the crossing run, and the
# bench's own closing lines.
ALLOWED = [
    r"^\[\d+\] %Error: pfp_crossing_checks\.sv:\d+: Assertion failed in pfp_tb\.dut\.u_(settings|status)_xfer\.u_crossing_checks: (settings|status) crossing: ",
    r"^\[\d+\] %Error: pfp_tb\.sv:\d+: Assertion failed in pfp_tb\.fail: (commit|status) check: ",
    r"^MISMATCH at cycle \d+: (commit|status) check: ",
    r"^BENCH FAIL: (commit|status) check: ",
    r"^BENCH FAIL: \d+ mismatches$",
]

ENDED = re.compile(r"^BENCH (PASS|FAIL: \d+ mismatches)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect-file", required=True, help="texts that must each appear in some log, one a line")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    with open(args.expect_file) as handle:
        expected = [line.strip() for line in handle if line.strip()]
    if not expected:
        sys.exit(f"expect_failure: {args.expect_file} names no failure")

    allowed = [re.compile(pattern) for pattern in ALLOWED]
    found = {text: 0 for text in expected}
    failures = 0
    unrelated = []
    unfinished = []
    for name in args.logs:
        with open(name, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
        if not any(ENDED.match(line) for line in lines):
            unfinished.append(name)
        for line in lines:
            for text in found:
                if text in line:
                    found[text] += 1
            if FAILURE.search(line):
                failures += 1
                if not any(pattern.search(line) for pattern in allowed):
                    unrelated.append(f"{name}: {line}")

    for text, count in found.items():
        print(f"expect_failure: {count:5d} x {text}")
    status = 0
    if failures == 0:
        print("expect_failure: FAIL, the bench did not fail")
        status = 1
    for name in unfinished:
        print(f"expect_failure: FAIL, {name} did not reach the end of its run")
        status = 1
    for line in unrelated[:10]:
        print(f"expect_failure: FAIL, unrelated failure: {line}")
    if unrelated:
        status = 1
    for text, count in found.items():
        if count == 0:
            print(f"expect_failure: FAIL, no '{text}'")
            status = 1
    if status == 0:
        print(f"expect_failure: PASS, {failures} failure lines, all of the expected kinds")
    return status


if __name__ == "__main__":
    sys.exit(main())
