#!/usr/bin/env python3
"""Floorplan and scan targets of a placed block."""

import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

# Targets of the specification, by block
TARGETS = {
    "eom_lane": {
        "utilization_pct": 62.0,
        "slvt_pct": 35.0,
        "taller_than_wide": True,
        "pins": {
            "north": ["ctl_*", "sts_*", "spill_*", "core_clk", "core_rst_n", "scan_*"],
            "south": ["rx_clk", "rx_rst_n", "mon_*", "phase_*"],
        },
        "scan_chains": 5,
        "macros": {},
    },
}

FILL_PREFIXES = ("FILLER", "DECAP")
FLOP_PATTERN = re.compile(r"^(DFF|SDF)")
SCAN_PATTERN = re.compile(r"^SDF[HL]x")


def read_settings(folder):
    """Collect the 'set NAME VALUE' lines of a block's flow scripts."""
    settings = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.tcl"))):
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*set\s+(\w+)\s+(.+?)\s*$", line)
                if not match:
                    continue
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    """Size and class of each LEF macro, and the size of each site."""
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    macro = words[1]
                elif words[0] == "CLASS" and macro:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                    macro = None
    return sizes, classes


def statements(lines):
    """Split a DEF section into statements that start with '-'."""
    current = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "-":
            if current:
                yield current
            current = words[1:]
        else:
            current.extend(words)
    if current:
        yield current


def read_def(path):
    """Die, rows, components, pins, nets and wire layers of a DEF file."""
    layout = {"rows": [], "components": {}, "pins": {}, "nets": {}, "wire_layers": set()}
    sections = {}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section:
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                else:
                    sections[section].append(line)
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                sections[section] = []
            elif words[0] == "UNITS":
                layout["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
                layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                layout["rows"].append(words)

    for words in statements(sections.get("COMPONENTS", [])):
        name, master = words[0], words[1]
        placed = None
        for keyword in ("PLACED", "FIXED"):
            if keyword in words:
                at = words.index(keyword)
                placed = (float(words[at + 2]), float(words[at + 3]), words[at + 5])
        layout["components"][name] = {"master": master, "placed": placed}

    for words in statements(sections.get("PINS", [])):
        name = words[0]
        layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
        placed = None
        for keyword in ("PLACED", "FIXED"):
            if keyword in words:
                at = words.index(keyword)
                placed = (float(words[at + 2]), float(words[at + 3]))
        special = "SPECIAL" in words
        layout["pins"][name] = {"layers": layers, "placed": placed, "special": special}
        layout["wire_layers"].update(layers)

    for words in statements(sections.get("NETS", [])):
        name = words[0]
        members = []
        for i, word in enumerate(words):
            if word == "(" and i + 3 < len(words) and words[i + 3] == ")":
                members.append((words[i + 1], words[i + 2]))
        layout["nets"][name] = members
        for i, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(words):
                layout["wire_layers"].add(words[i + 1])

    for words in statements(sections.get("SPECIALNETS", [])):
        for i, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(words):
                layout["wire_layers"].add(words[i + 1])
    return layout


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else None


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, good, detail):
        print(f"check {name}: {'PASS' if good else 'FAIL'} {detail}", flush=True)
        if good:
            self.passed += 1
        else:
            self.failed += 1


