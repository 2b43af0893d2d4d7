#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Layout of a level against floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import CheckError, flow_settings, read_lefs, read_targets, run_check

ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180", "W": "R90", "E": "R270", "FE": "MX90", "FW": "MY90"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Widths are differences of floats read from DEF units, so bounds on them
# allow half a unit.
HALF_UNIT = 0.5e-3


# ---- DEF --------------------------------------------------------------------

def sections(text, name, path, required=True):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        if required:
            raise CheckError(f"{path} has no {name} section")
        return []
    entries = [entry.strip() for entry in re.split(r";\s*\n", match[2]) if entry.strip()]
    if len(entries) != int(match[1]):
        raise CheckError(f"{path}: {name} holds {len(entries)} entries, {match[1]} declared")
    return entries


def via_layers(tech_lef, text, path):
    """Metal layers of every via that the tech LEF and the DEF define."""
    vias = {}
    for match in re.finditer(r"^VIA (\S+).*?^END \1", Path(tech_lef).read_text(), re.M | re.S):
        vias[match[1]] = set(re.findall(r"LAYER (M\d)\b", match[0]))
    for entry in sections(text, "VIAS", path, required=False):
        name = re.match(r"- (\S+)", entry)[1]
        vias[name] = set(re.findall(r"\b(M\d)\b", entry))
    return vias


def wire_segments(entry, units, vias):
    """Layer and box of every routed wire, via and patch of one net."""
    shapes = []
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", entry, maxsplit=1)
    if len(routing) < 2:
        return shapes
    for statement in re.split(r"\bNEW\b", re.split(r"\+ (?:SOURCE|USE|WEIGHT|PROPERTY)\b", routing[1])[0]):
        words = re.findall(r"\(|\)|[^\s()]+", statement)
        if not words:
            continue
        layer, last, position = words[0], None, 1
        while position < len(words):
            word = words[position]
            if word == "(":
                end = words.index(")", position)
                values = words[position + 1:end]
                if len(values) < 2:
                    raise CheckError(f"cannot read the wire point ( {' '.join(values)} )")
                x = last[0] if values[0] == "*" else float(values[0]) / units
                y = last[1] if values[1] == "*" else float(values[1]) / units
                if last is not None:
                    shapes.append((layer, (min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y))))
                last = (x, y)
                position = end + 1
            elif word == "RECT" and last is not None:
                end = words.index(")", position)
                dx0, dy0, dx1, dy1 = (float(v) / units for v in words[position + 2:end])
                shapes.append((layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)))
                position = end + 1
            elif word in ("MASK", "TAPERRULE", "STYLE"):
                position += 2
            elif word in vias and last is not None:
                shapes += [(via_layer, (last[0], last[1], last[0], last[1])) for via_layer in vias[word]]
                position += 1
            else:
                position += 1
        if last is not None and not any(shape_layer == layer for shape_layer, _ in shapes):
            shapes.append((layer, (last[0], last[1], last[0], last[1])))
    return shapes


