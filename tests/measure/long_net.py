#!/usr/bin/env python3
"""Parasitics copy with one net made long"""

import argparse
import sys


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("bad_spef")
    parser.add_argument("--pin", required=True, help="a port, or INSTANCE:PIN, on the net to lengthen")
    parser.add_argument("--scale", type=float, default=30.0, help="factor on the net's resistance and capacitance")
    arguments = parser.parse_args()

    with open(arguments.spef) as handle:
        lines = handle.readlines()

    # Names behind the name map
    names = {}
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and len(line.split()) == 2:
            index, name = line.split()
            names[index] = unescape(name)
        elif in_map and line.strip():
            break

    def connection(words):
        if words[0] == "*P":
            return unescape(names.get(words[1], words[1]))
        instance, _, pin = words[1].rpartition(":")
        return f"{unescape(names.get(instance, instance))}:{pin}"

    # Find the net that holds the pin
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["*D_NET"]:
            net_start = index
        elif words[:1] in (["*P"], ["*I"]) and len(words) > 1 and connection(words) == arguments.pin:
            start = net_start
            break
    if start is None:
        print(f"long_net: FAIL no net holds {arguments.pin} in {arguments.spef}", flush=True)
        return 1

    # Scale its total, its capacitances and its resistances
    words = lines[start].split()
    net = names.get(words[1], words[1])
    lines[start] = f"{words[0]} {words[1]} {float(words[2]) * arguments.scale:g}\n"
    section = None
    index = start + 1
    while not lines[index].startswith("*END"):
        words = lines[index].split()
        if words and words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
        elif words and section in ("*CAP", "*RES"):
            words[-1] = f"{float(words[-1]) * arguments.scale:g}"
            lines[index] = " ".join(words) + "\n"
        index += 1

    with open(arguments.bad_spef, "w") as handle:
        handle.writelines(lines)
    print(f"long_net: net {net} of {arguments.pin} made {arguments.scale:g} times as long in {arguments.bad_spef}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
