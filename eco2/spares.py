#!/usr/bin/env python3
# ============================================================================
# spares.py : program word exchange on spare or new cells
# ============================================================================
"""Finds the decode of the scalar unit's program ROM in the routed ECO
netlist, works out which nets must see the exchanged program counter, maps
the correction onto spare cells near it, or onto new cells beside its logic,
and proves the edited decode against both program texts before any layout
edit."""

import argparse
import itertools
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import networkx

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "eco"))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))

import cones  # noqa: E402
from cones import Library, read_locations  # noqa: E402
from netlist import Netlist  # noqa: E402

SPARE = re.compile(r"^spare_(\w+?)_(inv|nand2|nand3|nor2|nor3|a21oi|o21ai|xor2|xnor2|mux2|buf|flop|tielo|tiehi)_(\d+)$")

# Exit status when no cut keeps the slack margin, so that a caller may try
# a smaller one
NO_CUT = 3

# Gates that a term may be built from, for its delay
TERM_KINDS = ["nand2", "nor2", "nand3", "nor3", "inv"]

# Gate kinds that the correction may use, as functions of their inputs in
# pin order
KINDS = {
    "buf":   (1, lambda a: a),
    "inv":   (1, lambda a: ~a),
    "nand2": (2, lambda a, b: ~(a & b)),
    "nand3": (3, lambda a, b, c: ~(a & b & c)),
    "nor2":  (2, lambda a, b: ~(a | b)),
    "nor3":  (3, lambda a, b, c: ~(a | b | c)),
    "xor2":  (2, lambda a, b: a ^ b),
    "xnor2": (2, lambda a, b: ~(a ^ b)),
    "mux2":  (3, lambda low, high, select: (low & ~select) | (high & select)),
}


# ----------------------------------------------------------------------------
# Program texts
# ----------------------------------------------------------------------------
def read_program(path, function, count):
    text = open(path).read()
    start = re.search(r"\bfunction\b[^;]*\b%s\s*\(" % re.escape(function), text)
    if start is None:
        sys.exit("%s: no function %s" % (path, function))
    body = text[start.end():text.index("endfunction", start.end())]
    words, default = {}, None
    for match in re.finditer(r"^\s*(?:\d+'d(\d+)|(default))\s*:\s*word\s*=\s*(.*?);\s*(?://.*)?$", body, re.M):
        word = re.sub(r"\s+", "", match.group(3))
        if match.group(2):
            default = word
        elif int(match.group(1)) in words:
            sys.exit("%s: program word %s is given twice" % (path, match.group(1)))
        else:
            words[int(match.group(1))] = word
    missing = [pc for pc in range(count) if pc not in words]
    if missing and default is None:
        sys.exit("%s: no word for pc %s and no default" % (path, missing[0]))
    return [words.get(pc, default) for pc in range(count)]


def exchange(old, new):
    """sigma(pc): the old pc whose word is the new word at pc."""
    sigma = []
    for pc, word in enumerate(new):
        if old[pc] == word:
            sigma.append(pc)
            continue
        sources = [source for source, text in enumerate(old) if text == word]
        if not sources:
            sys.exit("new program word at pc %d (%s) is no word of the old program" % (pc, word))
        sigma.append(sources[0])
    return sigma


# ----------------------------------------------------------------------------
# Covers of a correction term
# ----------------------------------------------------------------------------
def cover(table, bits):
    """Prime implicants (Quine-McCluskey) that cover the ones of a table,
    each as {bit: value}."""
    ones = [value for value in range(1 << bits) if table >> value & 1]
    terms = {(value, 0) for value in ones}
    primes = set()
    while terms:
        merged, used = set(), set()
        for (value, mask), (other, other_mask) in itertools.combinations(sorted(terms), 2):
            if mask == other_mask and bin(value ^ other).count("1") == 1:
                merged.add((value & other, mask | (value ^ other)))
                used.update({(value, mask), (other, other_mask)})
        primes |= terms - used
        terms = merged

    def covered(term):
        value, mask = term
        return {one for one in ones if one & ~mask == value & ~mask}

    chosen, left = [], set(ones)
    while left:
        best = max(sorted(primes), key=lambda term: (len(covered(term) & left), bin(term[1]).count("1")))
        chosen.append(best)
        left -= covered(best)
    return [{bit: value >> bit & 1 for bit in range(bits) if not mask >> bit & 1} for value, mask in chosen]


class Mapper:
    """Gates of the spare kinds for sums of products of the pc bits. Every
    signal is a (net, level) pair: level 1 means the net is high when the
    term is true."""

    def __init__(self):
        self.gates = []

    def gate(self, kind, inputs):
        net = "eco2_net_%d" % len(self.gates)
        self.gates.append({"kind": kind, "inputs": list(inputs), "output": net})
        return net

    def all_of(self, signals):
        """One signal that is true when every given signal is."""
        while len(signals) > 1 or not signals:
            high = [net for net, level in signals if level]
            low = [net for net, level in signals if not level]
            next_signals = []
            # NAND of true-high signals is low when all hold, NOR of
            # true-low signals is high when all hold
            for group in [high[i:i + 3] for i in range(0, len(high), 3)]:
                if len(group) == 1:
                    next_signals.append((group[0], 1))
                else:
                    next_signals.append((self.gate("nand%d" % len(group), group), 0))
            for group in [low[i:i + 3] for i in range(0, len(low), 3)]:
                if len(group) == 1:
                    next_signals.append((group[0], 0))
                else:
                    next_signals.append((self.gate("nor%d" % len(group), group), 1))
            if len(next_signals) == len(signals) and len(signals) > 1:
                # One high and one low signal left: invert the low one
                net, level = next((item for item in next_signals if not item[1]))
                next_signals.remove((net, level))
                next_signals.append((self.gate("inv", [net]), 1))
            signals = next_signals
        return signals[0]

    def any_of(self, signals):
        """One signal that is true when any given signal is."""
        while len(signals) > 1:
            high = [net for net, level in signals if level]
            low = [net for net, level in signals if not level]
            next_signals = []
            for group in [low[i:i + 3] for i in range(0, len(low), 3)]:
                if len(group) == 1:
                    next_signals.append((group[0], 0))
                else:
                    next_signals.append((self.gate("nand%d" % len(group), group), 1))
            for group in [high[i:i + 3] for i in range(0, len(high), 3)]:
                if len(group) == 1:
                    next_signals.append((group[0], 1))
                else:
                    next_signals.append((self.gate("nor%d" % len(group), group), 0))
            if len(next_signals) == len(signals):
                net, level = next((item for item in next_signals if not item[1]))
                next_signals.remove((net, level))
                next_signals.append((self.gate("inv", [net]), 1))
            signals = next_signals
        return signals[0]

    def term(self, cubes, bit_nets):
        products = [self.all_of([(bit_nets[bit], value) for bit, value in sorted(cube.items())]) for cube in cubes]
        return self.any_of(products)

    def corrected(self, net, term):
        """net XOR term, from an XOR2 or an XNOR2 as the term's level asks."""
        source, level = term
        return self.gate("xor2" if level else "xnor2", [net, source])


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
def read_slack(path, nets):
    """Worst setup slack through each net and the arrival at its driver on
    that path, by corner."""
    slack = defaultdict(dict)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields and fields[0] == "pin":
                continue
            if len(fields) != 4:
                sys.exit("%s:%d: not 'net corner slack arrival'" % (path, number))
            net, corner, value, arrival = fields
            if value == "none":
                continue
            try:
                slack[net][corner] = (float(value), float(arrival))
            except ValueError:
                sys.exit("%s:%d: slack or arrival is no number" % (path, number))
    corners = {corner for figures in slack.values() for corner in figures}
    missing = sorted(net for net in nets if set(slack.get(net, {})) != corners)
    if not corners or missing:
        sys.exit("%s: no timed path through %d cone nets, such as %s" % (path, len(missing), ", ".join(missing[:5])))
    return slack


def read_pin_slack(path, pins, corners):
    """Worst setup slack through each load pin and the arrival at it on that
    path, by corner, keyed by instance and pin name."""
    slack = defaultdict(dict)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0] != "pin":
                continue
            if len(fields) != 5 or "/" not in fields[1]:
                sys.exit("%s:%d: not 'pin instance/pin corner slack arrival'" % (path, number))
            _, name, corner, value, arrival = fields
            instance, pin = name.rsplit("/", 1)
            if value == "none":
                continue
            try:
                slack[(instance, pin)][corner] = (float(value), float(arrival))
            except ValueError:
                sys.exit("%s:%d: slack or arrival is no number" % (path, number))
    missing = sorted("%s/%s" % key for key in pins if set(slack.get(key, {})) != set(corners))
    if missing:
        sys.exit("%s: no timed path through %d load pins, such as %s" % (path, len(missing), ", ".join(missing[:5])))
    return slack


