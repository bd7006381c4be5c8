#!/usr/bin/env python3
"""Sign-off drop outputs of both levels, with chosen drops"""

import argparse
import csv
import json
import os
import sys

SUPPLY = 0.7
LANES = 8


def report(drops):
    """A report.json that holds only the check ir, as the sign-off command writes it."""
    items = [{"name": f"drop/{net}", "status": "pass" if share <= limit else "fail",
              "text": f"{share:.5g} % (at most {limit:g}), {share * SUPPLY * 10:.3g} mV at {where}"}
             for net, (share, limit, where) in drops.items()]
    return {"name": "fixture", "verdict": "FAIL", "checks": {"ir": {"status": "pass", "items": items}}}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder for eom_lane/ and elara_eom/")
    parser.add_argument("--lane-pct", type=float, nargs=2, default=(0.45, 0.40), metavar=("VDD", "VSS"))
    parser.add_argument("--top-pct", type=float, nargs=2, default=(2.2, 2.1), metavar=("VDD", "VSS"),
                        help="the top's drop at its worst lane")
    parser.add_argument("--worst-lane", type=int, default=5)
    arguments = parser.parse_args()

    lane_folder = os.path.join(arguments.out, "eom_lane")
    top_folder = os.path.join(arguments.out, "elara_eom")
    os.makedirs(os.path.join(top_folder, "ir"), exist_ok=True)
    os.makedirs(lane_folder, exist_ok=True)

    # The lane's own worst drop
    lane_drops = {net: (share, 0.5, "u_array.cell (40.1, 60.2)") for net, share in zip(("VDD", "VSS"), arguments.lane_pct)}
    with open(os.path.join(lane_folder, "report.json"), "w") as handle:
        json.dump(report(lane_drops), handle, indent=1)

    # The top's voltages: each lane below the worst by a tenth of a point, and one standard cell
    top_drops = {}
    for net, worst in zip(("VDD", "VSS"), arguments.top_pct):
        with open(os.path.join(top_folder, "ir", f"{net}.voltage.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"])
            writer.writerow(["_10001_", net, "M1", "300.0", "200.0", f"{SUPPLY if net == 'VDD' else 0.0:.6f}"])
            for lane in range(LANES):
                share = worst - (0 if lane == arguments.worst_lane else 0.1)
                drop = share * SUPPLY / 100
                volts = SUPPLY - drop if net == "VDD" else drop
                writer.writerow([f"u_lane\\[{lane}\\]", net, "M1", f"{50 + 105 * lane:.4f}", "62.6400", f"{volts:.6f}"])
        top_drops[net] = (worst, 2.5, f"u_lane[{arguments.worst_lane}]")
    with open(os.path.join(top_folder, "report.json"), "w") as handle:
        json.dump(report(top_drops), handle, indent=1)
    print(f"ir_outputs: lane {arguments.lane_pct}, top {arguments.top_pct} at u_lane[{arguments.worst_lane}] in {arguments.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
