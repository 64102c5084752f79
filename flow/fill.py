#!/usr/bin/env python3
# ============================================================================
# fill.py : metal and active fill of a routed GDS
# ============================================================================
import argparse
import json
import os
import resource
import sys
import time

import klayout.db as db

RULES = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
TEXT_DATATYPE = 25
NO_METAL_FILL = (160, 0)
BOUNDARY = (189, 4)
TRANS = (26, 0)
GRID = 5

# ----------------------------------------------------------------------------
# Fill patterns
# ----------------------------------------------------------------------------
# Each layer takes the largest square and the smallest gap that the kit's
# rules allow, by the names of the deck's rule values, so that the routed
# layers reach their minimum density between the wires. The rules document
# gives the smallest metal fill as 1.0 um (MFil.a1), where the deck's values
# say 2.0, which no deck checks and which leaves Metal2 and Metal3 under
# their minimum.
#              layer  tile           gap             min width   max width
PATTERNS = {
    "Activ":     (1,   "AFil_a",      "AFil_b",       "AFil_a1",  "AFil_a"),
    "GatPoly":   (5,   "GFil_a",      "GFil_c",       "GFil_b",   "GFil_a"),
    "Metal1":    (8,   "MFil_a2",     "MFil_b",       1.0,        "MFil_a2"),
    "Metal2":    (10,  "MFil_a2",     "MFil_b",       1.0,        "MFil_a2"),
    "Metal3":    (30,  "MFil_a2",     "MFil_b",       1.0,        "MFil_a2"),
    "Metal4":    (50,  "MFil_a2",     "MFil_b",       1.0,        "MFil_a2"),
    "Metal5":    (67,  "MFil_a2",     "MFil_b",       1.0,        "MFil_a2"),
    "TopMetal1": (126, "TM1Fil_a1",   "TM1Fil_b",     "TM1Fil_a", "TM1Fil_a1"),
}

# Front-end neighbours of the fill and their rules
ACTIV_SPACES = [
    ([(1, 0), (1, 2), (1, 20)],  "AFil_c1"),
    ([(6, 0), (5, 0), (5, 2)],   "AFil_c"),
    ([(31, 0), (32, 0)],         "AFil_d"),
    ([TRANS],                    "AFil_e"),
    ([(46, 21)],                 "AFil_i"),
]
GATPOLY_SPACES = [
    ([(1, 0), (1, 2), (5, 0), (5, 2), (6, 0), (14, 0), (7, 21), (28, 0)], "GFil_d"),
    ([(31, 0), (32, 0)],                                                  "GFil_e"),
    ([TRANS],                                                             "GFil_f"),
]
METAL_SPACES = {"TopMetal1": ("TM1Fil_c", "TM1Fil_d")}
METAL_RULES = ("MFil_c", "MFil_d")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", nargs="+", default=list(PATTERNS))
    parser.add_argument("--space", action="append", default=[], metavar="LAYER=UM",
                        help="space from fill to the layer's own shapes")
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--macro-halo", type=float, required=True)
    parser.add_argument("--macro-margin", type=float, required=True)
    parser.add_argument("--pin-clearance", type=float, required=True)
    parser.add_argument("--edge-margin", type=float, required=True)
    parser.add_argument("--row-height", type=float, required=True)
    parser.add_argument("--tile", type=float, default=200.0)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--report")
    parser.add_argument("--def", dest="def_file", help="routed DEF of the same layout")
    parser.add_argument("--tech-lef", help="technology LEF with the layer widths and vias")
    parser.add_argument("--keepout-nets", help="nets whose wires keep fill further away")
    parser.add_argument("--keepout-space", action="append", default=[], metavar="[LAYER=]UM",
                        help="space from the listed nets' wires to fill on their own layer")
    parser.add_argument("--keepout-adjacent", action="append", default=[], metavar="[LAYER=]UM",
                        help="space from the listed nets' wires on the layers above and below to fill")
    parser.add_argument("--keepout-mismatch", type=float, default=0.001,
                        help="largest share of the listed nets' shapes that may lie off the GDS metal")
    arguments = parser.parse_args()
    if arguments.keepout_nets and not (arguments.def_file and arguments.tech_lef):
        parser.error("--keepout-nets needs --def and --tech-lef")
    arguments.keepout_space = by_layer(parser, arguments.keepout_space)
    arguments.keepout_adjacent = by_layer(parser, arguments.keepout_adjacent)
    if not arguments.keepout_nets and max(list(arguments.keepout_space.values())
                                          + list(arguments.keepout_adjacent.values())) > 0:
        parser.error("a keep-out space needs --keepout-nets")
    return arguments


