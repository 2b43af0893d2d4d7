# ----------------------------------------------------------------------------
# gated_enables.py  Netlist copy with gated registers as enable registers
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from netlist import CheckError, Graph, Netlist, flow_settings, pin_directions, read_lefs, run_check  # noqa: E402

# A register behind a clock gate loads only while the gate is open, so its
# data pin is free while the gate is closed. Two netlists of one RTL can
# differ there, and a register-by-register proof then fails on a difference
# that no clock edge ever loads. In this copy every register behind a gate
# takes its own output as data while the gate is closed, which changes
# nothing that it loads.
GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(DFFHQN|SDFH)")
BUFFER = re.compile(r"^(BUF|HB)")
CELLS = {"or": "OR2x2_ASAP7_75t_R", "inverter": "INVx1_ASAP7_75t_R", "select": "AO22x1_ASAP7_75t_R"}


def escaped(name, buses):
    bit = re.fullmatch(r"([A-Za-z_]\w*)\[(\d+)\]", name)
    if bit and bit[1] in buses:
        return name
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    settings = flow_settings(arguments.design, ["cell_lefs", "macro_lefs"])
    masters = read_lefs(settings["cell_lefs"].split() + settings["macro_lefs"].split())
    directions, widths = pin_directions(masters)
    netlist = Netlist(widths)
    netlist.read(arguments.netlist)
    module = netlist.modules.get(arguments.design)
    if module is None:
        raise CheckError(f"{arguments.netlist} holds no module {arguments.design}")
    graph = Graph(module, directions)

    # ---- Gated registers --------------------------------------------------------

    edits = {}
    cells = []
    for name, (master, pins) in module.instances.items():
        if not REGISTER.match(master):
            continue
        net = graph.net(name, "CLK")
        driver = graph.drivers.get(net)
        while driver and driver[0] != "PORT" and BUFFER.match(graph.master(driver[0])):
            net = graph.net(driver[0], "A")
            driver = graph.drivers.get(net)
        if not driver or driver[0] == "PORT" or not GATE.match(graph.master(driver[0])):
            continue
        gate = driver[0]
        serial = len(edits) + 1
        enable, closed, output, data = (f"gated_enable_{serial}", f"gated_closed_{serial}",
                                        f"gated_output_{serial}", f"gated_data_{serial}")
        cells.append((CELLS["or"], f"gated_or_{serial}",
                      {"A": graph.net(gate, "ENA"), "B": graph.net(gate, "SE"), "Y": enable}))
        cells.append((CELLS["inverter"], f"gated_not_{serial}", {"A": enable, "Y": closed}))
        cells.append((CELLS["inverter"], f"gated_q_{serial}", {"A": pins["QN"], "Y": output}))
        cells.append((CELLS["select"], f"gated_select_{serial}",
                      {"A1": enable, "A2": pins["D"], "B1": closed, "B2": output, "Y": data}))
        edits[name] = {"D": data}
    if not edits:
        raise CheckError(f"{arguments.netlist}: no register behind a clock gate")

    # ---- Copy -------------------------------------------------------------------

    text = Path(arguments.netlist).read_text()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    changed = 0

    def rewrite(match):
        nonlocal changed
        name = match[2].lstrip("\\")
        if name not in edits:
            return match[0]
        body = match[3]
        for pin, net in edits[name].items():
            body, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({escaped(net, module.buses)})", body)
            if count != 1:
                raise CheckError(f"{name}: pin {pin} appears {count} times")
        changed += 1
        return match[0][:match.start(3) - match.start(0)] + body + ");"

    text = instance.sub(rewrite, text)
    if changed != len(edits):
        raise CheckError(f"{changed} of {len(edits)} gated registers rewritten")
    # New wires are declared before their first use, and the new cells close
    # the module.
    wires = []
    for master, name, pins in cells:
        wires += [f"  wire {net};" for net in pins.values() if net.startswith("gated_") and net not in wires]
    wires = list(dict.fromkeys(wires))
    header = re.search(rf"^module\s+{arguments.design}\b.*?\);\n", text, re.M | re.S)
    if not header:
        raise CheckError(f"{arguments.netlist}: no header of module {arguments.design}")
    body = []
    for master, name, pins in cells:
        connections = ", ".join(f".{pin}({escaped(net, module.buses)})" for pin, net in pins.items())
        body.append(f"  {master} {name} ({connections});")
    position = text.rindex("endmodule")
    text = (text[:header.end()] + "\n".join(wires) + "\n" + text[header.end():position]
            + "\n".join(body) + "\n" + text[position:])
    Path(arguments.out).write_text(text)
    print(f"gated enables: {len(edits)} registers behind clock gates loaded through their enable")
    return 0


if __name__ == "__main__":
    run_check(main, "gated enables")
