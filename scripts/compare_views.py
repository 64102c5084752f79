#!/usr/bin/env python3
# ============================================================================
# compare_views.py : Liberty view arcs against the routed block's timing
# ============================================================================
import argparse
import bisect
import re
import sys
from collections import defaultdict

# Tolerance of an arc, the larger of the two against the routed value. Table
# interpolation stays within a few ps, so a larger miss points at a view made
# from the wrong corner, parasitics or constraints.
TOLERANCE_NS = 0.020
TOLERANCE_SHARE = 0.03

# Arcs that are internal checks of the clock pin, not boundary timing
NOT_COMPARED = {"min_pulse_width", "minimum_period"}

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------
def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError("unreadable Liberty text at offset %d" % position)
            return
        position = match.end()
        comment, string, symbol, _, word = match.groups()
        if comment is not None or (string is None and symbol is None and word is None):
            continue
        yield string[1:-1] if string is not None else (symbol if symbol is not None else word)


def parse_group(stream):
    """Statements up to the closing brace: (name, arguments, body or value)."""
    statements = []
    for token in stream:
        if token == "}":
            return statements
        name = token
        following = next(stream)
        if following == ":":
            value = next(stream)
            end = next(stream)
            if end != ";":
                raise ValueError("attribute %s ends with '%s'" % (name, end))
            statements.append((name, None, value))
        elif following == "(":
            arguments = []
            for token in stream:
                if token == ")":
                    break
                if token not in (",", "\\\n"):
                    arguments.append(token)
            after = next(stream)
            if after == "{":
                statements.append((name, arguments, parse_group(stream)))
            elif after == ";":
                statements.append((name, arguments, None))
            else:
                raise ValueError("statement %s is followed by '%s'" % (name, after))
        else:
            raise ValueError("statement %s is followed by '%s'" % (name, following))
    return statements


def numbers(text):
    return [float(item) for item in text.replace("\\", " ").replace(",", " ").split()]


def read_liberty(path):
    stream = tokens(open(path).read())
    if next(stream) != "library" or next(stream) != "(":
        raise ValueError("%s does not begin with a library group" % path)
    next(stream)
    next(stream)
    if next(stream) != "{":
        raise ValueError("%s: library group does not open" % path)
    library = parse_group(stream)

    templates = {}
    cells = []
    for name, arguments, body in library:
        if name == "lu_table_template":
            template = {"variables": [], "indices": {}}
            for key, _, value in body:
                if key.startswith("variable_"):
                    template["variables"].append(value)
            for key, values, _ in body:
                if key.startswith("index_"):
                    template["indices"][key] = numbers(" ".join(values))
            templates[arguments[0]] = template
        elif name == "cell":
            cells.append((arguments[0], body))
    if len(cells) != 1:
        raise ValueError("%s holds %d cells, not one" % (path, len(cells)))

    pins = {}

    def collect(body):
        for name, arguments, inner in body:
            if name == "bus" and inner is not None:
                collect(inner)
            elif name == "pin" and inner is not None:
                pins[arguments[0]] = read_pin(inner, templates)
    collect(cells[0][1])
    return cells[0][0], pins


def read_pin(body, templates):
    pin = {"direction": None, "capacitance": 0.0, "arcs": []}
    for name, arguments, inner in body:
        if name == "direction":
            pin["direction"] = inner
        elif name == "capacitance":
            pin["capacitance"] = float(inner)
        elif name == "timing" and inner is not None:
            arc = {"related": None, "type": None, "early": False, "tables": {}}
            for key, table_arguments, value in inner:
                if key == "related_pin":
                    arc["related"] = value
                elif key == "timing_type":
                    arc["type"] = value
                elif key == "sdf_cond":
                    arc["early"] = True
                elif isinstance(value, list):
                    arc["tables"][key] = read_table(table_arguments[0], value, templates)
            pin["arcs"].append(arc)
    return pin


def read_table(template_name, body, templates):
    if template_name == "scalar":
        return {"variables": [], "indices": [], "values": [numbers(" ".join(args))[0]
                                                          for key, args, _ in body if key == "values"]}
    template = templates[template_name]
    indices = dict(template["indices"])
    values = None
    for key, arguments, _ in body:
        if key.startswith("index_"):
            indices[key] = numbers(" ".join(arguments))
        elif key == "values":
            values = [numbers(row) for row in arguments]
    axes = [indices["index_%d" % (number + 1)] for number in range(len(template["variables"]))]
    return {"variables": template["variables"], "indices": axes, "values": values}


