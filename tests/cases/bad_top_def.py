#!/usr/bin/env python3
"""Top layout copy with floorplan faults"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\S+)( ;.*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed_def", help="the top's placed DEF")
    parser.add_argument("bad_def")
    arguments = parser.parse_args()

    with open(arguments.placed_def) as handle:
        lines = handle.readlines()

    # Read the die and the places of the lanes and the result table
    dbu = next(int(line.split()[3]) for line in lines if line.startswith("UNITS"))
    die = next(line for line in lines if line.startswith("DIEAREA"))
    die_x = max(int(word) for word in re.findall(r"-?\d+", die)[0::2])
    places = {}
    for line in lines:
        match = COMPONENT.match(line)
        if match and match.group(2) in (r"u_lane\[2\]", r"u_lane\[5\]", "u_result_table.u_ram"):
            places[match.group(2)] = (int(match.group(4)), int(match.group(5)))
    if len(places) != 3:
        print(f"bad_top_def: FAIL found only {', '.join(places)} in {arguments.placed_def}", flush=True)
        return 1
    lane_shift = places[r"u_lane\[5\]"][0] - places[r"u_lane\[2\]"][0]
    table_x, table_y = places["u_result_table.u_ram"]
    micron = lambda value: int(round(value * dbu))
    faults = []

    in_pins = False
    pin = None
    notch_cell = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PINS"]:
            in_pins = True
        elif words[:2] == ["END", "PINS"]:
            in_pins = False
        if in_pins:
            if words[:1] == ["-"]:
                pin = words[1]

            # Put an APB pin on the east edge and a lane 2 monitor pin under lane 5
            elif pin == "apb_psel" and words[:1] == ["+"] and words[1:2] in (["PLACED"], ["FIXED"]):
                lines[index] = line.replace(f"( {words[3]} {words[4]} )", f"( {die_x} {micron(60)} )")
                faults.append(f"pin {pin} moved to the east edge")
            elif pin == "mon2_valid" and words[:1] == ["+"] and words[1:2] in (["PLACED"], ["FIXED"]):
                lines[index] = line.replace(f"( {words[3]} {words[4]} )", f"( {int(words[3]) + lane_shift} {words[4]} )")
                faults.append(f"pin {pin} moved under lane 5")

            # Take a scan pin above the top routing layer
            elif pin == "scan_in[42]" and words[:2] == ["+", "LAYER"]:
                lines[index] = re.sub(r"LAYER M\d", "LAYER M8", line)
                faults.append(f"pin {pin} moved to M8")
            continue

        match = COMPONENT.match(line)
        if not match:
            continue
        head, name, master, tail = match.group(1), match.group(2), match.group(3), match.group(8)
        x, y, orientation = int(match.group(4)), int(match.group(5)), match.group(7)

        # Turn lane 3's bank 0 to face the other way
        if name == r"u_hist_bank\[3\].u_bank\[0\].u_ram":
            lines[index] = f"{head}{x} {y} ) N{tail}\n"
            faults.append(f"{name} turned from {orientation} to N")

        # Pull lane 3 west, which widens the channel to lane 4
        elif name == r"u_lane\[3\]":
            lines[index] = f"{head}{x - micron(3)} {y} ) {orientation}{tail}\n"
            faults.append(f"{name} moved 3 um west")

        # Put one buffer in the PLL notch and another in the result table's keep-out
        elif master.startswith("BUFx2_") and notch_cell is None:
            notch_cell = name
            lines[index] = f"{head}{die_x - micron(20)} {micron(240)} ) {orientation}{tail}\n"
            faults.append(f"{name} moved into the PLL notch")
        elif master.startswith("BUFx4_") and notch_cell and not any("keep-out" in fault for fault in faults):
            lines[index] = f"{head}{table_x - micron(0.5)} {table_y + micron(10)} ) {orientation}{tail}\n"
            faults.append(f"{name} moved into the result table's keep-out")

    # Take one scan flip-flop's SE from a data net in place of scan_en
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    enable_line = next(index for index in range(start, len(lines))
                       if re.search(r"\( \S+\$_DFF_P_ SE \)", lines[index]) and not lines[index].rstrip().endswith(";"))
    enable_pin = re.search(r"\( \S+\$_DFF_P_ SE \)", lines[enable_line]).group(0)
    data_line = next(index for index in range(start, len(lines))
                     if lines[index].lstrip().startswith("- ") and " D )" in lines[index] and " SE )" not in lines[index]
                     and not lines[index].rstrip().endswith(";"))
    lines[enable_line] = lines[enable_line].replace(" " + enable_pin, "", 1)
    lines[data_line] = lines[data_line].rstrip("\n") + " " + enable_pin + "\n"
    faults.append(f"{enable_pin} moved to net {lines[data_line].split()[1]}")

    if len(faults) != 8:
        print(f"bad_top_def: FAIL {len(faults)} of 8 faults placed: {'; '.join(faults)}", flush=True)
        return 1
    with open(arguments.bad_def, "w") as handle:
        handle.writelines(lines)
    for fault in faults:
        print(f"bad_top_def: {fault}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
