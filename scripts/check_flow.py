#!/usr/bin/env python3
"""Flow reports of each placed level

Fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or placement, an unconnected supply, a missing or unreadable
report, and on negative placed slack that signoff/pending does not list.

Keys of signoff/pending that this check reads (LEVEL is eom_lane or elara_eom):

  LEVEL.place.setup   negative setup slack (WNS) at the placed stage
  LEVEL.place.hold    negative hold slack (WNS) at the placed stage
  LEVEL.place.unconstrained
                      unconstrained endpoints and outputs without a delay that check_setup lists
  LEVEL.place.unclocked
                      register or latch clock pins without a clock that check_setup lists

With --final, the routed and repaired layout of each level is judged too:

  LEVEL.final.setup   negative setup slack (WNS over every scene) after the ECO
  LEVEL.final.hold    negative hold slack after the ECO
  LEVEL.final.drc     routing violations that the router reports after the ECO

A pending row is 'KEY  reason'. Keys with a colon belong to the sign-off
command and are skipped here. A row whose item this check judges and finds
met fails, as the sign-off command fails a row under which nothing fails.
"""

import argparse
import glob
import os
import re
import sys
import tomllib

STAGE_LOGS = ("floorplan.log", "place.log")
SUPPLY_NETS = ("VDD", "VSS")


class Verdict:
    def __init__(self):
        self.failures = 0

    def fail(self, level, what, figure, where):
        self.failures += 1
        print(f"check_flow: FAIL {level} {what}: {figure} ({where})", flush=True)

    def note(self, level, text):
        print(f"check_flow: {level} {text}", flush=True)

    def stale(self, level, key, figure, pending_path):
        self.fail(level, "stale pending row", f"{key} is no longer needed, {figure}; remove it", pending_path)


def read_text(path, verdict, level):
    """Text of a report or log, or None after a failure if it can't be read."""
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        verdict.fail(level, "missing report", error.strerror, path)
        return None


def read_pending(path):
    """Project keys of the pending list, with their reasons."""
    pending = {}
    if not os.path.exists(path):
        return pending, False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, *reason = line.split(None, 1)
            if ":" not in key:
                pending[key] = reason[0] if reason else ""
    return pending, True


