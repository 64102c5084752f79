#!/usr/bin/env python3
# ============================================================================
# check_em.py : current density of the supply grid and routed nets
# ============================================================================
import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pending import Outcome, read_rows  # noqa: E402

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Narrow wires after SG13G2 Process Specification, section 2.15: a wire up to
# the given width may carry the given current, and a wider one the technology
# LEF's density times its width.
NARROW_WIRES = {
    # layer    widest um  current mA
    "Metal1": (0.36,      0.36),
    "Metal2": (0.30,      0.60),
    "Metal3": (0.30,      0.60),
    "Metal4": (0.30,      0.60),
    "Metal5": (0.30,      0.60),
}

# The kit's limits hold for 0.01 % failures in 11 years at 105 C (note A.v
# of the same specification). They are derated to the slow corner's 125 C by
# Black's equation at equal lifetime. The activation energy is the upper end
# of the range reported for aluminium lines, which gives the larger
# derating.
QUALIFIED_C      = 105.0
JUNCTION_C       = 125.0
ACTIVATION_EV    = 0.9
CURRENT_EXPONENT = 2.0
BOLTZMANN_EV_K   = 8.617333e-5

# Supplies: nets switch at the fast corner's supply, and the grid's currents
# come from the typical corner of the IR check, scaled up to that supply.
NET_SUPPLY_V     = 1.32
GRID_SUPPLY_V    = 1.20

# The cell library measures slew from 20 % to 80 % of the swing
SLEW_SPAN        = 0.60

QUANTITIES = {"grid": ("dc",), "clock": ("avg", "rms", "peak"), "signal": ("avg", "rms", "peak")}
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
NET_HEADER = ["net", "driver", "class", "period_ns", "capacitance_f", "slew_ns", "density", "origin"]
BUCKET_UM = 10.0
VIA_REACH_UM = 3.0


class InputError(Exception):
    pass


def derating():
    """Current ratio at equal lifetime between the junction and the
    qualification temperature."""
    qualified = QUALIFIED_C + 273.15
    junction = JUNCTION_C + 273.15
    return math.exp(ACTIVATION_EV / (CURRENT_EXPONENT * BOLTZMANN_EV_K) * (1.0 / junction - 1.0 / qualified))


# ----------------------------------------------------------------------------
# Technology and macro LEF
# ----------------------------------------------------------------------------
def read_tech_lef(path):
    """Routing and cut layers with width and DC density, the cut layer
    between each pair of routing layers, and the fixed vias with their cut
    layer and cut count."""
    layers = {}
    order = []
    vias = {}
    layer = via = skipped = None
    via_layer = None
    for line in open(path):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.replace(";", " ;").split()
        keyword = fields[0].upper()
        if skipped is not None:
            if keyword == "END" and len(fields) >= 2 and fields[1] == skipped:
                skipped = None
            continue
        if layer is None and via is None:
            if keyword in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(fields) >= 2:
                skipped = fields[1]
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                skipped = keyword
            elif keyword == "LAYER" and len(fields) >= 2:
                layer = fields[1]
                layers[layer] = {"type": None, "width": None, "density": None}
            elif keyword == "VIA" and len(fields) >= 2:
                via = fields[1]
                vias[via] = {"shapes": defaultdict(list)}
            continue
        if keyword == "END" and len(fields) >= 2 and fields[1] in (layer, via):
            if layer is not None:
                if layers[layer]["type"] in ("ROUTING", "CUT"):
                    order.append(layer)
                layer = None
            else:
                via = None
            continue
        if layer is not None:
            entry = layers[layer]
            if keyword == "TYPE":
                entry["type"] = fields[1]
            elif keyword == "WIDTH" and len(fields) == 3 and fields[2] == ";" and entry["width"] is None:
                entry["width"] = float(fields[1])
            elif keyword == "DCCURRENTDENSITY":
                if len(fields) != 4 or fields[1] != "AVERAGE":
                    raise InputError(f"{path}: DCCURRENTDENSITY of {layer} is not a single AVERAGE value: {text}")
                entry["density"] = float(fields[2])
        else:
            if keyword == "LAYER":
                via_layer = fields[1]
            elif keyword == "RECT" and via_layer is not None:
                numbers = [float(value) for value in fields[1:5]]
                vias[via]["shapes"][via_layer].append(numbers)
    cut_between = {}
    for index, name in enumerate(order):
        if layers[name]["type"] == "CUT" and 0 < index < len(order) - 1:
            cut_between[(order[index - 1], order[index + 1])] = name
    fixed_vias = {}
    for name, entry in vias.items():
        cuts = [layer_name for layer_name in entry["shapes"] if layers.get(layer_name, {}).get("type") == "CUT"]
        if len(cuts) != 1:
            continue
        boxes = [box for shapes in entry["shapes"].values() for box in shapes]
        fixed_vias[name] = {"cut": cuts[0], "cuts": len(entry["shapes"][cuts[0]]),
                            "box": (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                    max(b[2] for b in boxes), max(b[3] for b in boxes))}
    return layers, cut_between, fixed_vias


