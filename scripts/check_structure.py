#!/usr/bin/env python3
# ============================================================================
# check_structure.py : reset structure of SRAM pins and crossing payload
# ============================================================================
"""Usage: check_structure.py NETLIST

Fails unless every register that reaches an SRAM input pin, and every
APB-side payload register of the clock crossing, has its asynchronous reset
tied inactive, and unless the SRAM's A_DLY and bit-mask pins are tied high.
"""
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK", "A_DOUT"}
SRAM_CELL = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SRAM_DATA_PINS = ("A_ADDR", "A_DIN", "A_WEN", "A_REN", "A_MEN")
SRAM_TIED_PINS = ("A_DLY", "A_BM")
PAYLOAD = re.compile(r"^u_control\.u_apb\.request_(address|wdata|write|tag)\b")
TRACE_DEPTH = 8

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
TOKEN = re.compile(r"\\\S+|[\w$.\[\]']+")


def nets_of(expression):
    expression = expression.strip().strip("{}")
    return [token.strip() for token in TOKEN.findall(expression)]


def clean(name):
    return name.lstrip("\\").strip()


def parse(path):
    text = open(path).read()
    body = text.split(";", 1)[1]
    cells = []
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        connections = {}
        for pin, expression in PIN.findall(pins.strip()):
            connections[pin] = [clean(n) for n in nets_of(expression)]
        cells.append((cell, clean(name), connections))
    assigns = {}
    for left, right in re.findall(r"assign\s+(\S+(?:\s*\[[^\]]*\])?)\s*=\s*(\S+?)\s*;", body):
        assigns[clean(left)] = clean(right)
    return cells, assigns


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    cells, assigns = parse(sys.argv[1])
    driver = {}
    for cell, name, connections in cells:
        for pin, nets in connections.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    driver[net] = (cell, name, connections)

    def source(net):
        seen = set()
        while net in assigns and net not in seen:
            seen.add(net)
            net = assigns[net]
        return net

    def tied_high(net):
        net = source(net)
        if net in ("1'b1", "1'h1"):
            return True
        cell = driver.get(net)
        return cell is not None and cell[0].startswith("sg13g2_tiehi")

    def is_register(cell):
        return cell.startswith("sg13g2_dfrbp") or cell.startswith("sg13g2_sdfrbp")

    failures = []
    checked = 0

    # Registers that reach SRAM pins
    srams = [c for c in cells if c[0] == SRAM_CELL]
    for _, name, connections in srams:
        for pin in SRAM_TIED_PINS:
            for net in connections.get(pin, []):
                if not tied_high(net):
                    failures.append(f"{name}/{pin}: {net} is not tied high")
        registers = set()
        frontier = [n for pin in SRAM_DATA_PINS for n in connections.get(pin, [])]
        if not frontier:
            failures.append(f"{name}: no connection read on its input pins")
        for _ in range(TRACE_DEPTH):
            following = []
            for net in frontier:
                hit = driver.get(source(net))
                if hit is None:
                    continue
                cell, instance, pins = hit
                if is_register(cell):
                    registers.add((instance, tuple(pins.get("RESET_B", []))))
                    continue
                for pin, nets in pins.items():
                    if pin not in OUTPUT_PINS:
                        following.extend(nets)
            frontier = following
        if not registers:
            failures.append(f"{name}: no register found behind its input pins")
        for instance, reset in registers:
            checked += 1
            if not reset or not all(tied_high(net) for net in reset):
                failures.append(f"{instance} drives {name} and has an active reset")

    # Crossing payload
    payload = [c for c in cells if is_register(c[0]) and PAYLOAD.match(c[1])]
    if not payload:
        failures.append("no APB-side payload register of the clock crossing found")
    for _, name, connections in payload:
        checked += 1
        reset = connections.get("RESET_B", [])
        if not reset or not all(tied_high(net) for net in reset):
            failures.append(f"{name} is a crossing payload register with an active reset")

    print(f"{len(srams)} SRAMs, {checked} registers checked, {len(failures)} failures")
    for failure in failures[:50]:
        print("FAIL", failure)
    if not srams:
        print("FAIL no SRAM instance in the netlist")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
