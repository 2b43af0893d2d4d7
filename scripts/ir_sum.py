#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_sum.py  Static drop of both levels added up per rail
# ----------------------------------------------------------------------------
#
# The specification (section 8, Power and IR drop) limits the static drop to
# 3% on each rail from bump to cell. The drops of the two levels add: the
# top's grid from the bumps to a partition's supply pins, and the
# partition's grid from its pins to its cells. Sign-off judges each level
# against its share; this script reads the drop of each rail from both
# levels' sign-off reports and judges their sum.
#
# Anything that can't be read fails: a missing report, a missing ir check or
# rail, or an item whose text does not parse.

import argparse
import json
import re
import sys

ITEM_TEXT = re.compile(r"^\s*([0-9.]+)\s*%")


def rail_drops(report_path):
    """Drop in percent of each rail, as the report's ir items give it."""
    with open(report_path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError("%s: no ir check" % report_path)
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = ITEM_TEXT.match(item.get("text", ""))
        if not match:
            raise ValueError("%s: item %s does not parse: %r" % (report_path, name, item.get("text")))
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        raise ValueError("%s: the ir check has no drop items" % report_path)
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="report.json of the partition's run")
    parser.add_argument("--top", required=True, help="report.json of the top's run")
    parser.add_argument("--rails", default="VDD,VSS")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply per rail")
    args = parser.parse_args()

    try:
        partition = rail_drops(args.partition)
        top = rail_drops(args.top)
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print("IR SUM ERROR: %s" % error)
        return 2

    failed = 0
    print("# rail  partition %  top %  sum %  limit %")
    for rail in args.rails.split(","):
        if rail not in partition or rail not in top:
            print("IR SUM ERROR: rail %s missing from %s" %
                  (rail, args.partition if rail not in partition else args.top))
            return 2
        total = partition[rail] + top[rail]
        verdict = "pass" if total <= args.limit else "FAIL"
        failed += verdict == "FAIL"
        print("%-6s %11.3f %6.3f %6.3f %8.1f  %s" %
              (rail, partition[rail], top[rail], total, args.limit, verdict))
    print("IR SUM FAIL (%d)" % failed if failed else "IR SUM PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
