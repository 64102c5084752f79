#!/usr/bin/env python3
# ============================================================================
# gated_share.py : share of registers behind clock gates
# ============================================================================
"""Usage: gated_share.py NETLIST [DEPTH]

Counts the flip-flops of a flat netlist whose clock pin is driven through a
clock gate cell, in all and per instance prefix of DEPTH levels (default 2).
Buffers and inverters between a gate and a flop are followed.
"""
import re
import sys
from collections import Counter

GATE_CELL = "sg13g2_slgcp_1"
REGISTER = re.compile(r"^sg13g2_s?dfrbp")
PASS_CELL = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = ("GCLK", "X", "Y", "Q")


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        return 2
    depth = int(sys.argv[2]) if len(sys.argv) == 3 else 2
    text = open(sys.argv[1]).read()
    assigns = dict(re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text))

    driver = {}
    registers = []
    gates = 0
    for cell, name, body in INSTANCE.findall(text):
        pins = dict(PIN.findall(body))
        for pin in OUTPUT_PINS:
            if pin in pins:
                driver[pins[pin].lstrip("\\")] = (cell, pins)
        if cell == GATE_CELL:
            gates += 1
        if REGISTER.match(cell):
            registers.append((name.lstrip("\\"), pins.get("CLK", "").lstrip("\\")))

    def gated(net):
        for _ in range(64):
            net = assigns.get(net, net)
            hit = driver.get(net)
            if hit is None:
                return False
            cell, pins = hit
            if cell == GATE_CELL:
                return True
            if not PASS_CELL.match(cell):
                return False
            net = pins.get("A", "").lstrip("\\")
        return False

    total = Counter()
    behind = Counter()
    for name, clock in registers:
        prefix = ".".join(re.split(r"\.(?![^\[]*\])", name)[:depth])
        prefix = re.sub(r"\[\d+\]$", "[*]", re.sub(r"\$.*$", "", prefix))
        total[prefix] += 1
        if gated(clock):
            behind[prefix] += 1

    if not registers:
        print("FAIL no register found")
        return 1
    for prefix in sorted(total):
        print(f"{prefix:48s} {behind[prefix]:7d} of {total[prefix]:7d}")
    count = sum(behind.values())
    print(f"{'all':48s} {count:7d} of {len(registers):7d}  "
          f"{100.0 * count / len(registers):.1f}%  behind {gates} gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
