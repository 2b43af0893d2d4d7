# ----------------------------------------------------------------------------
# synth_patch.py  Gate patch applied to the frozen synthesis netlist
# ----------------------------------------------------------------------------
#
# Writes the netlist of the patched RTL as the ECO builds it: the frozen
# synthesis netlist with the gate patch of eco/cone_patch.py, made against
# that same netlist, applied line by line. The untouched logic keeps the
# frozen gates, as the routed ECO does, so that the layout and this netlist
# pair gate for gate outside the patch.
#
# The patch's lines are
#   add INSTANCE MASTER        a new cell
#   net NET                    a new net
#   connect INSTANCE PIN NET   a pin of a new cell
#   move INSTANCE PIN NET      a pin of a frozen cell to another net
#   remove INSTANCE            a frozen cell
# Every line must apply, and the written netlist is read again and compared
# with the patch, pin by pin, before it is kept.

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from netlist import CheckError, Netlist, flow_settings, pin_directions, read_lefs, run_check  # noqa: E402

SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
BIT = re.compile(r"^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$")
INSTANCE = re.compile(r"^  (\S+) (\\\S+ |[A-Za-z_][A-Za-z0-9_$]*) \($")


def written(name, buses):
    """A net or instance name as the netlist writes it."""
    if name.startswith("1'b"):
        return name
    bit = BIT.match(name)
    if bit and bit.group(1) in buses:
        msb, lsb = buses[bit.group(1)]
        if min(msb, lsb) <= int(bit.group(2)) <= max(msb, lsb):
            return name
    if SIMPLE.match(name):
        return name
    return f"\\{name} "


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True, help="frozen synthesis netlist")
    parser.add_argument("--patch", required=True, help="gate patch against that netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    settings = flow_settings(arguments.design, ["cell_lefs", "macro_lefs"])
    masters = read_lefs([*settings["cell_lefs"].split(), *settings["macro_lefs"].split()])
    _, widths = pin_directions(masters)

    source = Path(arguments.netlist)
    if not source.is_file():
        raise CheckError(f"netlist {source} does not exist")
    frozen = Netlist(widths)
    frozen.read(source)
    module = frozen.modules.get(arguments.design)
    if module is None or len(frozen.modules) != 1:
        raise CheckError(f"{source} must hold the one module {arguments.design}")
    buses = module.buses

    # ---- Patch ----------------------------------------------------------------

    added, new_nets, moves, removed = {}, [], {}, set()
    for number, line in enumerate(Path(arguments.patch).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        verb = words[0]
        if verb == "add" and len(words) == 3:
            if words[1] in module.instances or words[1] in added:
                raise CheckError(f"patch line {number}: instance {words[1]} exists")
            added[words[1]] = (words[2], {})
        elif verb == "net" and len(words) == 2:
            new_nets.append(words[1])
        elif verb == "connect" and len(words) == 4:
            if words[1] not in added:
                raise CheckError(f"patch line {number}: connect on {words[1]}, which the patch did not add")
            added[words[1]][1][words[2]] = words[3]
        elif verb == "move" and len(words) == 4:
            if words[1] not in module.instances:
                raise CheckError(f"patch line {number}: no instance {words[1]} to move a pin of")
            if words[2] not in module.instances[words[1]][1]:
                raise CheckError(f"patch line {number}: {words[1]} has no connected pin {words[2]}")
            moves.setdefault(words[1], {})[words[2]] = words[3]
        elif verb == "remove" and len(words) == 2:
            if words[1] not in module.instances:
                raise CheckError(f"patch line {number}: no instance {words[1]} to remove")
            removed.add(words[1])
        else:
            raise CheckError(f"patch line {number} cannot be read: '{line}'")
    if not added and not moves:
        raise CheckError("the patch adds nothing and moves nothing")

    # ---- Text -----------------------------------------------------------------

    lines = source.read_text().splitlines()
    out = []
    seen_moves, seen_removed = set(), set()
    index = 0
    wires_written = False
    while index < len(lines):
        line = lines[index]
        match = INSTANCE.match(line)
        if match is None:
            if line.strip() == "endmodule":
                for name, (master, pins) in added.items():
                    out.append(f"  {master} {written(name, {})} (")
                    body = [f"    .{pin}({written(net, buses)})" for pin, net in pins.items()]
                    out.append(",\n".join(body))
                    out.append("  );")
            out.append(line)
            if not wires_written and line.startswith("  wire "):
                for net in new_nets:
                    out.append(f"  wire {written(net, {})};")
                wires_written = True
            index += 1
            continue
        end = index
        while lines[end].strip() != ");":
            end += 1
            if end >= len(lines):
                raise CheckError(f"{source}: instance at line {index + 1} does not end")
        name = plain(match.group(2))
        block = lines[index:end + 1]
        index = end + 1
        if name in removed:
            seen_removed.add(name)
            continue
        for pin, net in moves.get(name, {}).items():
            pattern = re.compile(r"^(    \." + re.escape(pin) + r"\()(.*)(\),?)$")
            hits = [row for row, text in enumerate(block) if pattern.match(text)]
            if len(hits) != 1:
                raise CheckError(f"{source}: pin {pin} of {name} is written {len(hits)} times")
            block[hits[0]] = pattern.sub(lambda m: m.group(1) + written(net, buses) + m.group(3), block[hits[0]])
            seen_moves.add((name, pin))
        out.extend(block)
    if not wires_written and new_nets:
        raise CheckError(f"{source}: no wire declaration to add the patch's nets after")
    missing = {(name, pin) for name, pins in moves.items() for pin in pins} - seen_moves
    if missing or removed - seen_removed:
        raise CheckError(f"{source}: instances of the patch not found in the text: "
                         f"{sorted(missing)[:3]} {sorted(removed - seen_removed)[:3]}")

    target = Path(arguments.out)
    target.write_text("\n".join(out) + "\n")

    # ---- Read back --------------------------------------------------------------

    patched = Netlist(widths)
    patched.read(target)
    result = patched.modules[arguments.design].instances
    expected = len(module.instances) + len(added) - len(removed)
    if len(result) != expected:
        raise CheckError(f"written netlist has {len(result)} instances, {expected} expected")
    for name, (master, pins) in added.items():
        if result.get(name) != (master, pins):
            raise CheckError(f"added instance {name} reads back as {result.get(name)}")
    for name, pins in moves.items():
        for pin, net in pins.items():
            if result[name][1].get(pin) != net:
                raise CheckError(f"moved pin {name}/{pin} reads back on {result[name][1].get(pin)}, not {net}")
    for name in removed:
        if name in result:
            raise CheckError(f"removed instance {name} is still in the written netlist")
    print(f"synth patch: {len(added)} cells added, {sum(len(p) for p in moves.values())} pins moved, "
          f"{len(removed)} cells removed; {len(result)} instances written to {target}")
    return 0


if __name__ == "__main__":
    run_check(main, "synth patch")
