#!/usr/bin/env python3
"""GDS of a routed block from its DEF, LEF and the layouts of its cells and macros."""

import argparse
import os
import re
import sys

import klayout.db as db


def reader_options(lyt, lef_files):
    """LEF and DEF options of the technology file, with the LEF files by absolute path.

    The technology file names its LEF files relative to the DEF's folder, and a
    LEF that is not found only warns, so the vias of a DEF read elsewhere would
    be lost. The LEF files are therefore given here in full.
    """
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    options.lefdef_config = config
    return options, technology.dbu


def read_def(def_path, options, dbu):
    """The DEF as a layout, with every cell below its top emptied but the vias."""
    layout = db.Layout()
    layout.dbu = dbu
    layout.read(def_path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge_gds: {def_path} gives {len(tops)} top cells")
    top = tops[0]
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    return layout, top


def used_vias(def_path):
    """Names of the vias that the DEF's wiring places."""
    keywords = {"NEW", "RECT", "MASK", "VIRTUAL", "SHAPE", "STYLE", "ROUTED", "FIXED", "COVER", "NOSHIELD"}
    names = set()
    wiring = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in ("NETS", "SPECIALNETS"):
                wiring = True
            elif words and words[0] == "END" and len(words) > 1 and words[1] in ("NETS", "SPECIALNETS"):
                wiring = False
            elif wiring:
                for name in re.findall(r"\)\s+([A-Za-z_][\w.\[\]]*)", line):
                    if name not in keywords:
                        names.add(name)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology file, for the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the DEF with the technology's layer map
    options, dbu = reader_options(arguments.lyt, arguments.lef)
    print(f"merge_gds: reading {arguments.def_path}", flush=True)
    layout, top = read_def(arguments.def_path, options, dbu)
    design = top.name
    missing_vias = sorted(name for name in used_vias(arguments.def_path)
                          if layout.cell(f"VIA_{name}") is None or layout.cell(f"VIA_{name}").is_empty())

    # Fill the emptied cells from the layouts of the cells and macros
    for path in arguments.gds:
        print(f"merge_gds: reading {path}", flush=True)
        layout.read(path)

    # Keep the design's own tree
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(design)
    merged_top.copy_tree(layout.cell(design))

    # Check that every cell has a layout and that the vias came through
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = sorted(cell.name for cell in merged.each_cell()
                   if cell.cell_index() != merged_top.cell_index() and cell.is_empty()
                   and not (allowed and allowed.fullmatch(cell.name)))
    failures = 0
    if empty:
        print(f"merge_gds: FAIL {len(empty)} cells have no layout: {', '.join(empty[:10])}", flush=True)
        failures += 1
    if missing_vias:
        print(f"merge_gds: FAIL vias without a layout, as from a LEF not read: {', '.join(missing_vias[:10])}", flush=True)
        failures += 1
    if failures:
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    merged.write(arguments.out)
    cells = sum(1 for _ in merged.each_cell()) - 1
    print(f"merge_gds: wrote {arguments.out}: top {design}, {cells} cells", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
