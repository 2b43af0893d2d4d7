#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_handoff_sdc.py  Mode of each hand-off constraint file
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# clk_core period and the value both test inputs are held at, per mode
MODES = {"func": ("709", "0"), "shift": ("5000", "1")}
TEST_PORTS = ("scan_en", "test_mode")

# Commands that only the flow's own mode writes
FLOW_ONLY = ("set_disable_timing",)


def number(text):
    return f"{float(text):g}"


def check(path, mode):
    period, held = MODES[mode]
    faults = []
    text = path.read_text()
    lines = [line.strip() for line in text.splitlines()]
    commands = [line for line in lines if line and not line.startswith("#")]
    if not commands:
        return [f"{path}: no commands"]

    clocks = {}
    for line in commands:
        match = re.match(r"create_clock\s+-name\s+\{?(\w+)\}?\s+-period\s+([\d.]+)", line)
        if match:
            clocks[match.group(1)] = number(match.group(2))
    for name in ("clk_core", "clk_ring"):
        if name not in clocks:
            faults.append(f"{path}: no clock {name}")
    if clocks.get("clk_core") not in (None, number(period)):
        faults.append(f"{path}: clk_core period {clocks['clk_core']}, {mode} has {period}")

    for port in TEST_PORTS:
        values = set()
        for line in commands:
            match = re.match(r"set_case_analysis\s+(\S+)\s+(.*)$", line)
            if match and re.search(rf"\b{port}\b", match.group(2)):
                values.add(match.group(1))
        if values != {held}:
            found = ", ".join(sorted(values)) or "none"
            faults.append(f"{path}: case analysis on {port} is {found}, {mode} holds it at {held}")

    for command in FLOW_ONLY:
        count = sum(1 for line in commands if line.startswith(command))
        if count:
            faults.append(f"{path}: {count} {command} commands, which only the flow's mode sets")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="folder of the gathered hand-off views")
    parser.add_argument("--levels", nargs="+", default=["lcc_channel", "lcc_top"])
    arguments = parser.parse_args()

    faults = []
    checked = 0
    for level in arguments.levels:
        for mode, name in (("func", f"{level}.sdc"), ("shift", f"{level}_shift.sdc")):
            path = Path(arguments.root) / level / name
            if not path.is_file():
                faults.append(f"{path}: missing")
                continue
            result = check(path, mode)
            faults += result
            checked += 1
            print(f"{path}: {mode} {'ok' if not result else 'FAIL'}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults or checked == 0:
        print(f"check_handoff_sdc: {len(faults)} faults in {checked} files")
        return 1
    print(f"check_handoff_sdc: {checked} files in their sign-off modes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