def decode_forms(change, full, tables, nets, usable, slack, corners, limit):
    """Ways to form a change term with at most one spare gate from nets of
    the decode: the net itself, a NAND of nets whose AND is the term (the
    gate is low when the term holds), or a NOR of nets whose OR is its
    complement. Nets of equal table form one group; the earliest forms are
    kept."""
    inverse = full ^ change
    group_of = defaultdict(list)
    for net in sorted(nets):
        if usable(net):
            group_of[tables[net]].append(net)

    def late(tables_used):
        if not slack:
            return {}
        return {corner: max(min(slack[net][corner][1] for net in group_of[table]) for table in tables_used)
                for corner in corners}

    forms = []
    for table, level in ((change, 1), (inverse, 0)):
        if table in group_of:
            forms.append({"kind": None, "level": level, "tables": [table]})
    above = sorted(table for table in group_of if table & change == change and table not in (full, change))
    below = sorted(table for table in group_of if table & change == 0 and table not in (0, inverse))
    for size in (2, 3):
        if size == 3 and len(forms) > 2:
            break
        for combination in itertools.combinations(above, size):
            product = full
            for table in combination:
                product &= table
            if product == change:
                forms.append({"kind": "nand%d" % size, "level": 0, "tables": list(combination)})
        for combination in itertools.combinations(below, size):
            union = 0
            for table in combination:
                union |= table
            if union == inverse:
                forms.append({"kind": "nor%d" % size, "level": 1, "tables": list(combination)})
    kept = []
    for level in (0, 1):
        options = [form for form in forms if form["level"] == level]
        for form in options:
            form["arrival"] = late(form["tables"])
            form["late"] = max(form["arrival"].values()) if form["arrival"] else 0.0
        kept += sorted(options, key=lambda form: (form["kind"] is not None, form["late"], len(form["tables"])))[:limit]
    def lateness(net):
        return max(slack[net][corner][1] for corner in corners) if slack else 0.0

    for form in kept:
        # Nets of a group within 0.1 ns of its earliest are equal choices
        form["groups"] = []
        for table in form["tables"]:
            earliest = min(lateness(net) for net in group_of[table])
            form["groups"].append([net for net in group_of[table] if lateness(net) <= earliest + 0.1])
    return kept


