#!/usr/bin/env python3
# Lane stub views for the top floorplan

"""Write a stub abstract of eom_lane and a structural stub of elara_eom.

The top's floorplan, pin placement and power grid are worked out before the
lane abstract and the top RTL exist. The stub LEF has the planned outline and
pin sides of the lane, and the stub netlist holds only the top's ports, the
eight lanes and the 17 memories, wired port to pin. Both are replaced by the
real views as soon as those exist.
"""

import argparse
import pathlib

LANES = 8
LANE_CHAINS = 5
TOP_CHAINS = 5
SCAN_CHAINS = LANES * LANE_CHAINS + TOP_CHAINS

# M5 routing grid of the kit, in um
M5_PITCH = 0.048
M5_OFFSET = 0.012
PIN_WIDTH = 0.024
PIN_DEPTH = 0.192

# lane supply straps on M5
STRAP_WIDTH = 0.12
STRAP_SPACING = 0.072
STRAP_PITCH = 2.976
STRAP_OFFSET = 1.5
STRAP_END_GAP = 1.0


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# lane ports by edge, as (name, direction)
NORTH = (
    [("ctl_enable", "INPUT"), ("ctl_phase_load", "INPUT")]
    + [(p, "INPUT") for p in bus("ctl_phase_code", 5)]
    + [("ctl_arm", "INPUT")]
    + [(p, "INPUT") for p in bus("ctl_start_tag", 16)]
    + [(p, "INPUT") for p in bus("ctl_dwell_words", 29)]
    + [("ctl_bank", "INPUT"), ("ctl_stop", "INPUT")]
    + [(p, "INPUT") for p in bus("ctl_timeout", 16)]
    + [("sts_phase_done", "OUTPUT")]
    + [(p, "OUTPUT") for p in bus("sts_phase_tag", 16)]
    + [("sts_window_end", "OUTPUT")]
    + [(p, "OUTPUT") for p in bus("sts_window_flags", 6)]
    + [("sts_busy", "OUTPUT"), ("sts_rx_reset", "OUTPUT")]
    + [("spill_valid", "OUTPUT")]
    + [(p, "OUTPUT") for p in bus("spill_row", 8)]
    + [("spill_bank", "OUTPUT")]
    + [(p, "OUTPUT") for p in bus("spill_count", 48)]
    + [("spill_last", "OUTPUT")]
    + [("core_clk", "INPUT"), ("core_rst_n", "INPUT")]
    + [("scan_clk", "INPUT"), ("scan_mode", "INPUT"), ("scan_en", "INPUT")]
    + [(p, "INPUT") for p in bus("scan_in", LANE_CHAINS)]
    + [(p, "OUTPUT") for p in bus("scan_out", LANE_CHAINS)]
)

SOUTH = (
    [("rx_clk", "INPUT"), ("rx_rst_n", "INPUT"), ("mon_valid", "INPUT")]
    + [(p, "INPUT") for p in bus("mon_sample", 32)]
    + [(p, "INPUT") for p in bus("mon_decision", 8)]
    + [(p, "INPUT") for p in bus("mon_prior", 2)]
    + [(p, "INPUT") for p in bus("mon_tag", 16)]
    + [(p, "OUTPUT") for p in bus("phase_code", 5)]
    + [("phase_load", "OUTPUT")]
)


def snap(value, pitch, offset=0.0):
    return round((value - offset) / pitch) * pitch + offset


def edge_tracks(count, width):
    """Spread count pins evenly over an edge, each centred on an M5 track."""
    step = width / count
    return [snap((k + 0.5) * step, M5_PITCH, M5_OFFSET) for k in range(count)]


