#!/usr/bin/env python3
"""Netlist copy without some output ports"""

import argparse
import re
import sys


def drop_ports(text, top, names):
    """Take the named outputs off the top module's port list and keep them as wires."""
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise ValueError(f"no module {top}")
    end = text.find("\nendmodule", header.end())
    if end < 0:
        raise ValueError(f"module {top} has no end")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        raise ValueError(f"module {top} has no port {', '.join(missing)}")
    kept = [port for port in ports if port not in names]
    head = f"module {top} ({', '.join(kept)});"

    body = text[header.end():end]
    for name in names:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        body, count = pattern.subn(r"\1wire\2" + name + ";", body, count=1)
        if count != 1:
            raise ValueError(f"port {name} is not declared as an output")
    return text[:header.start()] + head + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output to drop (repeat)")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    print(f"drop_ports: {arguments.netlist} -> {arguments.copy}, without {' '.join(arguments.port)}", flush=True)
    with open(arguments.netlist) as handle:
        text = handle.read()
    try:
        text = drop_ports(text, arguments.top, arguments.port)
    except ValueError as error:
        print(f"drop_ports: FAIL {error}", flush=True)
        return 1
    with open(arguments.copy, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
