#!/usr/bin/env python3
"""Netlist copy with two scan chain links swapped, or one cut"""

import argparse
import re
import sys


def instance_span(text, name):
    """Return the start and end of an instance's pin list."""
    escaped = re.escape(name) if re.fullmatch(r"[A-Za-z_]\w*", name) else r"\\" + re.escape(name) + r" "
    match = re.search(r"^\s*\w+\s+" + escaped + r"\s*\(", text, re.M)
    if not match:
        raise ValueError(f"no instance {name}")
    return match.end(), text.index(");", match.end())


def read_chain(report, chain):
    flops = []
    with open(report) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 8 and fields[0] == "flop" and fields[1] == str(chain):
                flops.append(fields[3])
    if not flops:
        raise ValueError(f"chain {chain} has no flip-flops in {report}")
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="chain report of the netlist")
    parser.add_argument("--chain", required=True, type=int)
    parser.add_argument("--mode", choices=("swap", "cut"), required=True)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    try:
        flops = read_chain(arguments.report, arguments.chain)
        first = flops[len(flops) // 3]
        second = flops[2 * len(flops) // 3]

        # Swap the scan inputs of two flip-flops a third of the chain apart
        if arguments.mode == "swap":
            spans = [instance_span(text, name) for name in (first, second)]
            nets = []
            for start, end in spans:
                found = re.search(r"\.SI\(([^()]*)\)", text[start:end])
                if not found:
                    raise ValueError("a flip-flop has no SI connection")
                nets.append((start + found.start(1), start + found.end(1), found.group(1)))
            (start_a, end_a, net_a), (start_b, end_b, net_b) = nets
            if start_a < start_b:
                text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
            else:
                text = text[:start_b] + net_a + text[end_b:start_a] + net_b + text[end_a:]
            print(f"break_chain: chain {arguments.chain}, SI of {first} ({net_a}) and {second} ({net_b}) swapped",
                  flush=True)

        # Leave the scan input of one flip-flop open
        else:
            start, end = instance_span(text, first)
            found = re.search(r"\.SI\(([^()]*)\)", text[start:end])
            if not found:
                raise ValueError(f"{first} has no SI connection")
            text = text[:start + found.start(1)] + text[start + found.end(1):]
            print(f"break_chain: chain {arguments.chain}, SI of {first} ({found.group(1)}) left open", flush=True)
    except ValueError as error:
        print(f"break_chain: FAIL {error}", flush=True)
        return 1

    with open(arguments.copy, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
