#!/usr/bin/env python3
"""Netlist copy with the register behind an output left without reset"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", required=True, help="the output whose register loses its reset")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    # Map each net to the instance that drives it
    drivers = {}
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        instances[name] = (cell, pins, match)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name

    # Follow buffers and inverters back from the port to a flip-flop
    net = arguments.port
    path = []
    while True:
        name = drivers.get(net)
        if name is None:
            print(f"drop_reset: FAIL no flip-flop drives {arguments.port} (stopped at {net})", flush=True)
            return 1
        cell, pins, match = instances[name]
        path.append(name)
        if re.match(r"(SDF|DFF)", cell):
            break
        if not re.match(r"(BUF|INV|HB)", cell) or "A" not in pins:
            print(f"drop_reset: FAIL {arguments.port} comes from {name} ({cell}), not a register", flush=True)
            return 1
        net = pins["A"]

    # Feed the register its own output, so it keeps whatever it starts with
    body_start = match.start(3)
    body = match.group(3)
    found = re.search(r"\.D\(([^()]*)\)", body)
    if not found or "QN" not in pins:
        print(f"drop_reset: FAIL {name} has no D or QN pin", flush=True)
        return 1
    text = text[:body_start + found.start(1)] + pins["QN"] + text[body_start + found.end(1):]
    print(f"drop_reset: {name} ({cell}) drives {arguments.port} through {len(path) - 1} cells; "
          f"D {found.group(1)} -> {pins['QN']}", flush=True)
    with open(arguments.copy, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
