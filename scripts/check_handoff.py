#!/usr/bin/env python3
"""Hand-off read-back."""

import argparse
import os
import re
import subprocess
import sys
import time

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
TIMER_SCRIPT = "flow/handoff/readback.tcl"
TIMER_LIMIT_S = 1800

# Timer warnings that sound views give too
# Each is noted in the output. Any other warning fails the view being read.
HARMLESS = [
    (re.compile(r"\[WARNING STA-1122\] asap7sc7p5t_\w+/\w+ "), "a kit library lacks an arc at one corner"),
    (re.compile(r"\[WARNING ORD-2011\] LEF master (FILLER|TAPCELL)\w* has no liberty cell"),
     "fill and tap cells have no timing view"),
    (re.compile(r"\[WARNING STA-1556\] mode \w+ has several scenes"), "the read-back names no scene"),
    (re.compile(r"\[WARNING STA-1140\] \S+/fakeram\w*\.lib: a library named fakeram\w* was read before"),
     "the memories have a typical view alone, read at every corner"),
]


def say(level, text):
    print(f"check_handoff {level}: {text}", flush=True)


def views(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    return names


def nanometres(value):
    return round(float(value) * 1000)


# Outline geometry, in nanometres
def bands(points):
    """Cut a rectilinear polygon into rectangles, one band per pair of vertex heights."""
    heights = sorted({y for _, y in points})
    edges = list(zip(points, points[1:] + points[:1]))
    rectangles = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(x0 for (x0, y0), (x1, y1) in edges if x0 == x1 and min(y0, y1) < middle < max(y0, y1))
        rectangles += [(left, low, right, high) for left, right in zip(crossings[::2], crossings[1::2])]
    return rectangles


def inside(rect, rectangles):
    x0, y0, x1, y1 = rect
    covered = 0
    for bx0, by0, bx1, by1 in rectangles:
        width = min(x1, bx1) - max(x0, bx0)
        height = min(y1, by1) - max(y0, by0)
        if width > 0 and height > 0:
            covered += width * height
    return covered == (x1 - x0) * (y1 - y0)


def on_edge(rect, points):
    x0, y0, x1, y1 = rect
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if ay == by and ay in (y0, y1) and min(x1, max(ax, bx)) > max(x0, min(ax, bx)):
            return True
        if ax == bx and ax in (x0, x1) and min(y1, max(ay, by)) > max(y0, min(ay, by)):
            return True
    return False


# Readers
def read_def(path):
    """Die polygon and each pin's layers and use, from the DEF's head."""
    points, pins, name = None, {}, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                values = [int(v) for v in re.findall(r"-?\d+", line)]
                points = list(zip(values[::2], values[1::2]))
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
                if scale != 1000:
                    raise ValueError(f"{path}: {scale} units a micron, not 1000")
            match = re.match(r"\s*- (\S+) \+ NET", line)
            if match:
                name = match.group(1)
                pins[name] = {"layers": set(), "supply": False}
            if name:
                pins[name]["layers"] |= set(re.findall(r"\+ LAYER (\S+)", line))
                if re.search(r"\+ USE (POWER|GROUND)", line):
                    pins[name]["supply"] = True
            if line.startswith("END PINS"):
                break
    if points is None or not pins:
        raise ValueError(f"{path}: no DIEAREA or PINS")
    return points, pins


def read_lef(path, level):
    """Size, pins with their use and shapes, and obstructions of the level's macro."""
    macro = {"size": None, "pins": {}, "obstructions": [], "closed": False}
    section, layer, current = None, None, None
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^END LIBRARY\s*$", text, re.M):
        raise ValueError("no END LIBRARY")
    if not re.search(rf"^MACRO {re.escape(level)}\s*$", text, re.M):
        raise ValueError(f"no MACRO {level}")
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and section is None:
            macro["size"] = (nanometres(words[1]), nanometres(words[3]))
        elif words[0] == "PIN":
            current = {"use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = current
            section = "pin"
        elif words[0] == "USE" and section == "pin":
            current["use"] = words[1]
        elif words[0] == "OBS":
            section = "obstructions"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(nanometres(v) for v in words[1:5])
            if section == "pin":
                current["shapes"].append((layer, rect))
            elif section == "obstructions":
                macro["obstructions"].append((layer, rect))
        elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] in macro["pins"]:
            section = None
        elif words[0] == "END" and len(words) == 1 and section == "obstructions":
            section = None
        elif words[:2] == ["END", level]:
            macro["closed"] = True
    if not macro["closed"] or macro["size"] is None:
        raise ValueError(f"MACRO {level} without SIZE or END")
    return macro


def read_spef(path, level):
    header, nets, ends = {}, 0, 0
    with open(path) as handle:
        first = handle.readline()
        if not first.startswith("*SPEF"):
            raise ValueError("no *SPEF header")
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
            elif line.startswith("*END"):
                ends += 1
            elif not nets and line.startswith(("*DESIGN ", "*T_UNIT", "*C_UNIT", "*R_UNIT")):
                key, value = line.split(None, 1)
                header[key] = value.strip().strip('"')
    missing = [key for key in ("*DESIGN", "*T_UNIT", "*C_UNIT", "*R_UNIT") if key not in header]
    if missing:
        raise ValueError(f"header lacks {' '.join(missing)}")
    if header["*DESIGN"] != level:
        raise ValueError(f"*DESIGN is {header['*DESIGN']}")
    if not nets or nets != ends:
        raise ValueError(f"{nets} nets against {ends} *END lines")
    return header, nets


def read_gds(path, level):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if level not in tops:
        raise ValueError(f"top cells {tops}, none named {level}")
    top = layout.cell(level)
    shapes = sum(cell.shapes(index).size() for cell in layout.each_cell() for index in layout.layer_indexes())
    box = top.dbbox()
    return {"tops": tops, "shapes": shapes, "cells": layout.cells(), "instances": top.child_instances(),
            "box": tuple(nanometres(v) for v in (box.left, box.bottom, box.right, box.top))}


# Timer session
def step_view(level, step):
    """The file that a read-back step reads."""
    kind, _, which = step.partition("_")
    files = {"lef": f"{level}.lef", "liberty": f"{level}_{which}.lib", "netlist": f"{level}.v",
             "spef": f"{level}_{which}.spef", "sdc": f"{level}_{which}.sdc", "annotation": "the SPEF"}
    if kind == "kit":
        return f"the kit and macro views ({which.replace('_', ' ')})"
    return files[kind]


def run_timer(args, work, problems):
    env = dict(os.environ, HANDOFF_LEVEL=args.level, HANDOFF_DIR=args.dir, HANDOFF_WORK=work,
               HANDOFF_LEF=" ".join(args.macro_lef))
    for corner in CORNERS:
        env[f"HANDOFF_LIBERTY_{corner}"] = " ".join(path.format(corner=corner) for path in args.macro_liberty)
    log = os.path.join(work, "readback.log")
    command = args.timer.format(script=TIMER_SCRIPT, log=log)
    try:
        status = subprocess.run(command, shell=True, env=env, timeout=TIMER_LIMIT_S).returncode
    except subprocess.TimeoutExpired:
        problems.append(f"timer: no answer within {TIMER_LIMIT_S} s, see {log}")
        return {}
    if status:
        problems.append(f"timer: exit {status}, see {log}")
    expected = ["kit_lef", "lef"] + [f"{kind}_{corner}" for corner in CORNERS for kind in ("kit_liberty", "liberty")]
    expected += ["netlist"] + [f"spef_{corner}" for corner in CORNERS] + ["annotation"] + [f"sdc_{mode}" for mode in MODES]
    outcome, step, facts, finished, notes = {}, None, {}, False, []
    with open(log, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if match := re.match(r"readback: begin (\S+)", line):
                step = match.group(1)
                outcome[step] = "open"
            elif match := re.match(r"readback: end (\S+)", line):
                if outcome.get(match.group(1)) == "open":
                    outcome[match.group(1)] = "loaded"
                step = None
            elif match := re.match(r"readback: fail (\S+): (.*)", line):
                if not outcome.get(match.group(1), "").startswith("failed"):
                    outcome[match.group(1)] = f"failed: {match.group(2)}"
                step = None
            elif line == "readback: finished":
                finished = True
            elif match := re.match(r"readback: (netlist|sdc) (.*)", line):
                facts[match.group(1) if match.group(1) == "netlist" else line.split()[2]] = match.group(2)
            elif re.search(r"\[ERROR |^Error", line):
                if step and outcome.get(step) == "open":
                    outcome[step] = f"failed: {line}"
                elif not step:
                    problems.append(f"timer: {line}")
            elif "[WARNING" in line:
                reason = next((why for pattern, why in HARMLESS if pattern.search(line)), None)
                if reason:
                    notes.append(reason)
                elif step and outcome.get(step) == "open":
                    outcome[step] = f"failed: {line}"
                else:
                    problems.append(f"timer: {line}")
            if match := re.match(r"readback: annotation (\d+) unannotated drivers with loads, (\d+) without", line):
                facts["unannotated"], facts["dangling"] = int(match.group(1)), int(match.group(2))
    if not finished:
        problems.append(f"timer: session ended early, see {log}")
    for name in expected:
        state = outcome.get(name, "not run")
        if state != "loaded":
            problems.append(f"{step_view(args.level, name)} does not load in the timer ({name}: {state})")
    facts["notes"] = sorted(set(notes))
    return facts


def compare_pins(work, macro, problems):
    def names(file):
        path = os.path.join(work, file)
        return set(open(path).read().split()) if os.path.exists(path) else None

    ports = names("ports_netlist.txt")
    if ports is None:
        return
    signal = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")} if macro else None
    for label, found in [("abstract", signal)] + [(f"{corner} Liberty", names(f"pins_{corner}.txt")) for corner in CORNERS]:
        if found is None:
            continue
        if found != ports:
            problems.append(f"{label}: pins differ from the netlist's ports, {len(ports - found)} missing "
                            f"{sorted(ports - found)[:3]}, {len(found - ports)} extra {sorted(found - ports)[:3]}")


def check_abstract(macro, outline, def_pins, supply_layer, problems):
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    if macro["size"] != (max(xs) - min(xs), max(ys) - min(ys)):
        problems.append(f"abstract: SIZE {macro['size']} nm, die box {max(xs) - min(xs)} x {max(ys) - min(ys)} nm")
    rectangles = bands(outline)
    for name, pin in sorted(macro["pins"].items()):
        if not pin["shapes"]:
            problems.append(f"abstract: pin {name} has no shape")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if pin["use"] in ("POWER", "GROUND"):
            if supply_layer not in layers:
                problems.append(f"abstract: supply pin {name} on {sorted(layers)}, not on {supply_layer}")
            continue
        if name not in def_pins:
            problems.append(f"abstract: pin {name} is not in the DEF")
        elif layers != def_pins[name]["layers"]:
            problems.append(f"abstract: pin {name} on {sorted(layers)}, in the DEF on {sorted(def_pins[name]['layers'])}")
        for layer, rect in pin["shapes"]:
            if not inside(rect, rectangles) or not on_edge(rect, outline):
                problems.append(f"abstract: pin {name} shape {rect} on {layer} is not on the die's edge")
    missing = [name for name, pin in def_pins.items() if not pin["supply"] and name not in macro["pins"]]
    if missing:
        problems.append(f"abstract: {len(missing)} DEF pins missing, such as {missing[:3]}")
    outside = [(layer, rect) for layer, rect in macro["obstructions"] if not inside(rect, rectangles)]
    if outside:
        problems.append(f"abstract: {len(outside)} obstructions reach outside the die, such as {outside[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True, help="hand-off folder of the level")
    parser.add_argument("--work", required=True, help="folder for the session's log and lists")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the outline and pin layers")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="paths, with {corner} where they differ")
    parser.add_argument("--built-with", nargs="*", default=[], metavar="VIEW=COPY",
                        help="a macro's hand-off view and the copy that the level was built with, which must be equal")
    parser.add_argument("--timer", required=True, help="timer command, with {script} and {log}")
    args = parser.parse_args()
    level = args.level
    os.makedirs(args.work, exist_ok=True)
    for stale in os.listdir(args.work):
        os.remove(os.path.join(args.work, stale))
    problems = []

    # Find every view
    start = time.time()
    for name in views(level):
        path = os.path.join(args.dir, name)
        if not os.path.exists(path):
            problems.append(f"{name}: missing")
        elif os.path.getsize(path) == 0:
            problems.append(f"{name}: empty")
    say(level, f"{len(views(level))} views looked for in {args.dir}, {len(problems)} missing or empty")

    # Compare the macros' hand-off views with the copies that the level was built with
    for pair in args.built_with:
        view, copy = pair.split("=", 1)
        try:
            with open(view, "rb") as first, open(copy, "rb") as second:
                if first.read() != second.read():
                    problems.append(f"{view} differs from {copy}, which the level was built with")
        except OSError as error:
            problems.append(f"built-with: {error}")
    if args.built_with:
        say(level, f"{len(args.built_with)} macro views compared with the copies that the level was built with")

    # Read them in the timer
    step = time.time()
    facts = run_timer(args, args.work, problems)
    if "netlist" in facts:
        say(level, f"netlist linked, {facts['netlist']}")
    for mode in MODES:
        if mode in facts:
            say(level, f"{mode} constraints read, {facts[mode]}")
    if "unannotated" not in facts:
        problems.append("spef: no annotation count from the timer")
    elif facts["unannotated"]:
        problems.append(f"spef: {facts['unannotated']} drivers with loads have no parasitics")
    else:
        say(level, f"parasitics on every driver with loads, {facts['dangling']} drivers without loads left out")
    for note in facts.get("notes", []):
        say(level, f"note: {note}")
    say(level, f"timer read-back in {time.time() - step:.0f} s")

    # Judge the abstract against the final DEF
    step = time.time()
    macro = None
    try:
        macro = read_lef(os.path.join(args.dir, f"{level}.lef"), level)
        outline, def_pins = read_def(args.def_file)
        check_abstract(macro, outline, def_pins, args.supply_layer, problems)
        supplies = [name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")]
        say(level, f"abstract {macro['size'][0] / 1000} x {macro['size'][1] / 1000} um, {len(macro['pins'])} pins "
            f"({len(supplies)} supplies), {len(macro['obstructions'])} obstructions, die of {len(outline)} vertices")
    except (OSError, ValueError) as error:
        problems.append(f"abstract: {error}")
    compare_pins(args.work, macro, problems)
    say(level, f"abstract checked in {time.time() - step:.0f} s")

    # Read the parasitics' headers
    step = time.time()
    counts = {}
    for corner in CORNERS:
        try:
            header, counts[corner] = read_spef(os.path.join(args.dir, f"{level}_{corner}.spef"), level)
            say(level, f"{corner} SPEF: {counts[corner]} nets, units {header['*T_UNIT']} {header['*C_UNIT']} {header['*R_UNIT']}")
        except (OSError, ValueError) as error:
            problems.append(f"{level}_{corner}.spef: {error}")
    if len(set(counts.values())) > 1:
        problems.append(f"spef: net counts differ between corners {counts}")
    say(level, f"parasitics read in {time.time() - step:.0f} s")

    # Open the layout
    step = time.time()
    try:
        layout = read_gds(os.path.join(args.dir, f"{level}.gds"), level)
        say(level, f"GDS: top cell {level} of {layout['tops']}, {layout['cells']} cells, "
            f"{layout['instances']} instances in the top, {layout['shapes']} shapes, box {layout['box']} nm")
        if not layout["shapes"] or not layout["instances"]:
            problems.append("gds: no shapes or no instances")
        if macro and (layout["box"][2] - layout["box"][0], layout["box"][3] - layout["box"][1]) != macro["size"]:
            problems.append(f"gds: box {layout['box']} nm, abstract SIZE {macro['size']} nm")
    except Exception as error:
        problems.append(f"{level}.gds: does not load: {error}")
    say(level, f"GDS read in {time.time() - step:.0f} s")

    # Verdict
    for problem in problems:
        say(level, f"FAIL {problem}")
    verdict = "PASS" if not problems else f"FAIL, {len(problems)} problem{'s' if len(problems) > 1 else ''}"
    print(f"handoff {level}: {verdict} in {time.time() - start:.0f} s", flush=True)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
