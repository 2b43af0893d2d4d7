# ----------------------------------------------------------------------------
# cone_patch.py  Gate patch from the frozen to the resynthesized netlist
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from netlist import (CheckError, Graph, Netlist, flow_settings, liberty_expression,  # noqa: E402
                     pin_directions, read_lefs, read_liberty_cells, run_check)

# Patterns per simulation. At 2,048 two nets that differ in a few states in
# 10,000 read as equal, and the patch took one of them.
WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1

# Inputs held by case analysis in functional mode
HELD_LOW = ("scan_en", "test_mode")


# ---- Cell functions ---------------------------------------------------------

def compile_function(text, inputs):
    expression = liberty_expression(text).replace("1'b0", "0").replace("1'b1", "MASK")
    expression = re.sub(r"\b[A-Za-z_]\w*\b",
                        lambda word: f"value[{word[0]!r}]" if word[0] in inputs else word[0], expression)
    return eval(f"lambda value: ({expression}) & MASK", {"MASK": MASK})


def cell_models(liberty, directions):
    """Output functions of combinational cells, None for a state-holding one."""
    models = {}
    for master, pins in directions.items():
        cell = liberty.get(master)
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        if cell is None or cell["ff"] or cell["latch"] or cell["statetable"] or cell["clock_gating"]:
            models[master] = None
            continue
        functions = {}
        for pin in outputs:
            text = cell["pins"].get(pin, {}).get("function")
            if text is None:
                functions = None
                break
            functions[pin] = compile_function(text, inputs)
        models[master] = functions
    return models


# ---- Signatures -------------------------------------------------------------

