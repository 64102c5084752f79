#!/usr/bin/env python3
# ============================================================================
# cones.py : changed register cones as a layout edit list
# ============================================================================
"""Compares the patched synthesized netlist with the routed base netlist and
writes the cells, nets and connections that the ECO stage makes."""

import argparse
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))

from netlist import Netlist, read_liberty, transfer  # noqa: E402

WIDTH = 1024
MASK = (1 << WIDTH) - 1
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
SCAN_PINS = {"SCD", "SCE"}
INVERTER = "sg13g2_inv_1"
SELECT_BUFFER = "sg13g2_buf_4"
FANOUT = 16
SHARE_DEPTH = 8
REPEATER_PREFIXES = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTER_PREFIXES = ("sg13g2_inv_",)
DELAY_PREFIX = "sg13g2_dlygate"
RARE = 16


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------
def compile_function(text):
    # A constant one is every bit of the word, not the number 1
    expression = "-1" if text == "1" else text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, text, "eval")


class Library:
    def __init__(self, paths):
        self.cells = read_liberty(paths)
        # Macro buses carry their direction on the bus group, not on its pins
        for path in paths:
            text = open(path).read()
            cell = None
            for match in re.finditer(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)|\bbus\s*\(\s*(\w+)\s*\)\s*\{[^}]*?direction\s*:\s*(\w+)", text):
                if match.group(1):
                    cell = match.group(1)
                elif cell in self.cells:
                    self.cells[cell]["pins"][match.group(2)] = match.group(3)
        self.code = {}
        for name, cell in self.cells.items():
            for pin, function in cell["functions"].items():
                self.code[(name, pin)] = compile_function(function)

    def kind(self, master):
        cell = self.cells.get(master)
        if cell is None:
            return "unknown"
        functions = cell["functions"].values()
        if any("IQ" in function or "int_GATE" in function for function in functions):
            return "sequential"
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        if not outputs:
            return "physical"
        if not cell["functions"]:
            return "macro"
        if all(cell["functions"].get(pin) in ("0", "1") for pin in outputs):
            return "tie"
        return "logic"

    def inputs(self, master):
        return [pin for pin, direction in self.cells[master]["pins"].items() if direction == "input"]


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------
# Every register output, macro output and input port gets the same random
# word in both netlists, so nets of equal signature most likely compute the
# same function of them. The equivalence check settles it.
def random_word(key):
    return random.Random(key).getrandbits(WIDTH)


# Two shares of the bits are not random. In the first, a register field
# named by --pattern takes given values one after another: an address swept
# through its map fires every decode of it. In the second, all bits of a
# field (a counter, a port bus) are equal, so that wide zero and all-ones
# decodes and long carries fire too. Random words hardly ever fire either.
SHARE = WIDTH // 4
patterns = {}


def parse_pattern(text):
    field, _, values = text.partition("=")
    low, _, high = values.partition(":")
    return field, list(range(int(low, 0), int(high or low, 0) + 1))


def field_word(key, name):
    word = random_word(key)
    match = re.match(r"^(.*?)(?:\[(\d+)\])?(?:\$.*)?$", name)
    field, bit = match.group(1), int(match.group(2) or 0)
    uniform = (random_word("field:" + field) >> SHARE) & ((1 << SHARE) - 1)
    word = (word & ~(((1 << SHARE) - 1) << SHARE)) | (uniform << SHARE)
    values = patterns.get(field)
    if values is None:
        return word
    word &= ~((1 << SHARE) - 1)
    for position in range(SHARE):
        word |= ((values[position % len(values)] >> bit) & 1) << position
    return word


def register_word(instance, pin):
    return field_word("out:%s/%s" % (instance, pin), instance)


def signatures(netlist, library, overrides=None):
    """Signature of every net; overrides give some cell input pins a word of
    their own, as if they were moved to another net."""
    values = {}
    overrides = overrides or {}

    def leaf(net):
        driver = netlist.driver.get(net)
        if driver is None:
            return random_word("undriven:" + net)
        instance, pin = driver
        if instance == "PORT":
            return field_word("port:" + pin, pin)
        master = netlist.instances[instance][0]
        kind = library.kind(master)
        if kind == "logic" or kind == "tie":
            return None
        return register_word(instance, pin)

    for start in list(netlist.driver):
        if start in values:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            word = leaf(net)
            if word is not None:
                values[net] = word
                stack.pop()
                continue
            instance, pin = netlist.driver[net]
            master, connections = netlist.instances[instance]
            pending = [connections[name] for name in library.inputs(master)
                       if connections.get(name) is not None and connections[name] not in values]
            if pending:
                stack.extend(pending)
                continue
            names = {name: overrides.get((instance, name), values.get(connections.get(name), 0))
                     for name in library.inputs(master)}
            values[net] = eval(library.code[(master, pin)], {}, names) & MASK
            stack.pop()
    return values