def read_macro_supply_pins(paths):
    """Supply pin rectangles of each macro, in um from its origin."""
    macros = {}
    for path in paths:
        macro = pin = None
        supply = False
        layer = None
        for line in open(path):
            fields = line.split("#", 1)[0].replace(";", " ;").split()
            if not fields:
                continue
            keyword = fields[0].upper()
            if keyword == "MACRO":
                macro = fields[1]
                macros[macro] = {"pins": defaultdict(list), "size": None}
            elif macro is None:
                continue
            elif keyword == "SIZE" and pin is None:
                macros[macro]["size"] = (float(fields[1]), float(fields[3]))
            elif keyword == "PIN":
                pin, supply, layer = fields[1], False, None
            elif keyword == "USE" and pin is not None:
                supply = fields[1] in ("POWER", "GROUND")
            elif keyword == "LAYER" and pin is not None:
                layer = fields[1]
            elif keyword == "RECT" and pin is not None and supply and layer is not None:
                macros[macro]["pins"][pin].append((layer, tuple(float(value) for value in fields[1:5])))
            elif keyword == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
            elif keyword == "END" and len(fields) > 1 and fields[1] == macro:
                macro = None
    return macros


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def statements(lines):
    """Statements of a DEF section, joined up to each ';'."""
    parts = []
    for line in lines:
        parts.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(parts)
            parts = []
    if parts:
        raise InputError("a DEF section ends inside a statement")


def orient(point, size, orientation):
    """A macro point placed in one of the unrotated orientations."""
    x, y = point
    width, height = size
    if orientation == "N":
        return x, y
    if orientation == "FN":
        return width - x, y
    if orientation == "S":
        return width - x, height - y
    if orientation == "FS":
        return x, height - y
    raise InputError(f"a macro is placed in orientation {orientation}, which the check does not transform")


def route_segments(text):
    """Pieces of a routing statement between ROUTED, FIXED, COVER and NEW."""
    return re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", text)[1:]


def parse_points(tokens):
    """Points of a routing piece with '*' repeats, and the tokens left after."""
    points = []
    rest = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) >= 2 and "RECT" not in rest:
                last = points[-1] if points else (None, None)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                points.append((x, y))
            index = close + 1
            continue
        rest.append(tokens[index])
        index += 1
    return points, rest


def read_def(path, tech_layers, fixed_vias, macros):
    """Units, supply shapes and vias, macro pins, and each signal net's wire
    widths and vias."""
    design = {"units": None, "vias": dict(fixed_vias), "ndr": {}, "supplies": {}, "nets": {}, "macros": []}
    section = None
    buffer = []
    with open(path) as stream:
        for line in stream:
            head = line.split(None, 1)[0] if line.strip() else ""
            if section is None:
                if head == "UNITS":
                    design["units"] = int(line.split()[3])
                elif head in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "SPECIALNETS", "NETS"):
                    section, buffer = head, []
                continue
            if head == "END" and line.split()[1] == section:
                handle_section(section, buffer, design, tech_layers, macros)
                section = None
                continue
            buffer.append(line.strip())
    if design["units"] is None:
        raise InputError(f"{path} has no UNITS line")
    return design