class Signatures:
    """Random simulation of one netlist from keyed sources."""

    def __init__(self, graph, models, sources):
        self.graph = graph
        self.models = models
        self.sources = sources
        self.values = {}
        self.levels = {}

    def is_state(self, instance):
        return self.models.get(self.graph.master(instance)) is None

    def net(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.values[current] = MASK if current == "1'b1" else 0
                self.levels[current] = 0
                stack.pop()
                continue
            driver = self.graph.drivers.get(current)
            if driver is None:
                raise CheckError(f"net {current} has no driver")
            instance, pin = driver
            if instance == "PORT":
                self.values[current] = 0 if pin in HELD_LOW else self.sources(("PORT", pin))
                self.levels[current] = 0
                stack.pop()
                continue
            if self.is_state(instance):
                self.values[current] = self.sources((instance, pin))
                self.levels[current] = 0
                stack.pop()
                continue
            master, pins = self.graph.module.instances[instance]
            pending = []
            inputs = {}
            for name, direction in self.pin_directions[master].items():
                if direction != "input":
                    continue
                input_net = self.graph.net(instance, name)
                if input_net is None:
                    raise CheckError(f"input {instance}/{name} is unconnected")
                inputs[name] = input_net
                if input_net not in self.values:
                    pending.append(input_net)
            if pending:
                if len(stack) > 200000:
                    raise CheckError(f"combinational loop through {instance}")
                stack.extend(pending)
                continue
            value = {name: self.values[input_net] for name, input_net in inputs.items()}
            level = 1 + max((self.levels[input_net] for input_net in inputs.values()), default=0)
            for output, function in self.models[master].items():
                output_net = self.graph.net(instance, output)
                if output_net is not None:
                    self.values[output_net] = function(value)
                    self.levels[output_net] = level
            stack.pop()
        return self.values[net]


# ---- Patch ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--start", required=True, help="netlist of the frozen layout")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--prefix", default="eco_floor")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    settings = flow_settings(arguments.design, ["tech_lef", "cell_lefs", "macro_lefs", "libs(slow)"])
    lefs = [settings["tech_lef"], *settings["cell_lefs"].split(), *settings["macro_lefs"].split()]
    masters = read_lefs(lefs[1:])
    directions, widths = pin_directions(masters)

    graphs = {}
    for label, path in (("start", arguments.start), ("new", arguments.new)):
        netlist = Netlist(widths)
        netlist.read(path)
        module = netlist.modules.get(arguments.design)
        if module is None:
            raise CheckError(f"{path} holds no module {arguments.design}")
        graphs[label] = Graph(module, directions)

    used = {master for graph in graphs.values() for master, _ in graph.module.instances.values()}
    liberty = read_liberty_cells(settings["libs(slow)"].split(), used)
    models = cell_models(liberty, {master: directions[master] for master in used})

    keys = {}
    generator = random.Random(arguments.seed)

    def sources(key):
        if key not in keys:
            keys[key] = generator.getrandbits(WIDTH)
        return keys[key]

    start = Signatures(graphs["start"], models, sources)
    new = Signatures(graphs["new"], models, sources)
    for signatures in (start, new):
        signatures.pin_directions = directions

    # ---- Ends -------------------------------------------------------------------

    # Every input of a register, clock gate or macro, and every output port,
    # is compared between the two netlists. Registers pair by name.
    start_instances = graphs["start"].module.instances
    ends, changed, new_registers = [], [], []
    for instance, (master, pins) in graphs["new"].module.instances.items():
        if not new.is_state(instance):
            continue
        if instance not in start_instances:
            if "CLK" not in pins or "D" not in pins:
                raise CheckError(f"state cell {instance} ({master}) of the new netlist is not in the start "
                                 "and is no flip-flop with CLK and D")
            new_registers.append(instance)
            continue
        for pin, direction in directions[master].items():
            if direction != "input" or pin not in pins:
                continue
            new_net = graphs["new"].net(instance, pin)
            start_net = graphs["start"].net(instance, pin)
            if start_net is None:
                raise CheckError(f"{instance}/{pin} is unconnected in the start")
            ends.append((instance, pin))
            if new.net(new_net) != start.net(start_net):
                changed.append((instance, pin, new_net, start_net))
    for port in graphs["new"].module.ports:
        if graphs["new"].module.directions[port] != "output" or port.startswith("scan_out"):
            continue
        new_net = graphs["new"].port_net(port)
        start_net = graphs["start"].port_net(port)
        ends.append(("PORT", port))
        if new.net(new_net) != start.net(start_net):
            raise CheckError(f"output port {port} changes, which a gate patch of registers does not cover")
    if not changed and not new_registers:
        raise CheckError("no register input differs between the netlists")

    # A register input that differs only while its clock gate is closed is
    # never loaded there, so its start logic still implements the RTL and is
    # kept. The sources that a patched input gains are listed, because the
    # constraints time the paths from them.
    def gate_enable(instance):
        net = graphs["new"].net(instance, "CLK")
        driver = graphs["new"].drivers.get(net)
        if not driver or driver[0] == "PORT" or not new.is_state(driver[0]):
            return None
        gate = driver[0]
        pins = graphs["new"].module.instances[gate][1]
        if "ENA" not in pins or "SE" not in pins:
            return None
        return new.net(pins["ENA"]) | new.net(pins["SE"])

    def support(graph, signatures, net):
        found, seen, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen or current.startswith("1'b"):
                continue
            seen.add(current)
            instance, pin = graph.drivers[current]
            if instance == "PORT":
                found.add(("PORT", pin))
            elif signatures.is_state(instance):
                found.add(instance)
            else:
                master, pins = graph.module.instances[instance]
                stack.extend(pins[name] for name, direction in directions[master].items()
                             if direction == "input" and name in pins)
        return found

    kept = []
    gained_by = {}
    for entry in list(changed):
        instance, pin, new_net, start_net = entry
        enable = gate_enable(instance) if pin == "D" else None
        if enable is not None and (new.net(new_net) ^ start.net(start_net)) & enable == 0:
            changed.remove(entry)
            kept.append(entry)
            continue
        gained_by[(instance, pin)] = (support(graphs["new"], new, new_net)
                                      - support(graphs["start"], start, start_net))
    if not changed and not new_registers:
        raise CheckError("every register input that differs reads only its start cone")

    # ---- Reuse ------------------------------------------------------------------

    # Every start net is simulated, so that a cone can stop at any net of the
    # same function. Among equal nets the one nearest its sources is taken,
    # the root of a buffer tree rather than a hold buffer's output, then the
    # one with fewer loads and then the first name, so that the patch repeats
    # exactly.
    for net in list(graphs["start"].drivers):
        start.net(net)
    load_counts = {net: len(loads) for net, loads in graphs["start"].loads.items()}
    by_value = {}
    for net, value in start.values.items():
        if net.startswith("1'b"):
            continue
        rank = (start.levels[net], load_counts.get(net, 0), net)
        if value not in by_value or rank < by_value[value][0]:
            by_value[value] = (rank, net)

    # ---- Cones ------------------------------------------------------------------

    added = {}          # new gate to its patch name
    nets = {}           # new net to the start net or patch net that carries it
    reused = set()
    lines = []
    serial = 0

    # A register of the new netlist that the start lacks keeps its name, so
    # that both netlists' registers still pair by name. Its clock pin joins
    # the start's clock net at the clock pin of a register that shares its
    # clock in the new netlist, the one whose name shares the longest prefix
    # with it, so that it hangs on a leaf of the built tree and never on a
    # root. Its other inputs are cones as any other.
    def sibling_clock(instance):
        clock = graphs["new"].net(instance, "CLK")
        best = None
        for name, pin in graphs["new"].loads.get(clock, []):
            if name == "PORT" or pin != "CLK" or name not in start_instances or name == instance:
                continue
            shared = len(os.path.commonprefix([name, instance]))
            if best is None or (-shared, name) < best[0]:
                best = ((-shared, name), name)
        if best is None:
            raise CheckError(f"new register {instance} shares its clock with no register of the start")
        start_clock = graphs["start"].net(best[1], "CLK")
        if start_clock is None:
            raise CheckError(f"{best[1]}/CLK is unconnected in the start")
        return best[1], start_clock

    clock_siblings = {}

    def add_register(instance):
        nonlocal serial
        master, pins = graphs["new"].module.instances[instance]
        added[instance] = instance
        lines.append(f"add {instance} {master}")
        for output_pin, direction in directions[master].items():
            output_net = graphs["new"].net(instance, output_pin)
            if direction == "output" and output_net is not None:
                serial += 1
                nets[output_net] = f"{arguments.prefix}_net{serial}"
                lines.append(f"net {arguments.prefix}_net{serial}")
                lines.append(f"connect {instance} {output_pin} {arguments.prefix}_net{serial}")
        sibling, start_clock = sibling_clock(instance)
        clock_siblings[instance] = sibling
        lines.append(f"connect {instance} CLK {start_clock}")
        for input_pin, direction in directions[master].items():
            if direction == "input" and input_pin != "CLK" and input_pin in pins:
                lines.append(f"connect {instance} {input_pin} {carry(graphs['new'].net(instance, input_pin))}")

    def carry(net):
        nonlocal serial
        if net in nets:
            return nets[net]
        instance, pin = graphs["new"].drivers[net]
        if instance in new_registers:
            add_register(instance)
            return nets[net]
        value = new.net(net)
        if value in by_value:
            nets[net] = by_value[value][1]
            reused.add(nets[net])
            return nets[net]
        if instance == "PORT" or new.is_state(instance):
            raise CheckError(f"net {net} from {instance}/{pin} has no equal in the start")
        serial += 1
        nets[net] = f"{arguments.prefix}_net{serial}"
        if instance not in added:
            added[instance] = f"{arguments.prefix}_{len(added) + 1}"
            master, pins = graphs["new"].module.instances[instance]
            lines.append(f"add {added[instance]} {master}")
            for input_pin, direction in directions[master].items():
                if direction == "input":
                    lines.append(f"connect {added[instance]} {input_pin} {carry(pins[input_pin])}")
        lines.append(f"net {nets[net]}")
        lines.append(f"connect {added[instance]} {pin} {nets[net]}")
        return nets[net]

    moved = []
    for instance in new_registers:
        if instance not in added:
            add_register(instance)
    for instance, pin, new_net, start_net in changed:
        patch_net = carry(new_net)
        lines.append(f"move {instance} {pin} {patch_net}")
        moved.append((instance, pin, start_net))

    # ---- Sweep ------------------------------------------------------------------

    # A start gate whose outputs have lost every load is dead, and so in turn
    # may be the gates before it.
    loads = {net: len(pins) for net, pins in graphs["start"].loads.items()}
    for line in lines:
        words = line.split()
        if words[0] == "connect" and not words[3].startswith(arguments.prefix):
            loads[words[3]] = loads.get(words[3], 0) + 1
    removed = []
    queue = []
    for instance, pin, start_net in moved:
        loads[start_net] -= 1
        queue.append(start_net)
    while queue:
        net = queue.pop()
        if loads.get(net, 0) > 0 or net not in graphs["start"].drivers:
            continue
        instance, pin = graphs["start"].drivers[net]
        if instance == "PORT" or start.is_state(instance) or instance in removed:
            continue
        master, pins = start_instances[instance]
        outputs = [graphs["start"].net(instance, name) for name, direction in directions[master].items()
                   if direction == "output"]
        if any(output is not None and loads.get(output, 0) > 0 for output in outputs):
            continue
        removed.append(instance)
        lines.append(f"remove {instance}")
        for name, direction in directions[master].items():
            input_net = graphs["start"].net(instance, name)
            if direction == "input" and input_net is not None:
                loads[input_net] -= 1
                queue.append(input_net)

    # ---- Output -----------------------------------------------------------------

    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"cone patch: {len(ends)} ends compared, {len(changed) + len(kept)} differ, "
          f"{len(kept)} of them only while their clock gate is closed, which are kept")
    print(f"cone patch: {len(changed)} ends patched:")
    for instance, pin, _, _ in changed:
        groups = sorted({re.sub(r"\[\d+\].*$|\$.*$", "", name) for name in gained_by[(instance, pin)]})
        print(f"cone patch:   {instance}/{pin}, {len(gained_by[(instance, pin)])} new sources: {' '.join(groups)}")
    for instance in new_registers:
        print(f"cone patch: new register {instance}, clocked as {clock_siblings[instance]}")
    print(f"cone patch: {len(added)} gates added ({len(new_registers)} of them registers), "
          f"{len(removed)} start gates swept, {len(reused)} start nets reused as cone inputs")
    return 0


if __name__ == "__main__":
    run_check(main, "cone patch")