def by_layer(parser, items):
    """A value for every metal layer below TopMetal1 from UM and LAYER=UM
    items, where a plain UM sets the layers that are not named."""
    named = dict(item.split("=") for item in items if "=" in item)
    plain = [item for item in items if "=" not in item]
    unknown = set(named) - set(ROUTING_LAYERS[:-1])
    if unknown or len(plain) > 1:
        parser.error(f"bad keep-out values {' '.join(items)}")
    return {layer: float(named.get(layer, plain[0] if plain else 0.0)) for layer in ROUTING_LAYERS[:-1]}


def read_rules():
    path = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), RULES)
    with open(path) as file:
        return json.load(file)["drc_rules"]


def um(value, layout):
    return int(round(value / layout.dbu))


def shapes_of(layout, top, layers, macros):
    indexes = [layout.find_layer(*layer) for layer in layers]
    indexes = [index for index in indexes if index is not None]
    if not indexes:
        return db.Region()
    iterator = db.RecursiveShapeIterator(layout, top, indexes)
    for name in macros:
        iterator.unselect_cells(name)
    return iterator


def metal_layers_of(layout, number):
    return [(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())
            if info.layer == number and info.datatype not in (FILL_DATATYPE, NOFILL_DATATYPE, TEXT_DATATYPE)]


def grid_boxes(frame, origin, pitch, tile):
    boxes = db.Region()
    x_count = (frame.right - origin[0]) // pitch[0] + 1
    y_count = (frame.top - origin[1]) // pitch[1] + 1
    for row in range(y_count):
        y = origin[1] + row * pitch[1]
        for column in range(x_count):
            x = origin[0] + column * pitch[0]
            boxes.insert(db.Box(x, y, x + tile[0], y + tile[1]))
    return boxes