def pin_block(name, direction, layer, rects, use="SIGNAL"):
    lines = [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT"]
    lines.append(f"      LAYER {layer} ;")
    for x0, y0, x1, y1 in rects:
        lines.append(f"      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
    lines += ["    END", f"  END {name}"]
    return lines


def lane_lef(width, height):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', ""]
    lines += ["MACRO eom_lane", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  FOREIGN eom_lane 0 0 ;"]
    lines += [f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]

    # signal pins on the north and south edges
    half = PIN_WIDTH / 2
    for (name, direction), x in zip(NORTH, edge_tracks(len(NORTH), width)):
        lines += pin_block(name, direction, "M5", [(x - half, height - PIN_DEPTH, x + half, height)])
    for (name, direction), x in zip(SOUTH, edge_tracks(len(SOUTH), width)):
        lines += pin_block(name, direction, "M5", [(x - half, 0.0, x + half, PIN_DEPTH)])

    # supply straps on M5, VDD then VSS in each pitch
    straps = {"VDD": [], "VSS": []}
    x = STRAP_OFFSET
    while x + 2 * STRAP_WIDTH + STRAP_SPACING < width - STRAP_OFFSET:
        vdd_x = snap(x, M5_PITCH, M5_OFFSET - STRAP_WIDTH / 2)
        vss_x = vdd_x + STRAP_WIDTH + STRAP_SPACING
        straps["VDD"].append((vdd_x, STRAP_END_GAP, vdd_x + STRAP_WIDTH, height - STRAP_END_GAP))
        straps["VSS"].append((vss_x, STRAP_END_GAP, vss_x + STRAP_WIDTH, height - STRAP_END_GAP))
        x += STRAP_PITCH
    lines += pin_block("VDD", "INOUT", "M5", straps["VDD"], use="POWER")
    lines += pin_block("VSS", "INOUT", "M5", straps["VSS"], use="GROUND")

    # obstructions: M1 to M4 whole, M5 between the straps and clear of the edge pins
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    lines += ["    LAYER M5 ;"]
    keep = PIN_DEPTH + 0.3
    edges = sorted(straps["VDD"] + straps["VSS"])
    left = 0.0
    for x0, _, x1, _ in edges:
        if x0 - STRAP_SPACING > left:
            lines.append(f"      RECT {left:.3f} {keep:.3f} {x0 - STRAP_SPACING:.3f} {height - keep:.3f} ;")
        left = x1 + STRAP_SPACING
    lines.append(f"      RECT {left:.3f} {keep:.3f} {width:.3f} {height - keep:.3f} ;")
    lines += ["  END", "END eom_lane", "", "END LIBRARY", ""]
    return "\n".join(lines)


def top_netlist():
    ports = [
        "input core_clk", "input core_rst_n",
        "input apb_clk", "input apb_presetn", "input apb_psel", "input apb_penable",
        "input apb_pwrite", "input [15:0] apb_paddr", "input [31:0] apb_pwdata",
        "output [31:0] apb_prdata", "output apb_pready", "output apb_pslverr", "output irq",
        "input scan_clk", "input scan_mode", "input scan_en",
        f"input [{SCAN_CHAINS - 1}:0] scan_in", f"output [{SCAN_CHAINS - 1}:0] scan_out",
    ]
    for lane in range(LANES):
        ports += [
            f"input rx_clk{lane}", f"input rx_rst_n{lane}", f"input mon{lane}_valid",
            f"input [31:0] mon{lane}_sample", f"input [7:0] mon{lane}_decision",
            f"input [1:0] mon{lane}_prior", f"input [15:0] mon{lane}_tag",
            f"output [4:0] phase{lane}_code", f"output phase{lane}_load",
        ]
    lines = ["module elara_eom ("]
    lines.append(",\n".join(f"  {port}" for port in ports))
    lines.append(");")

    # lanes, wired straight to their ports
    for lane in range(LANES):
        first = lane * LANE_CHAINS
        last = first + LANE_CHAINS - 1
        lines += [
            f"  eom_lane \\u_lane[{lane}]  (",
            "    .core_clk(core_clk), .core_rst_n(core_rst_n),",
            f"    .rx_clk(rx_clk{lane}), .rx_rst_n(rx_rst_n{lane}),",
            f"    .mon_valid(mon{lane}_valid), .mon_sample(mon{lane}_sample),",
            f"    .mon_decision(mon{lane}_decision), .mon_prior(mon{lane}_prior), .mon_tag(mon{lane}_tag),",
            f"    .phase_code(phase{lane}_code), .phase_load(phase{lane}_load),",
            "    .scan_clk(scan_clk), .scan_mode(scan_mode), .scan_en(scan_en),",
            f"    .scan_in(scan_in[{last}:{first}]), .scan_out(scan_out[{last}:{first}])",
            "  );",
        ]

    # memories, clocked only
    for lane in range(LANES):
        for bank in range(2):
            lines.append(f"  fakeram_256x128 \\u_hist_bank[{lane}].u_bank[{bank}].u_ram  (.clk(core_clk));")
    lines.append("  fakeram7_256x256 \\u_result_table.u_ram  (.clk(core_clk));")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder for the stub views")
    parser.add_argument("--width", type=float, default=95.04, help="lane width in um")
    parser.add_argument("--height", type=float, default=120.0, help="lane height in um")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    lef = args.out / "eom_lane.lef"
    lef.write_text(lane_lef(args.width, args.height))
    print(f"top_stub_views: wrote {lef} ({args.width} x {args.height} um, "
          f"{len(NORTH)} north and {len(SOUTH)} south pins)")
    netlist = args.out / "elara_eom.v"
    netlist.write_text(top_netlist())
    print(f"top_stub_views: wrote {netlist} ({LANES} lanes, {2 * LANES + 1} memories)")


if __name__ == "__main__":
    main()
