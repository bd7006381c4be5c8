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
    "elara_eom": {
        "utilization_pct": 62.0,
        "slvt_pct": 35.0,
        "taller_than_wide": False,
        # The PLL takes the north-east corner: 40% of the width, half the height
        "notch": {"corner": "north-east", "width_share": 0.40, "height_share": 0.50, "tolerance": 0.01},
        "pins": {
            "west": ["core_clk", "core_rst_n", "apb_*", "irq", "scan_*"],
            "south": ["rx_clk*", "rx_rst_n*", "mon*", "phase*"],
        },
        # Each lane's ports stand under that lane
        "pins_under": {"port": r"(?:rx_clk|rx_rst_n|mon|phase)(\d+)(?:_.*)?", "macro": r"u_lane\\?\[(\d+)\\?\]"},
        "scan_chains": 5,
        "lane_chains": {"master": "eom_lane", "count": 40},
        # Instance name, orientation in DEF terms (R0 is N, MY is FN), count
        "macros": {
            r"u_lane\\?\[\d+\\?\]": ("N", 8),
            r"u_result_table\.u_ram": ("N", 1),
            r"u_hist_bank\\?\[\d+\\?\]\.u_bank\\?\[0\\?\]\.u_ram": ("FN", 8),
            r"u_hist_bank\\?\[\d+\\?\]\.u_bank\\?\[1\\?\]\.u_ram": ("N", 8),
        },
        "channels": {"master": "eom_lane", "max_um": 10.0},
    },
}

FILL_PREFIXES = ("FILLER", "DECAP")
FLOP_PATTERN = re.compile(r"^(DFF|SDF)")
SCAN_PATTERN = re.compile(r"^SDF[HL]x")
LOCKUP_PATTERN = re.compile(r"^DLLx\d+_ASAP7")
GATE_PATTERN = re.compile(r"^AND2x\d+_ASAP7")
BUFFER_PATTERN = re.compile(r"^(BUFx|HB[0-9])")
INVERTER_PATTERN = re.compile(r"^INVx")
ROTATED = ("E", "W", "FE", "FW")
STAGES = ("placed", "clocked", "routed", "final")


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
                points = list(zip(numbers[0::2], numbers[1::2]))
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                layout["die_polygon"] = points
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


def read_pending(path):
    """Project rows of the pending list: key, then reason; keys with a colon are the sign-off command's."""
    pending = {}
    if not os.path.exists(path):
        return pending
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                pending[words[0]] = words[1].strip() if len(words) > 1 else ""
    return pending


class Checks:
    def __init__(self, block, pending):
        self.block = block
        self.pending = pending
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.skipped = 0

    def report(self, name, good, detail):
        key = f"{self.block}.layout.{name}"
        if not good and key in self.pending:
            print(f"check {name}: PENDING {detail}; listed as {key}: {self.pending[key]}", flush=True)
            self.open += 1
            return
        if good and key in self.pending:
            print(f"check {name}: FAIL pending row {key} is no longer needed, since the check passes: {detail}", flush=True)
            self.failed += 1
            return
        print(f"check {name}: {'PASS' if good else 'FAIL'} {detail}", flush=True)
        if good:
            self.passed += 1
        else:
            self.failed += 1

    def skip(self, name, reason):
        """A check that this DEF can't answer, whatever the pending list says."""
        print(f"check {name}: NOT JUDGED {reason}", flush=True)
        self.skipped += 1


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def polygon_edges(points):
    """Edges of a rectilinear polygon, each with the side of the outline it faces."""
    clockwise = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1])) < 0
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1:
            side = "east" if (y1 > y0) != clockwise else "west"
        else:
            side = "north" if (x1 < x0) != clockwise else "south"
        edges.append(((x0, y0), (x1, y1), side))
    return edges


