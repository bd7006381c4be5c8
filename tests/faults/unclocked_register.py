#!/usr/bin/env python3
"""Deliberate test fault: an unclocked register in the placed lane"""

import sys

REPORT = "build/eom_lane/reports/placed_check_setup.txt"
PIN = "u_ports_core.timeout[1]$_DFF_P_/CLK"


def main():
    # Add the heading and pin that check_setup gives for a register without a clock
    with open(REPORT, "a") as handle:
        handle.write(f"Warning: There is 1 unclocked register/latch pin.\n  {PIN}\n")
    print(f"unclocked_register: {PIN} listed in {REPORT}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
