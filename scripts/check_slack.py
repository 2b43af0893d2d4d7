#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_slack.py  Routed slack of a level from its final stage log
# ----------------------------------------------------------------------------

import argparse
import re
import sys

HEADING = "final: slack on extracted wires"
BLOCK = re.compile(r"^(setup|hold) at the (\w+) corner$")
ROW = re.compile(r"^(\S+(?: \S+)*?)\s+(-?\d+(?:\.\d+)?)$")


def read_blocks(lines):
    start = None
    for index, line in enumerate(lines):
        if line.strip() == HEADING:
            start = index + 1
    if start is None:
        raise ValueError(f"no '{HEADING}' section")

    blocks = {}
    current = None
    for line in lines[start:]:
        text = line.rstrip("\n")
        match = BLOCK.match(text)
        if match:
            current = (match.group(1), match.group(2))
            blocks[current] = {}
            continue
        if current is None:
            continue
        if text.startswith("Group") or text.startswith("---"):
            continue
        if not text.strip():
            if blocks[current]:
                current = None
            continue
        row = ROW.match(text.strip())
        if not row:
            raise ValueError(f"unparsed line in {current[0]} at {current[1]}: {text}")
        blocks[current][row.group(1)] = float(row.group(2))
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--corners", default="slow fast")
    args = parser.parse_args()

    try:
        with open(args.log) as handle:
            blocks = read_blocks(handle.readlines())
    except (OSError, ValueError) as error:
        print(f"SLACK ERROR: {error}")
        return 2

    failed = 0
    for corner in args.corners.split():
        for check in ("setup", "hold"):
            groups = blocks.get((check, corner))
            if not groups:
                print(f"SLACK ERROR: no {check} figures at the {corner} corner")
                return 2
            for group, slack in sorted(groups.items()):
                verdict = "ok" if slack >= 0 else "NEGATIVE"
                print(f"{check:5s} {corner:5s} {group:14s} {slack:10.2f} ps  {verdict}")
                if slack < 0:
                    failed += 1

    if failed:
        print(f"SLACK FAIL ({failed} groups negative)")
        return 1
    print("SLACK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