_pin_maps = {}


def pin_map(netlist):
    if id(netlist) not in _pin_maps:
        pins = {}
        for net, entries in netlist.pins_of.items():
            for instance, pin in entries:
                pins.setdefault(instance, {})[pin] = net
        _pin_maps[id(netlist)] = pins
    return _pin_maps[id(netlist)]


# ----------------------------------------------------------------------------
# Locations of the base layout
# ----------------------------------------------------------------------------
def read_locations(path):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="netlist of the routed base database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed base database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--flow-config", required=True, help="flow settings that hold SCAN_FLOP_MAP")
    parser.add_argument("--pattern", action="append", default=[],
                        help="register field and value or range taken in a share of the patterns (FIELD=LOW:HIGH)")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    for text in arguments.pattern:
        field, values = parse_pattern(text)
        patterns[field] = values

    library = Library(arguments.liberty)
    base = Netlist(arguments.base, library.cells)
    patched = Netlist(arguments.patched, library.cells)
    base_values = signatures(base, library)
    patched_values = signatures(patched, library)
    places = read_locations(arguments.def_file)
    settings = open(arguments.flow_config).read().replace("\\\n", " ")
    pairs = re.search(r"^export\s+SCAN_FLOP_MAP\s*\??=\s*(.*)$", settings, flags=re.M).group(1)
    scan_map = dict(pair.split(":") for pair in pairs.split())

    def input_nets(netlist, instance):
        master = netlist.instances[instance][0]
        pins = library.cells[master]["pins"]
        nets = {}
        for pin, net in pin_map(netlist).get(instance, {}).items():
            if pins.get(pin, pins.get(re.sub(r"\[\d+\]$", "", pin))) == "input":
                nets[pin] = net
        return nets

    # ------------------------------------------------------------------------
    # Changed end points
    # ------------------------------------------------------------------------
    # Register and macro inputs and output ports whose function differs,
    # clock and scan pins aside
    changed = []
    new_registers = []
    for instance, (master, connections) in sorted(patched.instances.items()):
        kind = library.kind(master)
        if kind not in ("sequential", "macro"):
            continue
        if instance not in base.instances:
            if kind != "sequential":
                sys.exit("macro %s is not in the base layout" % instance)
            new_registers.append(instance)
            continue
        base_inputs = input_nets(base, instance)
        for pin, net in sorted(input_nets(patched, instance).items()):
            if pin in CLOCK_PINS or pin in SCAN_PINS:
                continue
            if base_values.get(base_inputs.get(pin)) != patched_values.get(net):
                changed.append((instance, pin))
    # Nets that a new register reaches are new whatever their signatures say:
    # a register read through a rare decode (a status bit behind its address)
    # may change no bit of the random words.
    tainted = set()
    front = [patched.instances[instance][1].get("Q") for instance in new_registers]
    while front:
        net = front.pop()
        if net is None or net in tainted:
            continue
        tainted.add(net)
        for load, _ in patched.loads.get(net, []):
            master, connections = patched.instances[load]
            if library.kind(master) != "logic":
                continue
            for pin, direction in library.cells[master]["pins"].items():
                if direction == "output" and connections.get(pin) is not None:
                    front.append(connections[pin])
    for instance, (master, _) in sorted(patched.instances.items()):
        if library.kind(master) not in ("sequential", "macro") or instance not in base.instances:
            continue
        for pin, net in sorted(input_nets(patched, instance).items()):
            if pin in CLOCK_PINS or pin in SCAN_PINS or net not in tainted:
                continue
            if (instance, pin) not in changed:
                changed.append((instance, pin))

    for port, direction in sorted(patched.ports.items()):
        if direction == "output" and not port.startswith("scan_out"):
            if base_values.get(port) != patched_values.get(port):
                sys.exit("output port %s changes, which an ECO inside the block cannot" % port)

    # ------------------------------------------------------------------------
    # New cells
    # ------------------------------------------------------------------------
    # Each changed input is traced back through the patched netlist until a
    # net of the same function exists in the base layout. Cells passed on the
    # way are new. Ties are new too, so that constants come from beside the
    # logic that reads them.
    by_value = {}
    for net, word in base_values.items():
        if word in (0, MASK) or base.driver.get(net) is None:
            continue
        by_value.setdefault(word, []).append(net)

    def anchor_of(instance):
        if instance in places:
            return places[instance]
        best, length = None, -1
        for name, place in places.items():
            common = len(common_prefix(name, instance))
            if common > length:
                best, length = place, common
        return best

    cells = []
    nets = []
    pins = []
    net_of = {}
    match_lists = {}
    reused = set()
    inverted_copies = {}
    # Base nets whose function the moved pins change, which no new cell may read
    affected = set()

    def nearest(candidates, anchor):
        def distance(net):
            driver = base.driver.get(net)
            if driver is None or driver[0] == "PORT" or driver[0] not in places:
                return float("inf")
            x, y = places[driver[0]]
            return abs(x - anchor[0]) + abs(y - anchor[1])
        return min(candidates, key=distance)

    # Registers, macros and ports that a net depends on. A base net that
    # reads a source which the patched net does not read cannot equal it,
    # whatever the signatures say: a rare condition (a timer at zero) may
    # never fire in them.
    supports = {id(base): {}, id(patched): {}}

    def support(netlist, net):
        memo = supports[id(netlist)]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                memo[current] = frozenset({"undriven " + current})
                stack.pop()
                continue
            instance, pin = driver
            if instance == "PORT":
                memo[current] = frozenset({"port " + pin})
                stack.pop()
                continue
            master, connections = netlist.instances[instance]
            kind = library.kind(master)
            if kind == "tie":
                memo[current] = frozenset()
                stack.pop()
                continue
            if kind != "logic":
                memo[current] = frozenset({instance})
                stack.pop()
                continue
            sources = [connections[name] for name in library.inputs(master) if connections.get(name) is not None]
            pending = [source for source in sources if source not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = frozenset().union(*(memo[source] for source in sources))
            stack.pop()
        return memo[net]

    def same_support(candidate, net):
        return support(base, candidate) <= support(patched, net)

    def delayed(net):
        while True:
            driver = base.driver.get(net)
            if driver is None or driver[0] == "PORT":
                return False
            master, connections = base.instances[driver[0]]
            if master.startswith(DELAY_PREFIX):
                return True
            if not master.startswith(REPEATER_PREFIXES + INVERTER_PREFIXES):
                return False
            net = connections.get("A")

    def resolve(net, anchor):
        if net in net_of:
            return net_of[net]
        word = patched_values[net]
        driver = patched.driver.get(net)
        kind = "port" if driver is None or driver[0] == "PORT" else library.kind(patched.instances[driver[0]][0])
        # A word with few ones or few zeros (an address decode) tells little,
        # so such a net is copied rather than matched
        trusted = net not in tainted and RARE <= bin(word).count("1") <= WIDTH - RARE
        matches = [match for match in by_value.get(word, []) if match not in affected and trusted
                   and same_support(match, net)]
        inverses = [match for match in by_value.get(word ^ MASK, []) if match not in affected and trusted
                    and same_support(match, net)]
        # A match behind a hold delay cell is taken only where no other is
        # found, because the delay serves the bank pins and would lengthen
        # the new logic by up to a nanosecond
        matches = [match for match in matches if not delayed(match)] or matches
        inverses = [match for match in inverses if not delayed(match)] or inverses
        if kind != "tie" and matches:
            chosen = nearest(matches, anchor)
            reused.add(chosen)
            net_of[net] = chosen
            match_lists[net] = matches
            return chosen
        if kind != "tie" and inverses:
            chosen = nearest(inverses, anchor)
            reused.add(chosen)
            if chosen not in inverted_copies:
                inverted_copies[chosen] = add_cell(INVERTER, anchor, {"A": chosen}, "Y")
            net_of[net] = inverted_copies[chosen]
            return net_of[net]
        if kind in ("port", "macro"):
            sys.exit("net %s of the patched netlist has no match in the base layout" % net)
        instance, pin = driver
        master, connections = patched.instances[instance]

        # Buffers of the patched netlist are not copied: the layout buffers
        # for its own wires
        passed = transfer(library.cells.get(master))
        if kind == "logic" and passed is not None and not passed[2]:
            net_of[net] = resolve(connections[passed[0]], anchor)
            return net_of[net]
        if kind == "sequential":
            # New registers keep their names, which the equivalence checks
            # pair, and start beside the base cells of their own module
            name, new_net = instance, net
            anchor = anchor_of(instance)
            cells.append({"name": name, "master": scan_map.get(master, master),
                          "x": anchor[0], "y": anchor[1], "register": instance})
        elif kind == "tie" and instance not in base.instances and not re.fullmatch(r"_\d+_", instance):
            # A tie word keeps its cell names, so a later value can be
            # rewired bit by bit in metal
            name, new_net = instance, "eco_net_%d" % len(nets)
            cells.append({"name": name, "master": master, "x": anchor[0], "y": anchor[1]})
        else:
            name, new_net = "eco_%d" % len(cells), "eco_net_%d" % len(nets)
            cells.append({"name": name, "master": master, "x": anchor[0], "y": anchor[1]})
        net_of[net] = new_net
        nets.append(new_net)
        pins.append((name, pin, new_net))
        if kind == "sequential":
            return new_net
        for input_pin in library.inputs(master):
            if connections.get(input_pin) is not None:
                pins.append((name, input_pin, resolve(connections[input_pin], anchor)))
        return new_net

    def add_cell(master, anchor, inputs, output):
        name, net = "eco_%d" % len(cells), "eco_net_%d" % len(nets)
        cells.append({"name": name, "master": master, "x": anchor[0], "y": anchor[1]})
        nets.append(net)
        pins.append((name, output, net))
        for pin, source in inputs.items():
            pins.append((name, pin, source))
        return net

    # An input that differs from the base only where one patched signal
    # holds, and is constant there, is the old net forced by that signal.
    # One gate then does per register what a copy of the whole cone would.
    def cone(net, limit):
        seen, order, queue = {net}, [], [net]
        while queue and len(order) < limit:
            current = queue.pop(0)
            driver = patched.driver.get(current)
            if driver is None or driver[0] == "PORT":
                continue
            master, connections = patched.instances[driver[0]]
            if library.kind(master) != "logic":
                continue
            for pin in library.inputs(master):
                source = connections.get(pin)
                if source is not None and source not in seen:
                    seen.add(source)
                    order.append(source)
                    queue.append(source)
        return order

    def is_register(net):
        driver = patched.driver.get(net)
        return driver is not None and driver[0] != "PORT" and \
            library.kind(patched.instances[driver[0]][0]) == "sequential"

    # An input that differs from the base only where a select signal holds,
    # and is constant there, is the old net forced by that select. The
    # select is one patched net, or the AND of two, in either polarity, and
    # is shared by every input that it serves, so a word costs one gate a bit.
    def polarities(net):
        word = patched_values[net]
        return ((net, False, word), (net, True, word ^ MASK))

    def covering(key):
        old_word, new_word, source = wanted[key]
        difference = old_word ^ new_word
        found = []
        for net in cone(source, 2000):
            word = patched_values.get(net)
            if word is None or word in (0, MASK, new_word, new_word ^ MASK):
                continue
            found.extend(item for item in polarities(net) if not difference & ~item[2] & MASK)
        return found

    def serves(select, key):
        old_word, new_word, _ = wanted[key]
        if (old_word ^ new_word) & ~select & MASK:
            return None
        if new_word & select == select:
            return 1
        if new_word & select == 0:
            return 0
        return None

    wanted = {}
    for instance, pin in changed:
        old_net = input_nets(base, instance).get(pin)
        if old_net is not None and input_nets(patched, instance)[pin] not in tainted:
            source = input_nets(patched, instance)[pin]
            wanted[(instance, pin)] = (base_values[old_net], patched_values[source], source)

    choice = {}
    for key in sorted(wanted):
        if key in choice:
            continue
        pool = covering(key)
        options = [((item,), item[2]) for item in pool]
        for first in range(len(pool)):
            for second in range(first + 1, len(pool)):
                if pool[first][0] != pool[second][0]:
                    options.append(((pool[first], pool[second]), pool[first][2] & pool[second][2]))
        best, best_keys = None, []
        for terms, select in options:
            if serves(select, key) is None:
                continue
            keys = [other for other in wanted if other not in choice and serves(select, other) is not None]
            if len(keys) > len(best_keys) or (len(keys) == len(best_keys) and best and len(terms) < len(best[0])):
                best, best_keys = (terms, select), keys
        if best is None or (len(best_keys) < 2 and not all(is_register(term[0]) for term in best[0])):
            continue
        for other in best_keys:
            choice[other] = (best[0], serves(best[1], other))

    reconnected = []
    select_nets = {}
    select_users = {}
    select_buffers = {}

    def select_net(terms, anchor):
        if terms not in select_nets:
            sources = [(resolve(term[0], anchor), term[1]) for term in terms]
            if len(sources) == 1:
                select_nets[terms] = sources[0]
            else:
                (first, first_inverted), (second, second_inverted) = sources
                if not first_inverted and not second_inverted:
                    net = add_cell("sg13g2_and2_1", anchor, {"A": first, "B": second}, "X")
                elif first_inverted and second_inverted:
                    net = add_cell("sg13g2_nor2_1", anchor, {"A": first, "B": second}, "Y")
                elif first_inverted:
                    net = add_cell("sg13g2_nor2b_1", anchor, {"A": first, "B_N": second}, "Y")
                else:
                    net = add_cell("sg13g2_nor2b_1", anchor, {"A": second, "B_N": first}, "Y")
                select_nets[terms] = (net, False)
        # A select reaches its gates through buffers of FANOUT loads each
        root, inverted = select_nets[terms]
        users = select_users.get(terms, 0)
        if users % FANOUT == 0:
            select_buffers[terms] = add_cell(SELECT_BUFFER, anchor, {"A": root}, "X")
        select_users[terms] = users + 1
        return select_buffers[terms], inverted

    # Forced high: old | s, or old | !s. Forced low: old & !s, or old & s.
    def force(old_net, terms, value, anchor):
        select, inverted = select_net(terms, anchor)
        reused.add(old_net)
        if value and not inverted:
            return add_cell("sg13g2_or2_1", anchor, {"A": old_net, "B": select}, "X")
        if value:
            return add_cell("sg13g2_nand2b_1", anchor, {"A_N": old_net, "B": select}, "Y")
        if not inverted:
            return add_cell("sg13g2_nor2b_1", anchor, {"A": select, "B_N": old_net}, "Y")
        return add_cell("sg13g2_and2_1", anchor, {"A": old_net, "B": select}, "X")

    # Each term carries its word in the polarity that it is used in
    def select_word(terms):
        word = MASK
        for _, _, value in terms:
            word &= value
        return word

    # ------------------------------------------------------------------------
    # Forcing shared behind a common source
    # ------------------------------------------------------------------------
    # Where several inputs take one base net through buffers, delay cells or
    # a mux (a register feeding two banks and a bus), the net itself is forced
    # once and those paths are moved onto the forced copy. Each candidate is
    # tried by simulating the input's base cone with the moved pins.
    def fanin(net, depth=None):
        cells, order, seen, front = set(), [net], {net}, [net]
        level = 0
        while front and (depth is None or level < depth):
            level += 1
            following = []
            for current in front:
                driver = base.driver.get(current)
                if driver is None or driver[0] == "PORT" or driver[0] in cells:
                    continue
                master, connections = base.instances[driver[0]]
                if library.kind(master) != "logic":
                    continue
                cells.add(driver[0])
                for pin in library.inputs(master):
                    source = connections.get(pin)
                    if source is not None and source not in seen:
                        seen.add(source)
                        following.append(source)
                        order.append(source)
            front = following
        return cells, order

    def evaluate(net, cells, moved, replacement, memo):
        if net in memo:
            return memo[net]
        driver = base.driver.get(net)
        if driver is None or driver[0] == "PORT" or driver[0] not in cells:
            return base_values[net]
        instance, pin = driver
        master, connections = base.instances[instance]
        names = {}
        for input_pin in library.inputs(master):
            if (instance, input_pin) in moved:
                names[input_pin] = replacement
            else:
                names[input_pin] = evaluate(connections[input_pin], cells, moved, replacement, memo)
        memo[net] = eval(library.code[(master, pin)], {}, names) & MASK
        return memo[net]

    # Every select found is tried on every input, since an input behind a
    # mux (the bus) may take the select of its neighbours (the banks)
    selects = sorted({terms for terms, _ in choice.values()})
    shares = {}
    for key in choice:
        instance, pin = key
        old_net = input_nets(base, instance).get(pin)
        target = wanted[key][1]
        cells_of, order = fanin(old_net, SHARE_DEPTH)

        for source in order[1:]:
            loads = {(load, load_pin) for load, load_pin in base.loads.get(source, []) if load in cells_of}
            for terms in selects:
                select = select_word(terms)
                for value in (0, 1):
                    replacement = (base_values[source] | select) if value else (base_values[source] & ~select & MASK)
                    if evaluate(old_net, cells_of, loads, replacement, {}) == target:
                        shares.setdefault((source, terms, value), {})[key] = loads

        # The input's own net can be forced once for every changed input
        # on it (a bank pin and the bus beside it), the pin moving itself.
        # It comes after the deeper sources, which win a tie, so that the
        # base's repeaters keep driving the long nets to the banks.
        for terms in selects:
            select = select_word(terms)
            for value in (0, 1):
                replacement = (base_values[old_net] | select) if value else (base_values[old_net] & ~select & MASK)
                if replacement == target:
                    shares.setdefault((old_net, terms, value), {})[key] = {key}

    def assign(shared):
        while True:
            # A source already forced serves any further input at no cost
            used = {candidate for candidate in shared.values() if candidate is not None}
            for key in sorted(choice):
                if key not in shared:
                    for candidate in sorted(used):
                        if key in shares.get(candidate, {}):
                            shared[key] = candidate
                            break
            open_keys = {key for key in choice if key not in shared}
            ranked = sorted(((len([key for key in users if key in open_keys]), candidate)
                             for candidate, users in shares.items()), key=lambda item: -item[0])
            if not ranked or ranked[0][0] < 2:
                return shared
            candidate = ranked[0][1]
            for key in shares[candidate]:
                if key in open_keys:
                    shared[key] = candidate

    # Registers and macro pins that a moved pin reaches through logic
    def reach(loads):
        ends, seen, front = set(), set(), list(loads)
        while front:
            instance, pin = front.pop()
            if (instance, pin) in seen:
                continue
            seen.add((instance, pin))
            master, connections = base.instances[instance]
            kind = library.kind(master)
            if kind == "physical":
                continue
            if kind != "logic":
                ends.add((instance, pin))
                continue
            for output, direction in library.cells[master]["pins"].items():
                if direction == "output" and connections.get(output) is not None:
                    front.extend(base.loads.get(connections[output], []))
        return ends

    # A source is shared only if its moved pins reach no register beyond
    # the changed inputs, because the forcing gate would otherwise lengthen
    # the paths of unchanged registers that read the same net
    # A pin that a moved pin reaches through repeaters alone, with its
    # polarity, and that leads only to unchanged registers (a status flag
    # on the write-back data) goes back onto the source, which still carries
    # the old value
    def repeater_polarity(master):
        if master.startswith(REPEATER_PREFIXES):
            return 0
        if master.startswith(INVERTER_PREFIXES):
            return 1
        return None

    def restorable(loads):
        restores, front, seen = set(), [(load, 0) for load in loads], set()
        while front:
            (instance, pin), parity = front.pop()
            if (instance, pin) in seen:
                continue
            seen.add((instance, pin))
            master, connections = base.instances[instance]
            flip = repeater_polarity(master)
            if flip is not None and library.kind(master) == "logic":
                for output, direction in library.cells[master]["pins"].items():
                    if direction == "output" and connections.get(output) is not None:
                        front.extend((load, parity ^ flip) for load in base.loads.get(connections[output], []))
                continue
            ends = reach({(instance, pin)})
            if ends <= changed_inputs:
                continue
            if ends & changed_inputs or parity:
                return None
            restores.add((instance, pin))
        return restores

    changed_inputs = set(changed)
    restores = {}
    for candidate in list(shares):
        loads = set().union(*shares[candidate].values())
        if reach(loads) <= changed_inputs:
            continue
        found = restorable(loads)
        if found:
            restores[candidate] = found
        else:
            del shares[candidate]

    shared = assign({})
    # The moved pins of each source, checked on the whole base netlist: every
    # input then has its new function, or, where it is changed but not
    # shared, keeps its old one for a forcing gate of its own. A source whose
    # moved pins reach an input that it does not serve is given up, and its
    # inputs are forced one by one.
    while True:
        shared = {key: candidate for key, candidate in shared.items() if candidate is not None}
        moves = {}
        for key, candidate in shared.items():
            moves.setdefault(candidate, set()).update(shares[candidate][key])
        overrides = {}
        for (source, terms, value), loads in moves.items():
            select = select_word(terms)
            word = (base_values[source] | select) if value else (base_values[source] & ~select & MASK)
            for load in loads:
                overrides[load] = word
            for load in restores.get((source, terms, value), ()):
                overrides[load] = base_values[source]
        if not overrides:
            break
        edited = signatures(base, library, overrides)
        given_up = set()
        for instance, (master, _) in base.instances.items():
            if library.kind(master) not in ("sequential", "macro") or instance not in patched.instances:
                continue
            new_inputs = input_nets(patched, instance)
            for pin, net in input_nets(base, instance).items():
                if pin in CLOCK_PINS or pin in SCAN_PINS or pin not in new_inputs:
                    continue
                key = (instance, pin)
                seen_word = overrides.get(key, edited.get(net))
                if seen_word == patched_values.get(new_inputs[pin]):
                    if key in choice and key not in shared:
                        shared[key] = None
                    continue
                if key not in shared and seen_word == base_values.get(net):
                    continue
                # Buffers that repair added can put a moved pin deeper than
                # the sharing looked, so the whole cone down to registers is
                # searched
                cone_cells, _ = fanin(net)
                culprits = {candidate for candidate, loads in moves.items()
                            if candidate != shared.get(key) and any(load[0] in cone_cells for load in loads)}
                given_up |= culprits or {shared.get(key)}
        if not given_up:
            affected.update(net for net, word in edited.items() if word != base_values.get(net))
            break
        if None in given_up:
            sys.exit("moving pins onto forced nets gives an input a wrong function")
        for candidate in given_up:
            del shares[candidate]
        shared = assign({key: candidate for key, candidate in shared.items()
                         if candidate is not None and candidate not in given_up})

    # A forced source is forced right at its driver
    for (source, terms, value), loads in sorted(moves.items()):
        driver = base.driver.get(source, ("PORT", ""))[0]
        anchor = places.get(driver) or places.get(sorted(loads)[0][0])
        net = force(source, terms, value, anchor)
        for instance, pin in sorted(loads):
            reconnected.append((instance, pin, net))
        for instance, pin in sorted(restores.get((source, terms, value), ())):
            reconnected.append((instance, pin, source))

    forced = 0
    for instance, pin in changed:
        if (instance, pin) in shared:
            continue
        anchor = places.get(instance)
        source = input_nets(patched, instance)[pin]
        old_net = input_nets(base, instance).get(pin)
        found = choice.get((instance, pin))
        if found is None:
            reconnected.append((instance, pin, resolve(source, anchor)))
            continue
        # A gate before a macro pin starts at the cell that drives the pin,
        # not at the macro's origin
        terms, value = found
        forced += 1
        anchor = places.get(base.driver.get(old_net, ("PORT", ""))[0]) or anchor
        reconnected.append((instance, pin, force(old_net, terms, value, anchor)))

    # New registers: data and reset from their own cones, clock and scan
    # from the ECO stage
    for instance in new_registers:
        anchor = anchor_of(instance)
        q_net = patched.instances[instance][1].get("Q")
        own = resolve(q_net, anchor) if q_net is not None else None
        cell = next(cell for cell in cells if cell.get("register") == instance)
        master, connections = patched.instances[instance]
        for input_pin in library.inputs(master):
            if input_pin in CLOCK_PINS or connections.get(input_pin) is None:
                continue
            # A matched net (the core reset) is taken from the copy nearest
            # this register, not from the copy that an earlier register chose,
            # because that copy can lie in the other lane
            chosen = resolve(connections[input_pin], anchor)
            if connections[input_pin] in match_lists:
                chosen = nearest(match_lists[connections[input_pin]], anchor)
                reused.add(chosen)
            pins.append((cell["name"], input_pin, chosen))
        if own is None:
            sys.exit("new register %s drives nothing" % instance)

    # Tie words of the RTL
    # Every tie that the RTL instantiates is placed, also where the copied
    # logic reads another net of the same value, because a later value then
    # costs no base-layer change. Ties that synthesis made carry generated
    # names and are left out.
    placed = {cell["name"]: (cell["x"], cell["y"]) for cell in cells}
    for instance, (master, connections) in sorted(patched.instances.items()):
        if library.kind(master) != "tie" or instance in base.instances or instance in placed:
            continue
        if re.fullmatch(r"_\d+_", instance):
            continue
        output = next(pin for pin, direction in library.cells[master]["pins"].items() if direction == "output")
        word = instance.rsplit(".g_bit", 1)[0]
        siblings = [place for name, place in placed.items() if name.startswith(word + ".g_bit")]
        anchor = siblings[0] if siblings else anchor_of(instance)
        new_net = "eco_net_%d" % len(nets)
        cells.append({"name": instance, "master": master, "x": anchor[0], "y": anchor[1]})
        nets.append(new_net)
        pins.append((instance, output, new_net))
        placed[instance] = anchor

    # ------------------------------------------------------------------------
    # Dead cells of the base
    # ------------------------------------------------------------------------
    # A base cell goes once every net it drives has lost its last load.
    # Antenna diodes and other cells without outputs hold no net alive
    def active(load):
        return library.kind(base.instances[load[0]][0]) != "physical"

    loads = {net: sum(1 for load in base.loads.get(net, []) if active(load)) + (1 if base.is_output(net) else 0)
             for net in base.driver}
    for instance, pin, _ in reconnected:
        old = input_nets(base, instance).get(pin)
        if old is not None:
            loads[old] -= 1
    for net in reused:
        loads[net] = loads.get(net, 0) + 1
    removed = []
    work = [input_nets(base, instance).get(pin) for instance, pin, _ in reconnected]
    while work:
        net = work.pop()
        if net is None or loads.get(net, 1) > 0:
            continue
        driver = base.driver.get(net)
        if driver is None or driver[0] == "PORT":
            continue
        instance = driver[0]
        master, connections = base.instances[instance]
        if library.kind(master) not in ("logic", "tie") or instance in removed:
            continue
        outputs = [connections.get(name) for name, direction in library.cells[master]["pins"].items()
                   if direction == "output"]
        if any(loads.get(output, 0) > 0 for output in outputs if output is not None):
            continue
        removed.append(instance)
        for output in outputs:
            for load, _ in base.loads.get(output, []):
                if not active((load, None)) and load not in removed:
                    removed.append(load)
        for input_pin in library.inputs(master):
            input_net = connections.get(input_pin)
            if input_net is not None and input_net in loads:
                loads[input_net] -= 1
                work.append(input_net)

    # ------------------------------------------------------------------------
    # Edit list
    # ------------------------------------------------------------------------
    arguments.out.mkdir(parents=True, exist_ok=True)
    with open(arguments.out / "edit.tcl", "w") as handle:
        handle.write("# Cells: name, master, x and y of the nearest base cell (DBU)\n")
        handle.write("set eco_cells {\n")
        for cell in cells:
            handle.write("  {{%s} %s %d %d}\n" % (cell["name"], cell["master"], cell["x"], cell["y"]))
        handle.write("}\n\n# New registers among them, for their clock leaves and scan chains\n")
        handle.write("set eco_registers {\n")
        for cell in cells:
            if "register" in cell:
                handle.write("  {%s}\n" % cell["name"])
        handle.write("}\n\nset eco_nets {\n")
        for net in nets:
            handle.write("  {%s}\n" % net)
        handle.write("}\n\n# Connections of the new cells: cell, pin, net\n")
        handle.write("set eco_pins {\n")
        for instance, pin, net in pins:
            handle.write("  {{%s} %s {%s}}\n" % (instance, pin, net))
        handle.write("}\n\n# Base register pins moved to new logic: instance, pin, net\n")
        handle.write("set eco_reconnect {\n")
        for instance, pin, net in reconnected:
            handle.write("  {{%s} %s {%s}}\n" % (instance, pin, net))
        handle.write("}\n\n# Base cells left without loads\n")
        handle.write("set eco_removed {\n")
        for instance in removed:
            handle.write("  {%s}\n" % instance)
        handle.write("}\n")

    summary = {
        "changed_pins": ["%s/%s" % item for item in changed],
        "new_registers": new_registers,
        "cells_new": len(cells),
        "cells_removed": len(removed),
        "nets_reused": len(reused),
    }
    (arguments.out / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    summary["pins_forced"] = forced
    summary["pins_forced_at_source"] = len(shared)
    (arguments.out / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    print("changed register pins %d (%d forced at a shared source, %d forced alone), new registers %d, new cells %d, "
          "removed cells %d, reused nets %d" % (len(changed), len(shared), forced, len(new_registers), len(cells),
                                                len(removed), len(reused)))


def common_prefix(first, second):
    length = 0
    for left, right in zip(first, second):
        if left != right:
            break
        length += 1
    return first[:length]


if __name__ == "__main__":
    main()
