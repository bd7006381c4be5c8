#!/usr/bin/env python3
"""Layout copy with a scan chain broken"""

import argparse
import re
import sys

BUFFER = re.compile(r"^(?:BUFx\d+f?|HB\d+xp\d+)_ASAP7_75t_(R|L|SL)$")


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_chain(report, chain):
    flops = []
    with open(report) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 8 and fields[0] == "flop" and fields[1] == str(chain):
                flops.append(def_name(fields[3]))
    if not flops:
        raise ValueError(f"chain {chain} has no flip-flops in {report}")
    return flops


def net_statement(text, member):
    """Start and end of the NETS statement that holds a member such as '( inst SI )'."""
    at = text.find(member, text.index("\nNETS "))
    if at < 0:
        raise ValueError(f"no net holds {member}")
    start = text.rindex("\n    - ", 0, at) + 1
    return start, text.index(";", at)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="chain report of the layout")
    parser.add_argument("--chain", required=True, type=int)
    parser.add_argument("--mode", choices=("swap", "invert", "ungate"), required=True)
    parser.add_argument("layout")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    with open(arguments.layout) as handle:
        text = handle.read()
    try:
        flops = read_chain(arguments.report, arguments.chain)

        # Swap the scan inputs of two flip-flops a third of the chain apart
        if arguments.mode == "swap":
            first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
            members = [f"( {name} SI )" for name in (first, second)]
            for member in members:
                if text.count(member) != 1:
                    raise ValueError(f"{member} stands {text.count(member)} times in {arguments.layout}")
            text = text.replace(members[0], "\0").replace(members[1], members[0]).replace("\0", members[1])
            print(f"break_def_chain: chain {arguments.chain}, SI of {first} and {second} swapped", flush=True)

        # Make one buffer of a link an inverter, from a third of the chain on
        elif arguments.mode == "invert":
            masters = dict(re.findall(r"^    - (\S+) (\S+) ", text[:text.index("\nNETS ")], re.M))
            for name in flops[len(flops) // 3:]:
                start, end = net_statement(text, f"( {name} SI )")
                drivers = [inst for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text[start:end])
                           if pin == "Y" and BUFFER.match(masters.get(inst, ""))]
                if drivers:
                    break
            else:
                raise ValueError(f"no link of chain {arguments.chain} has a buffer")
            buffer = drivers[0]
            inverter = f"INVx2_ASAP7_75t_{BUFFER.match(masters[buffer]).group(1)}"
            text, count = re.subn(rf"^(    - {re.escape(buffer)} ){re.escape(masters[buffer])} ", rf"\g<1>{inverter} ",
                                  text, count=1, flags=re.M)
            if count != 1:
                raise ValueError(f"no component {buffer}")
            print(f"break_def_chain: chain {arguments.chain}, {buffer} ({masters[buffer]}) before SI of {name}"
                  f" made {inverter}", flush=True)

        # Hold the output gate's other input on scan_en in place of scan_mode
        else:
            member = f"( scan_out_gate_{arguments.chain} B )"
            start, end = net_statement(text, member)
            text = text[:start] + text[start:end].replace(" " + member, "", 1) + text[end:]
            if text.count("( PIN scan_en )") != 1:
                raise ValueError("no single net holds the port scan_en")
            text = text.replace("( PIN scan_en )", f"( PIN scan_en ) {member}")
            print(f"break_def_chain: chain {arguments.chain}, B of scan_out_gate_{arguments.chain} moved to scan_en",
                  flush=True)
    except ValueError as error:
        print(f"break_def_chain: FAIL {error}", flush=True)
        return 1

    with open(arguments.copy, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
