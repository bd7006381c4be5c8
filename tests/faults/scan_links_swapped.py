#!/usr/bin/env python3
"""Deliberate test fault: two links of a lane chain swapped"""

import subprocess
import sys

NETLIST = "build/eom_lane/final.v"
REPORT = "build/eom_lane/scan_chains.txt"


def main():
    # Swap the scan inputs of two flip-flops of chain 2 in the final netlist
    print(f"scan_links_swapped: chain 2 of {NETLIST}", flush=True)
    command = [sys.executable, "tests/cases/break_chain.py", "--report", REPORT, "--chain", "2", "--mode", "swap",
               NETLIST, NETLIST]
    return subprocess.run(command).returncode


if __name__ == "__main__":
    sys.exit(main())