# ----------------------------------------------------------------------------
# Table lookup
# ----------------------------------------------------------------------------
def segment(axis, point):
    """Index of the lower grid point of the segment used, and whether the
    point lies outside the axis."""
    if len(axis) == 1:
        return 0, False
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return index, point < axis[0] - 1e-12 or point > axis[-1] + 1e-12


def linear(axis, values, point):
    index, outside = segment(axis, point)
    if len(axis) == 1:
        return values[0], outside
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index]), outside


def curvature_error(axis, values, point):
    """Error of linear interpolation at the point, estimated from the second
    divided difference over the segment and its next grid point."""
    if len(axis) < 3:
        return 0.0
    index, _ = segment(axis, point)
    third = index + 2 if index + 2 < len(axis) else index - 1
    x0, x1, x2 = axis[index], axis[index + 1], axis[third]
    first = (values[index + 1] - values[index]) / (x1 - x0)
    second = ((values[third] - values[index + 1]) / (x2 - x1) - first) / (x2 - x0)
    return abs(second * (point - x0) * (point - x1))


def interpolation_error(table, operating_point):
    variables = table["variables"]
    if not variables:
        return 0.0
    points = [operating_point[variable] for variable in variables]
    if len(variables) == 1:
        values = table["values"][0] if len(table["values"]) == 1 else [row[0] for row in table["values"]]
        return curvature_error(table["indices"][0], values, points[0])
    row = min(range(len(table["indices"][0])), key=lambda index: abs(table["indices"][0][index] - points[0]))
    column = min(range(len(table["indices"][1])), key=lambda index: abs(table["indices"][1][index] - points[1]))
    return (curvature_error(table["indices"][1], table["values"][row], points[1])
            + curvature_error(table["indices"][0], [values[column] for values in table["values"]], points[0]))


def lookup(table, operating_point):
    """Table value at the operating point, bilinear, and whether it was
    extrapolated."""
    variables = table["variables"]
    if not variables:
        return table["values"][0], False
    points = [operating_point[variable] for variable in variables]
    if len(variables) == 1:
        values = table["values"][0] if len(table["values"]) == 1 else [row[0] for row in table["values"]]
        return linear(table["indices"][0], values, points[0])
    rows = [linear(table["indices"][1], row, points[1]) for row in table["values"]]
    value, outside = linear(table["indices"][0], [row[0] for row in rows], points[0])
    return value, outside or any(row[1] for row in rows)


# ----------------------------------------------------------------------------
# Routed timing of one corner
# ----------------------------------------------------------------------------
def number(text):
    return None if text == "-" else float(text)


def read_routed(path):
    routed = {"corner": None, "ports": {}, "finished": False}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "corner":
            routed["corner"] = fields[1]
        elif kind == "clock" and len(fields) == 8:
            routed["ports"][fields[1]] = {"kind": "clock", "clock": fields[2], "slew": float(fields[4]),
                                          "tree": (float(fields[6]), float(fields[7]))}
        elif kind == "input" and len(fields) == 11:
            routed["ports"][fields[1]] = {"kind": "input", "clock": fields[2], "slew": float(fields[4]),
                                          "setup": (number(fields[6]), number(fields[7])),
                                          "hold": (number(fields[9]), number(fields[10]))}
        elif kind == "output" and len(fields) == 11:
            routed["ports"][fields[1]] = {"kind": "output", "clock": fields[2], "load": float(fields[4]),
                                          "late": (number(fields[6]), number(fields[7])),
                                          "early": (number(fields[9]), number(fields[10]))}
        elif kind == "untimed" and len(fields) == 3:
            routed["ports"][fields[1]] = {"kind": "untimed", "direction": fields[2]}
        elif kind == "end":
            routed["finished"] = True
        else:
            raise ValueError("%s: unreadable line '%s'" % (path, line.strip()))
    return routed


# ----------------------------------------------------------------------------
# Comparison of one corner
# ----------------------------------------------------------------------------
EDGES = ("rise", "fall")


