# ----------------------------------------------------------------------------
# count_changes.py  Instances changed by the ECO against the frozen layout
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from netlist import CheckError, flow_settings, run_check  # noqa: E402

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(\s+\+.*)?$", re.S)
NET_HEAD = re.compile(r"^-\s+(\S+)(.*)$", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


# ---- DEF --------------------------------------------------------------------

def statements(lines, section, path):
    """Statements of one DEF section, with the count its header gives."""
    header = None
    statement = []
    found = []
    for line in lines:
        if header is None:
            match = re.match(rf"^{section}\s+(\d+)\s*;", line)
            if match:
                header = int(match[1])
            continue
        if line.startswith(f"END {section}"):
            if statement:
                raise CheckError(f"{path}: {section} ends inside a statement")
            if len(found) != header:
                raise CheckError(f"{path}: {section} declares {header} entries and holds {len(found)}")
            return found
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            found.append(" ".join(statement)[:-1].strip())
            statement = []
    raise CheckError(f"{path}: no complete {section} section")


def read_def(path, skipped):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"DEF {path} does not exist")
    lines = path.read_text().splitlines()
    instances = {}
    for text in statements(lines, "COMPONENTS", path):
        match = COMPONENT.match(text)
        if not match:
            raise CheckError(f"{path}: cannot read the component '{text[:80]}'")
        name, master = match[1], match[2]
        if any(fnmatch.fnmatch(master, pattern) for pattern in skipped):
            continue
        instances[name] = {"master": master, "pins": {}}
    for text in statements(lines, "NETS", path):
        match = NET_HEAD.match(text)
        if not match:
            raise CheckError(f"{path}: cannot read the net '{text[:80]}'")
        net = match[1]
        pins = match[2].split("+", 1)[0]
        for inst, pin in CONNECTION.findall(pins):
            if inst == "PIN":
                continue
            if inst in instances:
                instances[inst]["pins"][pin] = net
    return instances


# ---- Count ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the frozen layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--design", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    arguments = parser.parse_args()

    # Fill is laid again around the new cells and is no part of the netlist.
    skipped = flow_settings(arguments.design, ["fill_cells"])["fill_cells"].split()
    start = read_def(arguments.start, skipped)
    eco = read_def(arguments.eco, skipped)
    if not start:
        raise CheckError(f"{arguments.start} holds no instance")

    added = sorted(set(eco) - set(start))
    removed = sorted(set(start) - set(eco))
    resized, rewired = [], []
    for name in sorted(set(start) & set(eco)):
        if start[name]["master"] != eco[name]["master"]:
            resized.append(name)
        elif start[name]["pins"] != eco[name]["pins"]:
            rewired.append(name)

    total = len(added) + len(removed) + len(resized) + len(rewired)
    share = 100.0 * total / len(start)
    rows = [("instances before", len(start)), ("instances after", len(eco)), ("added", len(added)),
            ("removed", len(removed)), ("changed master", len(resized)),
            ("changed connection", len(rewired)), ("total changed", total)]
    for label, value in rows:
        print(f"eco count: {label:<20} {value:>8}")
    for label, names in (("changed master", resized), ("changed connection", rewired)):
        for name in names[:20]:
            print(f"eco count: {label}: {name}")
    verdict = "PASS" if share <= arguments.limit_pct else "FAIL"
    print(f"eco count: {share:.3f}% of the frozen instances, limit {arguments.limit_pct:.1f}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    run_check(main, "eco count")
