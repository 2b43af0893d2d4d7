# ----------------------------------------------------------------------------
# netlist.py  Gate netlist, LEF and Liberty readers for checks
# ----------------------------------------------------------------------------

import gzip
import re
import subprocess
import sys
import tomllib
import traceback
from pathlib import Path


class CheckError(Exception):
    """An input that a check cannot read. Every check exits non-zero on it."""


# ---- Verilog netlists -------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.declared = []       # port names as declared, buses whole
        self.ports = []          # port bit names in declaration order
        self.directions = {}     # port bit name to input or output
        self.buses = {}          # bus name to (msb, lsb)
        self.instances = {}      # instance name to (master, {pin bit: net})
        self.aliases = []        # (net, net) pairs from assign statements

    def bits(self, name):
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Netlist:
    """Modules of one or more gate netlists, with bus pin widths of the masters."""

    def __init__(self, pin_widths=None):
        self.modules = {}
        self.pin_widths = pin_widths or {}

    def add_block(self, name, directions):
        """Makes a module read before usable as a master: its bus widths and port directions."""
        if name not in self.modules:
            raise CheckError(f"no module {name} among the netlists")
        module = self.modules[name]
        self.pin_widths[name] = {bus: abs(msb - lsb) + 1 for bus, (msb, lsb) in module.buses.items()
                                 if bus in module.declared}
        directions[name] = {port: module.directions[port] for port in module.ports}

    def read(self, path):
        path = Path(path)
        if not path.is_file():
            raise CheckError(f"netlist {path} does not exist")
        stream = tokens(path.read_text())
        for kind, value in stream:
            if (kind, value) != ("id", "module"):
                raise CheckError(f"{path}: expected a module, found '{value}'")
            module = self._module(stream, path)
            self.modules[module.name] = module
        if not self.modules:
            raise CheckError(f"{path}: no module")

    def _module(self, stream, path):
        def take(expected=None):
            try:
                kind, value = next(stream)
            except StopIteration:
                raise CheckError(f"{path}: file ends inside a module")
            if expected is not None and value != expected:
                raise CheckError(f"{path}: expected '{expected}', found '{value}'")
            return kind, value

        _, name = take()
        module = Module(name)
        while take()[1] != ";":
            pass

        statement = []
        while True:
            kind, value = take()
            if value == "endmodule" and not statement:
                break
            statement.append((kind, value))
            if value == ";":
                self._statement(module, statement, path)
                statement = []
        self._expand_buses(module)
        return module

    def _statement(self, module, statement, path):
        head = statement[0][1]
        if head in ("input", "output", "inout", "wire"):
            rest = statement[1:-1]
            width = None
            if rest and rest[0][1] == "[":
                width = (int(rest[1][1]), int(rest[3][1]))
                rest = rest[5:]
            for kind, value in rest:
                if value == ",":
                    continue
                if width:
                    module.buses[value] = width
                if head != "wire":
                    module.ports.append(value)
                    module.directions[value] = head
            return
        if head == "assign":
            equals = statement.index(("sym", "="))
            left = self._connection(module, statement[1:equals], path)
            right = self._connection(module, statement[equals + 1:-1], path)
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)}")
            module.aliases.extend(zip(left, right))
            return
        if len(statement) < 4 or statement[2][1] != "(":
            raise CheckError(f"{path}: cannot read the statement '{' '.join(v for _, v in statement[:8])}'")
        master, instance = head, statement[1][1]
        pins = {}
        position = 3
        while statement[position][1] == ".":
            pin = statement[position + 1][1]
            depth, end = 0, position + 2
            while True:
                value = statement[end][1]
                depth += value == "("
                depth -= value == ")"
                end += 1
                if depth == 0:
                    break
            nets = self._connection(module, statement[position + 3:end - 1], path)
            width = self.pin_widths.get(master, {}).get(pin)
            if width is None:
                if len(nets) > 1:
                    raise CheckError(f"{path}: {instance} connects {len(nets)} bits to scalar pin {master}.{pin}")
                if nets:
                    pins[pin] = nets[0]
            else:
                if nets and len(nets) != width:
                    raise CheckError(f"{path}: {instance} connects {len(nets)} bits to {master}.{pin}[{width - 1}:0]")
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{width - 1 - offset}]"] = net
            position = end
            if statement[position][1] == ",":
                position += 1
        module.instances[instance] = (master, pins)

    def _connection(self, module, items, path):
        """Net bits of an expression, most significant first."""
        bits, position = [], 0
        values = [value for _, value in items]
        while position < len(values):
            value = values[position]
            if value in ("{", "}", ","):
                position += 1
                continue
            kind = items[position][0]
            if kind == "const":
                width, digits = value.split("'")
                if digits[0] not in "bB":
                    raise CheckError(f"{path}: constant {value} is not binary")
                bits += [f"1'b{digit}" for digit in digits[1:].replace("_", "").rjust(int(width), "0")]
                position += 1
            elif position + 1 < len(values) and values[position + 1] == "[":
                if values[position + 3] == ":":
                    msb, lsb = int(values[position + 2]), int(values[position + 4])
                    step = -1 if msb >= lsb else 1
                    bits += [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
                    position += 6
                else:
                    bits.append(f"{value}[{values[position + 2]}]")
                    position += 4
            else:
                bits.append(value)
                position += 1
        return bits

    def _expand_buses(self, module):
        module.declared = list(module.ports)
        ports = []
        for port in module.ports:
            for bit in module.bits(port):
                ports.append(bit)
                module.directions[bit] = module.directions[port]
        module.ports = ports
        for name, (master, pins) in module.instances.items():
            for pin, net in list(pins.items()):
                if net in module.buses:
                    raise CheckError(f"{module.name}: whole bus {net} on pin {name}.{pin}")


class Graph:
    """Connectivity of one module: the driver and loads of every net."""

    def __init__(self, module, directions):
        self.module = module
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.find = find
        self.drivers = {}
        self.loads = {}
        self.pin_net = {}
        for port in module.ports:
            net = find(port)
            if module.directions[port] == "input":
                self.drivers[net] = ("PORT", port)
            else:
                self.loads.setdefault(net, []).append(("PORT", port))
        for name, (master, pins) in module.instances.items():
            pin_directions = directions.get(master)
            if pin_directions is None:
                raise CheckError(f"no pin directions for master {master} of {name}")
            for pin, net in pins.items():
                net = find(net)
                self.pin_net[(name, pin)] = net
                direction = pin_directions.get(pin)
                if direction is None:
                    raise CheckError(f"{master} has no pin {pin}, used by {name}")
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def net(self, instance, pin):
        return self.pin_net.get((instance, pin))

    def port_net(self, port):
        return self.find(port)

    def master(self, instance):
        return self.module.instances[instance][0]


# ---- LEF --------------------------------------------------------------------

def read_lefs(paths):
    """Size, class, pin directions and signal pin x range of every macro in the LEFs."""
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"LEF {path} does not exist")
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match[2]
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+(?: \w+)?)", body)
            pins, xs, signal = {}, [], set()
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin[2])
                pins[pin[1]] = direction[1] if direction else "INPUT"
                if "USE POWER" not in pin[2] and "USE GROUND" not in pin[2]:
                    signal.add(pin[1])
                    xs += [float(x) for x in re.findall(r"RECT ([\d.]+) [\d.]+ [\d.]+ [\d.]+", pin[2])]
            masters[match[1]] = {"width": float(size[1]), "height": float(size[2]),
                                 "class": kind[1] if kind else "", "pins": pins, "signal": signal,
                                 "pin_x": (min(xs), max(xs)) if xs else None}
    return masters


