#!/usr/bin/env python3
# ============================================================================
# fill_timing.py : fill capacitance bound and timing with fill
# ============================================================================
import argparse
import json
import re
import sys
from collections import defaultdict

SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
RULE_LAYERS = {"Metal1": 1, "Metal2": 2, "Metal3": 3, "Metal4": 4, "Metal5": 5}
FILL_SPACING_UM = 0.42


# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------
def read_rules(path):
    """Capacitance tables of every layer: {number: {title: [(distance, coupling, fringe)]}}."""
    tables = defaultdict(dict)
    title = None
    for line in open(path):
        line = line.strip()
        heading = re.fullmatch(r"Metal (\d+) ((?:OVER|UNDER) \d+(?: UNDER \d+)?)", line)
        if heading:
            title = heading.group(2)
            layer = int(heading.group(1))
            tables[layer][title] = []
            continue
        if line.startswith("Metal ") or line.startswith("END DIST"):
            title = None
            continue
        if title is None:
            continue
        fields = line.split()
        if len(fields) == 4 and not line.startswith("DIST"):
            distance, coupling, fringe, _ = (float(field) for field in fields)
            tables[layer][title].append((distance, coupling, fringe))
    return tables


def layer_bound(tables, spacing):
    """Largest capacitance per um that fill at the given spacing can add to a wire.

    OpenRCX takes coupling and fringe per side of the wire. With fill on both
    sides the wire has at most 2 (coupling + fringe) at the table distance at
    or below the spacing, under the plates that give the most. Without fill it
    has at least 2 fringe at any distance from the spacing out, over the
    plates that give the least.
    """
    with_fill, with_fill_table = 0.0, None
    without_fill, without_fill_table = None, None
    for title, rows in tables.items():
        if not rows:
            continue
        near = [row for row in rows if row[0] <= spacing + 1e-9]
        if near:
            distance, coupling, fringe = near[-1]
            if 2 * (coupling + fringe) > with_fill:
                with_fill, with_fill_table = 2 * (coupling + fringe), f"{title} at {distance}"
        for distance, coupling, fringe in rows:
            if distance + 1e-9 >= spacing and (without_fill is None or 2 * fringe < without_fill):
                without_fill, without_fill_table = 2 * fringe, f"{title} at {distance}"
    return {"added_pf_per_um": with_fill - without_fill,
            "with_fill_pf_per_um": with_fill, "with_fill_table": with_fill_table,
            "without_fill_pf_per_um": without_fill, "without_fill_table": without_fill_table}


def bounds(rules_path, spacing):
    tables = read_rules(rules_path)
    found = {}
    for layer, number in RULE_LAYERS.items():
        if number not in tables:
            sys.exit(f"fill_timing: {rules_path} has no tables for {layer}")
        found[layer] = layer_bound(tables[number], spacing[layer])
        found[layer]["spacing_um"] = spacing[layer]
    return found


# ----------------------------------------------------------------------------
# Routed lengths
# ----------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")


def routed_lengths(def_path):
    """Routed length per net and layer (um), and the nets marked as clock."""
    lengths = defaultdict(lambda: defaultdict(float))
    clock_nets = set()
    units = 1000.0
    in_nets = False
    net = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(def_path) as source:
        for line in source:
            if not in_nets:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = plain(text.split()[1])
            if net is None:
                continue
            if "+ USE CLOCK" in text:
                clock_nets.add(net)
            wire = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if not wire or wire.group(1) not in SIGNAL_LAYERS or "RECT" in wire.group(2):
                continue
            points = point.findall(wire.group(2))
            last = None
            for x_text, y_text in points:
                x = last[0] if x_text == "*" else float(x_text)
                y = last[1] if y_text == "*" else float(y_text)
                if last is not None:
                    lengths[net][wire.group(1)] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
    return lengths, clock_nets


# ----------------------------------------------------------------------------
# Fill shapes
# ----------------------------------------------------------------------------
# GDS layer numbers of the metal fill, on the fill datatype. Activ and
# GatPoly fill have no layer in the extraction rules and are left out.
FILL_DATATYPE = 22
FILL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}


