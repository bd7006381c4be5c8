#!/usr/bin/env python3
"""Netlist copy with one gate swapped"""

import argparse
import re
import sys

# Twins with the same pins and another function
TWINS = {
    "INVx1": "BUFx2", "INVx2": "BUFx2", "INVx3": "BUFx3", "INVx4": "BUFx4", "BUFx2": "INVx2",
    "XOR2x1": "XNOR2x1", "XOR2x2": "XNOR2x2", "XNOR2x1": "XOR2x1", "XNOR2x2": "XOR2x2",
    "AND2x2": "OR2x2", "OR2x2": "AND2x2", "NAND2x1": "NOR2x1", "NOR2x1": "NAND2x1",
}

INSTANCE = re.compile(r"^\s*((\w+?)(_ASAP7_75t_\w+))\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT = re.compile(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instance", help="the gate to swap (default: the first gate that drives an output port)")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    outputs = set(OUTPUT.findall(text))

    # Find the gate, by name or as the driver of an output port
    chosen = None
    for match in INSTANCE.finditer(text):
        if match.group(2) not in TWINS:
            continue
        if arguments.instance:
            if match.group(4) == arguments.instance:
                chosen = match
                break
            continue
        pins = dict(PIN.findall(match.group(5)))
        if pins.get("Y", "").split("[")[0] in outputs:
            chosen = match
            break
    if chosen is None:
        print(f"swap_gate: FAIL no gate to swap in {arguments.netlist}", flush=True)
        return 1

    # Write the copy with the twin in its place
    twin = TWINS[chosen.group(2)] + chosen.group(3)
    pins = dict(PIN.findall(chosen.group(5)))
    print(f"swap_gate: {chosen.group(4)} {chosen.group(1)} -> {twin}, driving {pins.get('Y', '?')}", flush=True)
    text = text[:chosen.start(1)] + twin + text[chosen.end(1):]
    with open(arguments.copy, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
