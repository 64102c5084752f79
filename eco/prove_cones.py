#!/usr/bin/env python3
# ============================================================================
# prove_cones.py : formal proof of every ECO edit cone
# ============================================================================
"""Proves each changed register and macro input of the edit list equal to
its input in the patched netlist, one cone at a time, with a SAT miter."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))

from cones import Library, pin_map  # noqa: E402
from netlist import Netlist  # noqa: E402

CELL = re.compile(r"^\s*\{\{(\S+)\}\s+(\S+)\s+-?\d+\s+-?\d+\}\s*$")
CONNECTION = re.compile(r"^\s*\{\{(\S+)\}\s+(\S+)\s+\{(\S+)\}\}\s*$")


# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------
def read_edit(path):
    sections = {}
    name = None
    for line in open(path):
        match = re.match(r"^set (\w+) \{", line)
        if match:
            name = match.group(1)
            sections[name] = []
        elif line.startswith("}"):
            name = None
        elif name is not None and line.strip():
            sections[name].append(line)
    cells = {}
    for line in sections.get("eco_cells", []):
        match = CELL.match(line)
        if match is None:
            sys.exit("unread cell line in %s: %s" % (path, line.strip()))
        cells[match.group(1)] = match.group(2)

    def connections(key):
        rows = []
        for line in sections.get(key, []):
            match = CONNECTION.match(line)
            if match is None:
                sys.exit("unread %s line in %s: %s" % (key, path, line.strip()))
            rows.append(match.groups())
        return rows

    return cells, connections("eco_pins"), connections("eco_reconnect")


# ----------------------------------------------------------------------------
# Cones as Verilog
# ----------------------------------------------------------------------------
def verilog_expression(function, nets):
    expression = function
    for pin in sorted(nets, key=len, reverse=True):
        expression = re.sub(r"\b%s\b" % re.escape(pin), "@%s@" % pin, expression)
    for pin, net in nets.items():
        expression = expression.replace("@%s@" % pin, net)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return {"1": "1'b1", "0": "1'b0"}.get(expression, expression)


def cone(root, driver_of, library):
    """Assignments from the cone's leaves (register, macro and port outputs)
    to its root, with the leaves keyed by their source."""
    names, leaves, lines = {}, {}, []

    def wire(net):
        if net not in names:
            names[net] = "w%d" % len(names)
        return names[net]

    wire(root)
    seen, stack = set(), [root]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = driver_of(net)
        if driver is None:
            leaves["undriven " + net] = wire(net)
            continue
        instance, pin, master, connections = driver
        if instance == "PORT":
            leaves["port " + pin] = wire(net)
            continue
        if library.kind(master) not in ("logic", "tie"):
            leaves["%s/%s" % (instance, pin)] = wire(net)
            continue
        inputs = {name: wire(connections[name]) for name in library.inputs(master)}
        stack.extend(connections[name] for name in library.inputs(master))
        lines.append("  assign %s = %s;" % (wire(net), verilog_expression(library.cells[master]["functions"][pin], inputs)))
    return names[root], leaves, lines, names


def port_name(leaf):
    return "l_" + re.sub(r"[^A-Za-z0-9_]", "_", leaf)


def module(name, cone_parts, leaves_all):
    root, leaves, lines, names = cone_parts
    ports = ["input %s" % port_name(leaf) for leaf in sorted(leaves_all)] + ["output y"]
    text = ["module %s (%s);" % (name, ", ".join(ports)), "  wire %s;" % ", ".join(names.values())]
    text += ["  assign %s = %s;" % (wire, port_name(leaf)) for leaf, wire in leaves.items()]
    text += lines
    text += ["  assign y = %s;" % root, "endmodule"]
    return "\n".join(text)


def prove(golden, revised, work):
    leaves_all = set(golden[1]) | set(revised[1])
    source = work / "cone.v"
    source.write_text(module("golden", golden, leaves_all) + "\n" + module("revised", revised, leaves_all) + "\n")
    script = ("read_verilog %s; proc; miter -equiv -flatten -make_outputs golden revised miter; "
              "hierarchy -top miter; sat -verify -prove trigger 0 miter" % source)
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp")))
    if result.returncode == 0:
        return "proved"
    if "proof did fail" in result.stdout + result.stderr:
        return "differs"
    return "error: " + (result.stderr.strip().splitlines() or ["yosys exit %d" % result.returncode])[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="netlist of the routed base database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edit", required=True, type=Path, help="folder of edit.tcl and summary.json")
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    base = Netlist(arguments.base, library.cells)
    patched = Netlist(arguments.patched, library.cells)
    cells, pins, reconnect = read_edit(arguments.edit / "edit.tcl")
    summary = json.loads((arguments.edit / "summary.json").read_text())

    # Base netlist with the edit applied
    moved = {(instance, pin): net for instance, pin, net in reconnect}
    new_inputs, new_drivers = {}, {}
    for instance, pin, net in pins:
        new_inputs.setdefault(instance, {})[pin] = net
        if library.cells[cells[instance]]["pins"].get(pin) == "output":
            new_drivers[net] = (instance, pin)

    def edited_driver(net):
        if net in new_drivers:
            instance, pin = new_drivers[net]
            return instance, pin, cells[instance], new_inputs[instance]
        driver = base.driver.get(net)
        if driver is None or driver[0] == "PORT":
            return driver and ("PORT", driver[1], None, None)
        instance, pin = driver
        master, connections = base.instances[instance]
        connections = {name: moved.get((instance, name), source) for name, source in connections.items()}
        return instance, pin, master, connections

    def patched_driver(net):
        driver = patched.driver.get(net)
        if driver is None or driver[0] == "PORT":
            return driver and ("PORT", driver[1], None, None)
        instance, pin = driver
        master, connections = patched.instances[instance]
        return instance, pin, master, connections

    # Changed inputs of base cells and the data inputs of new registers
    targets = [tuple(item.rsplit("/", 1)) for item in summary["changed_pins"]]
    for register in summary["new_registers"]:
        master = patched.instances[register][0]
        targets += [(register, pin) for pin in library.inputs(master) if pin not in ("CLK", "SCD", "SCE")]

    base_pins, patched_pins = pin_map(base), pin_map(patched)
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for instance, pin in targets:
            if instance in cells:
                revised_net = new_inputs[instance].get(pin)
            else:
                revised_net = moved.get((instance, pin), base_pins.get(instance, {}).get(pin))
            golden_net = patched_pins.get(instance, {}).get(pin)
            if revised_net is None or golden_net is None:
                verdict = "unconnected"
            else:
                verdict = prove(cone(golden_net, patched_driver, library), cone(revised_net, edited_driver, library),
                                Path(folder))
            if verdict != "proved":
                failed += 1
                print("%s/%s: %s" % (instance, pin, verdict))
    print("edit cones proved %d of %d" % (len(targets) - failed, len(targets)))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