def nearest_edge(point, die):
    x, y = point
    gaps = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--flow", help="folder of the block's flow scripts (default flow/BLOCK)")
    parser.add_argument("--limits", help="the block's limits file (default signoff/BLOCK.limits.toml)")
    arguments = parser.parse_args()

    targets = TARGETS[arguments.block]
    flow = arguments.flow or os.path.join("flow", arguments.block)
    limits_path = arguments.limits or os.path.join("signoff", f"{arguments.block}.limits.toml")
    checks = Checks()

    print(f"reading {arguments.def_path}", flush=True)
    layout = read_def(arguments.def_path)
    settings = read_settings(flow)
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += [os.path.join(platform, f"{macro}.lef") for macro in settings.get("macros", []) if macro]
    sizes, classes = read_lef_sizes(lefs)
    dbu = layout["dbu"]
    die = tuple(value / dbu for value in layout["die"])
    components = layout["components"]

    # Die shape
    width, height = die[2] - die[0], die[3] - die[1]
    if targets["taller_than_wide"]:
        checks.report("die_shape", height > width, f"{width:.2f} x {height:.2f} um (width x height)")

    # Placement
    unplaced = [name for name, component in components.items() if component["placed"] is None]
    checks.report("placed", not unplaced and bool(components),
                  f"{len(components)} instances, {len(unplaced)} unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))

    # Utilization: cells, taps and macros over the rows, as sign-off counts it
    site_width = None
    boxes = []
    for words in layout["rows"]:
        site, x, y = words[2], float(words[3]) / dbu, float(words[4]) / dbu
        count, step = int(words[7]), float(words[11]) / dbu
        site_width, site_height = sizes[site]
        boxes.append((x, y, x + count * step, y + site_height))
    if boxes:
        core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    missing = sorted({component["master"] for component in components.values() if component["master"] not in sizes})
    if missing or site_width is None:
        checks.report("utilization", False, f"no LEF size for {', '.join(missing[:5]) or 'the rows'}")
    else:
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values()
                   if not c["master"].startswith(FILL_PREFIXES))
        utilization = 100.0 * area / core_area
        checks.report("utilization", utilization <= targets["utilization_pct"],
                      f"{utilization:.2f}% of {core_area:.1f} um2 (at most {targets['utilization_pct']}%)")

    # Threshold mix
    cells = [c["master"] for c in components.values()
             if c["master"].endswith(("_R", "_L", "_SL")) and not c["master"].startswith(FILL_PREFIXES + ("TAPCELL",))]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells) if cells else 100.0
    checks.report("slvt_share", bool(cells) and share <= targets["slvt_pct"],
                  f"{slvt} of {len(cells)} cells SLVT, {share:.1f}% (at most {targets['slvt_pct']}%)")

    # Pin sides, in the settings and in the layout
    for side, patterns in targets["pins"].items():
        setting = settings.get(side)
        good = setting is not None and sorted(setting) == sorted(patterns)
        checks.report(f"pin_setting_{side}", good, f"flow setting {side} = {setting}")
    wrong = []
    signal_pins = {name: pin for name, pin in layout["pins"].items() if not pin["special"]}
    for name, pin in signal_pins.items():
        wanted = [side for side, patterns in targets["pins"].items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if pin["placed"] is None:
            wrong.append(f"{name} unplaced")
            continue
        side = nearest_edge((pin["placed"][0] / dbu, pin["placed"][1] / dbu), die)
        if side not in wanted:
            wrong.append(f"{name} on {side}, wanted {'/'.join(wanted) or 'no side'}")
    checks.report("pin_sides", bool(signal_pins) and not wrong,
                  f"{len(signal_pins)} pins, {len(wrong)} misplaced" + (f": {'; '.join(wrong[:5])}" if wrong else ""))

    # Routing layers, in the settings and in the layout
    top_layer = limits["routing"]["top_layer"]
    layer_setting = settings.get("signal_layers", "")
    highest = layer_number(str(layer_setting).split("-")[-1]) if layer_setting else None
    checks.report("layer_setting", highest is not None and highest <= layer_number(top_layer),
                  f"flow setting signal_layers = {layer_setting or 'missing'}, top layer {top_layer}")
    above = sorted(layer for layer in layout["wire_layers"]
                   if layer_number(layer) is not None and layer_number(layer) > layer_number(top_layer))
    checks.report("layers_used", not above,
                  f"pins and wires on {', '.join(sorted(layout['wire_layers'])) or 'no layer'}, top layer {top_layer}")

    # Macros: orientation and keep-out
    blocks = {name: c for name, c in components.items() if classes.get(c["master"], "").startswith("BLOCK")}
    if not targets["macros"]:
        checks.report("macros", not blocks, f"{len(blocks)} macros, none planned")
    else:
        for pattern, orientations in targets["macros"].items():
            found = {name: c for name, c in blocks.items() if fnmatch.fnmatchcase(name, pattern)}
            bad = [f"{name} {c['placed'][2] if c['placed'] else 'unplaced'}" for name, c in found.items()
                   if not c["placed"] or c["placed"][2] not in orientations]
            checks.report(f"macro_orientation {pattern}", bool(found) and not bad,
                          f"{len(found)} found, {len(bad)} wrong" + (f": {'; '.join(bad[:3])}" if bad else ""))
        halo = float(settings.get("macro_halo", 0))
        crowded = []
        for name, block in blocks.items():
            if not block["placed"]:
                continue
            bx, by = block["placed"][0] / dbu, block["placed"][1] / dbu
            bw, bh = sizes[block["master"]]
            if block["placed"][2] in ("E", "W", "FE", "FW"):
                bw, bh = bh, bw
            for other, cell in components.items():
                if other in blocks or not cell["placed"] or cell["master"] not in sizes:
                    continue
                x, y = cell["placed"][0] / dbu, cell["placed"][1] / dbu
                w, h = sizes[cell["master"]]
                if x < bx + bw + halo and x + w > bx - halo and y < by + bh + halo and y + h > by - halo:
                    crowded.append(f"{other} by {name}")
        checks.report("macro_keepout", not crowded,
                      f"halo {halo} um, {len(crowded)} cells inside" + (f": {'; '.join(crowded[:3])}" if crowded else ""))

    # Scan flip-flops
    flops = {name: c["master"] for name, c in components.items() if FLOP_PATTERN.match(c["master"])}
    plain = sorted(name for name, master in flops.items() if not SCAN_PATTERN.match(master))
    checks.report("scan_flops", bool(flops) and not plain,
                  f"{len(flops) - len(plain)} of {len(flops)} flip-flops are scan flip-flops"
                  + (f", not {plain[0]} ({flops[plain[0]]})" if plain else ""))

    # Scan chains: from each scan input, through SI and QN, to a scan output
    pin_net = {}
    for net, members in layout["nets"].items():
        for member in members:
            pin_net[member] = net
    readers = {}
    for net, members in layout["nets"].items():
        readers[net] = [(inst, pin) for inst, pin in members if inst != "PIN"]
    port_of_net = {net: [pin for inst, pin in members if inst == "PIN"] for net, members in layout["nets"].items()}
    scan_flops = [name for name, master in flops.items() if SCAN_PATTERN.match(master)]
    floating = [name for name in scan_flops if (name, "SI") not in pin_net or (name, "SE") not in pin_net]
    checks.report("scan_inputs", bool(scan_flops) and not floating,
                  f"{len(scan_flops) - len(floating)} of {len(scan_flops)} scan flip-flops have SI and SE connected"
                  + (f", not {floating[0]}" if floating else ""))
    chains = []
    for port in sorted(name for name in signal_pins if name.startswith("scan_in")):
        net, length, seen = pin_net.get(("PIN", port)), 0, set()
        while net and net not in seen:
            seen.add(net)
            ends = [name for name in port_of_net.get(net, []) if name.startswith("scan_out")]
            if ends:
                chains.append((port, ends[0], length))
                break
            steps = [inst for inst, pin in readers.get(net, []) if pin == "SI"]
            if len(steps) != 1:
                break
            length += 1
            net = pin_net.get((steps[0], "QN"))
    stitched = sum(length for _, _, length in chains)
    looped = sum(1 for name in scan_flops if (name, "SI") in pin_net and pin_net[(name, "SI")] == pin_net.get((name, "QN")))
    checks.report("scan_chains", len(chains) == targets["scan_chains"] and stitched == len(scan_flops),
                  f"{len(chains)} chains of {[length for _, _, length in chains]} flip-flops, {stitched} of"
                  f" {len(scan_flops)} stitched, {targets['scan_chains']} planned ({looped} hold SI on their own QN)")

    print(f"{checks.passed} passed, {checks.failed} failed", flush=True)
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
