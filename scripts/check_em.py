#!/usr/bin/env python3
# ============================================================================
# check_em.py : current density of the supply grid and routed nets
# ============================================================================
import argparse
import bisect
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
                layers[layer] = {"type": None, "width": None, "density": None, "area_c": 0.0, "edge_c": 0.0}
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
            elif keyword == "CAPACITANCE" and len(fields) >= 3 and fields[1] == "CPERSQDIST":
                entry["area_c"] = float(fields[2])
            elif keyword == "EDGECAPACITANCE":
                entry["edge_c"] = float(fields[1])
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
    """A point of a cell placed in a DEF orientation, from the lower left
    corner of its placed outline."""
    x, y = point
    width, height = size
    placed = {"N": (x, y), "FN": (width - x, y), "S": (width - x, height - y), "FS": (x, height - y),
              "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}
    if orientation not in placed:
        raise InputError(f"a cell is placed in orientation {orientation}, which the check does not transform")
    return placed[orientation]


def place_box(box, size, orientation, x, y):
    corners = [orient(point, size, orientation) for point in ((box[0], box[1]), (box[2], box[3]))]
    return (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
            x + max(c[0] for c in corners), y + max(c[1] for c in corners))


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
    design = {"units": None, "vias": dict(fixed_vias), "ndr": {}, "supplies": {}, "nets": {}, "macros": [],
              "components": {}, "ports": {}}
    section = None
    buffer = []
    with open(path) as stream:
        for line in stream:
            head = line.split(None, 1)[0] if line.strip() else ""
            if section is None:
                if head == "UNITS":
                    design["units"] = int(line.split()[3])
                elif head in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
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
        for text in statements(lines):
            fields = text.split()
            if len(fields) < 3 or fields[0] != "-":
                continue
            match = re.search(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            if fields[2] in macros:
                if not match:
                    raise InputError(f"macro {fields[1]} has no placement in the DEF")
                design["macros"].append((fields[1], fields[2], int(match[1]) / units, int(match[2]) / units, match[3]))
            if match:
                design["components"][fields[1].replace("\\", "")] = (fields[2], int(match[1]) / units,
                                                                       int(match[2]) / units, match[3])
    elif section == "PINS":
        # A port's shapes turn about its placed point
        turns = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
                 "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}
        for text in statements(lines):
            name = text.split()[1].replace("\\", "")
            shapes = []
            for port in re.split(r"\+\s*PORT\b", text)[1:] or [text]:
                placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
                if not placed:
                    continue
                a, b, c, d = turns[placed[3]]
                for layer, *numbers in re.findall(r"\+\s*LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?(?:SPACING\s+\d+\s+|DESIGNRULEWIDTH\s+\d+\s+)?"
                                                  r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                    x0, y0, x1, y1 = (int(value) for value in numbers)
                    corners = [(a * x + b * y + int(placed[1]), c * x + d * y + int(placed[2])) for x, y in ((x0, y0), (x1, y1))]
                    shapes.append((layer, (min(p[0] for p in corners) / units, min(p[1] for p in corners) / units,
                                           max(p[0] for p in corners) / units, max(p[1] for p in corners) / units)))
            design["ports"][name] = shapes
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
                macro_shapes[(instance, pin)].append((layer, place_box(box, size, orientation, x, y)))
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


def net_currents(net, entry, stats):
    """Average, RMS and peak current of one driver in mA."""
    charge = entry["capacitance_f"] * NET_SUPPLY_V
    if entry["class"] == "clock":
        rate = 2.0 / (entry["period_ns"] * 1e-9)
    else:
        rate = entry["density"]
        if entry["origin"] not in ("user", "workload"):
            stats["unannotated"] += 1
    # A tie cell's net has no edge and never switches
    if entry["slew_ns"] > 0 and math.isfinite(entry["slew_ns"]):
        pulse = entry["slew_ns"] * 1e-9 / SLEW_SPAN
        peak = 2.0 * charge / pulse
        return {"avg": charge * rate * 1e3, "rms": peak * math.sqrt(rate * pulse / 3.0) * 1e3, "peak": peak * 1e3}
    if rate == 0:
        stats["constant"] += 1
        return {"avg": 0.0, "rms": 0.0, "peak": 0.0}
    raise InputError(f"net {net} switches but has no slew at its driver {entry['driver']}")


def whole_net_elements(design, net, limits):
    """The narrowest wire and the smallest via of a net, as (layer, what,
    limit mA)."""
    wires, vias = design["nets"][net]
    candidates = [(layer, f"{layer} {width:g} um", limits.wire(layer, width)) for layer, width in wires]
    candidates += [(design["vias"][via]["cut"], f"{via} ({design['vias'][via]['cuts']} cut)",
                    limits.via(design["vias"][via]["cut"], design["vias"][via]["cuts"])) for via in vias]
    # Of equal limits the lowest layer is taken, since the driver's own via
    # and wire carry the whole current
    candidates.sort(key=lambda c: (c[2], c[0], c[1]))
    wire = next((c for c in candidates if limits.layers.get(c[0], {}).get("type") == "ROUTING"), None)
    via = next((c for c in candidates if limits.layers.get(c[0], {}).get("type") == "CUT"), None)
    return [element for element in (wire, via) if element is not None]


def net_items(design, drivers, limits, stats, tree_inputs, judged, explained):
    """(class, quantity, layer, name, current mA, limit mA) of each routed
    net. A net that passes at its narrowest wire and smallest via under its
    whole current is done. Any other is judged element by element at its
    share of the current, or at its whole current where its tree cannot be
    built."""
    exact = defaultdict(list)
    for net, entries in sorted(drivers.items()):
        if net not in design["nets"]:
            stats["missing"].append(net)
            continue
        wires, vias = design["nets"][net]
        if not wires and not vias:
            stats["unrouted"] += 1
            continue
        for entry in entries:
            stats[entry["class"]] += 1
            currents = net_currents(net, entry, stats)
            elements = whole_net_elements(design, net, limits)
            over = any(currents[quantity] > limit for _, _, limit in elements for quantity in judged)
            if over or net in explained:
                exact[net].append((entry, currents, elements))
                continue
            for layer, what, limit in elements:
                for quantity, current in currents.items():
                    yield entry["class"], quantity, layer, f"{net} (driver {entry['driver']}, {what})", current, limit

    routes = read_routes(tree_inputs["def"], set(exact)) if exact else {}
    for net, runs in sorted(exact.items()):
        for entry, currents, elements in runs:
            driver = entry["driver"].replace("\\", "")
            driver = tuple(driver.rsplit("/", 1)) if "/" in driver else ("PIN", driver)
            try:
                if net not in routes:
                    raise Fallback("no routing statement")
                tree = build_tree(net, routes[net], driver, tree_inputs["loads"].get(net, {}), entry["capacitance_f"],
                                  design, tree_inputs["layers"], tree_inputs["via_layers"], limits)
            except Fallback as reason:
                stats["fallback"].append(f"{net} ({reason})")
                for layer, what, limit in elements:
                    for quantity, current in currents.items():
                        yield (entry["class"], quantity, layer,
                               f"{net} (driver {entry['driver']}, {what}, whole net: {reason})", current, limit)
                continue
            stats["exact"] += 1
            stats["loops"] += tree["loops"] > 0
            if net in explained:
                explain(net, tree, currents, design["units"])
            worst = {}
            for edge in tree["edges"].values():
                if edge["kind"] == "joint":
                    continue
                ratio = edge["share"] / edge["limit"]
                if edge["layer"] not in worst or ratio > worst[edge["layer"]][0]:
                    worst[edge["layer"]] = (ratio, edge)
            for layer, (_, edge) in sorted(worst.items()):
                size = f"{layer} {edge['width']:g} um" if edge["kind"] == "wire" else f"{edge['via']} ({edge['cuts']} cut)"
                name = f"{net} (driver {entry['driver']}, {size} {edge['where']}, share {edge['share']:.3f})"
                # Every element sees the driver's pulse shape scaled by its share
                for quantity, current in currents.items():
                    yield entry["class"], quantity, layer, name, current * edge["share"], edge["limit"]


# ----------------------------------------------------------------------------
# Routed tree of one net
# ----------------------------------------------------------------------------
PIN_HEADER = ["net", "instance", "pin", "capacitance_f"]


class Fallback(Exception):
    """A net whose routed tree cannot be built."""


def read_pin_shapes(paths):
    """Size and pin rectangles of every cell, in um from its origin."""
    cells = {}
    for path in paths:
        cell = pin = layer = None
        in_port = False
        for line in open(path):
            fields = line.split("#", 1)[0].replace(";", " ;").split()
            if not fields:
                continue
            keyword = fields[0].upper()
            if keyword == "MACRO":
                cell = fields[1]
                cells[cell] = {"size": None, "pins": defaultdict(list)}
            elif cell is None:
                continue
            elif keyword == "SIZE" and pin is None:
                cells[cell]["size"] = (float(fields[1]), float(fields[3]))
            elif keyword == "PIN":
                pin, layer, in_port = fields[1], None, False
            elif keyword == "PORT" and pin is not None:
                in_port = True
            elif keyword == "LAYER" and in_port:
                layer = fields[1]
            elif keyword == "RECT" and in_port and layer is not None:
                numbers = [float(value) for value in fields[1:5] if value != "MASK"]
                cells[cell]["pins"][pin].append((layer, (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                                         max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))
            elif keyword == "POLYGON" and in_port and layer is not None:
                values = [float(value) for value in fields[1:] if value != ";"]
                xs, ys = values[0::2], values[1::2]
                cells[cell]["pins"][pin].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif keyword == "END" and len(fields) > 1 and pin is None and fields[1] == cell:
                cell = None
            elif keyword == "END" and len(fields) > 1 and fields[1] == pin:
                pin, in_port = None, False
            elif keyword == "END" and len(fields) == 1:
                in_port = False
    return cells


def read_pin_loads(path):
    """Capacitance of each load pin by net, from the net session."""
    if not os.path.isfile(path):
        raise InputError(f"the pin load file is missing: {path}")
    loads = defaultdict(dict)
    count = 0
    with open(path) as stream:
        reader = csv.reader(stream, delimiter="\t")
        if next(reader, None) != PIN_HEADER:
            raise InputError(f"{path} does not begin with the expected header")
        finished = None
        for number, row in enumerate(reader, 2):
            if row and row[0] == "end" and len(row) == 2:
                finished = int(row[1])
                break
            try:
                net, instance, pin, value = row
                loads[net.replace("\\", "")][instance.replace("\\", ""), pin] = float(value)
            except ValueError:
                raise InputError(f"{path} line {number} cannot be read: {row}")
            count += 1
    if finished is None or finished != count:
        raise InputError(f"{path} is not complete: its session did not finish")
    return loads


def read_routes(path, names):
    """Connections and routing text of the named nets, in a second pass over
    the DEF's NETS section."""
    routes = {}
    inside = False
    parts = None
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            if parts is None:
                fields = line.split(None, 2)
                if len(fields) > 1 and fields[0] == "-" and fields[1].replace("\\", "") in names:
                    parts = [line.strip()]
                    if line.rstrip().endswith(";"):
                        routes[fields[1].replace("\\", "")] = " ".join(parts)
                        parts = None
                continue
            parts.append(line.strip())
            if line.rstrip().endswith(";"):
                routes[parts[0].split()[1].replace("\\", "")] = " ".join(parts)
                parts = None
    return routes


def route_shapes(text, design, tech_layers, via_layers):
    """Wire segments, vias and patches of one net's routing statement, in
    database units."""
    rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", text)
    rule_widths = design["ndr"].get(rule[1], {}) if rule else {}
    segments, vias, patches = [], [], []
    for piece in route_segments(text):
        tokens = piece.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
        tokens = [token for token in tokens if token != "+"]
        layer = tokens[0]
        if layer not in tech_layers:
            raise Fallback(f"a piece starts on an unknown layer {layer}")
        tapered = False
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and (x, y) != last:
                    width = tech_layers[layer]["width"] if tapered else rule_widths.get(layer, tech_layers[layer]["width"])
                    segments.append((layer, last, (x, y), width))
                last = (x, y)
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:close])
                patches.append((layer, last, (last[0] + min(dx0, dx1), last[1] + min(dy0, dy1),
                                              last[0] + max(dx0, dx1), last[1] + max(dy0, dy1))))
                index = close + 1
            elif token in ("TAPER", "TAPERRULE"):
                tapered = True
                index += 2 if token == "TAPERRULE" else 1
            elif token in ("MASK", "STYLE", "SHAPE"):
                index += 2
            elif token == "VIRTUAL":
                raise Fallback("a piece has a VIRTUAL point")
            elif token in design["vias"]:
                if last is None:
                    raise Fallback(f"via {token} has no point")
                cut = design["vias"][token]["cut"]
                bottom, top = via_layers[cut]
                if layer not in (bottom, top):
                    raise Fallback(f"via {token} does not touch {layer}")
                vias.append((token, cut, bottom, top, last))
                layer = top if layer == bottom else bottom
                index += 1
                if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
            else:
                raise Fallback(f"unread routing token {token}")
    return segments, vias, patches


def build_tree(net, text, driver, loads, net_c, design, tech_layers, via_layers, limits):
    """Elements of one net with the share of the net's capacitance that lies
    downstream of each, rooted at the driver pin."""
    units = design["units"]
    segments, vias, patches = route_shapes(text, design, tech_layers, via_layers)
    if not segments and not vias:
        raise Fallback("no wire")

    # Nodes of each layer, crossings and junctions included
    points = defaultdict(set)
    for layer, start, end, _ in segments:
        points[layer] |= {start, end}
    for _, _, bottom, top, point in vias:
        points[bottom].add(point)
        points[top].add(point)
    for layer, point, _ in patches:
        points[layer].add(point)
    across = defaultdict(lambda: defaultdict(list))
    upright = defaultdict(list)
    for layer, start, end, _ in segments:
        if start[1] == end[1]:
            across[layer][start[1]].append((min(start[0], end[0]), max(start[0], end[0])))
        elif start[0] == end[0]:
            upright[layer].append((start[0], min(start[1], end[1]), max(start[1], end[1])))
    for layer, rows in across.items():
        heights = sorted(rows)
        for x, low, high in upright[layer]:
            for y in heights[bisect.bisect_left(heights, low):bisect.bisect_right(heights, high)]:
                if any(left <= x <= right for left, right in rows[y]):
                    points[layer].add((x, y))

    # Terminals: the pin shapes of the placed cells and the block's ports
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+", 1)[0])
    terminals = {}
    for instance, pin in connections:
        instance = instance.replace("\\", "")
        if instance == "PIN":
            key, shapes = ("PIN", pin.replace("\\", "")), design["ports"].get(pin.replace("\\", ""))
        else:
            placed = design["components"].get(instance)
            cell = design["cells"].get(placed[0]) if placed else None
            if cell is None or pin not in cell["pins"]:
                if placed and cell is not None:
                    raise Fallback(f"pin {instance}/{pin} has no shape in the LEF")
                raise Fallback(f"instance {instance} or its cell's LEF is missing")
            _, x, y, orientation = placed
            key = (instance, pin)
            shapes = [(layer, place_box(box, cell["size"], orientation, x, y)) for layer, box in cell["pins"][pin]]
        if not shapes:
            raise Fallback(f"pin {key[0]}/{key[1]} has no shape")
        terminals[key] = [(layer, tuple(round(value * units) for value in box)) for layer, box in shapes]

    # A pin with no node inside its shapes joins a wire that crosses it, at
    # the crossing
    step = 10 * units
    found = defaultdict(list)

    def remember(layer, point):
        points[layer].add(point)
        found[(layer, point[0] // step, point[1] // step)].append(point)

    def covered(layer, box):
        hits = set()
        for bx in range(box[0] // step, box[2] // step + 1):
            for by in range(box[1] // step, box[3] // step + 1):
                hits |= {point for point in found.get((layer, bx, by), [])
                         if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]}
        return hits

    for layer, group in list(points.items()):
        for point in list(group):
            remember(layer, point)
    for key, shapes in terminals.items():
        if any(covered(layer, box) for layer, box in shapes):
            continue
        for layer, box in shapes:
            for start, end in [(segment[1], segment[2]) for segment in segments if segment[0] == layer]:
                if start[1] == end[1] and box[1] <= start[1] <= box[3]:
                    x = min(max((box[0] + box[2]) // 2, min(start[0], end[0])), max(start[0], end[0]))
                    if box[0] <= x <= box[2]:
                        remember(layer, (x, start[1]))
                elif start[0] == end[0] and box[0] <= start[0] <= box[2]:
                    y = min(max((box[1] + box[3]) // 2, min(start[1], end[1])), max(start[1], end[1]))
                    if box[1] <= y <= box[3]:
                        remember(layer, (start[0], y))

    # Edges: wires split at every node on them, vias, and joints of no
    # resistance from patches and pins to the nodes they cover
    rows = defaultdict(lambda: defaultdict(list))
    columns = defaultdict(lambda: defaultdict(list))
    for layer, group in points.items():
        for point in group:
            rows[layer][point[1]].append(point[0])
            columns[layer][point[0]].append(point[1])
    for table in (rows, columns):
        for lines in table.values():
            for values in lines.values():
                values.sort()
    edges = {}
    for layer, start, end, width in segments:
        if start[1] == end[1]:
            values = rows[layer][start[1]]
            low, high = sorted((start[0], end[0]))
            cuts = [(x, start[1]) for x in values[bisect.bisect_left(values, low):bisect.bisect_right(values, high)]]
        elif start[0] == end[0]:
            values = columns[layer][start[0]]
            low, high = sorted((start[1], end[1]))
            cuts = [(start[0], y) for y in values[bisect.bisect_left(values, low):bisect.bisect_right(values, high)]]
        else:
            cuts = sorted([start, end])
        for a, b in zip(cuts, cuts[1:]):
            key = ("wire", layer, min(a, b), max(a, b))
            if key not in edges or width < edges[key]["width"]:
                length = math.hypot(a[0] - b[0], a[1] - b[1]) / units
                per_um = tech_layers[layer]["area_c"] * width + 2 * tech_layers[layer]["edge_c"]
                edges[key] = {"kind": "wire", "layer": layer, "nodes": ((layer, a), (layer, b)), "width": width,
                              "weight": length * per_um, "limit": limits.wire(layer, width),
                              "where": f"({a[0] / units:g}, {a[1] / units:g}) to ({b[0] / units:g}, {b[1] / units:g})"}
    for name, cut, bottom, top, point in vias:
        key = ("via", cut, point, point)
        cuts = design["vias"][name]["cuts"]
        if key not in edges or cuts < edges[key]["cuts"]:
            edges[key] = {"kind": "via", "layer": cut, "nodes": ((bottom, point), (top, point)), "via": name, "cuts": cuts,
                          "weight": 0.0, "limit": limits.via(cut, cuts),
                          "where": f"at ({point[0] / units:g}, {point[1] / units:g})"}
    for layer, point, box in patches:
        for other in covered(layer, box) - {point}:
            edges[("joint", layer, point, other)] = {"kind": "joint", "nodes": ((layer, point), (layer, other)), "weight": 0.0}
    for key, shapes in terminals.items():
        joined = False
        for layer, box in shapes:
            for point in covered(layer, box):
                edges[("joint", key, layer, point)] = {"kind": "joint", "nodes": (("pin", key), (layer, point)), "weight": 0.0}
                joined = True
        if not joined:
            raise Fallback(f"pin {key[0]}/{key[1]} joins no wire")

    # Breadth-first tree from the driver pin
    root = ("pin", tuple(driver))
    if ("pin", tuple(driver)) not in {node for edge in edges.values() for node in edge["nodes"]}:
        raise Fallback(f"driver pin {driver[0]}/{driver[1]} is not on the net's wires")
    touching = defaultdict(list)
    for key, edge in edges.items():
        for node in edge["nodes"]:
            touching[node].append(key)
    parent = {root: None}
    depth = {root: 0}
    order = [root]
    tree_edges = set()
    for node in order:
        for key in touching[node]:
            a, b = edges[key]["nodes"]
            other = b if a == node else a
            if other not in parent:
                parent[other] = (node, key)
                depth[other] = depth[node] + 1
                order.append(other)
                tree_edges.add(key)
    unreached = [node for node in touching if node not in parent]
    if unreached:
        layer, point = unreached[0]
        where = f"{point[0]}/{point[1]}" if layer == "pin" else f"{layer} ({point[0] / units:g}, {point[1] / units:g})"
        raise Fallback(f"{len(unreached)} nodes join nothing reached from the driver, first {where}")

    # Capacitance: each load pin its own, the rest on the wires by the
    # technology LEF's area and edge capacitance of each layer
    pin_c = {}
    for key in terminals:
        if key != tuple(driver):
            pin_c[key] = loads.get(key, 0.0)
    missing = [key for key in loads if key not in terminals]
    if missing:
        raise Fallback(f"load {missing[0][0]}/{missing[0][1]} of the timing session is not a pin of the DEF net")
    wire_c = max(net_c - sum(pin_c.values()), 0.0)
    weight = sum(edge["weight"] for edge in edges.values())
    for edge in edges.values():
        edge["c"] = wire_c * edge["weight"] / weight if weight > 0 else 0.0

    below = defaultdict(float)
    for key, value in pin_c.items():
        below[("pin", key)] += value
    # A wire is judged at its upstream end, with its own capacitance below it
    for node in reversed(order[1:]):
        up, key = parent[node]
        edges[key]["down"] = below[node] + edges[key]["c"]
        below[up] += edges[key]["down"]
    total = below[root]

    # A loop shares its current in a way the tree cannot tell, so every
    # element of a loop takes all that lies below the loop's top node
    loops = 0
    for key, edge in edges.items():
        if key in tree_edges:
            continue
        loops += 1
        a, b = edge["nodes"]
        path = [key]
        while a != b:
            if depth[a] >= depth[b]:
                path.append(parent[a][1])
                a = parent[a][0]
            else:
                path.append(parent[b][1])
                b = parent[b][0]
        top = below[a]
        for step in path:
            edges[step]["down"] = max(edges[step].get("down", 0.0), top)
    for edge in edges.values():
        edge["share"] = edge["down"] / total if total > 0 else 1.0
    return {"edges": edges, "parent": parent, "order": order, "root": root, "total": total, "pin_c": pin_c,
            "wire_c": wire_c, "loops": loops}


def explain(net, tree, currents, units):
    """The tree of one net with every element's capacitance below it."""
    edges, parent = tree["edges"], tree["parent"]
    print(f"EXPLAIN {net}: C {tree['total'] * 1e15:.3f} fF (pins {sum(tree['pin_c'].values()) * 1e15:.3f} fF, "
          f"wires {tree['wire_c'] * 1e15:.3f} fF), RMS {currents['rms']:.4g} mA, {tree['loops']} loop edges")
    print(f"  {'node':<44} {'element':<8} {'layer':<7} {'size':>8} {'C below fF':>10} {'share':>7} "
          f"{'rms mA':>8} {'limit mA':>8}  where")
    for node in tree["order"][1:]:
        edge = edges[parent[node][1]]
        name = f"pin {node[1][0]}/{node[1][1]}" if node[0] == "pin" else f"{node[0]} ({node[1][0] / units:g}, {node[1][1] / units:g})"
        size = f"{edge['width']:g} um" if edge["kind"] == "wire" else f"{edge['cuts']} cut" if edge["kind"] == "via" else ""
        limit = f"{edge['limit']:.4g}" if "limit" in edge else "-"
        print(f"  {name:<44} {edge['kind']:<8} {edge.get('layer', ''):<7} {size:>8} {edge['down'] * 1e15:>10.4f} "
              f"{edge['share']:>7.4f} {currents['rms'] * edge['share']:>8.4g} {limit:>8}  {edge.get('where', '')}")
    first = [edges[parent[node][1]] for node in tree["order"][1:] if parent[node][0] == tree["root"]]
    print(f"  root: {len(first)} elements leave the driver pin, shares add up to {sum(e['share'] for e in first):.6f}")
    for key, value in sorted(tree["pin_c"].items()):
        node = ("pin", key)
        step = node
        while step != tree["root"] and edges[parent[step][1]]["kind"] == "joint":
            step = parent[step][0]
        above = edges[parent[step][1]] if step != tree["root"] else None
        text = f"{above['kind']} {above['layer']} {above.get('where', '')} share {above['share']:.6f}" if above else "at the root"
        print(f"  load {key[0]}/{key[1]}: Cpin {value * 1e15:.4f} fF, Cpin/Cnet {value / tree['total']:.6f}, "
              f"first element above: {text}")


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
    parser.add_argument("--pins", required=True, help="load pin table of the net session")
    parser.add_argument("--cell-lef", action="append", default=[], help="LEF with the pin shapes of the placed cells")
    parser.add_argument("--explain", action="append", default=[], help="print the routed tree of this net")
    parser.add_argument("--report", help="every item over its limit and the worst of each group")
    parser.add_argument("--scale-limit", type=float, default=1.0)
    parser.add_argument("--judge-peak", action="store_true")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        for path in [args.tech_lef, args.def_file] + args.macro_lef + args.cell_lef:
            if not os.path.isfile(path):
                raise InputError(f"{path} is missing")
        if not os.path.isdir(args.ir):
            raise InputError(f"the ir folder {args.ir} is missing")
        tech_layers, cut_between, fixed_vias = read_tech_lef(args.tech_lef)
        macros = read_macro_supply_pins(args.macro_lef)
        design = read_def(args.def_file, tech_layers, fixed_vias, macros)
        design["macro_views"] = macros
        design["cells"] = read_pin_shapes(args.cell_lef)
        if not design["cells"]:
            raise InputError("no cell LEF with pin shapes was given")
        factor = derating()
        limits = Limits(tech_layers, factor * args.scale_limit)
        scale = NET_SUPPLY_V / GRID_SUPPLY_V
        drivers = read_net_loads(args.nets)
        via_layers = {cut: pair for pair, cut in cut_between.items()}
        tree_inputs = {"def": args.def_file, "loads": read_pin_loads(args.pins), "layers": tech_layers, "via_layers": via_layers}
        for net in args.explain:
            if net not in drivers:
                raise InputError(f"net {net} to explain is not in the net session's table")

        worst = {}
        over = []
        peaks = []
        counts = defaultdict(int)
        grid_stats = {}
        net_stats = defaultdict(int, missing=[], fallback=[])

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
        judged = ("avg", "rms", "peak") if args.judge_peak else ("avg", "rms")
        for item in net_items(design, drivers, limits, net_stats, tree_inputs, judged, set(args.explain)):
            take(*item)
        unjudged = sorted(net for net, (wires, vias) in design["nets"].items() if (wires or vias) and net not in drivers)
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
    lines.append(f"  net loads       net session table {args.nets}, load pins {args.pins}")
    lines.append(f"  per element     {net_stats['exact']} drivers over the whole-net rule judged element by element "
                 f"({net_stats['loops']} with loops), {len(net_stats['fallback'])} fell back to the whole-net rule")
    for reason in net_stats["fallback"][:10]:
        lines.append(f"  fallback        {reason}")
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
    if net_stats["missing"]:
        outcome.error(f"{len(net_stats['missing'])} nets of the net session are not in the DEF, first "
                      + ", ".join(net_stats["missing"][:5]))
    if unjudged:
        outcome.error(f"{len(unjudged)} routed nets of the DEF have no driver in the net session, first "
                      + ", ".join(unjudged[:5]))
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
