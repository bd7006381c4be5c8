#!/usr/bin/env python3
"""Deliberate test fault: a lane control output without reset"""

import subprocess
import sys

NETLIST = "build/eom_lane/final.v"


def main():
    # Take the reset off the register behind sts_busy in the final netlist
    print(f"reset_dropped: sts_busy in {NETLIST}", flush=True)
    command = [sys.executable, "tests/cases/drop_reset.py", "--port", "sts_busy", NETLIST, NETLIST]
    return subprocess.run(command).returncode


if __name__ == "__main__":
    sys.exit(main())