def view_arcs(pin_name, pin, failures):
    """The view's arcs of one pin as {(kind, clock, edge): table}."""
    arcs = {}
    for arc in pin["arcs"]:
        if arc["type"] in NOT_COMPARED:
            continue
        if arc["type"] == "rising_edge":
            kind = "clock to output, early" if arc["early"] else "clock to output, late"
            names = ("cell_rise", "cell_fall")
        elif arc["type"] in ("setup_rising", "hold_rising"):
            kind = arc["type"].split("_")[0]
            names = ("rise_constraint", "fall_constraint")
        elif arc["type"] in ("max_clock_tree_path", "min_clock_tree_path"):
            kind = "clock tree, " + arc["type"].split("_")[0]
            names = ("cell_rise",)
        else:
            failures.append("%s: arc of type %s related to %s is not compared" % (pin_name, arc["type"], arc["related"]))
            continue
        for edge, name in zip(EDGES, names):
            if name not in arc["tables"]:
                continue
            key = (kind, arc["related"] or pin_name, edge)
            if key in arcs:
                failures.append("%s: two %s arcs (%s, %s)" % (pin_name, kind, key[1], edge))
            arcs[key] = arc["tables"][name]
    return arcs


def routed_arcs(name, port, ports, pin_capacitance):
    """The routed block's values of one port as {(kind, clock, edge): (value,
    operating point)}. An output's table is indexed by the whole net that the
    block drives, from the pin's own capacitance up, so the constraints' load
    is added to it."""
    arcs = {}
    if port["kind"] == "clock":
        point = {"input_net_transition": port["slew"], "related_pin_transition": port["slew"]}
        arcs[("clock tree, min", name, "rise")] = (port["tree"][0], point)
        arcs[("clock tree, max", name, "rise")] = (port["tree"][1], point)
        return arcs
    if port["kind"] == "untimed":
        return arcs
    clock_pin = [pin for pin, other in ports.items() if other["kind"] == "clock" and other["clock"] == port["clock"]]
    clock_slew = ports[clock_pin[0]]["slew"] if clock_pin else 0.0
    related = clock_pin[0] if clock_pin else port["clock"]
    if port["kind"] == "input":
        point = {"related_pin_transition": clock_slew, "constrained_pin_transition": port["slew"]}
        kinds = (("setup", port["setup"]), ("hold", port["hold"]))
    else:
        point = {"input_net_transition": clock_slew, "total_output_net_capacitance": pin_capacitance + port["load"]}
        kinds = (("clock to output, late", port["late"]), ("clock to output, early", port["early"]))
    for kind, values in kinds:
        for edge, value in zip(EDGES, values):
            if value is not None:
                arcs[(kind, related, edge)] = (value, point)
    return arcs


