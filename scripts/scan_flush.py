#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_flush.py  Shift a pattern through every scan chain
# ----------------------------------------------------------------------------

import argparse
import random
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import (CheckError, run_check, Graph, Netlist, flow_settings, liberty_expression, pin_directions,
                     read_lefs, read_liberty_cells, read_targets)


EMPTY_INSTANCE = re.compile(r"\s*[\w$]+\s+\\?\S+\s*\(\s*\);\s*$")


# ---- Cell behaviour ---------------------------------------------------------

def evaluate(expression, values):
    """A Verilog expression of 0 and 1 values, as 0 or 1."""
    text = re.sub(r"1'b([01])", r"\1", expression)
    text = re.sub(r"[A-Za-z_]\w*", lambda name: str(values[name[0]]), text)
    return eval(text) & 1


def classify(cells):
    """Buffers, inverters and scan flops among the library cells, with a flop's inversion from SI to output."""
    kinds = {}
    for name, cell in cells.items():
        inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
        outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
        if cell["ff"] is None and len(inputs) == 1 and len(outputs) == 1 and cell["pins"][outputs[0]]["function"]:
            function = liberty_expression(cell["pins"][outputs[0]]["function"])
            low, high = (evaluate(function, {inputs[0]: value}) for value in (0, 1))
            if (low, high) == (0, 1):
                kinds[name] = ("buffer", inputs[0], outputs[0], 0)
            elif (low, high) == (1, 0):
                kinds[name] = ("inverter", inputs[0], outputs[0], 1)
        elif cell["ff"] is not None and {"SI", "SE"} <= set(inputs):
            if len(outputs) != 1:
                raise CheckError(f"scan flop {name} has outputs {outputs}")
            state, complement = cell["ff"]["names"]
            next_state = liberty_expression(cell["ff"]["next_state"])
            function = liberty_expression(cell["pins"][outputs[0]]["function"])
            seen = []
            for shift_in in (0, 1):
                values = {pin: 0 for pin in inputs}
                values.update(SE=1, SI=shift_in)
                stored = evaluate(next_state, values)
                seen.append(evaluate(function, {state: stored, complement: 1 - stored}))
            if seen[0] == seen[1]:
                raise CheckError(f"scan flop {name} does not pass SI in shift")
            kinds[name] = ("flop", "SI", outputs[0], seen[0])
    return kinds


# ---- Chain tracing ----------------------------------------------------------

class Tracer:
    """Follows a chain from a scan input through flops, repeaters and partitions."""

    def __init__(self, graph, kinds, scan_out, partition=None, partition_chains=None):
        self.graph = graph
        self.kinds = kinds
        self.scan_out = scan_out
        self.partition = partition
        self.partition_chains = partition_chains or {}

    def next_stage(self, net, index):
        """The one chain stage that a net reaches, through buffers and inverters, and the inversion on the way."""
        start, frontier, seen, stages = net, [(net, 0)], set(), []
        while frontier:
            net, parity = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.graph.loads.get(net, []):
                if instance == "PORT":
                    if pin.startswith(f"{self.scan_out}["):
                        stages.append((("PORT", pin), parity))
                    continue
                master = self.graph.master(instance)
                if master == self.partition:
                    if pin.startswith("scan_in["):
                        stages.append(((instance, pin), parity))
                    continue
                kind = self.kinds.get(master)
                if kind is None:
                    continue
                if kind[0] == "flop" and pin == kind[1]:
                    stages.append(((instance, pin), parity))
                elif kind[0] in ("buffer", "inverter") and pin == kind[1]:
                    output = self.graph.net(instance, kind[2])
                    if output is not None:
                        frontier.append((output, parity ^ kind[3]))
        if len(stages) != 1:
            found = ", ".join(f"{stage[0]}.{stage[1]}" for stage, _ in stages[:4]) or "nothing"
            raise CheckError(f"chain {index} forks or ends after net {start}: reaches {found}")
        return stages[0]

    def trace(self, index, start_net):
        """Flop count, inversion, and the order of flops and partitions of one chain."""
        net, length, parity, order = start_net, 0, 0, []
        visited = set()
        while True:
            (instance, pin), wire_parity = self.next_stage(net, index)
            parity ^= wire_parity
            if instance == "PORT":
                if pin != f"{self.scan_out}[{index}]":
                    raise CheckError(f"chain {index} ends at {pin}")
                return length, parity, order
            if instance in visited:
                raise CheckError(f"chain {index} loops at {instance}")
            visited.add(instance)
            if self.graph.master(instance) == self.partition:
                if pin != f"scan_in[{index}]":
                    raise CheckError(f"chain {index} enters {instance} at {pin}")
                inner_length, inner_parity = self.partition_chains[index]
                length += inner_length
                parity ^= inner_parity
                order.append(instance)
                net = self.graph.net(instance, f"{self.scan_out}[{index}]")
            else:
                kind = self.kinds[self.graph.master(instance)]
                length += 1
                parity ^= kind[3]
                net = self.graph.net(instance, kind[2])
            if net is None:
                raise CheckError(f"chain {index} stops at the open output of {instance}")