def read_lef(paths):
    """Class and size in um of every macro of the LEF files."""
    macros = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = words[1].rstrip(";")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def read_def_macros(path, macros):
    """Die polygon and the placed box of every block instance, in um."""
    dbu = 1000.0
    die = None
    blocks = []
    unknown = set()
    in_components = False
    statement = []

    def take(words):
        name, master = words[0], words[1]
        info = macros.get(master)
        if info is None:
            unknown.add(master)
            return
        if info["class"] != "BLOCK":
            return
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER")), None)
        if status is None:
            blocks.append({"name": name, "master": master, "box": None})
            return
        at = words.index(status)
        x, y, orient = float(words[at + 2]) / dbu, float(words[at + 3]) / dbu, words[at + 5]
        width, height = info["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        blocks.append({"name": name, "master": master, "box": (x, y, x + width, y + height), "orient": orient})

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if in_components:
                if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                    if statement:
                        take(statement)
                    in_components = False
                elif words[0] == "-":
                    if statement:
                        take(statement)
                    statement = words[1:]
                else:
                    statement.extend(words)
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / dbu for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                points = list(zip(numbers[0::2], numbers[1::2]))
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                die = points
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "NETS":
                break
    return die, blocks, unknown


def inside(point, polygon):
    """True when the point lies in the rectilinear polygon or on its edge."""
    x, y = point
    count = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if min(x0, x1) - 1e-6 <= x <= max(x0, x1) + 1e-6 and min(y0, y1) - 1e-6 <= y <= max(y0, y1) + 1e-6:
            return True
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            count += 1
    return count % 2 == 1


def box_in_polygon(box, polygon):
    """True when the box lies inside the polygon: its corners do, and no edge cuts it."""
    x0, y0, x1, y1 = box
    if not all(inside(corner, polygon) for corner in ((x0, y0), (x1, y0), (x1, y1), (x0, y1))):
        return False
    for (ax, ay), (bx, by) in zip(polygon, polygon[1:] + polygon[:1]):
        if ax == bx and x0 + 1e-6 < ax < x1 - 1e-6 and min(ay, by) < y1 - 1e-6 and max(ay, by) > y0 + 1e-6:
            return False
        if ay == by and y0 + 1e-6 < ay < y1 - 1e-6 and min(ax, bx) < x1 - 1e-6 and max(ax, bx) > x0 + 1e-6:
            return False
    return True


def worst_path(text, patterns):
    """Slack, group, start and end of the worst path of a report_checks report."""
    worst = None
    current = {}
    for line in text.splitlines():
        for field in ("startpoint", "endpoint", "group"):
            match = patterns[field].match(line)
            if match:
                current[field] = match.group(1)
        match = patterns["slack"].match(line)
        if match:
            slack = float(match.group(1))
            if worst is None or slack < worst["slack"]:
                worst = dict(current, slack=slack)
            current = {}
    return worst


def check_level(level, folder, lef_paths, pending, pending_path, rules, verdict):
    print(f"check_flow: {level} in {folder}", flush=True)
    reports = os.path.join(folder, "reports")

    # Stage logs: the placement must have ended, and no line may match a failing message
    logs = {}
    for name in STAGE_LOGS:
        path = os.path.join(folder, name)
        text = read_text(path, verdict, level)
        if text is not None:
            logs[path] = text
    place_log = os.path.join(folder, "place.log")
    if place_log in logs and not re.search(r"^figures: stage placed ", logs[place_log], re.M):
        verdict.fail(level, "unfinished stage", "no placed figures in the log", place_log)

    # A log older than its stage's DEF belongs to another run
    for stage, name in (("floorplan", "floorplan.log"), ("placed", "place.log")):
        log_path, def_path = os.path.join(folder, name), os.path.join(folder, f"{stage}.def")
        if log_path in logs and os.path.exists(def_path):
            age = os.path.getmtime(def_path) - os.path.getmtime(log_path)
            if age > 1:
                verdict.fail(level, "stale log", f"{age:.0f} s older than {def_path}", log_path)
    messages = {kind: [re.compile(pattern) for pattern in patterns] for kind, patterns in rules["messages"].items()}
    for path, text in logs.items():
        found = {kind: [] for kind in messages}
        for line in text.splitlines():
            for kind, patterns in messages.items():
                if any(pattern.search(line) for pattern in patterns):
                    found[kind].append(line.strip())
        for kind, lines in found.items():
            if lines:
                verdict.fail(level, kind.replace("_", " "), f"{len(lines)} lines, first: {lines[0][:240]}", path)

    # Supply: every net's grid must be checked and whole
    connected = re.compile(rules["grid"]["connected"])
    whole = {match.group(1) for text in logs.values() for match in map(connected.match, text.splitlines()) if match}
    for net in SUPPLY_NETS:
        if net not in whole:
            verdict.fail(level, "unconnected supply", f"no grid check shows {net} whole", " and ".join(logs) or folder)
        grid_report = os.path.join(reports, f"grid_{net}.txt")
        if os.path.exists(grid_report):
            text = read_text(grid_report, verdict, level)
            if text and text.strip():
                violations = len(re.findall(rules["grid"]["violation"], text, re.M))
                verdict.fail(level, "unconnected supply", f"{violations} grid violations on {net}", grid_report)

    # Constraints: check_setup lists every gap under a heading
    path = os.path.join(reports, "placed_check_setup.txt")
    text = read_text(path, verdict, level)
    if text is not None:
        heading = re.compile(rules["check_setup"]["heading"])
        lines = text.splitlines()
        gap_keys = {f"{level}.place.unconstrained": 0, f"{level}.place.unclocked": 0}
        unparsed = False
        for index, line in enumerate(lines):
            match = heading.match(line)
            if match:
                names = [name.strip() for name in lines[index + 1:index + 4] if name.startswith(" ")]
                key = None
                if "unconstrained" in match.group(2) or "missing set_output_delay" in match.group(2):
                    key = f"{level}.place.unconstrained"
                elif "unclocked" in match.group(2):
                    key = f"{level}.place.unclocked"
                if key:
                    gap_keys[key] += 1
                if key in pending:
                    verdict.note(level, f"{match.group(1)} {match.group(2)}, pending as {key}: {pending[key]}")
                    continue
                verdict.fail(level, match.group(2), f"{match.group(1)}, such as {', '.join(names) or '?'}", path)
            elif line.strip() and not line.startswith(" "):
                unparsed = True
                verdict.fail(level, "unparsed check_setup line", line.strip()[:200], path)

        # Judge a gap's row only on a report that was read whole
        for key, headings in gap_keys.items():
            if key in pending and not headings and not unparsed:
                verdict.stale(level, key, "check_setup lists no such gap", pending_path)

    # Macros: placed, inside the die and apart
    def_path = os.path.join(folder, "placed.def")
    if os.path.exists(def_path):
        macros = read_lef(lef_paths)
        die, blocks, unknown = read_def_macros(def_path, macros)
        if unknown:
            verdict.fail(level, "macro without LEF", f"{len(unknown)} masters, such as {sorted(unknown)[0]}", def_path)
        if not die:
            verdict.fail(level, "missing report", "no DIEAREA", def_path)
        else:
            for block in blocks:
                if block["box"] is None:
                    verdict.fail(level, "illegal macro", f"{block['name']} is not placed", def_path)
                elif not box_in_polygon(block["box"], die):
                    box = ", ".join(f"{value:.3f}" for value in block["box"])
                    verdict.fail(level, "illegal macro", f"{block['name']} at ({box}) um is outside the die", def_path)
            placed = [block for block in blocks if block["box"]]
            for index, first in enumerate(placed):
                for second in placed[index + 1:]:
                    a, b = first["box"], second["box"]
                    dx = min(a[2], b[2]) - max(a[0], b[0])
                    dy = min(a[3], b[3]) - max(a[1], b[1])
                    if dx > 1e-6 and dy > 1e-6:
                        verdict.fail(level, "illegal macro", f"{first['name']} and {second['name']} overlap by {dx:.3f} x {dy:.3f} um", def_path)
            verdict.note(level, f"{len(blocks)} macros judged in the die of {len(die)} corners")
    else:
        verdict.fail(level, "missing report", "no placed DEF", def_path)

    # Slack: negative WNS must stand in the pending list
    path = os.path.join(reports, "placed_figures.txt")
    text = read_text(path, verdict, level)
    if text is not None:
        figures = {}
        for line in text.splitlines():
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
        paths_rules = {name: re.compile(pattern) for name, pattern in rules["paths"].items()}
        for check, report in (("setup", "placed_setup.txt"), ("hold", "placed_hold.txt")):
            key = f"{level}.place.{check}"
            try:
                wns = float(figures[f"{check}_wns_ps"])
            except (KeyError, ValueError):
                verdict.fail(level, f"{check} slack", "no figure", path)
                continue
            if wns >= 0:
                verdict.note(level, f"{check} slack met, WNS {wns} ps")
                if key in pending:
                    verdict.stale(level, key, f"{check} slack is met (WNS {wns} ps)", pending_path)
                continue
            if key in pending:
                verdict.note(level, f"{check} slack WNS {wns} ps, pending as {key}: {pending[key]}")
                continue
            report_path = os.path.join(reports, report)
            report_text = read_text(report_path, verdict, level)
            worst = worst_path(report_text, paths_rules) if report_text else None
            at = f" at {worst.get('endpoint', '?')} from {worst.get('startpoint', '?')}, group {worst.get('group', '?')}" if worst else ""
            tns = f", TNS {figures['setup_tns_ps']} ps" if check == "setup" and "setup_tns_ps" in figures else ""
            verdict.fail(level, f"{check} slack", f"WNS {wns} ps{tns}{at}, and {pending_path} has no {key}", report_path)


def check_final(level, folder, pending, pending_path, verdict):
    """Slack over every scene and the router's violations of the final layout."""
    reports = os.path.join(folder, "reports")
    figures_path = next((path for path in (os.path.join(reports, "final_figures.txt"), os.path.join(reports, "final_scenes.txt"))
                         if os.path.exists(path)), None)
    if figures_path is None:
        verdict.fail(level, "missing report", "no final figures", reports)
    else:
        text = read_text(figures_path, verdict, level)
        figures = {}
        for line in (text or "").splitlines():
            words = line.split()
            if len(words) == 2:
                try:
                    figures[words[0]] = float(words[1])
                except ValueError:
                    pass
        for check in ("setup", "hold"):
            values = {name: value for name, value in figures.items() if name.endswith(f"{check}_wns_ps")}
            key = f"{level}.final.{check}"
            if not values:
                verdict.fail(level, f"final {check} slack", "no figure", figures_path)
                continue
            name, wns = min(values.items(), key=lambda item: item[1])
            if wns >= 0:
                verdict.note(level, f"final {check} slack met, WNS {wns} ps ({name})")
                if key in pending:
                    verdict.stale(level, key, f"final {check} slack is met (WNS {wns} ps)", pending_path)
            elif key in pending:
                verdict.note(level, f"final {check} slack WNS {wns} ps ({name}), pending as {key}: {pending[key]}")
            else:
                verdict.fail(level, f"final {check} slack", f"WNS {wns} ps ({name}), and {pending_path} has no {key}", figures_path)

    # The router's report lists one block a violation; an empty report is clean
    drc_path = next((path for path in (os.path.join(reports, "final_drc.rpt"), os.path.join(reports, "final_drc.txt"))
                     if os.path.exists(path)), None)
    key = f"{level}.final.drc"
    if drc_path is None:
        verdict.fail(level, "missing report", "no final routing report", reports)
        return
    text = read_text(drc_path, verdict, level)
    if text is None:
        return
    violations = len(re.findall(r"violation type:", text))
    if text.strip() and not violations:
        verdict.fail(level, "unparsed routing report", text.strip().splitlines()[0][:200], drc_path)
    elif violations == 0:
        verdict.note(level, "final routing clean")
        if key in pending:
            verdict.stale(level, key, "the final routing is clean", pending_path)
    elif key in pending:
        verdict.note(level, f"{violations} routing violations, pending as {key}: {pending[key]}")
    else:
        verdict.fail(level, "routing violations", f"{violations} after the ECO, and {pending_path} has no {key}", drc_path)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FOLDER",
                        help="a level and its build folder, which holds the stage logs, placed.def and reports/")
    parser.add_argument("--lef", action="append", default=[], metavar="NAME=FILE",
                        help="a LEF of a level's hard macros beyond the kit's (repeat)")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--messages", default="tools/flow_messages.toml", help="the layout tool's message patterns")
    parser.add_argument("--final", action="store_true", help="judge the final layout's slack and routing too")
    arguments = parser.parse_args()

    with open(arguments.messages, "rb") as handle:
        rules = tomllib.load(handle)
    pending, found = read_pending(arguments.pending)
    print(f"check_flow: {len(pending)} project rows in {arguments.pending}" + ("" if found else " (no such file)"), flush=True)

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    kit_lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    kit_lefs += [os.path.join(platform, f"{name}.lef") for name in ("fakeram_256x128", "fakeram7_256x256")]

    verdict = Verdict()
    for entry in arguments.level:
        level, _, folder = entry.partition("=")
        extra = [path for name, _, path in (item.partition("=") for item in arguments.lef) if name == level]
        missing = [path for path in extra if not os.path.exists(path)]
        for path in missing:
            verdict.fail(level, "missing report", "no macro LEF", path)
        check_level(level, folder, kit_lefs + [path for path in extra if path not in missing], pending, arguments.pending, rules, verdict)
        if arguments.final:
            check_final(level, folder, pending, arguments.pending, verdict)

    print(f"check_flow: {'FAIL' if verdict.failures else 'PASS'}, {verdict.failures} failures in {len(arguments.level)} levels", flush=True)
    return 1 if verdict.failures else 0


if __name__ == "__main__":
    sys.exit(main())