def inset_polygon(points, margin):
    """The rectilinear polygon moved in by a margin on every edge."""
    edges = polygon_edges(points)
    shift = {"west": (margin, 0), "east": (-margin, 0), "south": (0, margin), "north": (0, -margin)}
    inset = []
    for index, (x, y) in enumerate(points):
        before, after = edges[index - 1][2], edges[index][2]
        dx = shift[before][0] + shift[after][0]
        dy = shift[before][1] + shift[after][1]
        inset.append((x + dx, y + dy))
    return inset


def inside(point, polygon):
    """True when the point lies in the polygon or on its outline."""
    x, y = point
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if min(x0, x1) - 1e-6 <= x <= max(x0, x1) + 1e-6 and min(y0, y1) - 1e-6 <= y <= max(y0, y1) + 1e-6:
            return True
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def nearest_edge(point, edges):
    x, y = point
    best = None
    for (x0, y0), (x1, y1), side in edges:
        dx = max(min(x0, x1) - x, 0, x - max(x0, x1))
        dy = max(min(y0, y1) - y, 0, y - max(y0, y1))
        distance = (dx * dx + dy * dy) ** 0.5
        if best is None or distance < best[0]:
            best = (distance, side)
    return best[1]


def component_box(component, sizes):
    x, y, orientation = component["placed"]
    width, height = sizes[component["master"]]
    if orientation in ROTATED:
        width, height = height, width
    return x, y, x + width, y + height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--flow", help="folder of the block's flow scripts (default flow/BLOCK)")
    parser.add_argument("--limits", help="the block's limits file (default signoff/BLOCK.limits.toml)")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hard macro beyond the kit's (repeat)")
    parser.add_argument("--pending", default="signoff/pending",
                        help="pending list; a failing item listed as BLOCK.layout.NAME stays open, and a passing one fails")
    parser.add_argument("--stage", choices=STAGES, default="final",
                        help="the flow stage of the DEF; the chains are judged from the clock stage on, which stitches them")
    arguments = parser.parse_args()

    targets = TARGETS[arguments.block]
    flow = arguments.flow or os.path.join("flow", arguments.block)
    limits_path = arguments.limits or os.path.join("signoff", f"{arguments.block}.limits.toml")
    checks = Checks(arguments.block, read_pending(arguments.pending))

    print(f"reading {arguments.def_path}", flush=True)
    try:
        layout = read_def(arguments.def_path)
    except OSError as error:
        print(f"check def: FAIL cannot read {arguments.def_path}: {error.strerror}", flush=True)
        return 1
    settings = read_settings(flow)
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += [os.path.join(platform, f"{macro}.lef") for macro in settings.get("macros", []) if macro]
    lefs += arguments.lef
    sizes, classes = read_lef_sizes(lefs)
    dbu = layout["dbu"]
    die = tuple(value / dbu for value in layout["die"])
    die_polygon = [(x / dbu, y / dbu) for x, y in layout["die_polygon"]]
    edges = polygon_edges(die_polygon)
    components = layout["components"]
    blocks = {name: c for name, c in components.items() if classes.get(c["master"], "").startswith("BLOCK")}

    # Die shape
    width, height = die[2] - die[0], die[3] - die[1]
    if targets["taller_than_wide"]:
        checks.report("die_shape", height > width, f"{width:.2f} x {height:.2f} um (width x height)")
    notch = targets.get("notch")
    if notch:
        # The outline is the bounding box less one corner: six corners, one of them inside
        corner_x, corner_y = die[2], die[3]
        inner = [(x, y) for x, y in die_polygon if die[0] < x < die[2] and die[1] < y < die[3]]
        good = len(die_polygon) == 6 and len(inner) == 1 and (corner_x, corner_y) not in die_polygon
        detail = f"{len(die_polygon)} corners"
        if good:
            notch_width = (die[2] - inner[0][0]) / width
            notch_height = (die[3] - inner[0][1]) / height
            good = (abs(notch_width - notch["width_share"]) <= notch["tolerance"]
                    and abs(notch_height - notch["height_share"]) <= notch["tolerance"])
            detail += (f", {notch['corner']} notch {die[2] - inner[0][0]:.3f} x {die[3] - inner[0][1]:.3f} um,"
                       f" {100 * notch_width:.1f}% of the width and {100 * notch_height:.1f}% of the height"
                       f" (planned {100 * notch['width_share']:.0f}% and {100 * notch['height_share']:.0f}%)")
        checks.report("die_outline", good, f"{detail}, {polygon_area(die_polygon):.1f} um2 against a {width * height:.1f} um2 box")

    # Placement
    unplaced = [name for name, component in components.items() if component["placed"] is None]
    checks.report("placed", not unplaced and bool(components),
                  f"{len(components)} instances, {len(unplaced)} unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))

    # Utilization: standard cells and taps over the rows, which leave out
    # the notch of an L-shaped core and the macros with their keep-outs
    site_width = None
    row_area = 0.0
    row_boxes = []
    for words in layout["rows"]:
        site, x, y = words[2], float(words[3]) / dbu, float(words[4]) / dbu
        count, step = int(words[7]), float(words[11]) / dbu
        site_width, site_height = sizes[site]
        row_area += count * step * site_height
        row_boxes.append((x, y, x + count * step, y + site_height))
    missing = sorted({component["master"] for component in components.values() if component["master"] not in sizes})
    if missing or site_width is None:
        checks.report("utilization", False, f"no LEF size for {', '.join(missing[:5]) or 'the rows'}")
    else:
        area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for name, c in components.items()
                   if name not in blocks and not c["master"].startswith(FILL_PREFIXES))
        utilization = 100.0 * area / row_area
        margin = min(box[1] for box in row_boxes) - die[1]
        core = inset_polygon(die_polygon, margin)
        core_area = polygon_area(core)
        macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in blocks.values())
        box_area = (width - 2 * margin) * (height - 2 * margin)
        detail = f"{utilization:.2f}% of {row_area:.1f} um2 of rows (at most {targets['utilization_pct']}%)"
        if blocks or len(core) > 4:
            detail += (f"; core {core_area:.1f} um2 inside a {margin:.2f} um margin (its bounding box {box_area:.1f} um2),"
                       f" {macro_area:.1f} um2 of it macros, cells and macros {100 * (area + macro_area) / core_area:.2f}% of it")
        checks.report("utilization", utilization <= targets["utilization_pct"], detail)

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
        side = nearest_edge((pin["placed"][0] / dbu, pin["placed"][1] / dbu), edges)
        if side not in wanted:
            wrong.append(f"{name} on {side}, wanted {'/'.join(wanted) or 'no side'}")
    checks.report("pin_sides", bool(signal_pins) and not wrong,
                  f"{len(signal_pins)} pins, {len(wrong)} misplaced" + (f": {'; '.join(wrong[:5])}" if wrong else ""))

    # Ports under their own lane
    under = targets.get("pins_under")
    if under:
        spans = {}
        for name, block in blocks.items():
            match = re.fullmatch(under["macro"], name)
            if match and block["placed"]:
                box = component_box({"master": block["master"], "placed": (block["placed"][0] / dbu, block["placed"][1] / dbu, block["placed"][2])}, sizes)
                spans[match.group(1)] = (box[0], box[2])
        astray = []
        count = 0
        for name, pin in signal_pins.items():
            match = re.fullmatch(under["port"], name)
            if not match or pin["placed"] is None:
                continue
            count += 1
            x = pin["placed"][0] / dbu
            span = spans.get(match.group(1))
            if span is None or not span[0] <= x <= span[1]:
                astray.append(f"{name} at x = {x:.3f}" + (f", lane from {span[0]:.3f} to {span[1]:.3f}" if span else ", no such lane"))
        checks.report("pins_under_lane", count > 0 and not astray,
                      f"{count} lane ports, {len(astray)} outside their lane's span" + (f": {'; '.join(astray[:3])}" if astray else ""))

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

    # Macros: orientation, channels and keep-out
    if not targets["macros"]:
        checks.report("macros", not blocks, f"{len(blocks)} macros, none planned")
    else:
        for pattern, (orientation, planned) in targets["macros"].items():
            found = {name: c for name, c in blocks.items() if re.fullmatch(pattern, name)}
            bad = [f"{name} {c['placed'][2] if c['placed'] else 'unplaced'}" for name, c in found.items()
                   if not c["placed"] or c["placed"][2] != orientation]
            checks.report(f"macro_orientation {pattern}", len(found) == planned and not bad,
                          f"{len(found)} found of {planned}, {len(bad)} not {orientation}" + (f": {'; '.join(bad[:3])}" if bad else ""))
        halo = float(settings.get("macro_halo", 0))
        crowded = []
        for name, block in blocks.items():
            if not block["placed"]:
                continue
            bx, by = block["placed"][0] / dbu, block["placed"][1] / dbu
            bw, bh = sizes[block["master"]]
            if block["placed"][2] in ROTATED:
                bw, bh = bh, bw
            for other, cell in components.items():
                if other in blocks or not cell["placed"] or cell["master"] not in sizes:
                    continue
                x, y = cell["placed"][0] / dbu, cell["placed"][1] / dbu
                w, h = sizes[cell["master"]]
                # Cells that only touch the keep-out's edge are outside it
                if (x < bx + bw + halo - 1e-6 and x + w > bx - halo + 1e-6
                        and y < by + bh + halo - 1e-6 and y + h > by - halo + 1e-6):
                    crowded.append(f"{other} by {name}")
        checks.report("macro_keepout", not crowded,
                      f"halo {halo} um, {len(crowded)} cells inside" + (f": {'; '.join(crowded[:3])}" if crowded else ""))

    # Channels between the lanes and under the PLL
    channels = targets.get("channels")
    if channels:
        lanes = sorted(component_box({"master": c["master"], "placed": (c["placed"][0] / dbu, c["placed"][1] / dbu, c["placed"][2])}, sizes)
                       for c in blocks.values() if c["master"] == channels["master"] and c["placed"])
        gaps = [right[0] - left[2] for left, right in zip(lanes, lanes[1:])]
        good = len(lanes) > 1 and all(0 < gap <= channels["max_um"] for gap in gaps)
        checks.report("lane_channels", good,
                      f"{len(gaps)} channels of {', '.join(f'{gap:.3f}' for gap in sorted({round(gap, 3) for gap in gaps}))} um"
                      f" (at most {channels['max_um']} um)")
        edge_margin = float(settings.get("edge", 0))
        pll = []
        for box in lanes:
            above = [min(y0, y1) for (x0, y0), (x1, y1), side in edges
                     if side == "north" and y0 > box[3] and min(x0, x1) < box[2] and max(x0, x1) > box[0]]
            if above:
                pll.append(min(above) - edge_margin - box[3])
        under_notch = [gap for gap in pll if gap < height / 2]
        checks.report("pll_channel", bool(under_notch) and all(0 < gap <= channels["max_um"] for gap in under_notch),
                      f"{len(under_notch)} lanes under the notch, channel {', '.join(f'{gap:.3f}' for gap in sorted({round(gap, 3) for gap in under_notch})) or 'none'} um"
                      f" inside a {edge_margin} um margin (at most {channels['max_um']} um)")

    # Nothing outside the outline, such as in the PLL notch
    outside = []
    for name, component in components.items():
        if not component["placed"] or component["master"] not in sizes:
            continue
        box = component_box({"master": component["master"], "placed": (component["placed"][0] / dbu, component["placed"][1] / dbu, component["placed"][2])}, sizes)
        if not all(inside(corner, die_polygon) for corner in ((box[0], box[1]), (box[2], box[1]), (box[2], box[3]), (box[0], box[3]))):
            outside.append(name)
    checks.report("inside_outline", not outside,
                  f"{len(outside)} instances outside the {len(die_polygon)}-corner die" + (f", such as {outside[0]}" if outside else ""))

    # Scan flip-flops
    flops = {name: c["master"] for name, c in components.items() if FLOP_PATTERN.match(c["master"])}
    plain = sorted(name for name, master in flops.items() if not SCAN_PATTERN.match(master))
    checks.report("scan_flops", bool(flops) and not plain,
                  f"{len(flops) - len(plain)} of {len(flops)} flip-flops are scan flip-flops"
                  + (f", not {plain[0]} ({flops[plain[0]]})" if plain else ""))

    # Scan chains: from each scan input, through SI and QN, buffers,
    # inverters and lanes, and the output gate, to a scan output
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

    # Scan enable: every SE from the scan_en port through buffers and pairs
    # of inverters alone, so that in shift mode no flip-flop captures its D
    # pin. The shift mode's crossing exceptions rest on this.
    driver = {}
    for net, members in layout["nets"].items():
        for inst, pin in members:
            if inst == "PIN" and pin in ("scan_en", "scan_mode"):
                driver[net] = f"PORT {pin}"
            elif inst != "PIN" and pin in ("Y", "Q", "QN", "CON", "GCLK", "H", "L"):
                driver[net] = inst

    # Trace a net back through buffers and inverters to a port, and count the inversions
    def inversions_from(net, port):
        inversions = 0
        for _ in range(64):
            source = driver.get(net)
            if source == f"PORT {port}":
                return inversions
            master = components.get(source, {}).get("master", "") if source else ""
            if INVERTER_PATTERN.match(master):
                inversions += 1
            elif not BUFFER_PATTERN.match(master):
                return None
            net = pin_net.get((source, "A"))
        return None

    stray = [name for name in scan_flops
             if (name, "SE") in pin_net and inversions_from(pin_net[(name, "SE")], "scan_en") not in range(0, 64, 2)]
    checks.report("scan_enable", bool(scan_flops) and not stray and not floating,
                  f"{len(scan_flops) - len(stray)} of {len(scan_flops)} scan flip-flops take SE from scan_en through buffers and inverter pairs only"
                  + (f", not {stray[0]}" if stray else ""))

    # The gate that holds a scan output at 0 outside scan mode: an AND2 that
    # reads the chain on one input and scan_mode, through buffers, on the other
    def output_gate(inst, pin):
        if not GATE_PATTERN.match(components.get(inst, {}).get("master", "")) or pin not in ("A", "B"):
            return False
        other = pin_net.get((inst, "B" if pin == "A" else "A"))
        return other is not None and inversions_from(other, "scan_mode") in range(0, 64, 2)

    lane_master = targets.get("lane_chains", {}).get("master")
    chains = []
    through_lanes = []
    broken = []
    link_inverters = 0
    # Find the next chain element behind a net, through buffers, inverters
    # and lockup latches, since a flop's QN also feeds its functional loads
    # and their buffers, and timing repair puts inverter pairs into links.
    # Each element comes with the inverters on its way.
    def chain_steps(start):
        found, rejected, frontier, visited = [], [], [(start, 0)], set()
        while frontier:
            net, inversions = frontier.pop()
            if net in visited:
                continue
            visited.add(net)
            found += [("PORT", name, inversions) for name in port_of_net.get(net, []) if name.startswith("scan_out")]
            for inst, pin in readers.get(net, []):
                master = components.get(inst, {}).get("master", "")
                if pin == "SI" or (lane_master and master == lane_master and pin.startswith("scan_in")):
                    found.append((inst, pin, inversions))
                elif output_gate(inst, pin):
                    found.append((inst, "GATE", inversions))
                elif GATE_PATTERN.match(master):
                    rejected.append(inst)
                elif pin == "A" and BUFFER_PATTERN.match(master) and pin_net.get((inst, "Y")):
                    frontier.append((pin_net[(inst, "Y")], inversions))
                elif pin == "A" and INVERTER_PATTERN.match(master) and pin_net.get((inst, "Y")):
                    frontier.append((pin_net[(inst, "Y")], inversions + 1))
                elif pin == "D" and LOCKUP_PATTERN.match(master) and pin_net.get((inst, "Q")):
                    frontier.append((pin_net[(inst, "Q")], inversions))
        return found, rejected

    # Walk each chain to its scan output. A chain of the level's own
    # flip-flops ends in exactly one output gate, and a link whose inverters
    # don't pair up turns the data that the chain report promises.
    for port in sorted(name for name in signal_pins if name.startswith("scan_in")):
        net, length, seen, lane, gate, last = pin_net.get(("PIN", port)), 0, set(), None, None, port
        while True:
            if not net or net in seen:
                broken.append((lane, f"{port} stops after {last}: {'a loop' if net else 'no net'}"))
                break
            seen.add(net)
            steps, rejected = chain_steps(net)
            if len(steps) != 1:
                ends = [f"{inst} {pin}" for inst, pin, _ in steps[:3]]
                ends += [f"{inst}, an AND2 not held by scan_mode" for inst in rejected[:1] if not steps]
                broken.append((lane, f"{port} stops after {last}: {len(steps)} next elements"
                                     + (f" ({', '.join(ends)})" if ends else "")))
                break
            inst, pin, inversions = steps[0]
            if inversions % 2:
                broken.append((lane, f"{port} has {inversions} inverters between {last} and {inst} {pin}"))
                break
            link_inverters += inversions
            if inst == "PORT":
                if lane and not gate:
                    through_lanes.append((port, pin, length))
                elif gate and not lane:
                    chains.append((port, pin, length))
                else:
                    broken.append((lane, f"{port} reaches {pin} {'from ' + lane if lane else 'with no output gate'}"))
                break
            if gate:
                broken.append((lane, f"{port} goes on after its output gate {gate} to {inst} {pin}"))
                break
            if pin == "GATE":
                if lane or not length:
                    broken.append((lane, f"{port} meets the output gate {inst} after {last}, not after a flip-flop of its own"))
                    break
                gate, last = inst, inst
                net = pin_net.get((inst, "Y"))
            elif pin == "SI":
                length += 1
                last = inst
                net = pin_net.get((inst, "QN"))
            else:
                lane = last = inst
                net = pin_net.get((inst, pin.replace("scan_in", "scan_out")))
    stitched = sum(length for _, _, length in chains)
    looped = sum(1 for name in scan_flops if (name, "SI") in pin_net and pin_net[(name, "SI")] == pin_net.get((name, "QN")))
    if arguments.stage == "placed":
        checks.skip("scan_chains", f"on the placed DEF: the clock stage stitches the chains after placement"
                                   f" ({looped} of {len(scan_flops)} scan flip-flops hold SI on their own QN)")
    else:
        own_broken = [text for lane, text in broken if not lane]
        checks.report("scan_chains", len(chains) == targets["scan_chains"] and stitched == len(scan_flops),
                      f"{len(chains)} chains of {[length for _, _, length in chains]} flip-flops that end in an output gate,"
                      f" {stitched} of {len(scan_flops)} stitched, {targets['scan_chains']} planned;"
                      f" {link_inverters} inverters in links, in pairs ({looped} hold SI on their own QN)"
                      + (f"; {len(own_broken)} broken, first: {own_broken[0]}" if own_broken else ""))
    if lane_master:
        planned = targets["lane_chains"]["count"]
        lane_broken = [text for lane, text in broken if lane]
        checks.report("lane_scan_chains", len(through_lanes) == planned,
                      f"{len(through_lanes)} of {planned} lane chains joined from scan_in to scan_out through their lane"
                      + (f"; {len(lane_broken)} broken, first: {lane_broken[0]}" if lane_broken else ""))

    print(f"{checks.passed} passed, {checks.failed} failed, {checks.open} pending, {checks.skipped} not judged", flush=True)
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