def read_delay_tables(path, masters):
    """Cell rise and fall tables of the given masters: for each master a list
    of (input slews, loads, values) in ns and pF, over all its arcs."""
    text = open(path).read()

    def block(start):
        depth = 0
        for index in range(text.index("{", start), len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    return start, index
        sys.exit("%s: unbalanced braces" % path)

    def numbers(quoted):
        return [float(value) for value in quoted.replace("\\", " ").replace('"', " ").replace(",", " ").split()]

    tables = {}
    for master in masters:
        match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(master), text)
        if match is None:
            sys.exit("%s: no cell %s" % (path, master))
        start, end = block(match.start())
        arcs = []
        for table in re.finditer(r"\b(cell_rise|cell_fall)\s*\(\s*\w+\s*\)\s*\{", text[start:end]):
            body = text[start + table.start():block(start + table.start())[1]]
            first = re.search(r"index_1\s*\(([^)]*)\)", body)
            second = re.search(r"index_2\s*\(([^)]*)\)", body)
            values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
            if not (first and second and values):
                sys.exit("%s: cell %s has a delay table without its indices or values" % (path, master))
            slews, loads = numbers(first.group(1)), numbers(second.group(1))
            rows = numbers(values.group(1))
            if len(rows) != len(slews) * len(loads):
                sys.exit("%s: cell %s has a delay table of the wrong size" % (path, master))
            arcs.append((slews, loads, [rows[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]))
        if not arcs:
            sys.exit("%s: cell %s has no delay tables" % (path, master))
        tables[master] = arcs
    return tables


def table_delay(arcs, slew, load):
    """Worst delay over the arcs, interpolated, and extrapolated at the ends."""
    def locate(axis, value):
        index = max(0, min(len(axis) - 2, next((i for i in range(len(axis) - 1) if value <= axis[i + 1]), len(axis) - 2)))
        low, high = axis[index], axis[index + 1]
        return index, (value - low) / (high - low) if high != low else 0.0

    worst = 0.0
    for slews, loads, rows in arcs:
        row, row_part = locate(slews, slew)
        column, column_part = locate(loads, load)
        low = rows[row][column] + (rows[row][column + 1] - rows[row][column]) * column_part
        high = rows[row + 1][column] + (rows[row + 1][column + 1] - rows[row + 1][column]) * column_part
        worst = max(worst, low + (high - low) * row_part)
    return worst


def read_units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                return int(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    sys.exit("%s: no UNITS DISTANCE line" % path)


def spare_cells(netlist, places, listed):
    spares = []
    if listed:
        for entry in json.loads(Path(listed).read_text()):
            match = SPARE.match(entry["name"])
            if match is None:
                sys.exit("spare list: %s is not named spare_<cluster>_<kind>_<n>" % entry["name"])
            spares.append(dict(entry, cluster=match.group(1), kind=match.group(2)))
        return spares
    for name, (master, _) in netlist.instances.items():
        match = SPARE.match(name)
        if match is None:
            continue
        if name not in places:
            sys.exit("spare %s has no place in the DEF" % name)
        spares.append({"name": name, "master": master, "x": places[name][0], "y": places[name][1],
                       "cluster": match.group(1), "kind": match.group(2)})
    return spares


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="routed netlist of the ECO revision")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--register", required=True, help="program counter register (its net name)")
    parser.add_argument("--function", default="program_word")
    parser.add_argument("--old-rtl", required=True, help="source file that holds the old program")
    parser.add_argument("--new-rtl", required=True, help="source file that holds the new program")
    parser.add_argument("--patched", help="synthesized netlist of the new RTL, compared by signatures")
    parser.add_argument("--spares", help="JSON list of spare cells in place of those of the netlist")
    parser.add_argument("--reach", type=float, default=200.0,
                        help="longest wire of a spare connection, in um (driver to spare, span of its loads)")
    parser.add_argument("--term-fanout", type=int, default=2, help="most XORs that one gate of a term drives")
    parser.add_argument("--write-cone", type=Path, help="write the cone's nets to this file and stop")
    parser.add_argument("--slack", type=Path, help="setup slack and arrival of the cone's nets, from the timing session")
    parser.add_argument("--gate-delay", type=float, nargs=2, default=[0.19, 0.0096], metavar=("NS", "NS_PER_FF"),
                        help="delay of a spare gate at the slow corner: intercept and slope against its load")
    parser.add_argument("--driver-slope", type=float, default=0.0096,
                        help="delay that a base driver gains per fF of a new branch, in ns")
    parser.add_argument("--wire-cap", type=float, default=0.18, help="wire capacitance, in fF per um")
    parser.add_argument("--pin-cap", type=float, default=5.0, help="input pin capacitance, in fF")
    parser.add_argument("--derate", type=float, default=1.05, help="late derate on cell and net delay")
    parser.add_argument("--timing-liberty", help="slow corner Liberty, for the delay of each new cell from its tables")
    parser.add_argument("--input-slew", type=float, default=0.2, help="input slew of a new cell in its tables, in ns")
    parser.add_argument("--slack-margin", type=float, default=0.10, help="slack kept beyond the estimate, in ns")
    parser.add_argument("--forms", type=int, default=4, help="earliest term forms kept per polarity")
    parser.add_argument("--form-window", type=float, default=0.10,
                        help="forms this much later than the earliest may be taken for a shorter wire, in ns")
    parser.add_argument("--mux-penalty", type=float, default=40.0, help="extra wire counted for a MUX2, in um")
    parser.add_argument("--cells", choices=("spares", "new"), default="spares",
                        help="map the correction onto spare cells, or onto new cells placed beside their logic")
    parser.add_argument("--no-isolation", action="store_true", help="new term gates read decode nets directly")
    parser.add_argument("--isolation-wire", type=float, default=15.0,
                        help="longest wire from a decode net's driver to the new buffer that a term reads it through, in um")
    parser.add_argument("--term-wire", type=float, default=50.0,
                        help="wire of a new term gate to its corrections and back into the decode, in um")
    parser.add_argument("--new-master", default="sg13g2_{kind}_{strength}", help="library cell of a new gate")
    parser.add_argument("--place-rounds", type=int, default=4, help="rounds that pull new cells to their pins")
    parser.add_argument("--most-cells", type=int, default=200, help="most new cells that the edit may add")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    netlist = Netlist(arguments.netlist, library.cells)
    places = read_locations(arguments.def_file)
    units = read_units(arguments.def_file)

    bits = sorted((int(match.group(1)), net) for net in netlist.driver
                  for match in [re.fullmatch(re.escape(arguments.register) + r"\[(\d+)\]", net)] if match)
    if not bits or [bit for bit, _ in bits] != list(range(len(bits))):
        sys.exit("no register %s[0..] in %s" % (arguments.register, arguments.netlist))
    pc_nets = [net for _, net in bits]
    width = len(pc_nets)
    count = 1 << width
    full = (1 << count) - 1
    for net in pc_nets:
        driver = netlist.driver[net]
        if driver[0] == "PORT" or library.kind(netlist.instances[driver[0]][0]) != "sequential":
            sys.exit("%s is not driven by a register" % net)
    pc_flops = [netlist.driver[net][0] for net in pc_nets]

    def outputs(instance):
        master, connections = netlist.instances[instance]
        return [connections[pin] for pin, direction in library.cells[master]["pins"].items()
                if direction == "output" and connections.get(pin) is not None]

    # ------------------------------------------------------------------------
    # Cone of the program counter
    # ------------------------------------------------------------------------
    # Logic whose transitive fan-in is the program counter and ties alone
    pure = {net: True for net in pc_nets}

    def is_pure(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in pure:
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "PORT":
                pure[net] = False
                stack.pop()
                continue
            master, connections = netlist.instances[driver[0]]
            kind = library.kind(master)
            if kind != "logic":
                pure[net] = kind == "tie"
                stack.pop()
                continue
            sources = [connections[pin] for pin in library.inputs(master) if connections.get(pin) is not None]
            pending = [source for source in sources if source not in pure]
            if pending:
                stack.extend(pending)
                continue
            pure[net] = all(pure[source] for source in sources)
            stack.pop()
        return pure[start]

    cone, front = set(), list(pc_nets)
    while front:
        net = front.pop()
        for instance, _ in netlist.loads.get(net, []):
            if instance in cone or library.kind(netlist.instances[instance][0]) != "logic":
                continue
            if all(is_pure(output) for output in outputs(instance)):
                cone.add(instance)
                front.extend(outputs(instance))

    order, state = [], {}
    for start in sorted(cone):
        stack = [(start, False)]
        while stack:
            instance, done = stack.pop()
            if done:
                if state.get(instance) != 2:
                    state[instance] = 2
                    order.append(instance)
                continue
            if state.get(instance):
                continue
            state[instance] = 1
            stack.append((instance, True))
            master, connections = netlist.instances[instance]
            for pin in library.inputs(master):
                driver = netlist.driver.get(connections.get(pin))
                if driver and driver[0] in cone and not state.get(driver[0]):
                    stack.append((driver[0], False))

    # Every net of the cone for every pc value at once: bit k of a table is
    # the net's value at pc = k
    base_tables = {net: sum(1 << pc for pc in range(count) if pc >> bit & 1) for bit, net in enumerate(pc_nets)}

    def library_output(master):
        return next(pin for pin, direction in library.cells[master]["pins"].items() if direction == "output")

    def constant(net):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "PORT":
            sys.exit("net %s inside the cone has no driver" % net)
        master = netlist.instances[driver[0]][0]
        if library.kind(master) != "tie":
            sys.exit("net %s enters the cone but is no tie" % net)
        return full if library.cells[master]["functions"][driver[1]] == "1" else 0

    tables = evaluate_mapped(order, netlist, library, base_tables, {}, [], full, constant, library_output)
    cone_nets = set(pc_nets) | {net for instance in cone for net in outputs(instance)}
    if arguments.write_cone:
        arguments.write_cone.parent.mkdir(parents=True, exist_ok=True)
        arguments.write_cone.write_text("".join(net + "\n" for net in sorted(cone_nets)))
        print("cone %d cells, %d nets written to %s" % (len(cone), len(cone_nets), arguments.write_cone))
        return

    def outside_loads(net):
        return [(instance, pin) for instance, pin in netlist.loads.get(net, [])
                if instance not in cone and library.kind(netlist.instances[instance][0]) != "physical"]

    frontier = sorted(net for net in cone_nets if outside_loads(net) or netlist.is_output(net))

    # ------------------------------------------------------------------------
    # Word and index nets
    # ------------------------------------------------------------------------
    old = read_program(arguments.old_rtl, arguments.function, count)
    new = read_program(arguments.new_rtl, arguments.function, count)
    sigma = exchange(old, new)
    changed_pcs = [pc for pc in range(count) if sigma[pc] != pc]
    if not changed_pcs:
        sys.exit("the two programs are equal")
    classes = defaultdict(list)
    for pc, word in enumerate(old):
        classes[word].append(pc)

    def bit_list(table):
        return [table >> pc & 1 for pc in range(count)]

    def permuted(table):
        return sum((table >> sigma[pc] & 1) << pc for pc in range(count))

    word_nets, index_nets = set(), set()
    for net in frontier:
        values = bit_list(tables[net])
        if net not in pc_nets and all(len({values[pc] for pc in pcs}) == 1 for pcs in classes.values()):
            word_nets.add(net)
        else:
            index_nets.add(net)
    required = {net: permuted(tables[net]) if net in word_nets else tables[net] for net in frontier}
    # Only nets whose table sigma changes constrain the edit
    affected = sorted(net for net in frontier if permuted(tables[net]) != tables[net])

    # ------------------------------------------------------------------------
    # Nets to correct
    # ------------------------------------------------------------------------
    # Every cone net keeps its old table T (source side of a cut) or takes
    # T(sigma(pc)) (sink side). Index nets that sigma changes stay old, word
    # nets that it changes become new, and a net whose table sigma leaves
    # alone may sit on either side. A cell on the new side reads an old net
    # that sigma changes through a corrected copy, net ^ e(net), with e the
    # net's change, and one copy serves all its readers; a new net is never
    # read by an old cell. The fewest copies are a minimum cut. Moving the
    # readers of a pc bit is the cut at that bit, which the ROM's decode
    # cannot take where it shares gates with the incrementer.
    def changes(net):
        return tables[net] ^ permuted(tables[net])

    behind = defaultdict(set)
    for net in affected:
        behind[net].add("word" if net in word_nets else "index")
    for instance in reversed(order):
        kinds = set().union(*(behind.get(net, set()) for net in outputs(instance)))
        master, connections = netlist.instances[instance]
        for pin in library.inputs(master):
            if connections.get(pin) in cone_nets:
                behind[connections[pin]] |= kinds
    readers_both = [(instance, pin) for net in pc_nets if changes(net) for instance, pin in netlist.loads[net]
                    if instance in cone and set().union(*(behind.get(output, set()) for output in outputs(instance)))
                    == {"word", "index"}]

    # ------------------------------------------------------------------------
    # Slack of the decode
    # ------------------------------------------------------------------------
    # A net may be corrected only where its worst setup slack, at every
    # corner, covers the correction cell with its wires, the branch that it
    # hangs on the net's driver, the wait for a later term, and a margin
    slack = read_slack(arguments.slack, cone_nets) if arguments.slack else None
    corners = sorted({corner for figures in slack.values() for corner in figures}) if slack else []
    pin_slack = None
    if slack and arguments.cells == "new":
        load_pins = {(instance, pin) for net in cone_nets for instance, pin in netlist.loads.get(net, [])
                     if library.kind(netlist.instances[instance][0]) != "physical"}
        pin_slack = read_pin_slack(arguments.slack, load_pins, corners)

    # ------------------------------------------------------------------------
    # Terms from the decode's own nets
    # ------------------------------------------------------------------------
    # A change term that the decode already computes in parts is taken from
    # those nets by one NAND or NOR, which is far shorter and earlier than a
    # term built from the pc flops. Its inputs stay on the old side of the
    # cut, and each must have the margin for the new branch.
    #
    # New cells take their delay from the slow corner's tables where given,
    # the worst arc at the estimated load and an input slew of 0.2 ns.
    def new_masters(kind):
        names = [arguments.new_master.format(kind=kind, strength=strength) for strength in (1, 2)]
        return [name for name in names if name in library.cells]

    delay_tables = {}
    if arguments.timing_liberty and arguments.cells == "new":
        delay_tables = read_delay_tables(arguments.timing_liberty,
                                         sorted({name for kind in KINDS for name in new_masters(kind)}))

    def gate_delay(load, strength=1, kinds=None):
        if delay_tables and kinds:
            worst = 0.0
            for kind in kinds:
                names = new_masters(kind)
                master = arguments.new_master.format(kind=kind, strength=strength)
                if master not in names:
                    master = names[-1]
                worst = max(worst, table_delay(delay_tables[master], arguments.input_slew, load / 1000.0))
            return arguments.derate * worst
        intercept, slope = arguments.gate_delay
        return arguments.derate * (intercept + slope / strength * load)

    # With the slow corner's tables, a branch costs the rise of the driver's
    # own delay from the net's present load, its pins and the span of their
    # places, to that load and the branch
    driver_tables = {}
    if delay_tables:
        driver_masters = {netlist.instances[netlist.driver[net][0]][0] for net in cone_nets
                          if netlist.driver.get(net, ("PORT",))[0] != "PORT"}
        driver_tables = read_delay_tables(arguments.timing_liberty,
                                          sorted(master for master in driver_masters if master in library.cells
                                                 and library.kind(master) in ("logic", "sequential")))

    def present_load(net):
        points = [places[instance] for instance, _ in netlist.loads.get(net, []) if instance in places]
        source = places.get(netlist.driver.get(net, ("PORT",))[0])
        if source:
            points.append(source)
        extent = 0.0
        if points:
            extent = (max(x for x, _ in points) - min(x for x, _ in points)
                      + max(y for _, y in points) - min(y for _, y in points)) / units
        return arguments.pin_cap * len(netlist.loads.get(net, [])) + arguments.wire_cap * extent

    # Without them, the slope of a _1 driver, divided by the drive strength
    # that ends the master's name
    def branch_delay(wire, net=None, pins=1):
        strength = 1
        driver = netlist.driver.get(net, ("PORT",))[0] if net else "PORT"
        if driver != "PORT" and netlist.instances[driver][0] in driver_tables:
            arcs = driver_tables[netlist.instances[driver][0]]
            load = present_load(net)
            added = arguments.wire_cap * wire + arguments.pin_cap * pins
            return arguments.derate * (table_delay(arcs, arguments.input_slew, (load + added) / 1000.0)
                                       - table_delay(arcs, arguments.input_slew, load / 1000.0))
        if driver != "PORT":
            match = re.search(r"_(\d+)$", netlist.instances[driver][0])
            strength = int(match.group(1)) if match and int(match.group(1)) > 0 else 1
        return arguments.derate * arguments.driver_slope / strength * (arguments.wire_cap * wire + arguments.pin_cap * pins)

    # A term input gets one branch of up to the reach. New cells read it
    # through a buffer beside its driver, so that the term's wires and gates
    # do not load a decode net that the corrected paths pass through.
    isolate = arguments.cells == "new" and not arguments.no_isolation

    def input_branch(net):
        return branch_delay(arguments.isolation_wire if isolate else arguments.reach, net)

    def spare_input_ok(net):
        return slack is None or all(figures[0] >= input_branch(net) + arguments.slack_margin
                                    for figures in slack[net].values())

    term_forms = {}
    for change in sorted({changes(net) for net in cone_nets if changes(net)}):
        term_forms[change] = decode_forms(change, full, tables, cone_nets, spare_input_ok, slack, corners, arguments.forms)

    # A term that the decode lacks is estimated as two gates after the
    # latest pc flop. Where one polarity has no form, an inverter follows
    # the other. A spare term gate drives its cluster over the whole reach.
    # A new term gate sits beside the corrections it serves, so its wires
    # are short, and only its input branches reach back into the decode.
    def isolation_step():
        if not isolate:
            return 0.0
        return (gate_delay(arguments.wire_cap * arguments.term_wire + arguments.pin_cap * arguments.term_fanout, 2, ["buf"])
                + branch_delay(arguments.isolation_wire))

    def term_step():
        if arguments.cells == "spares":
            return gate_delay(arguments.wire_cap * arguments.reach)
        return gate_delay(arguments.wire_cap * arguments.term_wire + arguments.pin_cap * arguments.term_fanout, 2, TERM_KINDS)

    # New cells may also build a term from the pc bits alone. Each literal
    # is taken from the net of the bit's table, or of its complement, that
    # arrives first among those with the slack for the branch, which is
    # often well ahead of the decode's own partial terms.
    literal_of = {}

    def build_pc_term(target, change, level, source=lambda net: net):
        cubes = cover(change, width)
        products = [target.all_of([(source(literal_of[bit][0]), value ^ literal_of[bit][1]) for bit, value in sorted(cube.items())])
                    for cube in cubes]
        net, got = target.any_of(products)
        return net if got == level else target.gate("inv", [net])

    def pc_term_arrival(change, corner, level):
        if arguments.cells != "new" or any(bit not in literal_of for cube in cover(change, width) for bit in cube):
            return None
        scratch = Mapper()
        build_pc_term(scratch, change, level)
        depth = {}
        for gate in scratch.gates:
            depth[gate["output"]] = 1 + max(depth.get(net, 0) for net in gate["inputs"])
        literals = {literal_of[bit][0] for cube in cover(change, width) for bit in cube}
        return (max(slack[net][corner][1] for net in literals) + isolation_step()
                + max(depth.values(), default=0) * term_step())

    def term_arrival(change, corner, level=None):
        if arguments.cells == "new":
            times = {}
            for form_level in (0, 1):
                options = [time for time in (form_arrival(change, corner, form_level),
                                             pc_term_arrival(change, corner, form_level)) if time is not None]
                times[form_level] = min(options) if options else None
            if all(time is None for time in times.values()):
                return max(slack[net][corner][1] for net in pc_nets) + isolation_step() + 2 * term_step()
            return max(times.values()) if level is None else times[level]
        return form_arrival(change, corner, level) if term_forms[change] else \
            max(slack[net][corner][1] for net in pc_nets) + 2 * term_step()

    def pc_term_first(change, level):
        built = [pc_term_arrival(change, corner, level) for corner in corners]
        if not slack or None in built:
            return False
        forms = [form_arrival(change, corner, level) for corner in corners]
        return None in forms or max(built) < max(forms)

    def form_arrival(change, corner, level=None):
        forms = term_forms[change]
        if not forms:
            return None
        best = {}
        for form_level in (0, 1):
            times = [form["arrival"][corner] + isolation_step() + (term_step() if form["kind"] else 0.0)
                     for form in forms if form["level"] == form_level]
            best[form_level] = min(times) if times else None
        for form_level in (0, 1):
            if best[form_level] is None:
                best[form_level] = best[1 - form_level] + term_step()
        return max(best.values()) if level is None else best[level]

    # A new term is made from the form of its polarity that arrives first
    def preferred_form(form):
        return (form["late"] + (term_step() if form["kind"] else 0.0), len(form["tables"]))

    # A new XOR2 or XNOR2 reads the polarity of the term that arrives first
    def early_level(change):
        if not slack:
            return 1
        return min((0, 1), key=lambda level: (max(term_arrival(change, corner, level) for corner in corners), -level))

    def um(first, second):
        return (abs(first[0] - second[0]) + abs(first[1] - second[1])) / units

    def span(points):
        return (max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points)
                - min(y for _, y in points)) / units

    def median(points):
        xs = sorted(x for x, _ in points)
        ys = sorted(y for _, y in points)
        middle = len(points) // 2
        if len(points) % 2:
            return (xs[middle], ys[middle])
        return ((xs[middle - 1] + xs[middle]) // 2, (ys[middle - 1] + ys[middle]) // 2)

    def at(cell):
        return (cell["x"], cell["y"])

    def driver_place(net):
        return places.get(netlist.driver.get(net, ("PORT",))[0])

    # Spare mode: the correction's wires are those to the nearest free
    # correction cell that reaches the net's driver and all its loads within
    # the reach. New cells are estimated pin by pin, further below, with a _2
    # drive as an option where the library has one.
    correction_spares = []
    if arguments.cells == "spares":
        correction_spares = [spare for spare in spare_cells(netlist, places, arguments.spares)
                             if spare["kind"] in ("xor2", "xnor2", "mux2")]
    strong_mux = arguments.new_master.format(kind="mux2", strength=2) in library.cells

    def correction_estimate(net):
        source = driver_place(net)
        loads = [places[instance] for instance, _ in netlist.loads.get(net, []) if instance in places]
        best = None
        for spare in correction_spares:
            wire_in = um(source, at(spare)) if source else 0.0
            wire_out = span([at(spare)] + loads)
            if wire_in <= arguments.reach and wire_out <= arguments.reach and (best is None or wire_in + wire_out < best[0]):
                best = (wire_in + wire_out, wire_in, wire_out, len(loads))
        if best is None:
            return None
        _, wire_in, wire_out, count = best
        return gate_delay(arguments.wire_cap * wire_out + arguments.pin_cap * count) + branch_delay(wire_in, net)

    # A pin corrected alone gets a cell halfway between the net's driver and
    # the pin. The pin leaves the net and the cell's input takes its place,
    # so the net's other readers see about the load they had.
    def pin_correction_estimate(net, instance, strength=1):
        return pin_cell_estimate(net, instance, strength) + upstream_branches[net]

    def pin_cell_estimate(net, instance, strength=1):
        source = driver_place(net)
        load = places.get(instance)
        points = [point for point in (source, load) if point]
        site = median(points) if points else None
        wire_in = um(source, site) if source and site else 0.0
        wire_out = um(site, load) if load and site else 0.0
        return (gate_delay(arguments.wire_cap * wire_out + arguments.pin_cap, strength,
                           ["mux2"] if strength > 1 else ["xor2", "xnor2"])
                + branch_delay(wire_in, net, strength))

    # Every buffer that isolates a term input still hangs one short branch on
    # its decode net, which delays each net behind it. A net is charged the
    # branches of the term inputs along its latest chain of them, whichever
    # forms are used. A term input whose own slack also covers the largest
    # pin correction and the margin is not charged: every path through it
    # keeps the margin whatever is corrected behind it.
    upstream_branches = Counter()
    if arguments.cells == "new" and slack:
        candidate_pins = {(net, instance) for instance in order for pin, net in netlist.instances[instance][1].items()
                          if pin in library.inputs(netlist.instances[instance][0]) and net in cone_nets and changes(net)}
        candidate_pins |= {(net, instance) for net in affected for instance, _ in outside_loads(net)}
        cell_bound = max(pin_cell_estimate(net, instance, strength) for net, instance in candidate_pins for strength in (1, 2))

        def free_input(net):
            return all(figures[0] >= input_branch(net) + cell_bound + arguments.slack_margin
                       for figures in slack[net].values())

        for bit, net in enumerate(pc_nets):
            options = [other for other in sorted(cone_nets)
                       if tables[other] in (tables[net], full ^ tables[net]) and spare_input_ok(other)]
            if options:
                best = min(options, key=lambda other: (not free_input(other),
                                                       max(slack[other][corner][1] for corner in corners), other))
                literal_of[bit] = (best, int(tables[best] != tables[net]))

        term_inputs = set()
        for forms in term_forms.values():
            for level in (0, 1):
                options = [form for form in forms if form["level"] == level]
                if options:
                    form = min(options, key=preferred_form)
                    term_inputs |= {net for group in form["groups"] for net in group}
        if not all(term_forms.values()):
            term_inputs |= set(pc_nets)
        term_inputs |= {literal_of[bit][0] for change in term_forms for level in (0, 1) if pc_term_first(change, level)
                        for cube in cover(change, width) for bit in cube}
        charged = {net for net in term_inputs if not free_input(net)}
        for net in pc_nets:
            upstream_branches[net] = input_branch(net) if net in charged else 0.0
        for instance in order:
            master, connections = netlist.instances[instance]
            before = max([upstream_branches[connections[pin]] for pin in library.inputs(master)
                          if connections.get(pin) in cone_nets] or [0.0])
            for output in outputs(instance):
                upstream_branches[output] = before + (input_branch(output) if output in charged else 0.0)

    # Correction choices in order of preference: kind, term level (None for
    # both) and drive strength. A MUX2_2 costs a second term polarity, so
    # it is taken only where the XOR2 or XNOR2 lacks the slack.
    def choices_of(net):
        if arguments.cells == "spares":
            return [(None, None, 1)]
        level = early_level(changes(net))
        options = [("xor2" if level else "xnor2", level, 1)]
        if strong_mux:
            options.append(("mux2", None, 2))
        return options

    chosen_correction = {}

    def correctable(net):
        if net in chosen_correction:
            return chosen_correction[net] is not None
        chosen_correction[net] = None
        for kind, level, strength in choices_of(net):
            if slack is None:
                chosen_correction[net] = (kind, level, strength)
                break
            estimate = correction_estimate(net)
            if estimate is None:
                continue
            if all(slack[net][corner][0] >= estimate + max(0.0, term_arrival(changes(net), corner, level)
                                                            - slack[net][corner][1]) + arguments.slack_margin
                   for corner in corners):
                chosen_correction[net] = (kind, level, strength)
                break
        return chosen_correction[net] is not None

    # New cells are cheap enough to give each moved pin a correction of its
    # own, so the cut is taken over pins: a pin can be corrected where the
    # slack through that pin covers its correction, whatever the worst path
    # through the rest of the net. A late net whose change arrives on an
    # early input of a gate is then corrected on that input alone.
    per_pin = arguments.cells == "new" and slack is not None
    chosen_pin = {}

    def pin_correctable(net, instance, pin):
        key = (net, instance, pin)
        if key not in chosen_pin:
            chosen_pin[key] = None
            for kind, level, strength in choices_of(net):
                estimate = pin_correction_estimate(net, instance, strength)
                if all(pin_slack[(instance, pin)][corner][0]
                       >= estimate + max(0.0, term_arrival(changes(net), corner, level) - pin_slack[(instance, pin)][corner][1])
                       + arguments.slack_margin for corner in corners):
                    chosen_pin[key] = (kind, level, strength)
                    break
        return chosen_pin[key] is not None

    def copy_node(net, instance=None, pin=None):
        return ("copy", net, instance, pin) if per_pin else ("copy", net)

    def copy_capacity(net, instance=None, pin=None):
        if per_pin:
            return 1 if pin_correctable(net, instance, pin) else math.inf
        return 1 if correctable(net) else math.inf

    graph = networkx.DiGraph()
    for net in pc_nets:
        graph.add_edge("source", net, capacity=math.inf)
    for forms in term_forms.values():
        for net in {net for form in forms for group in form["groups"] for net in group}:
            graph.add_edge("source", net, capacity=math.inf)
    for instance in order:
        master, connections = netlist.instances[instance]
        cell_outputs = outputs(instance)
        for first, second in zip(cell_outputs, cell_outputs[1:]):
            graph.add_edge(first, second, capacity=math.inf)
            graph.add_edge(second, first, capacity=math.inf)
        for pin in library.inputs(master):
            net = connections.get(pin)
            if net not in cone_nets or not changes(net):
                continue
            node = copy_node(net, instance, pin)
            for output in cell_outputs:
                graph.add_edge(net, node, capacity=copy_capacity(net, instance, pin))
                graph.add_edge(node, output, capacity=math.inf)
                graph.add_edge(output, net, capacity=math.inf)
    for net in affected:
        if net in index_nets:
            graph.add_edge("source", net, capacity=math.inf)
        elif per_pin:
            for instance, pin in netlist.loads.get(net, []):
                if instance not in cone:
                    graph.add_edge(net, copy_node(net, instance, pin), capacity=copy_capacity(net, instance, pin))
                    graph.add_edge(copy_node(net, instance, pin), "sink", capacity=math.inf)
            if netlist.is_output(net):
                graph.add_edge(net, "sink", capacity=math.inf)
        else:
            graph.add_edge(net, ("copy", net), capacity=1 if correctable(net) else math.inf)
            graph.add_edge(("copy", net), "sink", capacity=math.inf)
    if not any(net in word_nets for net in affected):
        sys.exit("no word net changes under the new program")
    try:
        size, (old_side, _) = networkx.minimum_cut(graph, "source", "sink")
    except networkx.NetworkXUnbounded:
        size = math.inf
    if size == math.inf:
        if per_pin:
            short = sorted(net for net in affected if net in word_nets
                           and not all(pin_correctable(net, instance, pin) for instance, pin in netlist.loads.get(net, [])
                                       if instance not in cone))
        else:
            short = sorted(net for net in affected if net in word_nets and not correctable(net))
        print("no set of corrected %s with the slack for a correction and %.2f ns separates the changed word nets "
              "from the index nets (%d of %d changed word nets lack it at one of their loads, such as %s)"
              % ("pins" if per_pin else "nets", arguments.slack_margin, len(short),
                 sum(1 for net in affected if net in word_nets), ", ".join(short[:6])), file=sys.stderr)
        sys.exit(NO_CUT)

    # Pins that move: cone cells on the new side, and the outside loads of
    # a changed word net left on the old side
    moves = []
    if per_pin:
        for node in sorted(node for node in graph if isinstance(node, tuple) and len(node) == 4):
            _, net, instance, pin = node
            if net not in old_side or node in old_side:
                continue
            if instance in cone and not any(output not in old_side for output in outputs(instance)):
                continue
            moves.append((instance, pin, net))
        corrected = sorted({net for _, _, net in moves})
    else:
        corrected = sorted(net for net in old_side if isinstance(net, str) and graph.has_edge(net, ("copy", net))
                           and ("copy", net) not in old_side)
        for net in corrected:
            for instance, pin in netlist.loads.get(net, []):
                if instance in cone:
                    if any(output not in old_side for output in outputs(instance)):
                        moves.append((instance, pin, net))
                elif net in affected and net in word_nets:
                    moves.append((instance, pin, net))

    # Exact check on the cone's tables, with each copy as an ideal XOR,
    # before any mapping
    moved = {(instance, pin): "fixed:" + net for instance, pin, net in moves if instance in cone}
    edited = evaluate_ideal(order, netlist, library, base_tables, moved, corrected, changes, full, constant)
    seen = outside_view(frontier, moves, cone, edited, outside_loads, netlist.is_output)
    wrong = [net for net in frontier if any(value != required[net] for value in seen[net])]
    if wrong:
        sys.exit("the cut leaves %d frontier nets wrong: %s" % (len(wrong), ", ".join(wrong[:8])))

    # ------------------------------------------------------------------------
    # Correction terms
    # ------------------------------------------------------------------------
    mapper = Mapper()
    fixed = {}
    fix_of = {}

    # New cells read a decode net or pc bit through one buffer of their own
    isolated_by = {}

    def isolated(net):
        if not isolate:
            return net
        if net not in isolated_by:
            isolated_by[net] = mapper.gate("buf", [net])
            mapper.gates[-1]["strength"] = 2
        return isolated_by[net]

    class PcSignals(dict):
        def __missing__(self, bit):
            self[bit] = isolated(pc_nets[bit])
            return self[bit]

    pc_signal = PcSignals()

    def centroid(instances):
        points = [places[name] for name in instances if name in places]
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    pc_anchor = centroid(pc_flops)

    # A change that the decode does not compute in parts gets one term from
    # the pc flops, shared by all its corrections
    shared = {}
    for net in corrected:
        change = changes(net)
        if not term_forms[change] and change not in shared:
            shared[change] = mapper.term(cover(change, width), pc_signal)

    if arguments.cells == "new":
        # --------------------------------------------------------------------
        # New cells
        # --------------------------------------------------------------------
        # Every corrected pin, or every corrected net where the cut is taken
        # over nets, gets a new correction cell of the kind and drive that
        # the cut chose for it. Corrections that read one term polarity
        # share a new term gate, up to --term-fanout of them and the nearest
        # together, and the gate takes the inputs of the earliest form from
        # the equal nets nearest to its readers, or else the pc bits.
        served = defaultdict(list)
        for instance, pin, net in moves:
            served[(instance, pin, net) if per_pin else net].append((instance, pin, net))

        def source_of(key):
            return key[2] if per_pin else key

        def first_site(key):
            net = source_of(key)
            points = [places[instance] for instance, _, _ in served[key] if instance in places]
            source = driver_place(net)
            return median(points + [source] if source else points)

        # A term from the pc bits is built once for each polarity, and each
        # further group of readers gets a copy of its last gate
        pc_terms = {}

        def new_term(change, level, points):
            if pc_term_first(change, level):
                if (change, level) not in pc_terms:
                    pc_terms[(change, level)] = build_pc_term(mapper, change, level, isolated)
                    return pc_terms[(change, level)]
                last = next(gate for gate in mapper.gates if gate["output"] == pc_terms[(change, level)])
                return mapper.gate(last["kind"], last["inputs"])
            forms = [form for form in term_forms[change] if form["level"] == level]
            if not forms:
                return mapper.gate("inv", [new_term(change, 1 - level, points)])
            form = min(forms, key=preferred_form)
            target = median(points)
            inputs = [isolated(min(group, key=lambda net: (um(driver_place(net) or pc_anchor, target), net)))
                      for group in form["groups"]]
            if form["kind"] is None:
                return inputs[0]
            return mapper.gate(form["kind"], inputs)

        keys = sorted(served)
        site = {key: first_site(key) for key in keys}
        choice, readers = {}, defaultdict(list)
        for key in keys:
            change = changes(source_of(key))
            if change in shared:
                level = shared[change][1]
                choice[key] = ("xor2" if level else "xnor2", level, 1)
            elif per_pin:
                instance, pin, net = key
                choice[key] = chosen_pin[(net, instance, pin)]
            else:
                choice[key] = chosen_correction[key]
            kind, level, _ = choice[key]
            for polarity in ((0, 1) if kind == "mux2" else (level,)):
                readers[(change, polarity)].append(key)

        term_of = {}
        for (change, level), users in sorted(readers.items()):
            if change in shared:
                for key in users:
                    term_of[(key, level)] = shared[change][0]
                continue
            left = sorted(users, key=lambda key: (site[key], key))
            while left:
                first = left.pop(0)
                group = [first] + sorted(left, key=lambda key: (um(site[first], site[key]), key))[:arguments.term_fanout - 1]
                for key in group[1:]:
                    left.remove(key)
                signal = new_term(change, level, [site[key] for key in group])
                for key in group:
                    term_of[(key, level)] = signal

        for key in keys:
            kind, level, strength = choice[key]
            net = source_of(key)
            if kind == "mux2":
                fixed[key] = mapper.gate("mux2", [term_of[(key, 1)], term_of[(key, 0)], net])
            else:
                fixed[key] = mapper.gate(kind, [net, term_of[(key, level)]])
            mapper.gates[-1]["strength"] = strength
            for instance, pin, _ in served[key]:
                fix_of[(instance, pin)] = fixed[key]

        # Each new cell goes to the median of the cells on its nets, the new
        # ones at their last places, over a few rounds, and each isolating
        # buffer to its decode net's driver. The layout session legalizes
        # them from there.
        made_by = {gate["output"]: gate for gate in mapper.gates}
        isolating = {output: net for net, output in isolated_by.items()}
        moved_readers = defaultdict(list)
        for instance, pin, _ in moves:
            if instance in places:
                moved_readers[fix_of[(instance, pin)]].append(places[instance])
        position = {}

        def pin_points(gate):
            points = []
            for net in gate["inputs"]:
                if net in made_by:
                    if net in position:
                        points.append(position[net])
                elif driver_place(net):
                    points.append(driver_place(net))
            points += moved_readers.get(gate["output"], [])
            points += [position[other["output"]] for other in mapper.gates
                       if gate["output"] in other["inputs"] and other["output"] in position]
            return points

        for _ in range(arguments.place_rounds):
            for gate in mapper.gates:
                if gate["output"] in isolating:
                    position[gate["output"]] = driver_place(isolating[gate["output"]]) or (int(pc_anchor[0]), int(pc_anchor[1]))
                    continue
                points = pin_points(gate)
                position[gate["output"]] = median(points) if points else (int(pc_anchor[0]), int(pc_anchor[1]))

        # The term gates drive wires of 60 to 100 um to the corrections, so
        # they take the _2 drive where the library has one
        counts = Counter()
        for gate in mapper.gates:
            strength = gate.get("strength", 1)
            if gate["kind"] in TERM_KINDS and arguments.new_master.format(kind=gate["kind"], strength=2) in library.cells:
                strength = 2
            master = arguments.new_master.format(kind=gate["kind"], strength=strength)
            if master not in library.cells:
                sys.exit("no library cell %s for a new %s" % (master, gate["kind"]))
            name = "eco2_%s_%d" % (gate["kind"], counts[gate["kind"]])
            counts[gate["kind"]] += 1
            if name in netlist.instances:
                sys.exit("instance %s already exists" % name)
            x, y = position[gate["output"]]
            cell = {"name": name, "master": master, "x": int(x), "y": int(y), "cluster": "new", "kind": gate["kind"]}
            wires = [um(at(cell), point) for point in pin_points(gate)]
            gate.update(cell=cell, distance=max(wires) if wires else 0.0, from_pc=um(at(cell), pc_anchor))
        if len(mapper.gates) > arguments.most_cells:
            sys.exit("the edit needs %d new cells, more than %d" % (len(mapper.gates), arguments.most_cells))
    else:
        spares = spare_cells(netlist, places, arguments.spares)
        if not spares:
            sys.exit("no spare cells (spare_<cluster>_<kind>_<n>) in %s" % arguments.netlist)
        free = defaultdict(list)
        for spare in spares:
            free[spare["kind"]].append(spare)

        # --------------------------------------------------------------------
        # Correction cells by place
        # --------------------------------------------------------------------
        # Each corrected net takes the free XOR2, XNOR2 or MUX2 that gives the
        # shortest wire from its driver plus the span over its moved pins, the
        # nets with the least slack first. A MUX2 needs the term in both
        # polarities, so it is taken only where it is clearly nearer.
        levels_of = {"xor2": {1}, "xnor2": {0}, "mux2": {0, 1}}
        penalty = {"xor2": 0.0, "xnor2": 0.0, "mux2": arguments.mux_penalty}

        def worst_slack(net):
            return min(figures[0] for figures in slack[net].values()) if slack else 0.0

        correction = {}
        for net in sorted(corrected, key=lambda net: (worst_slack(net), net)):
            change = changes(net)
            kinds = ["xor2" if shared[change][1] else "xnor2"] if change in shared else ["xor2", "xnor2", "mux2"]
            source = driver_place(net) or pc_anchor
            loads = [places[instance] for instance, _, moved_net in moves if moved_net == net and instance in places]
            best = None
            for kind in kinds:
                for spare in free[kind]:
                    wire_in = um(source, at(spare))
                    wire_out = span([at(spare)] + loads)
                    if wire_in > arguments.reach or wire_out > arguments.reach:
                        continue
                    cost = wire_in + wire_out + penalty[kind]
                    if best is None or cost < best[0]:
                        best = (cost, spare, wire_in, wire_out)
            if best is None:
                sys.exit("no free correction cell (%s) within %.0f um of the driver of %s and of its %d moved pins"
                         % (", ".join(kinds), arguments.reach, net, len(loads)))
            _, spare, wire_in, wire_out = best
            free[spare["kind"]].remove(spare)
            correction[net] = {"spare": spare, "wire_in": wire_in, "wire_out": wire_out}

        # --------------------------------------------------------------------
        # Terms by cluster
        # --------------------------------------------------------------------
        # Every cluster that holds corrections gets its own term gate for each
        # polarity that they read, fed from the decode nets nearest to it among
        # the earliest forms. A polarity without a form of its own is the other
        # one through a spare inverter.
        def gate_at(kind, inputs, spare, distance):
            output = mapper.gate(kind, inputs)
            gate = mapper.gates[-1]
            gate.update(cell=spare, distance=distance, from_pc=um(at(spare), pc_anchor))
            if spare in free[kind]:
                free[kind].remove(spare)
            return output

        def nearest(kind, place):
            candidates = sorted(free.get(kind, []), key=lambda spare: (um(at(spare), place), spare["name"]))
            return candidates[0] if candidates else None

        def local_term(change, level, readers):
            site = (sum(x for x, _ in readers) / len(readers), sum(y for _, y in readers) / len(readers))
            options = []
            for form in term_forms[change]:
                if form["level"] != level:
                    continue
                if form["kind"] is None:
                    net = min(form["groups"][0], key=lambda net: um(driver_place(net) or pc_anchor, site))
                    wire = span([driver_place(net) or pc_anchor] + readers)
                    if wire <= arguments.reach:
                        options.append((form["late"], wire, None, [net], wire))
                    continue
                spare = nearest(form["kind"], site)
                if spare is None:
                    continue
                inputs = [min(group, key=lambda net: um(driver_place(net) or pc_anchor, at(spare))) for group in form["groups"]]
                wires = [um(driver_place(net) or pc_anchor, at(spare)) for net in inputs] + [span([at(spare)] + readers)]
                if max(wires) <= arguments.reach:
                    options.append((form["late"], sum(wires), spare, inputs, max(wires)))
            if not options:
                return None
            earliest = min(option[0] for option in options)
            _, _, spare, inputs, distance = min((option for option in options if option[0] <= earliest + arguments.form_window),
                                                key=lambda option: (option[1], option[0]))
            if spare is None:
                return inputs[0]
            return gate_at(spare["kind"], inputs, spare, distance)

        term_signal = {}
        groups = defaultdict(list)
        for net, chosen in sorted(correction.items()):
            if changes(net) not in shared:
                groups[(chosen["spare"]["cluster"], changes(net))].append(chosen["spare"])
        for (cluster, change), users in sorted(groups.items(), key=lambda item: item[0][0]):
            readers = [at(spare) for spare in users]
            wanted = set().union(*(levels_of[spare["kind"]] for spare in users))
            for level in sorted(wanted):
                signal = local_term(change, level, readers)
                if signal is None:
                    other = local_term(change, 1 - level, readers)
                    inverter = nearest("inv", readers[0])
                    if other is None or inverter is None:
                        sys.exit("no term of either polarity for cluster %s within %.0f um" % (cluster, arguments.reach))
                    signal = gate_at("inv", [other], inverter, span([at(inverter)] + readers))
                term_signal[(cluster, change, level)] = signal

        for net, chosen in sorted(correction.items()):
            spare = chosen["spare"]
            change = changes(net)
            if change in shared:
                term = shared[change][0]
                output = gate_at(spare["kind"], [net, term], spare, max(chosen["wire_in"], chosen["wire_out"]))
            elif spare["kind"] == "mux2":
                high = term_signal[(spare["cluster"], change, 1)]
                low = term_signal[(spare["cluster"], change, 0)]
                output = gate_at("mux2", [high, low, net], spare, max(chosen["wire_in"], chosen["wire_out"]))
            else:
                term = term_signal[(spare["cluster"], change, levels_of[spare["kind"]].copy().pop())]
                output = gate_at(spare["kind"], [net, term], spare, max(chosen["wire_in"], chosen["wire_out"]))
            fixed[net] = output
            mapper.gates[-1]["wire_in"] = chosen["wire_in"]
            mapper.gates[-1]["wire_out"] = chosen["wire_out"]

        # A shared term read by more XORs than --term-fanout gets copies of its
        # last gate, each driving a share of them, because one weak gate driving
        # every XOR across the decode was the slowest stage of the edit. No
        # buffer is added.
        for change, (net, level) in list(shared.items()):
            loads = [gate for gate in mapper.gates if net in gate["inputs"]]
            last = next(gate for gate in mapper.gates if gate["output"] == net)
            for start in range(arguments.term_fanout, len(loads), arguments.term_fanout):
                copy = mapper.gate(last["kind"], last["inputs"])
                for gate in loads[start:start + arguments.term_fanout]:
                    gate["inputs"] = [copy if source == net else source for source in gate["inputs"]]

        # The gates of a shared term follow from its output back to the pc
        # flops, each between its inputs and the spares that read it
        driver_of = {gate["output"]: gate for gate in mapper.gates}

        def anchor(gate):
            points = []
            for net in gate["inputs"]:
                if net in driver_of and "cell" in driver_of[net]:
                    points.append(at(driver_of[net]["cell"]))
                elif driver_place(net):
                    points.append(driver_place(net))
            points += [at(other["cell"]) for other in mapper.gates if "cell" in other and gate["output"] in other["inputs"]]
            if not points:
                return pc_anchor
            return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

        for gate in [gate for gate in reversed(mapper.gates) if "cell" not in gate]:
            place = anchor(gate)
            spare = nearest(gate["kind"], place)
            if spare is None:
                sys.exit("no spare %s left (%d asked for)" % (gate["kind"],
                                                              sum(1 for other in mapper.gates if other["kind"] == gate["kind"])))
            distance = um(at(spare), place)
            if distance > arguments.reach:
                sys.exit("nearest free spare %s (%s) lies %.1f um from its logic, beyond %.0f um"
                         % (gate["kind"], spare["name"], distance, arguments.reach))
            free[gate["kind"]].remove(spare)
            gate.update(cell=spare, distance=distance, from_pc=um(at(spare), pc_anchor))

    # Pin names of each master, checked against the kind's function
    for gate in mapper.gates:
        master = gate["cell"]["master"]
        inputs = library.inputs(master)
        size, function = KINDS[gate["kind"]]
        if len(inputs) != size:
            sys.exit("spare %s (%s) has %d inputs, kind %s needs %d" % (gate["cell"]["name"], master, len(inputs),
                                                                       gate["kind"], size))
        output = library_output(master)
        for values in itertools.product((0, 1), repeat=size):
            names = {pin: (-1 if value else 0) for pin, value in zip(inputs, values)}
            got = eval(library.code[(master, output)], {}, names) & 1
            if got != function(*[-1 if value else 0 for value in values]) & 1:
                sys.exit("spare master %s is no %s" % (master, gate["kind"]))
        gate["pins"] = dict(zip(inputs, gate["inputs"]))
        gate["pins"][output] = gate["output"]

    # ------------------------------------------------------------------------
    # Proof on the mapped gates
    # ------------------------------------------------------------------------
    # Every pc value, the spare masters' own Liberty functions, and every
    # frontier net as each of its loads sees it
    extra = [(gate["cell"]["master"], {pin: net for pin, net in gate["pins"].items() if net != gate["output"]},
              gate["output"]) for gate in mapper.gates]
    if arguments.cells == "spares":
        fix_of = {(instance, pin): fixed[net] for instance, pin, net in moves}
    moved = dict(fix_of)
    edited = evaluate_mapped(order, netlist, library, base_tables, moved, extra, full, constant, library_output)
    failures = []
    for net in frontier:
        views = {edited[moved[load]] if load in moved else edited[net] for load in outside_loads(net)}
        if netlist.is_output(net):
            views.add(edited[net])
        if any(view != required[net] for view in views):
            failures.append(net)
    # Only spares gain connections, and old cells only trade a net for its
    # corrected copy
    old_pins_moved = [(instance, pin) for instance, pin in moved if SPARE.match(instance)]
    for instance, pin, net in moves:
        if netlist.instances[instance][1].get(pin) != net:
            failures.append("%s/%s does not read %s" % (instance, pin, net))
    for gate in mapper.gates:
        name = gate["cell"]["name"]
        if arguments.cells == "spares" and not SPARE.match(name):
            failures.append("%s is no spare cell" % name)
        if arguments.cells == "new" and (name in netlist.instances or not name.startswith("eco2_")):
            failures.append("%s is no new cell" % name)
    if old_pins_moved:
        failures.append("spare pins among the moved pins")
    for instance, pin, source in moves:
        copy = fix_of[(instance, pin)]
        if edited[copy] != edited[source] ^ changes(source):
            failures.append("corrected net %s is not %s XOR its change" % (copy, source))
    if failures:
        sys.exit("edit fails its proof: %s" % ", ".join(map(str, failures[:10])))

    # Whole netlist against the synthesized new RTL, pc swept through every
    # value in a share of the signature bits
    signature_check = None
    if arguments.patched:
        signature_check = compare_patched(netlist, library, arguments, moved, mapper.gates, pc_nets, count)
        if signature_check["differ"]:
            sys.exit("register inputs differ from the new RTL's netlist: %s"
                     % ", ".join(signature_check["differ"][:8]))

    # ------------------------------------------------------------------------
    # Edit list and summary
    # ------------------------------------------------------------------------
    arguments.out.mkdir(parents=True, exist_ok=True)
    edit = {
        "mode": arguments.cells,
        "cells": [{"name": gate["cell"]["name"], "master": gate["cell"]["master"], "kind": gate["kind"],
                   "cluster": gate["cell"]["cluster"], "x": gate["cell"]["x"], "y": gate["cell"]["y"],
                   "pins": gate["pins"]} for gate in mapper.gates],
        "nets": [gate["output"] for gate in mapper.gates],
        "moves": [{"instance": instance, "pin": pin, "from": net, "to": fix_of[(instance, pin)]} for instance, pin, net in moves],
    }
    (arguments.out / "edit.json").write_text(json.dumps(edit, indent=2) + "\n")
    with open(arguments.out / "edit.tcl", "w") as handle:
        handle.write("# Cells of the edit (%s): name, master, place in database units, then pin and net pairs\n"
                     "set eco2_cells {\n" % arguments.cells)
        for gate in mapper.gates:
            pairs = " ".join("%s {%s}" % (pin, net) for pin, net in sorted(gate["pins"].items()))
            handle.write("  {{%s} %s %d %d {%s}}\n" % (gate["cell"]["name"], gate["cell"]["master"], gate["cell"]["x"],
                                                      gate["cell"]["y"], pairs))
        handle.write("}\n\nset eco2_nets {\n")
        for gate in mapper.gates:
            handle.write("  {%s}\n" % gate["output"])
        handle.write("}\n\n# Base pins moved to corrected nets: instance, pin, old net, new net\nset eco2_moves {\n")
        for instance, pin, net in moves:
            handle.write("  {{%s} %s {%s} {%s}}\n" % (instance, pin, net, fix_of[(instance, pin)]))
        handle.write("}\n")

    by_kind = Counter(gate["kind"] for gate in mapper.gates)
    summary = {
        "register": arguments.register,
        "exchanged_pcs": changed_pcs,
        "cone_cells": len(cone),
        "cone_nets": len(cone_nets),
        "frontier_nets": len(frontier),
        "word_nets": len(word_nets),
        "index_nets": len(index_nets),
        "affected_word_nets": sum(1 for net in affected if net in word_nets),
        "affected_index_nets": sum(1 for net in affected if net in index_nets),
        "pc_readers_feeding_both": ["%s/%s" % item for item in readers_both],
        "slack_margin": arguments.slack_margin if slack else None,
        "corrected_nets": corrected,
        "term_gates": sum(1 for gate in mapper.gates if gate["output"] not in fixed.values()),
        "pins_moved": len(moves),
        "mode": arguments.cells,
        "cells_by_kind": dict(sorted(by_kind.items())),
        "cells": [{"name": gate["cell"]["name"], "master": gate["cell"]["master"], "kind": gate["kind"],
                   "cluster": gate["cell"]["cluster"], "distance_um": round(gate["distance"], 1),
                   "from_pc_um": round(gate["from_pc"], 1)} for gate in mapper.gates],
        "clusters": sorted({gate["cell"]["cluster"] for gate in mapper.gates}),
        "nets_touched": sorted(set(corrected) | set(edit["nets"]) |
                               {net for gate in mapper.gates for net in gate["inputs"]}),
        "signatures": signature_check,
    }
    (arguments.out / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")

    print("program words exchanged at pc %s" % ", ".join(map(str, changed_pcs)))
    print("cone %d cells, %d nets; frontier %d nets: %d word (%d changed), %d index (%d changed)"
          % (len(cone), len(cone_nets), len(frontier), len(word_nets), summary["affected_word_nets"],
             len(index_nets), summary["affected_index_nets"]))
    if readers_both:
        print("readers of the changed pc bits that feed both kinds: %s" % ", ".join(summary["pc_readers_feeding_both"]))
    print("corrected nets %d (%s), pins moved %d" % (len(corrected), ", ".join(corrected), len(moves)))
    for gate in mapper.gates:
        print("  %-7s %-28s %-15s cluster %-6s %7.1f um from its logic, %7.1f um from the pc flops"
              % (gate["kind"], gate["cell"]["name"], gate["cell"]["master"], gate["cell"]["cluster"], gate["distance"],
                 gate["from_pc"]))
    if slack:
        print("every moved pin keeps %.2f ns of setup slack beyond the estimate of its correction" % arguments.slack_margin)
    print("proof: %d frontier nets equal their required tables over %d pc values" % (len(frontier), count))
    if signature_check:
        print("signatures: %d register and macro inputs equal to the new RTL's netlist"
              % signature_check["compared"])


# ----------------------------------------------------------------------------
# Cone evaluation
# ----------------------------------------------------------------------------
def evaluate_ideal(order, netlist, library, base_tables, moved, corrected, changes, full, constant):
    """Tables with each corrected net replaced, for its moved readers, by
    an ideal copy that carries its sigma-changed table."""
    values = dict(base_tables)
    for instance in order:
        master, connections = netlist.instances[instance]
        names = {}
        for pin in library.inputs(master):
            net = connections.get(pin)
            if net is None:
                continue
            if net not in values:
                values[net] = constant(net)
            names[pin] = values[net]
            if (instance, pin) in moved:
                names[pin] = values[net] ^ changes(net)
        for pin, direction in library.cells[master]["pins"].items():
            if direction == "output" and connections.get(pin) is not None:
                values[connections[pin]] = eval(library.code[(master, pin)], {}, names) & full
    for net in corrected:
        values["fixed:" + net] = values[net] ^ changes(net)
    return values


def outside_view(frontier, moves, cone, values, outside_loads, is_output):
    moved_outside = {(instance, pin): net for instance, pin, net in moves if instance not in cone}
    seen = {}
    for net in frontier:
        seen[net] = [values["fixed:" + net] if load in moved_outside else values[net] for load in outside_loads(net)]
        if is_output(net):
            seen[net].append(values[net])
    return seen


def evaluate_mapped(order, netlist, library, base_tables, moved, extra, full, constant, library_output):
    """Tables with the spare gates in place: a gate is evaluated as soon as
    its inputs are known, and the cone waits on it where it reads it."""
    values = dict(base_tables)
    waiting = list(extra)

    def settle():
        progress = True
        while progress:
            progress = False
            for gate in list(waiting):
                master, connections, output = gate
                if all(net in values for net in connections.values()):
                    names = {pin: values[net] for pin, net in connections.items()}
                    values[output] = eval(library.code[(master, library_output(master))], {}, names) & full
                    waiting.remove(gate)
                    progress = True

    settle()
    for instance in order:
        master, connections = netlist.instances[instance]
        names = {}
        for pin in library.inputs(master):
            net = moved.get((instance, pin), connections.get(pin))
            if net is None:
                continue
            if net not in values:
                if net.startswith("eco2_net_"):
                    sys.exit("spare gate output %s is read before it is known: a loop through the edit" % net)
                values[net] = constant(net)
            names[pin] = values[net]
        for pin, direction in library.cells[master]["pins"].items():
            if direction == "output" and connections.get(pin) is not None:
                values[connections[pin]] = eval(library.code[(master, pin)], {}, names) & full
        settle()
    if waiting:
        sys.exit("spare gates with inputs outside the cone: %s" % ", ".join(output for _, _, output in waiting))
    return values


# ----------------------------------------------------------------------------
# Signatures against the new RTL's netlist
# ----------------------------------------------------------------------------
def compare_patched(netlist, library, arguments, moved, gates, pc_nets, count):
    patched = Netlist(arguments.patched, library.cells)
    cones.patterns[arguments.register] = list(range(count))
    base_values = cones.signatures(netlist, library)
    patched_values = cones.signatures(patched, library)

    # The spare gates and moved pins, evaluated on the signature words
    values = dict(base_values)
    pending = list(gates)
    while pending:
        left = []
        for gate in pending:
            master = gate["cell"]["master"]
            inputs = {pin: net for pin, net in gate["pins"].items() if net != gate["output"]}
            if all(net in values for net in inputs.values()):
                output = next(pin for pin, direction in library.cells[master]["pins"].items() if direction == "output")
                values[gate["output"]] = eval(library.code[(master, output)], {},
                                              {pin: values[net] for pin, net in inputs.items()}) & cones.MASK
            else:
                left.append(gate)
        if len(left) == len(pending):
            sys.exit("spare gates read nets without signatures")
        pending = left
    overrides = {load: values[net] for load, net in moved.items()}
    edited = cones.signatures(netlist, library, overrides)

    compared, differ = 0, []
    for instance, (master, connections) in sorted(patched.instances.items()):
        if library.kind(master) not in ("sequential", "macro") or instance not in netlist.instances:
            continue
        base_connections = netlist.instances[instance][1]
        for pin, direction in library.cells[master]["pins"].items():
            if direction != "input" or pin in ("CLK", "SCD", "SCE") or not isinstance(connections.get(pin), str):
                continue
            net = base_connections.get(pin)
            if not isinstance(net, str):
                continue
            compared += 1
            seen = overrides.get((instance, pin), edited.get(net))
            if seen != patched_values.get(connections[pin]):
                differ.append("%s/%s" % (instance, pin))
    unedited = sum(1 for instance, (master, connections) in patched.instances.items()
                   if library.kind(master) in ("sequential", "macro") and instance in netlist.instances
                   for pin, direction in library.cells[master]["pins"].items()
                   if direction == "input" and pin not in ("CLK", "SCD", "SCE")
                   and isinstance(connections.get(pin), str)
                   and isinstance(netlist.instances[instance][1].get(pin), str)
                   and base_values.get(netlist.instances[instance][1][pin]) != patched_values.get(connections[pin]))
    return {"compared": compared, "differ": differ, "differ_before_edit": unedited}


if __name__ == "__main__":
    main()