def handle_section(section, lines, design, tech_layers, macros):
    units = design["units"]
    if section == "VIAS":
        for text in statements(lines):
            tokens = text.replace(";", " ").split()
            name = tokens[1]
            if "LAYERS" in tokens:
                bottom, cut, top = tokens[tokens.index("LAYERS") + 1:tokens.index("LAYERS") + 4]
                rows, columns = (int(value) for value in tokens[tokens.index("ROWCOL") + 1:tokens.index("ROWCOL") + 3]) \
                    if "ROWCOL" in tokens else (1, 1)
                size = [int(value) for value in tokens[tokens.index("CUTSIZE") + 1:tokens.index("CUTSIZE") + 3]]
                spacing = [int(value) for value in tokens[tokens.index("CUTSPACING") + 1:tokens.index("CUTSPACING") + 3]]
                enclosure = [int(value) for value in tokens[tokens.index("ENCLOSURE") + 1:tokens.index("ENCLOSURE") + 5]]
                half_x = (columns * size[0] + (columns - 1) * spacing[0]) / 2 + max(enclosure[0], enclosure[2])
                half_y = (rows * size[1] + (rows - 1) * spacing[1]) / 2 + max(enclosure[1], enclosure[3])
                design["vias"][name] = {"cut": cut, "cuts": rows * columns,
                                        "box": (-half_x / units, -half_y / units, half_x / units, half_y / units)}
            else:
                rects = re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                cuts = [rect for rect in rects if tech_layers.get(rect[0], {}).get("type") == "CUT"]
                if not rects or len({rect[0] for rect in cuts}) != 1:
                    raise InputError(f"the DEF via {name} has no single cut layer")
                numbers = [[int(value) / units for value in rect[1:]] for rect in rects]
                design["vias"][name] = {"cut": cuts[0][0], "cuts": len(cuts),
                                        "box": (min(min(n[0], n[2]) for n in numbers), min(min(n[1], n[3]) for n in numbers),
                                                max(max(n[0], n[2]) for n in numbers), max(max(n[1], n[3]) for n in numbers))}
    elif section == "NONDEFAULTRULES":
        for text in statements(lines):
            name = text.split()[1]
            design["ndr"][name] = {layer: int(width) / units
                                   for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", text)}
    elif section == "COMPONENTS":
        for line in lines:
            fields = line.split()
            if len(fields) > 2 and fields[0] == "-" and fields[2] in macros:
                match = re.search(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if not match:
                    raise InputError(f"macro {fields[1]} has no placement in the DEF")
                design["macros"].append((fields[1], fields[2], int(match[1]) / units, int(match[2]) / units, match[3]))
    elif section == "SPECIALNETS":
        for text in statements(lines):
            name = text.split()[1]
            use = re.search(r"\+\s*USE\s+(\w+)", text)
            if not use or use[1] not in ("POWER", "GROUND"):
                continue
            header = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|USE)\b", text)[0]
            connections = {(match[0].replace("\\", ""), match[1])
                           for match in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)}
            supply = design["supplies"].setdefault(name, {"shapes": [], "vias": [], "use": use[1], "connections": set()})
            supply["connections"] |= connections
            for piece in route_segments(text):
                tokens = piece.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
                layer, width = tokens[0], int(tokens[1]) / units
                points, rest = parse_points(tokens[2:])
                names = [token for token in rest if token in design["vias"]]
                if "POLYGON" in rest or "RECT" in rest:
                    raise InputError(f"supply net {name} has a RECT or POLYGON shape, which the check does not read")
                for start, end in zip(points, points[1:]):
                    x0, x1 = sorted((start[0] / units, end[0] / units))
                    y0, y1 = sorted((start[1] / units, end[1] / units))
                    supply["shapes"].append((layer, (x0 - width / 2, y0 - width / 2, x1 + width / 2, y1 + width / 2)))
                for via in names:
                    x, y = points[-1][0] / units, points[-1][1] / units
                    supply["vias"].append((via, x, y))
    elif section == "NETS":
        for text in statements(lines):
            name = text.split()[1].replace("\\", "")
            rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", text)
            widths = design["ndr"].get(rule[1], {}) if rule else {}
            wires = set()
            vias = set()
            for piece in route_segments(text):
                tokens = piece.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
                tokens = [token for token in tokens if token != "+"]
                layer = tokens[0]
                points, rest = parse_points(tokens[1:])
                if "VIRTUAL" in rest:
                    raise InputError(f"net {name} has a VIRTUAL routing point")
                if len(points) >= 2:
                    tapered = "TAPER" in rest or "TAPERRULE" in rest
                    width = tech_layers[layer]["width"] if tapered else widths.get(layer, tech_layers[layer]["width"])
                    wires.add((layer, width))
                for token in rest:
                    if token in design["vias"]:
                        vias.add(token)
            design["nets"][name] = (wires, vias)


# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
class Limits:
    def __init__(self, tech_layers, factor):
        self.layers = tech_layers
        self.factor = factor

    def density(self, layer):
        value = self.layers.get(layer, {}).get("density")
        if value is None:
            raise InputError(f"the technology LEF gives no DCCURRENTDENSITY for {layer}")
        return value

    def wire(self, layer, width):
        """DC limit of a wire in mA, derated."""
        density = self.density(layer)
        if layer in NARROW_WIRES and width <= NARROW_WIRES[layer][0] + 1e-6:
            return NARROW_WIRES[layer][1] * self.factor
        return density * width * self.factor

    def via(self, cut, cuts):
        return self.density(cut) * cuts * self.factor


# ----------------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------------
class Index:
    """Rectangles of one net by layer, in buckets of BUCKET_UM."""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, layer, box, payload):
        for bx in range(int(box[0] // BUCKET_UM), int(box[2] // BUCKET_UM) + 1):
            for by in range(int(box[1] // BUCKET_UM), int(box[3] // BUCKET_UM) + 1):
                self.buckets[(layer, bx, by)].append((box, payload))

    def find(self, layer, x, y):
        return self.buckets.get((layer, int(x // BUCKET_UM), int(y // BUCKET_UM)), [])


def inside(box, x, y, slack=1e-3):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def grid_items(design, folder, cut_between, limits, scale, grid_stats):
    """(layer, name, current mA, limit mA) of every segment and via of each
    supply net, from the sign-off's current files."""
    supplies = design["supplies"]
    if not supplies:
        raise InputError("the DEF has no supply net")
    macro_shapes = defaultdict(list)
    for instance, master, x, y, orientation in design["macros"]:
        size = design["macro_views"][master]["size"]
        for pin, shapes in design["macro_views"][master]["pins"].items():
            for layer, box in shapes:
                corners = [orient(point, size, orientation) for point in ((box[0], box[1]), (box[2], box[3]))]
                macro_shapes[(instance, pin)].append((layer, (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                                              x + max(c[0] for c in corners), y + max(c[1] for c in corners))))
    for net, supply in sorted(supplies.items()):
        path = os.path.join(folder, re.sub(r"[^\w.!-]", "_", net) + ".current.csv")
        if not os.path.isfile(path):
            raise InputError(f"the current file of {net} is missing: {path}")
        wires = Index()
        for layer, box in supply["shapes"]:
            wires.add(layer, box, "wire")
        for (instance, pin), shapes in macro_shapes.items():
            if pin_on_net(design, instance, pin, net):
                for layer, box in shapes:
                    wires.add(layer, box, "macro pin")
        vias = Index()
        for name, x, y in supply["vias"]:
            via = design["vias"][name]
            box = (x + via["box"][0], y + via["box"][1], x + via["box"][2], y + via["box"][3])
            vias.add(via["cut"], box, via["cuts"])
        rows = 0
        with open(path) as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if header != CURRENT_HEADER:
                raise InputError(f"{path} does not begin with the expected header: {header}")
            for row in reader:
                rows += 1
                try:
                    layer0, x0, y0, layer1, x1, y1, amperes = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])
                except (ValueError, IndexError):
                    raise InputError(f"{path} line {rows + 1} cannot be read: {row}")
                if not all(math.isfinite(value) for value in (x0, y0, x1, y1, amperes)):
                    raise InputError(f"{path} line {rows + 1} holds a value that is not finite: {row}")
                current = abs(amperes) * 1e3 * scale
                if layer0 == layer1:
                    width = segment_width(wires, layer0, x0, y0, x1, y1)
                    if width is not None:
                        yield (layer0, f"{net} {layer0} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}), {width:g} um wide",
                               current, limits.wire(layer0, width))
                        continue
                    # The solver also models each cell's own supply pin, whose
                    # shapes the DEF does not hold. Such a segment is held to
                    # a wire of the layer's minimum width, the lowest limit
                    # that any shape of the layer can have.
                    width = limits.layers[layer0]["width"]
                    grid_stats[f"{net} {layer0} pin"] = grid_stats.get(f"{net} {layer0} pin", 0) + 1
                    yield (f"{layer0} pin", f"{net} cell pin ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}), taken as {width:g} um",
                           current, limits.wire(layer0, width))
                else:
                    cut = cut_between.get((layer0, layer1)) or cut_between.get((layer1, layer0))
                    if cut is None:
                        raise InputError(f"{path} line {rows + 1}: {layer0} and {layer1} are not adjacent layers: {row}")
                    cuts = via_cuts(vias, cut, (x0, y0), (x1, y1))
                    if cuts is None:
                        raise InputError(f"{path} line {rows + 1}: no {cut} via of {net} lies at either node: {row}")
                    yield (cut, f"{net} {cut} at ({x1:g}, {y1:g}), {cuts} cuts", current, limits.via(cut, cuts))
        if rows == 0:
            raise InputError(f"{path} holds no segment")
        grid_stats[net] = rows


def pin_on_net(design, instance, pin, net):
    """Whether the special net's connections name the macro's pin."""
    connections = design["supplies"][net]["connections"]
    return (instance, pin) in connections or ("*", pin) in connections


def segment_width(index, layer, x0, y0, x1, y1):
    """Width of the narrowest shape that holds the whole segment."""
    best = None
    for box, _ in index.find(layer, (x0 + x1) / 2, (y0 + y1) / 2):
        if not (inside(box, x0, y0) and inside(box, x1, y1)):
            continue
        if abs(y1 - y0) < 1e-6 and abs(x1 - x0) >= 1e-6:
            width = box[3] - box[1]
        elif abs(x1 - x0) < 1e-6 and abs(y1 - y0) >= 1e-6:
            width = box[2] - box[0]
        else:
            width = min(box[2] - box[0], box[3] - box[1])
        best = width if best is None else min(best, width)
    return best


def via_cuts(index, cut, *points):
    """Cut count of the smallest via of the cut layer near either node. The
    solver puts a via's nodes on the nearest nodes of its two layers, which
    can lie up to a few um outside the via."""
    found = []
    for x, y in points:
        for dx in (-BUCKET_UM, 0, BUCKET_UM):
            for dy in (-BUCKET_UM, 0, BUCKET_UM):
                found += [cuts for box, cuts in index.find(cut, x + dx, y + dy) if distance(box, x, y) <= VIA_REACH_UM]
    return min(found) if found else None


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


# ----------------------------------------------------------------------------
# Routed nets
# ----------------------------------------------------------------------------
def read_net_loads(path):
    if not os.path.isfile(path):
        raise InputError(f"the net load file is missing: {path}")
    drivers = {}
    with open(path) as stream:
        reader = csv.reader(stream, delimiter="\t")
        if next(reader, None) != NET_HEADER:
            raise InputError(f"{path} does not begin with the expected header")
        finished = None
        for number, row in enumerate(reader, 2):
            if row and row[0] == "end" and len(row) == 2:
                finished = int(row[1])
                break
            if len(row) != len(NET_HEADER):
                raise InputError(f"{path} line {number} cannot be read: {row}")
            entry = dict(zip(NET_HEADER, row))
            try:
                entry["capacitance_f"] = float(entry["capacitance_f"])
                entry["slew_ns"] = float(entry["slew_ns"])
                entry["density"] = float(entry["density"])
                entry["period_ns"] = float(entry["period_ns"]) if entry["class"] == "clock" else None
            except ValueError:
                raise InputError(f"{path} line {number} cannot be read: {row}")
            drivers.setdefault(entry["net"].replace("\\", ""), []).append(entry)
    if finished is None or finished != sum(len(entries) for entries in drivers.values()):
        raise InputError(f"{path} is not complete: its session did not finish")
    return drivers


def net_items(design, drivers, limits, stats):
    """(class, quantity, layer, name, current mA, limit mA) of each routed net
    at its narrowest wire and its smallest via."""
    for net, entries in sorted(drivers.items()):
        if net not in design["nets"]:
            raise InputError(f"net {net} of the timing session is not in the DEF")
        wires, vias = design["nets"][net]
        if not wires and not vias:
            stats["unrouted"] += 1
            continue
        for entry in entries:
            kind = entry["class"]
            charge = entry["capacitance_f"] * NET_SUPPLY_V
            if kind == "clock":
                rate = 2.0 / (entry["period_ns"] * 1e-9)
            else:
                rate = entry["density"]
                if entry["origin"] not in ("user", "workload"):
                    stats["unannotated"] += 1
            # A tie cell's net has no edge and never switches
            if entry["slew_ns"] > 0 and math.isfinite(entry["slew_ns"]):
                pulse = entry["slew_ns"] * 1e-9 / SLEW_SPAN
                peak = 2.0 * charge / pulse
                currents = {"avg": charge * rate * 1e3, "rms": peak * math.sqrt(rate * pulse / 3.0) * 1e3, "peak": peak * 1e3}
            elif rate == 0:
                currents = {"avg": 0.0, "rms": 0.0, "peak": 0.0}
                stats["constant"] += 1
            else:
                raise InputError(f"net {net} switches but has no slew at its driver {entry['driver']}")
            stats[kind] += 1
            candidates = [(layer, f"{layer} {width:g} um", limits.wire(layer, width)) for layer, width in wires]
            candidates += [(design["vias"][via]["cut"], f"{via} ({design['vias'][via]['cuts']} cut)",
                            limits.via(design["vias"][via]["cut"], design["vias"][via]["cuts"])) for via in vias]
            # Of equal limits the lowest layer is taken, since the driver's
            # own via and wire carry the whole current
            candidates.sort(key=lambda c: (c[2], c[0], c[1]))
            wire = next((c for c in candidates if limits.layers.get(c[0], {}).get("type") == "ROUTING"), None)
            via = next((c for c in candidates if limits.layers.get(c[0], {}).get("type") == "CUT"), None)
            for element in (wire, via):
                if element is None:
                    continue
                layer, what, limit = element
                for quantity, current in currents.items():
                    yield kind, quantity, layer, f"{net} (driver {entry['driver']}, {what})", current, limit


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--ir", required=True, help="the sign-off's ir folder")
    parser.add_argument("--nets", required=True, help="table of the net session")
    parser.add_argument("--report", help="every item over its limit and the worst of each group")
    parser.add_argument("--scale-limit", type=float, default=1.0)
    parser.add_argument("--judge-peak", action="store_true")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        for path in [args.tech_lef, args.def_file] + args.macro_lef:
            if not os.path.isfile(path):
                raise InputError(f"{path} is missing")
        if not os.path.isdir(args.ir):
            raise InputError(f"the ir folder {args.ir} is missing")
        tech_layers, cut_between, fixed_vias = read_tech_lef(args.tech_lef)
        macros = read_macro_supply_pins(args.macro_lef)
        design = read_def(args.def_file, tech_layers, fixed_vias, macros)
        design["macro_views"] = macros
        factor = derating()
        limits = Limits(tech_layers, factor * args.scale_limit)
        scale = NET_SUPPLY_V / GRID_SUPPLY_V
        drivers = read_net_loads(args.nets)

        worst = {}
        over = []
        peaks = []
        counts = defaultdict(int)
        grid_stats = {}
        net_stats = defaultdict(int)

        def take(kind, quantity, layer, name, current, limit):
            ratio = current / limit
            counts[kind, quantity] += 1
            key = (kind, quantity, layer)
            if key not in worst or ratio > worst[key][0]:
                worst[key] = (ratio, name, current, limit)
            if quantity == "peak" and not args.judge_peak:
                if ratio > 1:
                    peaks.append((ratio, kind, layer, name, current, limit))
            elif ratio > 1:
                over.append((ratio, kind, quantity, layer, name, current, limit))

        for layer, name, current, limit in grid_items(design, args.ir, cut_between, limits, scale, grid_stats):
            take("grid", "dc", layer, name, current, limit)
        for item in net_items(design, drivers, limits, net_stats):
            take(*item)
    except (InputError, OSError) as error:
        print(f"EM FAIL {args.name}: {error}")
        return 2

    lines = []
    lines.append(f"current density of {args.name}")
    lines.append(f"  limits          DC, technology LEF {args.tech_lef}, narrow wires after the process specification")
    lines.append(f"  derating        {QUALIFIED_C:g} C to {JUNCTION_C:g} C, Ea {ACTIVATION_EV:g} eV, n {CURRENT_EXPONENT:g}: "
                 f"factor {factor:.3f}" + (f", limits scaled by {args.scale_limit:g}" if args.scale_limit != 1 else ""))
    lines.append(f"  grid currents   ir folder {args.ir}, scaled by {scale:.3f} "
                 f"({NET_SUPPLY_V:g} V over {GRID_SUPPLY_V:g} V)")
    lines.append(f"  net currents    {NET_SUPPLY_V:g} V, edge of {SLEW_SPAN:g} of the swing, "
                 f"{net_stats['unannotated']} signal drivers without workload activity")
    lines.append("")
    lines.append(f"  {'class':<7} {'quantity':<8} {'layer':<10} {'current mA':>11} {'limit mA':>9} {'ratio':>7}  worst item")
    for kind, quantities in QUANTITIES.items():
        for quantity in quantities:
            for key in sorted(k for k in worst if k[:2] == (kind, quantity)):
                ratio, name, current, limit = worst[key]
                judged = quantity != "peak" or args.judge_peak
                lines.append(f"  {kind:<7} {quantity:<8} {key[2]:<10} {current:>11.4g} {limit:>9.4g} {ratio:>7.3f}  {name}"
                             + ("" if judged else "  (not judged)"))
    lines.append("")
    nets_rows = {net: rows for net, rows in grid_stats.items() if " " not in net}
    pin_rows = {key: rows for key, rows in grid_stats.items() if " " in key}
    lines.append(f"items checked: {sum(nets_rows.values())} grid segments and vias ("
                 + ", ".join(f"{net} {rows}" for net, rows in sorted(nets_rows.items()))
                 + "; of these on cell pins at minimum width: "
                 + (", ".join(f"{key.replace(' pin', '')} {rows}" for key, rows in sorted(pin_rows.items())) or "none")
                 + f"), {net_stats['clock']} clock and {net_stats['signal']} signal drivers"
                 + f", {net_stats['unrouted']} nets without wires, {net_stats['constant']} constant nets")
    if not args.judge_peak:
        lines.append(f"peak above the DC limit (not judged): {len(peaks)} items"
                     + (f", worst {max(peaks)[0]:.2f} times" if peaks else ""))
    for ratio, kind, quantity, layer, name, current, limit in sorted(over, reverse=True)[:20]:
        lines.append(f"OVER {kind} {quantity} {layer} {name}: {current:.4g} mA against {limit:.4g} mA, ratio {ratio:.3f}")
    print("\n".join(lines))

    # Each group of misses is open while signoff/pending lists its key
    outcome = Outcome(read_rows(args.pending))
    groups = defaultdict(list)
    for item in over:
        groups[item[1], item[2]].append(item)
    for (kind, quantity), items in sorted(groups.items()):
        worst_item = max(items)
        outcome.miss([f"em_{kind}_{quantity}"], f"em_{kind}_{quantity}: {len(items)} items over their limit, "
                                                f"worst {worst_item[0]:.3f} at {worst_item[4]}")
    state = "FAIL" if outcome.failed else "OPEN" if outcome.open else "PASS"
    lines.append(f"EM {state} {args.name}: {len(over)} items over their limit")
    print(lines[-1])

    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n\n")
            stream.write("ratio\tclass\tquantity\tlayer\titem\tcurrent_ma\tlimit_ma\n")
            for ratio, kind, quantity, layer, name, current, limit in sorted(over, reverse=True):
                stream.write(f"{ratio:.4f}\t{kind}\t{quantity}\t{layer}\t{name}\t{current:.5g}\t{limit:.5g}\n")
            for ratio, kind, layer, name, current, limit in sorted(peaks, reverse=True):
                stream.write(f"{ratio:.4f}\t{kind}\tpeak\t{layer}\t{name}\t{current:.5g}\t{limit:.5g}\n")
    return 1 if outcome.failed else 0


if __name__ == "__main__":
    sys.exit(main())
