#!/usr/bin/env python3
"""Chain table and DUT instance for the scan shift testbench."""

import argparse
import pathlib
import re
import sys

SCAN_PORTS = {"scan_clk", "scan_mode", "scan_en", "scan_in", "scan_out"}


def read_ports(netlist, top):
    """Return {name: (direction, width)} of the top module's ports."""
    if not netlist.is_file():
        sys.exit(f"scan bench: no netlist {netlist}")
    text = netlist.read_text()
    start = re.search(rf"^module {re.escape(top)}\b", text, re.M)
    if not start:
        sys.exit(f"scan bench: no module {top} in {netlist}")
    end = text.index("endmodule", start.end())
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text[start.end():end], re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[name] = (direction, width)
    if not ports:
        sys.exit(f"scan bench: no ports found in module {top}")
    return ports


def read_report(path):
    """Return the chains, partition chains and the last flip-flop of each chain."""
    if not path.is_file():
        sys.exit(f"scan bench: no chain report {path}")
    chains = {}
    partitions = {}
    last = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) >= 10:
            values = dict(zip(fields[4::2], fields[5::2]))
            chains[int(fields[1])] = (int(values["flops"]), int(values["inversions"]))
        elif fields[0] == "partition" and len(fields) == 7:
            partitions[int(fields[1])] = (fields[2], fields[3], fields[4], int(fields[6]))
        elif fields[0] in ("flop", "latch") and len(fields) == 8:
            if fields[0] == "flop":
                last[int(fields[1])] = fields[3]
        else:
            sys.exit(f"scan bench: {path}:{number}: unexpected line: {line}")
    return chains, partitions, last


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True, type=pathlib.Path, help="chain report of the level")
    parser.add_argument("--partition-report", action="append", default=[], metavar="MASTER=REPORT",
                        help="chain report of a partition, by its module name")
    parser.add_argument("--clocks", nargs="+", default=[], help="functional clock ports, held low")
    parser.add_argument("--sync", default=r"\.stage\[0\]", help="names of synchronizer first stages")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.top)
    for name in ("scan_clk", "scan_mode", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            sys.exit(f"scan bench: {args.top} has no port {name}")
    count = ports["scan_in"][1]
    if ports["scan_out"][1] != count:
        sys.exit("scan bench: scan_in and scan_out differ in width")

    # Take each chain's length and inversions, through partitions too
    chains, partitions, last = read_report(args.report)
    sync = re.compile(args.sync)
    partition_chains = {}
    for entry in args.partition_report:
        master, _, path = entry.partition("=")
        inner, _, inner_last = read_report(pathlib.Path(path))
        partition_chains[master] = inner
        last.update({(master, index): name for index, name in inner_last.items()})
    table = {}
    for index in range(count):
        if index in chains:
            table[index] = chains[index]
            ends = last.get(index)
        elif index in partitions:
            instance, master, pin, inversions = partitions[index]
            inner_index = int(re.fullmatch(r"scan_out\[(\d+)\]", pin).group(1))
            if inner_index not in partition_chains.get(master, {}):
                sys.exit(f"scan bench: chain {index} passes {instance} ({master}), whose chain {inner_index} is in no report")
            flops, inner_inversions = partition_chains[master][inner_index]
            table[index] = (flops, inner_inversions + inversions)
            ends = last.get((master, inner_index))
        else:
            sys.exit(f"scan bench: chain {index} is in neither report")
        if ends and sync.search(ends):
            sys.exit(f"scan bench: chain {index} ends on synchronizer first stage {ends}")

    # Hold the clocks low and leave the other inputs unknown
    connections = []
    for name, (direction, width) in ports.items():
        if name in ("scan_mode", "scan_en"):
            connections.append(f".{name}(1'b1)")
        elif name in SCAN_PORTS:
            connections.append(f".{name}({name})")
        elif name in args.clocks:
            connections.append(f".{name}({width}'b0)")
        elif direction == "input":
            connections.append(f".{name}()")
    missing = sorted(set(args.clocks) - set(ports))
    if missing:
        sys.exit(f"scan bench: no clock port {', '.join(missing)}")

    lengths = ", ".join(str(table[index][0]) for index in range(count))
    inverted = ", ".join(str(table[index][1] % 2) for index in range(count))
    lines = [
        f"localparam int CHAINS = {count};",
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};",
        f"localparam int SHORTEST = {min(flops for flops, _ in table.values())};",
        f"localparam int LONGEST = {max(flops for flops, _ in table.values())};",
        "",
        f"`define SCAN_DUT {args.top} dut ( \\",
        "  " + ", \\\n  ".join(connections) + " \\",
        ");",
    ]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    shortest = min(flops for flops, _ in table.values())
    print(f"scan bench: {count} chains of {shortest} to {max(f for f, _ in table.values())} flip-flops, "
          f"{len(partitions)} through partitions, written to {args.out}")


if __name__ == "__main__":
    main()