def read_def(path, tech_lef):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"layout {path} does not exist")
    text = path.read_text()
    units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die_match = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    if not units_match or not die_match:
        raise CheckError(f"{path} has no units or die area")
    units = float(units_match[1])
    die = [float(v) / units for v in die_match.groups()]

    components = {}
    for entry in sections(text, "COMPONENTS", path):
        fields = re.match(r"- (\S+) (\S+)", entry)
        if not fields:
            raise CheckError(f"{path}: cannot read component '{entry[:60]}'")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", entry)
        components[fields[1]] = {"master": fields[2], "placed": bool(place),
                                 "x": float(place[2]) / units if place else 0.0,
                                 "y": float(place[3]) / units if place else 0.0,
                                 "orient": place[4] if place else "N"}

    pins = {}
    for entry in sections(text, "PINS", path):
        name = re.match(r"- (\S+)", entry)[1]
        layers = re.findall(r"LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        pins[name] = {"use": use[1] if use else "SIGNAL", "layers": [layer[0] for layer in layers], "box": None}
        if place and layers:
            x, y = float(place[1]) / units, float(place[2]) / units
            xs = [x + float(c) / units for layer in layers for c in (layer[1], layer[3])]
            ys = [y + float(c) / units for layer in layers for c in (layer[2], layer[4])]
            pins[name]["box"] = (min(xs), min(ys), max(xs), max(ys))

    vias = via_layers(tech_lef, text, path)
    nets, wires = {}, []
    for entry in sections(text, "NETS", path):
        name = re.match(r"- (\S+)", entry)[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        if "ROUTED" in entry:
            wires += [(name, layer, box) for layer, box in wire_segments(entry, units, vias)]
    special = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", "\n".join(sections(text, "SPECIALNETS", path, required=False))))

    blockages = []
    for entry in sections(text, "BLOCKAGES", path, required=False):
        kind = re.match(r"- (LAYER (\S+)|PLACEMENT)", entry)
        for box in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry):
            blockages.append((kind[2] if kind[2] else "PLACEMENT", tuple(float(v) / units for v in box)))
    return {"die": die, "components": components, "pins": pins, "nets": nets, "wires": wires,
            "special_layers": special, "blockages": blockages}


# ---- Checks -----------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {name:24s} {text}")
        self.failures += not passed


def matches(name, patterns):
    plain = name.replace("\\", "")
    return any(fnmatch.fnmatchcase(plain, pattern.replace("[", "[[]")) for pattern in patterns)


def box_of(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(layout, masters, skip_taps):
    """Area of logic, macros and taps. Fill and decap cells have no signal pin and do not count."""
    total = 0.0
    for component in layout["components"].values():
        master = masters[component["master"]]
        tap = "WELLTAP" in master["class"]
        if (skip_taps and tap) or not (tap or master["signal"]):
            continue
        total += master["width"] * master["height"]
    return total


def die_area(layout):
    x0, y0, x1, y1 = layout["die"]
    return (x1 - x0) * (y1 - y0)


def check_utilization(report, targets, start, placed, masters):
    target, tolerance = targets["start_utilization"], targets["start_tolerance"]
    at_start = area(start, masters, skip_taps=True) / die_area(start)
    report.item("utilization/start", abs(at_start - target) <= tolerance,
                f"{100 * at_start:.1f}% of the core at the floorplan, against {100 * target:.0f}%")
    limit = targets["placed_utilization_max"]
    now = area(placed, masters, skip_taps=False) / die_area(placed)
    report.item("utilization/placed", now <= limit, f"{100 * now:.1f}% in logic, macros and taps, at most {100 * limit:.0f}%")
    report.item("outline", start["die"] == placed["die"], "die of the layout equals the floorplan's")


def pin_side(component, master):
    """The side of the die that a macro's west-edge pins end up on."""
    low, high = master["pin_x"]
    west = {"N": True, "FS": True, "FN": False, "S": False}[component["orient"]]
    return "west" if (west and high < master["width"] / 2) or (not west and low > master["width"] / 2) else "east"


def check_macros(report, targets, settings, layout, masters):
    width = layout["die"][2]
    sram = settings["sram_master"]
    rams = {name: c for name, c in layout["components"].items() if c["master"] == sram}
    ring = {name: c for name, c in rams.items() if matches(name, [settings["ring_macro_pattern"]])}
    disp = {name: c for name, c in rams.items() if matches(name, [settings["disp_macro_pattern"]])}
    report.item("macros/count", len(ring) == targets["ring_macros"] and len(disp) == targets["display_macros"],
                f"{len(ring)} ring and {len(disp)} display macros")
    master = masters[sram]

    wrong = [f"{n} {ORIENTATIONS.get(c['orient'], c['orient'])}" for n, c in ring.items()
             if c["orient"] != "N" or pin_side(c, master) != "west"]
    report.item("macros/ring", not wrong, "every ring macro R0 with its pins west" if not wrong else f"wrong: {', '.join(wrong)}")
    wrong = []
    for name, component in disp.items():
        centre = component["x"] + master["width"] / 2
        facing = "east" if centre < width / 2 else "west"
        if pin_side(component, master) != facing:
            wrong.append(f"{name} {ORIENTATIONS.get(component['orient'], component['orient'])}")
    report.item("macros/display", not wrong, "every display macro faces the lanes" if not wrong else f"wrong: {', '.join(wrong)}")
    top = max(c["y"] for c in ring.values()) + master["height"] if ring else 0
    rows = sorted({round(c["y"], 3) for c in ring.values()})
    gap = layout["die"][3] - top
    report.item("macros/ring_rows", len(rows) == targets["ring_rows"] and gap < targets["macro_north_gap_max"],
                f"{len(rows)} rows, {gap:.2f} um from the north edge")

    # Free width west of each ring macro, up to the nearest cell, macro or die
    # edge beside it. The floorplan may spread spare width over the channels
    # or leave it as one strip, so only the narrowest channel is bounded.
    boxes = [box_of(c, masters) for c in layout["components"].values() if c["placed"]]
    channels = {}
    for name, component in ring.items():
        west, bottom, top = component["x"], component["y"], component["y"] + master["height"]
        edges = [min(box[2], west) for box in boxes
                 if box[0] < west and box[1] < top and box[3] > bottom]
        channels[name] = west - max(edges + [layout["die"][0]])
    least = targets["macro_pin_channel_min"]
    narrow = sorted(name for name, width in channels.items() if width < least - HALF_UNIT)
    widths = sorted(channels.values())
    report.item("macros/channels", bool(channels) and not narrow,
                f"{len(channels)} pin channels of {widths[0]:.3f} to {widths[-1]:.3f} um, at least {least:.1f} um"
                + (f", narrower: {narrow[:3]}" if narrow else "") if channels else "no ring macro")


def check_partition_pins(report, targets, settings, layout):
    width = layout["die"][2]
    signal = {n: p for n, p in layout["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    unplaced = [n for n, p in signal.items() if p["box"] is None]
    off_edge = [n for n, p in signal.items() if p["box"] and edge_of(p["box"], layout["die"]) != targets["pin_edge"]]
    report.item("pins/edge", not unplaced and not off_edge,
                f"{len(signal)} signal pins, {len(off_edge)} off the {targets['pin_edge']} edge, {len(unplaced)} unplaced")
    placed_at = {n: (p["box"][0] + p["box"][2]) / 2 for n, p in signal.items() if p["box"]}
    spans = {}
    groups = re.findall(r"(\w+)\s+\{([\d. ]+)\}\s+\{([^}]*)\}", settings["pin_groups"])
    if not groups:
        raise CheckError(f"cannot read the pin groups '{settings['pin_groups'][:60]}'")
    for group, span, patterns in groups:
        west, east = (float(x) for x in span.split())
        names = [n for n in placed_at if matches(n, patterns.split())]
        outside = [n for n in names if not west * width <= placed_at[n] <= east * width]
        spans[group] = (min(placed_at[n] for n in names), max(placed_at[n] for n in names)) if names else None
        report.item(f"pins/{group}", bool(names) and not outside,
                    f"{len(names)} pins within {west * width:.1f} to {east * width:.1f} um" + (f", outside: {outside[:3]}" if outside else ""))
    halves = spans.get("camera") and spans["camera"][1] < width / 2 and spans.get("readback") and spans["readback"][0] > width / 2
    report.item("pins/halves", bool(halves), "camera pins in the west half and readback pins in the east half")


def edge_of(box, die):
    """The die edge that a pin box touches, or None."""
    x0, y0, x1, y1 = die
    grid = 1e-3
    for edge, touching in (("west", box[0] <= x0 + grid), ("east", box[2] >= x1 - grid),
                           ("south", box[1] <= y0 + grid), ("north", box[3] >= y1 - grid)):
        if touching:
            return edge
    return None


def check_top_pins(report, targets, layout):
    signal = {n: p for n, p in layout["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    unassigned = sorted(n for n in signal if not any(matches(n, patterns) for patterns in targets["pin_edges"].values()))
    report.item("pins/assigned", not unassigned and bool(signal),
                f"{len(signal)} signal ports, {len(unassigned)} in no edge group" + (f": {unassigned[:3]}" if unassigned else ""))
    for edge, patterns in targets["pin_edges"].items():
        names = [n for n in signal if matches(n, patterns)]
        wrong = [n for n in names if signal[n]["box"] is None or edge_of(signal[n]["box"], layout["die"]) != edge]
        report.item(f"pins/{edge}", bool(names) and not wrong,
                    f"{len(names)} ports ({' '.join(patterns)}), {len(wrong)} elsewhere" + (f": {wrong[:3]}" if wrong else ""))


def check_layers(report, targets, settings, layout):
    signal_top = LAYERS.index(targets["top_signal_layer"])
    supply_top = LAYERS.index(targets["top_supply_layer"])
    report.item("layers/flow", settings["top_layer"] == targets["top_signal_layer"],
                f"the flow routes signals up to {settings['top_layer']}, the target is {targets['top_signal_layer']}")
    pin_layers = {layer for p in layout["pins"].values() if p["use"] not in ("POWER", "GROUND") for layer in p["layers"]}
    wire_layers = {layer for _, layer, _ in layout["wires"] if layer in LAYERS}
    above = sorted(layer for layer in pin_layers | wire_layers if LAYERS.index(layer) > signal_top)
    routed = f", wires on {', '.join(sorted(wire_layers))}" if wire_layers else ", not routed yet"
    report.item("layers/signal", not above, f"signal pins on {', '.join(sorted(pin_layers))}{routed}")
    grid = {layer for layer in layout["special_layers"] if layer in LAYERS}
    grid |= {layer for p in layout["pins"].values() if p["use"] in ("POWER", "GROUND") for layer in p["layers"]}
    above = sorted(layer for layer in grid if LAYERS.index(layer) > supply_top)
    report.item("layers/supply", not above and bool(grid), f"grid and supply pins on {', '.join(sorted(grid)) or 'nothing'}")
    if "supply_pin_layer" in targets:
        supply = {layer for p in layout["pins"].values() if p["use"] in ("POWER", "GROUND") for layer in p["layers"]}
        report.item("layers/supply_pins", supply == {targets["supply_pin_layer"]}, f"supply pins on {', '.join(sorted(supply)) or 'none'}")


def check_outline(report, targets, layout):
    x0, y0, x1, y1 = layout["die"]
    aspect = (x1 - x0) / (y1 - y0)
    report.item("outline/aspect", abs(aspect - targets["aspect_ratio"]) <= targets["aspect_tolerance"],
                f"{x1 - x0:.3f} x {y1 - y0:.3f} um, {aspect:.3f}:1 against {targets['aspect_ratio']:.2f}:1")


def area_goal(path):
    """The die area bound among the goals of a limits file."""
    if not Path(path).is_file():
        raise CheckError(f"limits {path} do not exist")
    goals = [goal for goal in read_targets(path).get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or "max" not in goals[0]:
        raise CheckError(f"{path} holds no single die_area_um2 goal with a max")
    return float(goals[0]["max"])


def check_area(report, limit, layout):
    x0, y0, x1, y1 = layout["die"]
    report.item("outline/area", die_area(layout) <= limit,
                f"{x1 - x0:.3f} x {y1 - y0:.3f} um, {die_area(layout):,.0f} um2, at most {limit:,.0f} um2")


def check_partitions(report, targets, settings, layout, masters):
    partition = settings["partition_master"]
    placed = {n: c for n, c in layout["components"].items() if c["master"] == partition}
    report.item("partitions/count", len(placed) == targets["partitions"], f"{len(placed)} partitions placed")
    if not placed:
        return
    middle = (layout["die"][1] + layout["die"][3]) / 2
    upper = sorted((n for n, c in placed.items() if box_of(c, masters)[1] >= middle), key=lambda n: placed[n]["x"])
    lower = sorted((n for n, c in placed.items() if box_of(c, masters)[3] <= middle), key=lambda n: placed[n]["x"])
    report.item("partitions/rows", len(upper) == len(lower) == targets["partition_columns"],
                f"{len(upper)} above and {len(lower)} below the spine")

    wrong = [f"{n} {ORIENTATIONS.get(placed[n]['orient'])}" for n in upper
             if ORIENTATIONS.get(placed[n]["orient"]) != targets["upper_orientation"]]
    wrong += [f"{n} {ORIENTATIONS.get(placed[n]['orient'])}" for n in lower
              if ORIENTATIONS.get(placed[n]["orient"]) != targets["lower_orientation"]]
    report.item("partitions/orientation", not wrong,
                f"upper row {targets['upper_orientation']}, lower row {targets['lower_orientation']}, pins to the spine"
                if not wrong else f"wrong: {', '.join(wrong)}")

    widths = []
    for row in (upper, lower):
        boxes = [box_of(placed[n], masters) for n in row]
        widths += [right[0] - left[2] for left, right in zip(boxes, boxes[1:])]
    limit = targets["channel_width_max"]
    report.item("partitions/channels", bool(widths) and max(widths) <= limit and min(widths) > 0,
                f"channels of {', '.join(f'{w:.3f}' for w in widths)} um, at most {limit:.0f} um")

    # The outline must reach its aspect ratio through the partition's shape,
    # so an edge strip may be no wider than the narrowest channel.
    boxes = [box_of(c, masters) for c in placed.values()]
    west = min(box[0] for box in boxes) - layout["die"][0]
    east = layout["die"][2] - max(box[2] for box in boxes)
    narrowest = min(widths) if widths else 0.0
    report.item("partitions/edge_strips",
                bool(widths) and -HALF_UNIT <= min(west, east) and max(west, east) <= narrowest + HALF_UNIT,
                f"west {west:.3f} um and east {east:.3f} um, at most the narrowest channel ({narrowest:.3f} um)")


def check_keepout(report, targets, layout, masters):
    size, tolerance = targets["keepout_size"], targets["keepout_tolerance"]
    placement = [box for kind, box in layout["blockages"] if kind == "PLACEMENT"
                 and abs(box[2] - box[0] - size) <= tolerance and abs(box[3] - box[1] - size) <= tolerance]
    report.item("keepout/placement", len(placement) == 1,
                f"{len(placement)} placement blockage of {size:.0f} x {size:.0f} um")
    if len(placement) != 1:
        return
    keepout = placement[0]
    report.item("keepout/size", True, f"({keepout[0]:.3f}, {keepout[1]:.3f}) to ({keepout[2]:.3f}, {keepout[3]:.3f}) um")

    layers = {kind for kind, box in layout["blockages"] if kind != "PLACEMENT"
              and box[0] <= keepout[0] and box[1] <= keepout[1] and box[2] >= keepout[2] and box[3] >= keepout[3]}
    missing = [layer for layer in targets["keepout_layers"] if layer not in layers]
    report.item("keepout/routing", not missing,
                f"routing blockages on {', '.join(sorted(layers)) or 'no layer'}" + (f", missing {', '.join(missing)}" if missing else ""))

    x0, y0, x1, y1 = layout["die"]
    centre = ((x0 + x1) / 2, (y0 + y1) / 2)
    inside_centre = keepout[0] <= centre[0] <= keepout[2] and keepout[1] <= centre[1] <= keepout[3]
    offset = ((keepout[0] + keepout[2]) / 2 - centre[0], (keepout[1] + keepout[3]) / 2 - centre[1])
    report.item("keepout/off_centre", not inside_centre,
                f"centre {offset[0]:+.1f}, {offset[1]:+.1f} um from the die centre")

    cells = [n for n, c in layout["components"].items() if overlaps(box_of(c, masters), keepout)]
    report.item("keepout/cells", not cells, f"{len(cells)} cells inside" + (f": {cells[:3]}" if cells else ""))
    wires = sorted({net for net, layer, box in layout["wires"] if layer in targets["keepout_layers"]
                    and overlaps((box[0] - 1e-4, box[1] - 1e-4, box[2] + 1e-4, box[3] + 1e-4), keepout)})
    report.item("keepout/wires", not wires,
                f"{len(wires)} nets routed inside below M6" + (f": {wires[:3]}" if wires else "")
                if layout["wires"] else "not routed yet, no wire to check")


def check_chains(report, targets, settings, layout, masters):
    """Chains from each scan input, through flops and partitions, to the same scan output."""
    components, nets = layout["components"], layout["nets"]
    partition = settings.get("partition_master")
    net_of, loads = {}, {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst != "PIN" and masters[components[inst]["master"]]["pins"].get(pin) == "INPUT":
                loads.setdefault(net, []).append((inst, pin))

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                return ("PIN", pin)
            if masters[components[inst]["master"]]["pins"].get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return ""
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]]["master"]
            entry = "CLK" if master.startswith("ICG") else "A" if re.match(r"(BUF|INV|CKINV|HB)", master) else None
            if entry is None:
                return ""
            net = net_of.get((source[0], entry))
        return ""

    def next_stage(net, index):
        """The scan flop, partition or scan output that a chain net reaches, through repair buffers and inverters."""
        frontier, seen = [net], set()
        while frontier:
            net = frontier.pop(0)
            if net in seen or net is None:
                continue
            seen.add(net)
            for inst, pin in loads.get(net, []):
                if pin == "SI":
                    return inst
                if components[inst]["master"] == partition and pin == f"scan_in[{index}]":
                    return (inst, pin)
            for inst, pin in nets.get(net, []):
                if inst == "PIN" and pin.startswith("scan_out["):
                    return ("PIN", pin)
            for inst, pin in loads.get(net, []):
                if re.match(r"(BUF|INV|CKINV|HB)", components[inst]["master"]):
                    frontier.append(net_of.get((inst, "Y")))
        return None

    scan = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    chained, chains, passes, faults = set(), [], [], []
    core = targets["core_chains"]
    expected = core + targets["ring_chains"]
    for index in range(expected):
        stage = next_stage(net_of.get(("PIN", f"scan_in[{index}]")), index)
        order, through = [], []
        while stage is not None and stage[0] != "PIN":
            if isinstance(stage, tuple):
                through.append(stage[0])
                stage = next_stage(net_of.get((stage[0], f"scan_out[{index}]")), index)
                continue
            if stage in chained:
                faults.append(f"chain {index} loops at {stage}")
                break
            order.append(stage)
            chained.add(stage)
            stage = next_stage(net_of.get((stage, "QN")), index)
        if stage != ("PIN", f"scan_out[{index}]"):
            faults.append(f"chain {index} does not reach scan_out[{index}]")
        chains.append(order)
        passes.append(through)

    lengths = [len(order) for order in chains]
    report.item("chains/count", len([n for n in lengths if n]) == expected and not faults,
                f"{len([n for n in lengths if n])} chains of {expected}" + (f"; {'; '.join(faults[:3])}" if faults else ""))
    report.item("chains/coverage", scan == chained, f"{len(chained)} of {len(scan)} scan flops on a chain")
    core_lengths = lengths[:core]
    spread = (max(core_lengths) - min(core_lengths)) / max(max(core_lengths), 1) if core_lengths else 1
    report.item("chains/balance", spread <= targets["chain_balance_max"],
                f"core chains of {min(core_lengths) if core_lengths else 0} to {max(core_lengths) if core_lengths else 0} flops")
    if partition:
        instances = sorted(n for n, c in components.items() if c["master"] == partition)
        wrong = [index for index, through in enumerate(passes) if through != instances]
        report.item("chains/partitions", not wrong,
                    f"every chain passes {instances[0]} to {instances[-1]} in order" if not wrong
                    else f"chains {wrong} pass {passes[wrong[0]]}")

    domains = ["clk_core"] * core + ["clk_ring"] * targets["ring_chains"]
    mixed = [f"{inst} in chain {index}" for index, order in enumerate(chains) for inst in order if clock_root(inst) != domains[index]]
    report.item("chains/domains", not mixed, "every chain on one clock" if not mixed else f"{len(mixed)} flops on another clock, such as {mixed[0]}")

    skipped = [inst for order in chains for inst in order if matches(inst, settings["scan_skip"].split())]
    report.item("chains/reset_sync", not skipped, f"{len(skipped)} reset synchronizer flops on chains")
    first, second = settings["sync_first_stage"].split()
    broken = []
    for order in chains:
        for position, inst in enumerate(order):
            if first in inst.replace("\\", ""):
                after = order[position + 1] if position + 1 < len(order) else None
                if after is None or after.replace("\\", "") != inst.replace("\\", "").replace(first, second):
                    broken.append(inst)
    report.item("chains/synchronizers", not broken,
                "every first synchronizer stage feeds its own second stage" if not broken else f"broken after {broken[:3]}")


def check_thresholds(report, targets, layout, masters):
    cells = [c["master"] for c in layout["components"].values() if masters[c["master"]]["class"].startswith("CORE")
             and masters[c["master"]]["signal"]]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / max(len(cells), 1)
    limit = targets["slvt_share_max"]
    report.item("slvt_share", bool(cells) and share <= limit, f"{100 * share:.1f}% of {len(cells)} cells, at most {100 * limit:.0f}%")


# ---- Main -------------------------------------------------------------------

PARTITION_SETTINGS = ["top_layer", "sram_master", "ring_macro_pattern", "disp_macro_pattern", "pin_groups",
                      "scan_skip", "sync_first_stage", "tech_lef", "cell_lefs", "macro_lefs"]
TOP_SETTINGS = ["top_layer", "partition_master", "scan_skip", "sync_first_stage", "tech_lef", "cell_lefs", "macro_lefs"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--build", required=True, help="the design's build folder")
    parser.add_argument("--placed", help="layout to check, by default detail.def in the build folder")
    parser.add_argument("--targets", default=str(Path(__file__).resolve().parent / "targets.toml"))
    parser.add_argument("--limits", help="limits file with the die area goal, by default the level's in signoff/")
    args = parser.parse_args()

    targets = read_targets(args.targets)
    if args.design not in targets:
        raise CheckError(f"no targets for {args.design}")
    targets = targets[args.design]
    top = args.design == "lcc_top"
    settings = flow_settings(args.design, TOP_SETTINGS if top else PARTITION_SETTINGS)
    masters = read_lefs([*settings["cell_lefs"].split(), *settings["macro_lefs"].split()])
    placed = read_def(args.placed or Path(args.build, "detail.def"), settings["tech_lef"])
    unknown = sorted({c["master"] for c in placed["components"].values()} - set(masters))
    if unknown:
        raise CheckError(f"no LEF for {', '.join(unknown[:5])}")

    limits = args.limits or Path(__file__).resolve().parent.parent / "signoff" / f"{args.design}.limits.toml"
    area_limit = area_goal(limits)

    report = Report()
    check_area(report, area_limit, placed)
    if top:
        check_outline(report, targets, placed)
        check_partitions(report, targets, settings, placed, masters)
        check_keepout(report, targets, placed, masters)
        check_top_pins(report, targets, placed)
    else:
        start = read_def(Path(args.build, "floorplan.def"), settings["tech_lef"])
        check_utilization(report, targets, start, placed, masters)
        check_macros(report, targets, settings, placed, masters)
        check_partition_pins(report, targets, settings, placed)
    check_layers(report, targets, settings, placed)
    check_chains(report, targets, settings, placed, masters)
    check_thresholds(report, targets, placed, masters)
    print(f"{'FLOORPLAN PASS' if not report.failures else f'FLOORPLAN FAIL ({report.failures})'} {args.design}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    run_check(main, "FLOORPLAN")