def pin_directions(masters):
    """Bit-level signal pin directions and bus widths of each master."""
    directions, widths = {}, {}
    for name, master in masters.items():
        # LEF order, so that every walk over a cell's pins repeats exactly
        signal = [pin for pin in master["pins"] if pin in master["signal"]]
        directions[name] = {pin: master["pins"][pin].lower() for pin in signal}
        for pin in signal:
            bus = re.match(r"(.+)\[(\d+)\]$", pin)
            if bus:
                widths.setdefault(name, {})
                widths[name][bus[1]] = max(widths[name].get(bus[1], 0), int(bus[2]) + 1)
    return directions, widths


# ---- Liberty ----------------------------------------------------------------

def liberty_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"Liberty {path} does not exist")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


def group_body(text, start):
    """Text between the brace at or after start and its partner."""
    open_at = text.index("{", start)
    depth, position = 0, open_at
    for match in re.compile(r"[{}]").finditer(text, open_at):
        depth += 1 if match[0] == "{" else -1
        if depth == 0:
            return text[open_at + 1:match.start()]
    raise CheckError("unbalanced braces in a Liberty group")


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match[1].strip() if match else None


def read_liberty_cells(paths, wanted):
    """Function, pin and state groups of the wanted cells."""
    cells = {}
    for path in paths:
        text = liberty_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text):
            name = match[1]
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.end())
            cell = {"pins": {}, "ff": None, "latch": None, "statetable": "statetable" in body,
                    "clock_gating": attribute(body, "clock_gating_integrated_cell")}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", body):
                pin_body = group_body(body, pin.end())
                inner = re.sub(r"\b\w+\s*\([^)]*\)\s*\{", "{", pin_body)
                inner = re.sub(r"\{[^{}]*\}", "", inner)
                cell["pins"][pin[1]] = {
                    "direction": attribute(inner, "direction"),
                    "function": attribute(inner, "function"),
                    "state_function": attribute(inner, "state_function"),
                    "enable": attribute(inner, "clock_gate_enable_pin"),
                    "test": attribute(inner, "clock_gate_test_pin"),
                    "clock": attribute(inner, "clock_gate_clock_pin"),
                }
            for kind in ("ff", "latch"):
                state = re.search(rf"\b{kind}\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body)
                if state:
                    state_body = group_body(body, state.end())
                    cell[kind] = {"names": (state[1], state[2]),
                                  **{key: attribute(state_body, key) for key in
                                     ("clocked_on", "next_state", "enable", "data_in", "clear", "preset",
                                      "clear_preset_var1", "clear_preset_var2")}}
            cells[name] = cell
    return cells


def liberty_expression(text):
    """A Liberty function in Verilog syntax."""
    if text is None:
        raise CheckError("a Liberty function is missing")
    out, previous = [], None
    for match in re.finditer(r"\s*([\w\[\]]+|[!'()*&+|^])", text):
        token = match[1]
        if token == "'":
            raise CheckError(f"postfix negation in '{text}' is not supported")
        operand_start = token not in ("*", "&", "+", "|", "^", ")")
        if previous is not None and previous not in ("*", "&", "+", "|", "^", "(", "!") and operand_start:
            out.append("&")
        out.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
        previous = token
    if not out:
        raise CheckError(f"empty Liberty function '{text}'")
    return " ".join(out)


# ---- Flow settings ----------------------------------------------------------

SETTINGS_DUMP = r"""
source flow/settings.tcl
set design [lindex $argv 0]
source flow/$design/settings.tcl
foreach name [lrange $argv 1 end] {
    if {[regexp {^(\w+)\((\w+)\)$} $name -> array key]} {
        puts "$name\t[string map {"\n" " "} [set ${array}($key)]]"
    } elseif {[info exists $name]} {
        puts "$name\t[string map {"\n" " "} [set $name]]"
    }
}
"""


def flow_settings(design, names):
    """Values of flow settings as Tcl list strings. A missing name is an error."""
    result = subprocess.run(["tclsh", "/dev/stdin", design, *names], input=SETTINGS_DUMP, text=True,
                            capture_output=True)
    if result.returncode:
        raise CheckError(f"flow settings of {design}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition("\t")
        settings[key] = value
    missing = [name for name in names if name not in settings]
    if missing:
        raise CheckError(f"flow settings of {design} lack {', '.join(missing)}")
    return settings


def read_targets(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"targets {path} do not exist")
    with open(path, "rb") as stream:
        return tomllib.load(stream)


def run_check(main, label):
    """Runs a check's main and turns every unreadable input or crash into exit status 2."""
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"{label} ERROR: {error}")
    except Exception:
        traceback.print_exc()
        print(f"{label} ERROR: the check crashed")
    sys.exit(2)
