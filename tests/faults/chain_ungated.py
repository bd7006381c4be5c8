#!/usr/bin/env python3
"""Deliberate test fault: a lane scan output gated by scan_en"""

import subprocess
import sys

LAYOUT = "build/eom_lane/final.def"
REPORT = "build/eom_lane/scan_chains.txt"


def main():
    # Move the other input of chain 2's output gate from scan_mode to scan_en
    print(f"chain_ungated: chain 2 of {LAYOUT}", flush=True)
    command = [sys.executable, "tests/cases/break_def_chain.py", "--report", REPORT, "--chain", "2", "--mode", "ungate",
               LAYOUT, LAYOUT]
    return subprocess.run(command).returncode


if __name__ == "__main__":
    sys.exit(main())
