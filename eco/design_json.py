# ----------------------------------------------------------------------------
# design_json.py  Design descriptions of the ECO for sign-off
# ----------------------------------------------------------------------------
#
# Writes eco/lcc_channel.json and eco/lcc_top.json from the frozen design
# descriptions (designs/lcc_channel.json and design.json). Sign-off then
# reads the patched copy of the sources that make eco-src unpacks into
# build/eco/src: each RTL and bench path moves under that folder. The bench
# takes the two variance floor runs, and, since sign-off allows twelve bench
# runs, the frozen runs wrong_view and r8_reset become one run.
#
#   python3 eco/design_json.py          write both files
#   python3 eco/design_json.py --check  fail when a committed file differs

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COPY = "build/eco/src/"
PAIRS = (("designs/lcc_channel.json", "eco/lcc_channel.json"),
         ("design.json", "eco/lcc_top.json"))
JOINED = ("+test=cases +cases=wrong_view", "+test=cases +cases=r8_reset")
FLOOR_RUNS = ["+test=cases +cases=floor_flat,floor_equal", "+test=cases +cases=floor_write"]


def moved(path):
    if path.startswith(("rtl/", "tb/")) or path in ("rtl", "tb"):
        return COPY + path
    return path


def eco_design(frozen):
    design = json.loads(json.dumps(frozen))
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    runs = list(bench["plusargs"])
    if JOINED[0] not in runs or JOINED[1] not in runs:
        raise SystemExit(f"design_json: the frozen bench lacks {JOINED[0]!r} or {JOINED[1]!r}")
    runs[runs.index(JOINED[0])] = JOINED[0] + "," + JOINED[1].split("=")[-1]
    runs.remove(JOINED[1])
    bench["plusargs"] = runs + FLOOR_RUNS
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()
    stale = []
    for source, target in PAIRS:
        text = json.dumps(eco_design(json.loads((ROOT / source).read_text())), indent=2) + "\n"
        if arguments.check:
            if not (ROOT / target).is_file() or (ROOT / target).read_text() != text:
                stale.append(target)
        else:
            (ROOT / target).write_text(text)
            print(f"design_json: wrote {target}")
    if stale:
        print(f"design_json: {', '.join(stale)} differ from what eco/design_json.py writes")
        return 1
    if arguments.check:
        print("design_json: both ECO design descriptions are current")
    return 0


if __name__ == "__main__":
    sys.exit(main())