def fill_shapes(gds_path):
    """Fill of every metal layer as boxes (um), with any other polygon cut into boxes."""
    import klayout.db as db
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    names = list(FILL_LAYERS)
    for index, name in enumerate(names):
        layer_map.map(db.LayerInfo(FILL_LAYERS[name], FILL_DATATYPE), index)
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(gds_path, options)
    if len(layout.top_cells()) != 1:
        sys.exit(f"fill_timing: {gds_path} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    shapes = {name: [] for name in names}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        name = next(name for name in names if FILL_LAYERS[name] == info.layer)
        for item in db.Region(top.begin_shapes_rec(layer_index)).decompose_trapezoids_to_region().each():
            if not item.is_box():
                sys.exit(f"fill_timing: {name} fill of {gds_path} is not Manhattan")
            box = item.bbox()
            shapes[name].append((box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu))
    return shapes, top.dbbox()


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
def rewrite_spef(spef_in, spef_out, added):
    """Copy a SPEF, adding each net's fill capacitance to its ground capacitances.

    The addition is spread over the net's nodes in proportion to their ground
    capacitance, so that the wire's resistance sees it as the extraction's own
    capacitance would. Values stay in the file's capacitance unit, so the
    corner's scale of C_UNIT applies to them too.
    """
    names = {}
    counts = {"nets": 0, "nets_with_fill": 0, "nets_without_ground": 0, "added_pf": 0.0}
    with open(spef_in) as source, open(spef_out, "w") as target:
        block = []
        for line in source:
            if line.startswith("*D_NET"):
                block = [line]
                continue
            if block:
                block.append(line)
                if line.startswith("*END"):
                    target.writelines(rewrite_net(block, names, added, counts))
                    block = []
                continue
            mapped = re.match(r"^(\*\d+) (\S+)", line)
            if mapped and not line.startswith("*D_NET"):
                names[mapped.group(1)] = plain(mapped.group(2))
            target.write(line)
    return counts


def rewrite_net(block, names, added, counts):
    head = block[0].split()
    net = names.get(head[1], plain(head[1]))
    counts["nets"] += 1
    extra = added.get(net, 0.0)
    if extra <= 0:
        return block
    counts["nets_with_fill"] += 1
    counts["added_pf"] += extra
    grounds = []
    section = None
    for index, line in enumerate(block):
        if line.startswith("*"):
            section = line.split()[0]
            continue
        fields = line.split()
        if section == "*CAP" and len(fields) == 3:
            grounds.append((index, fields, float(fields[2])))
    if not grounds:
        counts["nets_without_ground"] += 1
        return block
    total = sum(value for _, _, value in grounds)
    for index, fields, value in grounds:
        share = value / total if total > 0 else 1.0 / len(grounds)
        block[index] = f"{fields[0]} {fields[1]} {value + extra * share:.6g}\n"
    block[0] = f"*D_NET {head[1]} {float(head[2]) + extra:.6g}\n"
    return block


def added_capacitance(lengths, layer_bounds, only=None):
    added = {}
    for net, per_layer in lengths.items():
        if only is not None and net not in only:
            continue
        added[net] = sum(length * layer_bounds[layer]["added_pf_per_um"] for layer, length in per_layer.items())
    return added


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def read_session(path):
    """Worst slack and endpoint of a timing session by parasitics and side."""
    rows = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and fields[0] == "worst":
            rows[(fields[1], fields[2])] = (float(fields[3]), fields[4])
    return rows


def signoff_worst(tsv):
    worst = {}
    for line in open(tsv):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
    return worst


def report(args):
    summary = json.load(open(args.summary))
    extraction = json.load(open(args.extracted)) if args.extracted else None
    final = "extracted" if extraction else "bound"
    lines = [f"Timing with fill, revision {args.revision}", ""]
    lines.append("Bound on the capacitance that fill can add per um of routed wire, nominal:")
    lines.append(f"  {'layer':<8} {'spacing um':>10} {'added fF/um':>12} {'with fill':>10} {'without':>10}  tables")
    for layer in SIGNAL_LAYERS:
        bound = summary["bounds"][layer]
        lines.append(f"  {layer:<8} {bound['spacing_um']:>10.2f} {bound['added_pf_per_um'] * 1e3:>12.4f} "
                     f"{bound['with_fill_pf_per_um'] * 1e3:>10.4f} {bound['without_fill_pf_per_um'] * 1e3:>10.4f}  "
                     f"{bound['with_fill_table']} / {bound['without_fill_table']}")
    lines.append("")
    for name, counts in summary["spef"].items():
        lines.append(f"  {name}: {counts['nets_with_fill']} of {counts['nets']} nets, "
                     f"{counts['added_pf']:.1f} pF added before the corner's scale")
    if extraction:
        lines.append(f"  extraction with fill of {args.fill_gds}:")
        for corner, counts in extraction["spef"].items():
            lines.append(f"    {corner}: {counts['nets']} nets, {counts['signoff_pf']:.1f} pF without fill and "
                         f"{counts['fill_pf']:.1f} pF with it before the corner's scale, "
                         f"{counts['clock_nets']} clock nets")
    lines.append("")
    lines.append(f"  {'mode':<6} {'corner':<16} {'check':<6} {'sign-off':>9} {'session':>9} {'bound':>9} "
                 f"{'bound clk':>9} {'extracted':>9} {'extr clk':>9} {'with fill':>9}  endpoint with fill")
    failed = []
    variants = ["signoff", "bound", "bound_clock", "again"] + (["extracted", "extracted_clock"] if extraction else [])
    for session in args.session:
        mode, corner, log, tsv = session.split(",")
        rows = read_session(log)
        reference = signoff_worst(tsv)
        for side, check in (("max", "setup"), ("min", "hold")):
            missing = [variant for variant in variants if (variant, side) not in rows]
            if missing or side not in reference:
                failed.append(f"{mode} {corner} {check}: no figure for {', '.join(missing) or 'the sign-off'}")
                continue
            slack = {variant: rows[(variant, side)][0] for variant in variants}
            end = {variant: rows[(variant, side)][1] for variant in variants}
            worse = final if side == "max" or slack[final] <= slack[final + "_clock"] else final + "_clock"
            extracted_text = (f"{slack['extracted']:>9.3f} {slack['extracted_clock']:>9.3f}" if extraction
                              else f"{'-':>9} {'-':>9}")
            lines.append(f"  {mode:<6} {corner:<16} {check:<6} {reference[side]:>9.3f} {slack['signoff']:>9.3f} "
                         f"{slack['bound']:>9.3f} {slack['bound_clock']:>9.3f} {extracted_text} "
                         f"{slack[worse]:>9.3f}  {end[worse]}")
            if abs(slack["signoff"] - reference[side]) > args.tolerance:
                failed.append(f"{mode} {corner} {check}: session {slack['signoff']:.4f} against sign-off {reference[side]:.4f}")
            if abs(slack["again"] - slack["signoff"]) > 1e-4:
                failed.append(f"{mode} {corner} {check}: the sign-off parasitics read again give "
                              f"{slack['again']:.4f}, not {slack['signoff']:.4f}")
            if slack[worse] < 0:
                failed.append(f"{mode} {corner} {check}: {slack[worse]:.3f} ns with fill at {end[worse]}")
    lines.append("")
    lines.append(f"With fill is the {'extraction with fill' if extraction else 'bound'}: setup with fill on every")
    lines.append("net, hold the worse of fill on every net and fill on the clock nets alone.")
    lines.extend(f"FAIL {line}" for line in failed)
    lines.append("fill timing: " + ("FAIL" if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    open(args.out, "w").write(text)
    print(text, end="")
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def parasitics(args):
    spacing = {layer: FILL_SPACING_UM for layer in SIGNAL_LAYERS}
    for item in args.spacing:
        layer, value = item.split("=")
        spacing[layer] = float(value)
    layer_bounds = bounds(args.rules, spacing)
    lengths, clock_nets = routed_lengths(args.def_file)
    if not lengths:
        sys.exit(f"fill_timing: no routed wire in {args.def_file}")
    summary = {"bounds": layer_bounds, "clock_nets": len(clock_nets), "spef": {}}
    for spef in args.spef:
        corner, source = spef.split("=")
        for suffix, only in (("", None), ("_clock", clock_nets)):
            name = f"{corner}_bound{suffix}"
            counts = rewrite_spef(source, f"{args.out_dir}/{name}.spef", added_capacitance(lengths, layer_bounds, only))
            if counts["nets_with_fill"] == 0:
                sys.exit(f"fill_timing: no net of {source} took fill capacitance")
            summary["spef"][name] = counts
    json.dump(summary, open(f"{args.out_dir}/summary.json", "w"), indent=1)


def read_name_map(path):
    names = {}
    with open(path) as source:
        for line in source:
            if line.startswith("*D_NET"):
                break
            mapped = re.match(r"^(\*\d+) (\S+)", line)
            if mapped:
                names[mapped.group(1)] = mapped.group(2)
    return names


def net_blocks(path):
    """Each *D_NET block of a SPEF by its net's index."""
    blocks = {}
    block = None
    with open(path) as source:
        for line in source:
            if line.startswith("*D_NET"):
                block = [line]
            elif block is not None:
                block.append(line)
                if line.startswith("*END"):
                    blocks[block[0].split()[1]] = block
                    block = None
    return blocks


def extracted(args):
    """Per-corner copies of the extraction with fill, whole and on clock nets alone.

    The extraction with fill is nominal. Each corner takes the capacitance
    unit of its own sign-off parasitics, which holds the corner's RC scale.
    """
    _, clock_nets = routed_lengths(args.def_file)
    names = read_name_map(args.fill_spef)
    summary = {"clock_nets": len(clock_nets), "spef": {}}
    for spef in args.spef:
        corner, source = spef.split("=")
        if read_name_map(source) != names:
            sys.exit(f"fill_timing: {source} and {args.fill_spef} name their nets differently")
        unit = next(line for line in open(source) if line.startswith("*C_UNIT"))
        if not any(line.startswith("*C_UNIT 1 PF") for line in open(args.fill_spef) if line.startswith("*C_UNIT")):
            sys.exit(f"fill_timing: {args.fill_spef} is not in the extraction's own unit")
        with open(args.fill_spef) as origin, open(f"{args.out_dir}/{corner}_extracted.spef", "w") as target:
            for line in origin:
                target.write(unit if line.startswith("*C_UNIT") else line)
        filled = net_blocks(args.fill_spef)
        clock_indices = {index for index, name in names.items() if plain(name) in clock_nets}
        counts = {"nets": 0, "clock_nets": 0, "signoff_pf": 0.0, "fill_pf": 0.0}
        with open(source) as origin, open(f"{args.out_dir}/{corner}_extracted_clock.spef", "w") as target:
            block = None
            for line in origin:
                if line.startswith("*D_NET"):
                    block = [line]
                    continue
                if block is None:
                    target.write(line)
                    continue
                block.append(line)
                if not line.startswith("*END"):
                    continue
                index = block[0].split()[1]
                counts["nets"] += 1
                if index not in filled:
                    sys.exit(f"fill_timing: net {names.get(index, index)} is missing from {args.fill_spef}")
                counts["signoff_pf"] += float(block[0].split()[2])
                counts["fill_pf"] += float(filled[index][0].split()[2])
                if index in clock_indices:
                    counts["clock_nets"] += 1
                    block = filled[index]
                target.writelines(block)
                block = None
        if counts["clock_nets"] == 0:
            sys.exit("fill_timing: no clock net was found in the parasitics")
        summary["spef"][corner] = counts
    json.dump(summary, open(f"{args.out_dir}/extracted.json", "w"), indent=1)


def fill_list(args):
    """The metal fill of a GDS as one box a line: LAYER X0 Y0 X1 Y1 in nm."""
    shapes, _ = fill_shapes(args.gds)
    count = 0
    with open(args.out, "w") as target:
        for layer in FILL_LAYERS:
            for left, bottom, right, top in shapes[layer]:
                target.write(f"{layer} {round(left * 1000)} {round(bottom * 1000)} {round(right * 1000)} {round(top * 1000)}\n")
                count += 1
    if count == 0:
        sys.exit(f"fill_timing: {args.gds} has no metal fill on datatype {FILL_DATATYPE}")
    print(f"fill shapes: {count} " + " ".join(f"{layer}={len(shapes[layer])}" for layer in FILL_LAYERS))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    spef = commands.add_parser("parasitics")
    spef.add_argument("--rules", required=True)
    spef.add_argument("--def", dest="def_file", required=True)
    spef.add_argument("--spef", action="append", required=True, help="CORNER=PATH")
    spef.add_argument("--spacing", action="append", default=[], help="LAYER=UM")
    spef.add_argument("--out-dir", required=True)
    listing = commands.add_parser("fill")
    listing.add_argument("--gds", required=True)
    listing.add_argument("--out", required=True)
    extraction = commands.add_parser("extracted")
    extraction.add_argument("--fill-spef", required=True)
    extraction.add_argument("--def", dest="def_file", required=True)
    extraction.add_argument("--spef", action="append", required=True, help="CORNER=PATH")
    extraction.add_argument("--out-dir", required=True)
    summary = commands.add_parser("report")
    summary.add_argument("--summary", required=True)
    summary.add_argument("--session", action="append", required=True, help="MODE,CORNER,LOG,SIGNOFF_TSV")
    summary.add_argument("--revision", required=True)
    summary.add_argument("--extracted", help="summary of the extraction with fill")
    summary.add_argument("--fill-gds", default="")
    summary.add_argument("--tolerance", type=float, default=0.005)
    summary.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "parasitics":
        parasitics(args)
        return 0
    if args.command == "extracted":
        extracted(args)
        return 0
    if args.command == "fill":
        fill_list(args)
        return 0
    return report(args)


if __name__ == "__main__":
    sys.exit(main())