def compare_corner(label, library_path, routed_path, tolerance_ns, tolerance_share):
    failures = []
    rows = []
    extrapolated = []
    cell, pins = read_liberty(library_path)
    routed = read_routed(routed_path)
    if not routed["finished"]:
        failures.append("%s is unfinished" % routed_path)
        return rows, failures, extrapolated, []
    print("%s: view %s (cell %s) against routed timing %s (corner %s)"
          % (label, library_path, cell, routed_path, routed["corner"]))

    for name in sorted(set(routed["ports"]) - set(pins)):
        failures.append("%s: port %s of the routed block is not a pin of the view" % (label, name))
    untimed = []
    for name in sorted(pins):
        if name not in routed["ports"]:
            failures.append("%s: view pin %s is not a port of the routed block" % (label, name))
            continue
        port = routed["ports"][name]
        view = view_arcs(name, pins[name], failures)
        block = routed_arcs(name, port, routed["ports"], pins[name]["capacitance"])
        if not view and not block:
            untimed.append(name)
            continue
        if not view:
            failures.append("%s: view pin %s has no arc, while the routed block times it" % (label, name))
            continue
        for key in sorted(set(view) | set(block)):
            kind, related, edge = key
            if key not in view:
                failures.append("%s: %s %s of %s (%s) is missing from the view" % (label, kind, edge, name, related))
                continue
            if key not in block:
                failures.append("%s: the view's %s %s of %s (%s) has no routed path" % (label, kind, edge, name, related))
                continue
            value, point = block[key]
            try:
                expected, outside = lookup(view[key], point)
            except KeyError as missing:
                failures.append("%s: %s %s of %s: no operating point for %s" % (label, kind, edge, name, missing))
                continue
            if outside:
                extrapolated.append("%s %s %s" % (name, kind, edge))
            difference = expected - value
            tolerance = max(tolerance_ns, tolerance_share * abs(value))
            rows.append((kind, name, related, edge, expected, value, difference, tolerance,
                         interpolation_error(view[key], point)))
            if abs(difference) > tolerance + 1e-9:
                failures.append("%s: %s %s of %s: view %.4f ns, routed %.4f ns, %+.4f ns over the %.4f ns tolerance"
                                % (label, kind, edge, name, expected, value, difference, tolerance))
    return rows, failures, extrapolated, untimed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", required=True, metavar="LABEL=LIBERTY,ROUTED",
                        help="a Liberty view and the routed timing it is held to")
    parser.add_argument("--tolerance-ns", type=float, default=TOLERANCE_NS)
    parser.add_argument("--tolerance-share", type=float, default=TOLERANCE_SHARE)
    parser.add_argument("--detail", help="file for every compared arc")
    arguments = parser.parse_args()

    failures = []
    summary = []
    detail = []
    for item in arguments.corner:
        label, _, paths = item.partition("=")
        library_path, _, routed_path = paths.partition(",")
        try:
            rows, corner_failures, extrapolated, untimed = compare_corner(
                label, library_path, routed_path, arguments.tolerance_ns, arguments.tolerance_share)
        except (OSError, ValueError, KeyError, StopIteration) as error:
            failures.append("%s: cannot compare: %s" % (label, error))
            continue
        failures.extend(corner_failures)
        if not rows:
            failures.append("%s: no arc compared" % label)
        if extrapolated:
            print("%s: %d arcs looked up outside their table, e.g. %s" % (label, len(extrapolated), extrapolated[0]))
        print("%s: %d pins without an arc in the view and without a timed path in the block: %s"
              % (label, len(untimed), " ".join(untimed)))
        by_kind = defaultdict(list)
        for row in rows:
            by_kind[row[0]].append(row)
            detail.append((label,) + row)
        for kind in sorted(by_kind):
            worst = max(by_kind[kind], key=lambda row: abs(row[6]))
            over = sum(1 for row in by_kind[kind] if abs(row[6]) > row[7] + 1e-9)
            interpolation = max(row[8] for row in by_kind[kind])
            summary.append((label, kind, len(by_kind[kind]), worst[6], "%s %s" % (worst[1], worst[3]),
                            worst[4], worst[5], worst[7], over, interpolation))

    print()
    print("Liberty views against the routed block at the operating point of the constraints (ns);")
    print("difference is view minus routed, tolerance the larger of %.0f ps and %.0f %% of the routed value"
          % (arguments.tolerance_ns * 1000, arguments.tolerance_share * 100))
    print("and interpolation the largest error of the table lookups, estimated from the tables' curvature")
    print("%-6s %-24s %5s %10s  %-22s %9s %9s %9s %13s %5s" % ("corner", "arc", "arcs", "worst", "at", "view",
                                                              "routed", "tolerance", "interpolation", "over"))
    for label, kind, count, worst, where, view, block, tolerance, over, interpolation in summary:
        print("%-6s %-24s %5d %+10.4f  %-22s %9.4f %9.4f %9.4f %13.4f %5d" % (
            label, kind, count, worst, where, view, block, tolerance, interpolation, over))
    if arguments.detail:
        with open(arguments.detail, "w") as target:
            target.write("corner\tarc\tpin\tclock\tedge\tview\trouted\tdifference\ttolerance\tinterpolation\n")
            for label, kind, pin, related, edge, view, block, difference, tolerance, interpolation in detail:
                target.write("%s\t%s\t%s\t%s\t%s\t%.5f\t%.5f\t%+.5f\t%.5f\t%.5f\n"
                             % (label, kind, pin, related, edge, view, block, difference, tolerance, interpolation))
    print()
    for failure in failures:
        print("FAIL  %s" % failure)
    compared = sum(row[2] for row in summary)
    print("views against routed timing: %s (%d arcs compared, %d failed)"
          % ("FAIL" if failures else "pass", compared, len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