# ---- Cell models ------------------------------------------------------------

def edge_of(expression, where):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", expression or "")
    if not match:
        raise CheckError(f"{where}: cannot model the trigger '{expression}'")
    return ("negedge" if match[1] else "posedge"), match[2]


def cell_model(name, cell):
    pins = [(pin, data) for pin, data in cell["pins"].items() if data["direction"] in ("input", "output")]
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"    {data['direction']} wire {pin}" for pin, data in pins))
    lines.append(");")
    outputs = [(pin, data) for pin, data in pins if data["direction"] == "output"]

    if cell["clock_gating"]:
        if cell["clock_gating"] != "latch_posedge_precontrol":
            raise CheckError(f"{name}: clock gate of kind {cell['clock_gating']}")
        role = {key: next((pin for pin, data in pins if data[key] == "true"), None) for key in ("enable", "test", "clock")}
        if None in role.values() or len(outputs) != 1:
            raise CheckError(f"{name}: clock gate pins not found")
        lines += [f"    reg enable_latch;",
                  f"    always_latch if (!{role['clock']}) enable_latch = {role['enable']} | {role['test']};",
                  f"    assign {outputs[0][0]} = {role['clock']} & enable_latch;"]
    elif cell["ff"]:
        state, complement = cell["ff"]["names"]
        clock_edge, clock = edge_of(cell["ff"]["clocked_on"], name)
        triggers = [f"{clock_edge} {clock}"]
        branches = []
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if cell["ff"][kind]:
                edge, pin = edge_of(cell["ff"][kind], name)
                triggers.append(f"{edge} {pin}")
                branches.append(f"if ({liberty_expression(cell['ff'][kind])}) {state} <= {value};")
        lines.append(f"    reg {state};")
        lines.append(f"    wire {complement} = ~{state};")
        lines.append(f"    always @({' or '.join(triggers)})")
        body = branches + [f"{state} <= {liberty_expression(cell['ff']['next_state'])};"]
        lines.append("        " + "\n        else ".join(body))
    elif cell["latch"]:
        state, complement = cell["latch"]["names"]
        lines += [f"    reg {state};", f"    wire {complement} = ~{state};",
                  f"    always_latch if ({liberty_expression(cell['latch']['enable'])}) "
                  f"{state} = {liberty_expression(cell['latch']['data_in'])};"]
    elif cell["statetable"]:
        raise CheckError(f"{name}: state table cells other than clock gates cannot be modelled")

    for pin, data in outputs:
        if cell["clock_gating"]:
            continue
        if not data["function"]:
            raise CheckError(f"{name}: output {pin} has no function")
        lines.append(f"    assign {pin} = {liberty_expression(data['function'])};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def write_models(path, used, cells, masters, skip):
    text = ["// Cell models written from the Liberty files for the scan flush\n"]
    for name in sorted(used - skip):
        if name in cells:
            text.append(cell_model(name, cells[name]))
        elif name in masters and not masters[name]["signal"]:
            text.append(f"module {name} ();\nendmodule\n")
        else:
            raise CheckError(f"no Liberty cell and no model for {name}")
    Path(path).write_text("\n".join(text))


# ---- Testbench --------------------------------------------------------------

def write_bench(path, module, targets, cycles):
    scan = targets["scan"]
    half = scan["shift_period_ns"] / 2
    quarter = half / 2
    chains = len(module.bits(scan["scan_in"]))
    connections = []
    for port in module.declared:
        direction = module.directions[port]
        if port in scan["clocks"] or port in (scan["scan_in"], scan["scan_out"]):
            connections.append(f"        .{port}({port})")
        elif direction == "input":
            width = len(module.bits(port))
            connections.append(f"        .{port}({width}'d{scan['held'].get(port, 0)})")
        else:
            connections.append(f"        .{port}()")
    clocks = "\n".join(f"    reg {clock} = 1'b0;" for clock in scan["clocks"])
    toggles = "\n".join(f"        {clock} = ~{clock};" for clock in scan["clocks"])
    Path(path).write_text(f"""`timescale 1ns/1ps
module scan_flush_tb;
{clocks}
    reg  [{chains - 1}:0] {scan['scan_in']} = '0;
    wire [{chains - 1}:0] {scan['scan_out']};
    reg  [{chains - 1}:0] pattern [0:{cycles - 1}];
    integer observed;
    integer cycle;

    {module.name} dut (
{(',' + chr(10)).join(connections)}
    );

    // Outputs are read and inputs changed a quarter period after the falling edge.
    initial begin
        $readmemb("pattern.mem", pattern);
        observed = $fopen("observed.txt", "w");
        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
            #{quarter};
            $fwrite(observed, "%b\\n", {scan['scan_out']});
            {scan['scan_in']} = pattern[cycle];
            #{quarter};
{toggles}
            #{half};
{toggles}
        end
        $fclose(observed);
        $finish;
    end
endmodule
""")


# ---- Main -------------------------------------------------------------------

def run(command, log, timeout, cwd=None):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} passed the time-out of {timeout} s, see {log}")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    if result.returncode:
        tail = Path(log).read_text().splitlines()[-15:]
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}\n" + "\n".join(tail))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist", help="the partition's netlist, for the top")
    parser.add_argument("--targets", default=str(Path(__file__).resolve().parent / "targets.toml"))
    parser.add_argument("--work", required=True, help="folder for the models, bench and simulation")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--verilator-options", default="", help="more options, as one string")
    parser.add_argument("--make-options", default="", help="variables of the C++ build, as one string")
    parser.add_argument("--partition-apart", action="store_true",
                        help="build the partition once as a block of its own and use it for every instance")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    targets = read_targets(args.targets)
    scan = targets["scan"]
    level = targets[args.design]
    names = ["platform_dir", "cell_lefs", "macro_lefs", "libs(slow)"]
    if args.design == "lcc_top":
        names.append("partition_master")
    settings = flow_settings(args.design, names)
    partition = settings.get("partition_master")
    if partition and not args.partition_netlist:
        raise CheckError("the top needs --partition-netlist")

    # Netlists and libraries
    # The partition's ports come from its own netlist, not from its abstract.
    lefs = [lef for lef in settings["macro_lefs"].split() if Path(lef).stem != partition]
    masters = read_lefs([*settings["cell_lefs"].split(), *lefs])
    directions, widths = pin_directions(masters)
    netlists = Netlist(widths)
    if partition:
        netlists.read(args.partition_netlist)
        netlists.add_block(partition, directions)
    netlists.read(args.netlist)
    if args.design not in netlists.modules:
        raise CheckError(f"{args.netlist} holds no module {args.design}")
    used = {master for module in netlists.modules.values() for master, _ in module.instances.values()}
    libraries = [lib for lib in settings["libs(slow)"].split() if lib.endswith((".lib", ".lib.gz"))
                 and Path(lib).name.startswith("asap7sc7p5t")]
    cells = read_liberty_cells(libraries, used)
    kinds = classify(cells)

    # Chains, traced through the netlists
    chains = level["core_chains"] + level["ring_chains"]
    partition_chains = {}
    if partition:
        graph = Graph(netlists.modules[partition], directions)
        tracer = Tracer(graph, kinds, scan["scan_out"])
        for index in range(chains):
            length, parity, _ = tracer.trace(index, graph.port_net(f"{scan['scan_in']}[{index}]"))
            partition_chains[index] = (length, parity)
    module = netlists.modules[args.design]
    graph = Graph(module, directions)
    if len(module.bits(scan["scan_in"])) != chains:
        raise CheckError(f"{args.design} has {len(module.bits(scan['scan_in']))} scan inputs, {chains} expected")
    tracer = Tracer(graph, kinds, scan["scan_out"], partition, partition_chains)
    traced = [tracer.trace(index, graph.port_net(f"{scan['scan_in']}[{index}]")) for index in range(chains)]

    # Models, bench and pattern
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    macros = {name for name in used - set(cells) - {partition} if masters.get(name, {}).get("signal")}
    macro_models = [Path(settings["platform_dir"], "verilog", f"{name}.v") for name in sorted(macros)]
    missing = [str(model) for model in macro_models if not model.is_file()]
    if missing:
        raise CheckError(f"no macro model {', '.join(missing)}")
    write_models(work / "cells.v", used, cells, masters, macros | {partition})
    cycles = max(length for length, _, _ in traced) + scan["window"]
    generator = random.Random(args.seed)
    pattern = [[generator.getrandbits(1) for _ in range(chains)] for _ in range(cycles)]
    (work / "pattern.mem").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    write_bench(work / "scan_flush_tb.v", module, targets, cycles)

    # Simulated copies of the netlists. Fill, decap and tap cells have no
    # pins and are left out. A partition built apart is verilated once for
    # its six instances, which halves the build of the top.
    apart = partition and args.partition_apart
    sources = [str(work / "scan_flush_tb.v"), str(work / "cells.v")]
    for source in [args.netlist, args.partition_netlist] if partition else [args.netlist]:
        copy = work / f"{Path(source).stem}_{len(sources)}.v"
        with open(source) as original, open(copy, "w") as stripped:
            header = apart and source == args.partition_netlist
            for line in original:
                if EMPTY_INSTANCE.match(line):
                    continue
                stripped.write(line)
                if header and line.rstrip().endswith(");"):
                    stripped.write(" /*verilator hier_block*/\n")
                    header = False
        sources.append(str(copy))
    sources += [str(model) for model in macro_models]

    # Verilate and build. The build folder starts empty: objects of an
    # earlier netlist were once linked with new ones and left a symbol
    # undefined.
    for stale in ("observed.txt",):
        (work / stale).unlink(missing_ok=True)
    shutil.rmtree(work / "obj", ignore_errors=True)
    verilate = [args.verilator, "--cc", "--exe", "--main", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                *(["--hierarchical"] if apart else []), *shlex.split(args.verilator_options),
                "--top-module", "scan_flush_tb", "-j", str(args.threads), "--Mdir", str(work / "obj"), *sources]
    run(verilate, work / "verilate.log", scan["timeout_s"])

    # The C++ is compiled by a make of its own once verilation has ended.
    # When the simulator builds a hierarchical model itself under -j, its
    # makefile verilates the block twice at once into one folder and
    # compiles the first output while the second still rewrites it (run
    # ms-3), so a build that verilates again fails the check.
    makefile, target = ("Vscan_flush_tb_hier.mk", ["hier_build"]) if apart else ("Vscan_flush_tb.mk", [])
    build = ["make", "-C", str(work / "obj"), "-f", makefile, "-j", str(args.threads),
             *shlex.split(args.make_options), *target]
    run(build, work / "build.log", scan["timeout_s"])
    if "hierMkArgs.f" in (work / "build.log").read_text(errors="replace"):
        raise CheckError(f"the C++ build verilated the model again, see {work / 'build.log'}")

    run([str((work / "obj" / "Vscan_flush_tb").resolve()), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
        work / "run.log", scan["timeout_s"], cwd=work)

    # Compare
    observed_path = work / "observed.txt"
    if not observed_path.is_file():
        raise CheckError("the simulation wrote no observed.txt")
    observed = [[int(bit) for bit in reversed(line.strip())] for line in observed_path.read_text().splitlines()]
    if len(observed) != cycles or any(len(row) != chains for row in observed):
        raise CheckError(f"observed.txt has {len(observed)} rows, {cycles} expected")

    failures = 0
    print(f"{'chain':>5}  {'clock':9} {'flops':>6}  {'inverted':8}  {'seen after':>10}  result")
    for index, (length, parity, order) in enumerate(traced):
        clock = scan["clocks"][0] if index < level["core_chains"] else scan["clocks"][1]
        matches = all(observed[cycle][index] == pattern[cycle - length][index] ^ parity for cycle in range(length, cycles))
        seen = next((delay for delay in range(cycles - scan["window"] // 2)
                     for inversion in (0, 1)
                     if all(observed[cycle][index] == pattern[cycle - delay][index] ^ inversion
                            for cycle in range(max(delay, cycles - scan["window"] // 2), cycles))), None)
        failures += not matches
        through = f", then {' '.join(order)}" if order else ""
        print(f"{index:5d}  {clock:9} {length:6d}  {'yes' if parity else 'no':8}  "
              f"{seen if seen is not None else 'never':>10}  {'pass' if matches else 'FAIL'}{through}")
    verdict = "PASS" if not failures else f"FAIL ({failures})"
    print(f"SCAN FLUSH {verdict} {args.design}, {cycles} shift cycles at {scan['shift_period_ns']} ns")
    return 1 if failures else 0


if __name__ == "__main__":
    run_check(main, "SCAN FLUSH")
