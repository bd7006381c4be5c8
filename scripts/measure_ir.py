#!/usr/bin/env python3
"""Static drop per rail summed over the lane and the top"""

import argparse
import csv
import json
import re
import sys

from measure_common import Results

# Limits of the specification, in percent of the supply
TOTAL_PCT = 3.0
LANE_PCT = 0.5
TOP_PCT = 2.5
RAILS = {"VDD": "power", "VSS": "ground"}
LANES = 8
LANE_NAME = re.compile(r"u_lane\[(\d+)\]")


def nominal_voltage(path):
    with open(path) as handle:
        match = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", handle.read())
    if not match:
        raise ValueError(f"no nom_voltage in {path}")
    return float(match.group(1))


def drop_item(report, net):
    """The share in percent and the text of a level's drop item for one net."""
    items = {item["name"]: item for item in report.get("checks", {}).get("ir", {}).get("items", [])}
    item = items.get(f"drop/{net}")
    if item is None:
        raise ValueError(f"no item drop/{net} in the check ir")
    match = re.match(r"\s*(-?[\d.]+(?:[eE][-+]?\d+)?) %", item.get("text", ""))
    if item.get("status") == "error" or not match:
        raise ValueError(f"drop/{net} has no figure: {item.get('text', '')[:160]}")
    return float(match.group(1)), item["text"]


def lane_drops(path, net, supply):
    """The top's drop at each lane, in percent of the supply, from the solver's voltage file."""
    drops = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            match = LANE_NAME.fullmatch(row["Instance"].replace("\\", ""))
            if not match:
                continue
            volts = float(row["Voltage"])
            drop = supply - volts if RAILS[net] == "power" else volts
            lane = int(match.group(1))
            drops[lane] = max(drops.get(lane, drop), drop) * 100.0 / supply
    missing = sorted(set(range(LANES)) - drops.keys())
    if missing:
        raise ValueError(f"no voltage of u_lane[{missing[0]}] in {path}")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-report", required=True, help="the lane's sign-off report.json")
    parser.add_argument("--top-report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--top-ir", required=True, help="the top's sign-off ir folder, with NET.voltage.csv")
    parser.add_argument("--liberty", required=True, help="a Liberty file of the corner that the drop is taken at")
    parser.add_argument("--pending", default="signoff/pending",
                        help="pending list: a listed target that misses stays open, and one that passes fails")
    arguments = parser.parse_args()

    results = Results("measure_ir", arguments.pending)
    try:
        supply = nominal_voltage(arguments.liberty)
        reports = {}
        for level, path in (("lane", arguments.lane_report), ("top", arguments.top_report)):
            results.progress(f"reading {path}")
            with open(path) as handle:
                reports[level] = json.load(handle)
    except (OSError, ValueError) as error:
        for net in RAILS:
            results.unreadable(f"elara_eom.measure.ir_drop_{net}", "sign-off", str(error))
        return results.finish()
    results.progress(f"supply {supply} V")

    # Each rail: the lane's worst drop on top of the top's worst drop at a lane
    for net in RAILS:
        key = f"elara_eom.measure.ir_drop_{net}"
        voltage_file = f"{arguments.top_ir}/{net}.voltage.csv"
        try:
            lane_share, lane_text = drop_item(reports["lane"], net)
            top_share, top_text = drop_item(reports["top"], net)
            results.progress(f"reading {voltage_file}")
            drops = lane_drops(voltage_file, net, supply)
        except (OSError, ValueError, KeyError) as error:
            results.unreadable(key, "sign-off", getattr(error, "strerror", None) or str(error))
            continue
        lane = max(drops, key=drops.get)
        total = lane_share + drops[lane]
        results.judge(key, total <= TOTAL_PCT, f"{total:.3f}%", f"<= {TOTAL_PCT:g}%", "sign-off",
                      f"lane {lane_share:.3f}% (own limit {LANE_PCT:g}%) plus the top's {drops[lane]:.3f}% at u_lane[{lane}]"
                      f" (top's own worst {top_share:.3f}%, limit {TOP_PCT:g}%); lane: {lane_text}; top: {top_text}")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