def fill_layer(layout, top, area, obstacles, pattern, origin, threads, tile_span):
    """Fill pieces and the number of tiles taken as rectangles: the pattern's
    tiles cut to the free area and opened by half the minimum width. Tile
    borders fall in the middle of the pattern's gaps, so a piece is never
    cut by a tile border."""
    tile_x, tile_y, gap, min_width = pattern
    pitch = (tile_x + gap, tile_y + gap)
    frame = area.bbox()
    origin = [start + (low - start) // step * step for start, low, step in zip(origin, (frame.left, frame.bottom), pitch)]
    grid = grid_boxes(frame, origin, pitch, (tile_x, tile_y))
    border = max([space for _, space in obstacles] + [0]) + gap

    tiles = db.TilingProcessor()
    tiles.dbu = layout.dbu
    tiles.threads = threads
    tiles.frame = frame.to_dtype(layout.dbu)
    span = [max(1, tile_span // step) * step for step in pitch]
    tiles.tile_size(span[0] * layout.dbu, span[1] * layout.dbu)
    tiles.tile_origin((origin[0] - gap // 2) * layout.dbu, (origin[1] - gap // 2) * layout.dbu)
    tiles.tile_border(border * layout.dbu, border * layout.dbu)
    tiles.input("area", area)
    tiles.input("grid", grid)
    blocked = []
    for index, (source, space) in enumerate(obstacles):
        tiles.input(f"obstacle{index}", source)
        tiles.var(f"space{index}", space)
        blocked.append(f"obstacle{index}.sized(space{index})")
    # One unit less than half the width, so that a piece of exactly the
    # minimum width survives the opening
    tiles.var("half", (min_width + 1) // 2 - 1)
    result = db.Region()
    tiles.output("fill", result)
    free = "(_tile & area)" + "".join(f" - {term}" for term in blocked)
    tiles.queue(f"var free = {free}; _output(fill, (grid & free).sized(-half).sized(half), false)")
    tiles.execute("fill")

    # Pieces off the manufacturing grid or with oblique edges come only from
    # oblique neighbours, and are dropped rather than snapped.
    result.merge()
    result = result.rectilinear()
    off_grid = result.grid_check(GRID, GRID).polygons(1)
    return rectangles_where_needed(result.not_interacting(off_grid), origin, (tile_x, tile_y), gap, min_width)


# ----------------------------------------------------------------------------
# Rectangles
# ----------------------------------------------------------------------------
def largest_rectangles(polygon, min_width):
    """The rectangles inside a rectilinear polygon that no larger one inside
    it contains, and that are at least the minimum width each way: the
    polygon's horizontal strips, joined over every run of adjacent bands."""
    strips = [piece.bbox() for piece in polygon.decompose_trapezoids(db.Polygon.TD_simple)]
    levels = sorted({strip.bottom for strip in strips} | {strip.top for strip in strips})
    bands = []
    for bottom, top in zip(levels, levels[1:]):
        spans = sorted((strip.left, strip.right) for strip in strips if strip.bottom <= bottom and strip.top >= top)
        joined = []
        for left, right in spans:
            if joined and left <= joined[-1][1]:
                joined[-1][1] = max(joined[-1][1], right)
            else:
                joined.append([left, right])
        bands.append(joined)

    found = []
    for first in range(len(bands)):
        spans = bands[first]
        for last in range(first, len(bands)):
            if last > first:
                spans = [(max(left, other_left), min(right, other_right))
                         for left, right in spans for other_left, other_right in bands[last]
                         if min(right, other_right) - max(left, other_left) >= min_width]
            if not spans:
                break
            if levels[last + 1] - levels[first] >= min_width:
                found += [db.Box(left, levels[first], right, levels[last + 1])
                          for left, right in spans if right - left >= min_width]
    return found


def on_grid(box):
    """The box shrunk to the manufacturing grid."""
    left, bottom = (-(-value // GRID) * GRID for value in (box.left, box.bottom))
    right, top = (value // GRID * GRID for value in (box.right, box.top))
    return db.Box(left, bottom, right, top)


def rectangles_where_needed(pieces, origin, tile, gap, min_width):
    """A pattern tile that a wire cuts can leave a piece with a step or a
    notch, or two pieces meeting at a corner. The kit's fill rules measure
    width and space corner to corner too, so such a piece can break them
    although every straight width is kept. Each tile that holds a piece
    closer than the minimum width across, or the pattern's gap apart,
    takes its largest rectangles instead, each at least the gap from the
    ones taken before. Other tiles keep their pieces."""
    markers = pieces.width_check(min_width, False, db.Metrics.Euclidian).polygons(1)
    markers += pieces.space_check(gap, False, db.Metrics.Euclidian).polygons(1)
    pitch = (tile[0] + gap, tile[1] + gap)

    def tile_of(polygon):
        box = polygon.bbox()
        return ((box.left - origin[0]) // pitch[0], (box.bottom - origin[1]) // pitch[1])

    cut = {tile_of(polygon) for polygon in pieces.interacting(markers).each()}
    tiles = {}
    result = db.Region()
    for polygon in pieces.each():
        key = tile_of(polygon)
        if key in cut:
            tiles.setdefault(key, []).append(polygon)
        else:
            result.insert(polygon)

    for (column, row), polygons in tiles.items():
        left, bottom = origin[0] + column * pitch[0], origin[1] + row * pitch[1]
        free = db.Region(db.Box(left, bottom, left + tile[0], bottom + tile[1])) & db.Region(polygons)
        while not free.is_empty():
            candidates = [on_grid(box) for polygon in free.each() for box in largest_rectangles(polygon, min_width)]
            candidates = [box for box in candidates if min(box.width(), box.height()) >= min_width]
            if not candidates:
                break
            best = max(candidates, key=lambda box: (box.area(), box.left, box.bottom))
            result.insert(best)
            free -= db.Region(best.enlarged(gap, gap))
    return result, len(tiles)


# ----------------------------------------------------------------------------
# Wires of the listed nets
# ----------------------------------------------------------------------------
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
#              rotation  mirror
ORIENTATIONS = {"N":  (0,       False),
                "W":  (1,       False),
                "S":  (2,       False),
                "E":  (3,       False),
                "FN": (2,       True),
                "FW": (1,       True),
                "FS": (0,       True),
                "FE": (3,       True)}
# A via that neither the DEF nor the LEF defines is taken as a square pad
# of this size on its own layer and the one above.
VIA_PAD = 0.3


def read_tech_lef(path):
    """Default widths and wire extensions of the routing layers, and the
    metal shapes of every fixed via, in um."""
    widths, extensions, vias = {}, {}, {}
    layer = via = via_layer = None
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "VIA" and len(words) > 2:
                via, via_layer = words[1], None
                vias[via] = []
            elif keyword == "LAYER" and via is not None:
                via_layer = words[1]
            elif keyword == "RECT" and via is not None:
                if via_layer in ROUTING_LAYERS:
                    vias[via].append((via_layer, *map(float, words[1:5])))
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "WIDTH" and layer in ROUTING_LAYERS and len(words) == 3:
                widths.setdefault(layer, float(words[1]))
            elif keyword == "WIREEXTENSION" and layer in ROUTING_LAYERS:
                extensions[layer] = float(words[1])
            elif keyword == "END" and len(words) > 1:
                if words[1] == via:
                    via = None
                elif words[1] == layer:
                    layer = None
    return widths, extensions, vias


def def_via(words):
    """Metal shapes of one via of the DEF's VIAS section, in DEF units."""
    shapes = []
    fields = {}
    for index, word in enumerate(words[:-1]):
        if word == "+":
            fields[words[index + 1]] = index + 2
            if words[index + 1] == "RECT" and words[index + 2] in ROUTING_LAYERS:
                values = [float(value) for value in words[index + 3:index + 11] if value not in "()"][:4]
                shapes.append((words[index + 2], *values))

    def numbers(key, count, default=None):
        start = fields.get(key)
        return [float(value) for value in words[start:start + count]] if start else default

    if "VIARULE" in fields:
        cut_x, cut_y = numbers("CUTSIZE", 2)
        space_x, space_y = numbers("CUTSPACING", 2)
        enclosure = numbers("ENCLOSURE", 4)
        rows, columns = numbers("ROWCOL", 2, [1, 1])
        origin = numbers("ORIGIN", 2, [0, 0])
        offset = numbers("OFFSET", 4, [0, 0, 0, 0])
        bottom, _, top = words[fields["LAYERS"]:fields["LAYERS"] + 3]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        for layer, side in ((bottom, 0), (top, 2)):
            x = origin[0] + offset[side]
            y = origin[1] + offset[side + 1]
            grow_x = half_x + enclosure[side]
            grow_y = half_y + enclosure[side + 1]
            shapes.append((layer, x - grow_x, y - grow_y, x + grow_x, y + grow_y))
    return shapes


class Routes:
    """Routed shapes of a set of nets, merged by layer, read from a DEF."""

    def __init__(self, layout, widths, extensions, vias):
        self.layout = layout
        self.lef = (widths, extensions, vias)
        self.regions = {layer: db.Region() for layer in ROUTING_LAYERS}
        self.found = set()
        self.unknown_vias = {}
        self.diagonals = 0

    def read(self, path, names):
        section = None
        words = []
        keep = False
        self.units = None
        self.vias = {}
        self.rules = {}
        with open(path) as file:
            for line in file:
                stripped = line.strip()
                if section is None:
                    if stripped.startswith("UNITS DISTANCE MICRONS"):
                        self.set_units(float(stripped.split()[3]))
                    elif stripped.split(" ")[0] in ("VIAS", "NONDEFAULTRULES", "NETS"):
                        section = stripped.split()[0]
                        words = []
                elif stripped.startswith("END " + section):
                    section = None
                elif section == "VIAS":
                    words += stripped.replace(";", " ; ").split()
                    if stripped.endswith(";"):
                        self.vias[words[1]] = def_via(words)
                        words = []
                elif section == "NONDEFAULTRULES":
                    words += stripped.replace(";", " ; ").split()
                    if words[-1] == ";" and len(words) > 2:
                        self.rules[words[1]] = {words[index + 1]: float(words[index + 3])
                                                for index, word in enumerate(words[:-3])
                                                if word == "LAYER" and words[index + 2] == "WIDTH"}
                        words = []
                elif section == "NETS":
                    if stripped.startswith("- "):
                        keep = stripped.split()[1] in names
                        words = []
                    if keep:
                        words += stripped.replace(";", " ; ").split()
                        if words[-1] == ";":
                            self.found.add(words[1])
                            self.add_net(words[2:])
                            keep = False
        if self.units is None:
            sys.exit(f"fill: no UNITS DISTANCE MICRONS in {path}")
        for region in self.regions.values():
            region.merge()

    def set_units(self, units):
        widths, extensions, vias = self.lef
        self.units = units
        self.scale = db.DCplxTrans(1.0 / (units * self.layout.dbu))
        self.widths = {layer: width * units for layer, width in widths.items()}
        self.extensions = {layer: value * units for layer, value in extensions.items()}
        self.lef_vias = {name: [(layer, *(value * units for value in box)) for layer, *box in shapes]
                         for name, shapes in vias.items()}

    def add(self, layer, shape):
        if layer in self.regions:
            self.regions[layer].insert(db.Polygon(self.scale * shape))

    def add_via(self, name, layer, x, y, orientation):
        shapes = self.vias.get(name, self.lef_vias.get(name))
        if shapes is None:
            self.unknown_vias[name] = self.unknown_vias.get(name, 0) + 1
            above = ROUTING_LAYERS[min(ROUTING_LAYERS.index(layer) + 1, len(ROUTING_LAYERS) - 1)]
            half = VIA_PAD * self.units / 2
            shapes = [(layer, -half, -half, half, half), (above, -half, -half, half, half)]
        turn = db.DTrans(*ORIENTATIONS.get(orientation, (0, False)), x, y)
        for via_layer, left, bottom, right, top in shapes:
            self.add(via_layer, db.DPolygon(turn * db.DBox(left, bottom, right, top)))
        return {via_layer for via_layer, *_ in shapes}

    def add_net(self, words):
        rule = {}
        if "NONDEFAULTRULE" in words:
            rule = self.rules.get(words[words.index("NONDEFAULTRULE") + 1], {})
        layer = None
        taper = False
        points = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                layer, taper, points = words[index + 1], False, []
                index += 1
            elif word in ("+", ";"):
                layer = None
            elif layer is None:
                pass
            elif word == "TAPER":
                taper = True
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                taper = taper or word == "TAPERRULE"
                index += 1
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = points[-1][0] if values[0] == "*" else float(values[0])
                y = points[-1][1] if values[1] == "*" else float(values[1])
                extension = float(values[2]) if len(values) > 2 else None
                if points:
                    self.add_segment(layer, points[-1], (x, y, extension), rule, taper)
                points.append((x, y, extension))
                index = end
            elif word == "RECT":
                left, bottom, right, top = (float(value) for value in words[index + 2:index + 6])
                x, y = points[-1][:2]
                self.add(layer, db.DPolygon(db.DBox(x + left, y + bottom, x + right, y + top)))
                index += 6
            elif word == "VIRTUAL":
                end = words.index(")", index)
                values = words[index + 2:end]
                x = points[-1][0] if values[0] == "*" else float(values[0])
                y = points[-1][1] if values[1] == "*" else float(values[1])
                points.append((x, y, None))
                index = end
            elif points:
                orientation = words[index + 1] if words[index + 1] in ORIENTATIONS else None
                x, y = points[-1][:2]
                other = self.add_via(word, layer, x, y, orientation) - {layer}
                # A path that goes on after a via runs on the via's other layer
                if other:
                    layer = other.pop()
                points = [(x, y, None)]
                index += 1 if orientation else 0
            index += 1

    def add_segment(self, layer, start, stop, rule, taper):
        width = self.widths[layer] if taper or layer not in rule else rule[layer]
        default = self.extensions.get(layer, width / 2) if taper or not rule else width / 2
        (x0, y0, extension0), (x1, y1, extension1) = start, stop
        extension0 = default if extension0 is None else extension0
        extension1 = default if extension1 is None else extension1
        if x0 != x1 and y0 != y1:
            self.diagonals += 1
        path = db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], width, extension0, extension1)
        self.add(layer, path.polygon())


def off_metal(layout, top, region, layers, skipped, threads):
    """The parts of the region that lie off the given GDS layers."""
    metal = db.RecursiveShapeIterator(layout, top, [layout.find_layer(*layer) for layer in layers])
    metal.unselect_cells(list(skipped))
    tiles = db.TilingProcessor()
    tiles.dbu = layout.dbu
    tiles.threads = threads
    tiles.tile_size(200.0, 200.0)
    tiles.input("routes", region)
    tiles.input("metal", metal)
    outside = db.Region()
    tiles.output("outside", outside)
    tiles.queue("_output(outside, (routes & _tile) - metal, false)")
    tiles.execute("keep-out check")
    outside.merge()
    return outside


def listed_routes(arguments, layout, top, skipped, report):
    """Wires of the listed nets by layer, checked against the GDS."""
    started = time.time()
    with open(arguments.keepout_nets) as file:
        listed = [line.split() for line in file if line.strip() and not line.startswith("#")]
    names = {words[1] for words in listed}
    kinds = {}
    for words in listed:
        kinds[words[0]] = kinds.get(words[0], 0) + 1
    routes = Routes(layout, *read_tech_lef(arguments.tech_lef))
    routes.read(arguments.def_file, names)
    missing = names - routes.found
    if missing:
        sys.exit(f"fill: {len(missing)} listed nets not in {arguments.def_file}, such as {sorted(missing)[0]}")
    counts = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    line = f"keep-out   {len(names)} nets ({counts}), {time.time() - started:.1f} s to read"
    if routes.unknown_vias:
        line += f", {sum(routes.unknown_vias.values())} vias of {len(routes.unknown_vias)} unknown kinds as pads"
    if routes.diagonals:
        line += f", {routes.diagonals} diagonal segments"
    print(f"fill: {line}", flush=True)
    report.append(line)

    # Every derived shape must lie on the routed metal of the GDS, or the
    # DEF, the LEF or the reading of either is not that of this layout.
    failed = []
    for name, region in routes.regions.items():
        if region.is_empty():
            continue
        number = PATTERNS[name][0]
        outside = off_metal(layout, top, region, metal_layers_of(layout, number), skipped, arguments.threads)
        share = outside.area() / region.area()
        line = (f"keep-out   {name:<10} {region.area() * layout.dbu ** 2:>11.1f} um2 of wire, "
                f"{outside.area() * layout.dbu ** 2:9.3f} um2 off the GDS metal ({100 * share:.4f} %)")
        print(f"fill: {line}", flush=True)
        report.append(line)
        if share > arguments.keepout_mismatch:
            worst = max(outside.each(), key=lambda polygon: polygon.area())
            failed.append(f"{name} at {worst.bbox().to_dtype(layout.dbu).center()}")
    if failed:
        sys.exit(f"fill: listed nets' wires off the GDS metal on {', '.join(failed)}")
    return routes.regions


def main():
    arguments = parse_arguments()
    started = time.time()
    rules = read_rules()
    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"fill: no cell {arguments.top} in {arguments.input}")
    die = top.bbox_per_layer(layout.layer(*BOUNDARY))
    if die.empty():
        sys.exit(f"fill: {arguments.top} has no boundary on {BOUNDARY}")

    spaces = dict(item.split("=") for item in arguments.space)
    unknown = set(spaces) - set(PATTERNS)
    if unknown:
        sys.exit(f"fill: no fill layer {', '.join(sorted(unknown))}")

    # Macros, rows and pins
    boundary = layout.layer(*BOUNDARY)
    macro_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name in arguments.macros}
    row_cells = {cell.cell_index() for cell in layout.each_cell()
                 if not cell.shapes(boundary).is_empty() and cell.cell_index() != top.cell_index()} - macro_cells
    macros, row_bottom = db.Region(), die.top
    for instance in top.each_inst():
        if instance.cell_index in macro_cells:
            macros.insert(instance.bbox())
        elif instance.cell_index in row_cells:
            row_bottom = min(row_bottom, instance.bbox(boundary).bottom)
    edge = db.Region(die) - db.Region(die).sized(-1)
    pins = db.Region()
    for number, *_ in PATTERNS.values():
        index = layout.find_layer(number, 2)
        if index is not None:
            pins.insert(top.shapes(index))
    pins = pins.interacting(edge)
    print(f"fill: {macros.count()} macros, {pins.count()} edge pins, rows from {row_bottom * layout.dbu:.2f} um")

    inner = db.Region(die).sized(-um(arguments.edge_margin, layout))
    metal_area = inner - macros.sized(um(arguments.macro_halo, layout)) - pins.sized(um(arguments.pin_clearance, layout))
    outlines = db.RecursiveShapeIterator(layout, top, layout.layer(*BOUNDARY))
    outlines.min_depth = 1
    front_area = inner - macros.sized(um(arguments.macro_margin, layout))

    report = []
    keepout = {}
    if arguments.keepout_nets:
        keepout = listed_routes(arguments, layout, top, macro_cells | row_cells, report)

    for name in arguments.layers:
        number, *values = PATTERNS[name]
        tile, gap, min_width, max_width = (um(rules.get(value, value), layout) for value in values)
        if not min_width <= tile <= max_width:
            sys.exit(f"fill: {name} tile {tile} outside the widths {min_width} to {max_width}")
        tile_x = tile_y = tile
        layer_started = time.time()
        origin = (die.left, die.bottom)

        if name == "Activ":
            obstacles = [(outlines.dup(), 0)]
            obstacles += [(shapes_of(layout, top, layers, arguments.macros), um(rules[key], layout))
                          for layers, key in ACTIV_SPACES]
            area = front_area
        elif name == "GatPoly":
            obstacles = [(outlines.dup(), 0)]
            obstacles += [(shapes_of(layout, top, layers, arguments.macros), um(rules[key], layout))
                          for layers, key in GATPOLY_SPACES]
            activ_fill = layout.find_layer(1, FILL_DATATYPE)
            if activ_fill is not None:
                obstacles.append((db.RecursiveShapeIterator(layout, top, activ_fill), um(rules["GFil_d"], layout)))
            area = front_area
        else:
            own_rule, trans_rule = METAL_SPACES.get(name, METAL_RULES)
            space = float(spaces.get(name, rules[own_rule]))
            if space < rules[own_rule]:
                sys.exit(f"fill: {name} space {space} below the rule {own_rule} of {rules[own_rule]}")
            obstacles = [(shapes_of(layout, top, metal_layers_of(layout, number), arguments.macros), um(space, layout)),
                         (shapes_of(layout, top, [TRANS], arguments.macros), um(rules[trans_rule], layout))]
            area = metal_area
            if keepout and name in arguments.keepout_space:
                obstacles.append((keepout[name], um(arguments.keepout_space[name], layout)))
                adjacent = arguments.keepout_adjacent[name]
                position = ROUTING_LAYERS.index(name)
                for neighbour in ROUTING_LAYERS[max(position - 1, 0):position + 2]:
                    if adjacent > 0 and neighbour != name:
                        obstacles.append((keepout[neighbour], um(adjacent, layout)))
            # Metal1 fill goes between the rails, so its pattern follows the
            # rows: one piece a row, centred on it.
            if name == "Metal1":
                tile_y = um(arguments.row_height, layout) - gap
                origin = (die.left, row_bottom + gap // 2)

        nofill = [(number, NOFILL_DATATYPE)] + ([NO_METAL_FILL] if number not in (1, 5) else [])
        blocked = db.Region() + shapes_of(layout, top, nofill, arguments.macros)
        fill, rebuilt = fill_layer(layout, top, area - blocked, obstacles, (tile_x, tile_y, gap, min_width), origin,
                                   arguments.threads, um(arguments.tile, layout))
        top.shapes(layout.layer(number, FILL_DATATYPE)).insert(fill)
        seconds = time.time() - layer_started
        fill_area = fill.area() * layout.dbu ** 2
        line = (f"{name:<10} {fill.count():>9} pieces {fill_area:>13.1f} um2 "
                f"{100 * fill_area / (die.area() * layout.dbu ** 2):6.2f} % of the die {rebuilt:>6} tiles as rectangles "
                f"{seconds:7.1f} s")
        print(f"fill: {line}", flush=True)
        report.append(line)

    layout.write(arguments.output)
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    summary = f"total {time.time() - started:.1f} s, peak memory {memory:.0f} MB, {arguments.threads} threads"
    print(f"fill: {summary}")
    if arguments.report:
        with open(arguments.report, "w") as file:
            file.write("\n".join(report + [summary]) + "\n")


if __name__ == "__main__":
    main()
