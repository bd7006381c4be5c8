#!/usr/bin/env python3
"""Cell models for netlist simulation, written to a build folder."""

import argparse
import pathlib
import re
import sys

FLAVORS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, type=pathlib.Path,
                        help="the kit's folder of RVT cell models")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--clock-to-output", default="0.02",
                        help="delay of every flip-flop and latch output, in ns")
    args = parser.parse_args()

    sources = sorted(args.models.glob("asap7sc7p5t_*_RVT_*.v")) + [args.models / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing or len(sources) < 6:
        sys.exit(f"cell models: missing {', '.join(missing) or 'the kit models'} in {args.models}")

    # Delay the outputs of sequential cells
    # A netlist without clock tree delays races in a zero-delay simulation:
    # a flip-flop behind a clock gate sees its edge a few events after the
    # flip-flop that feeds it. A small clock-to-output delay orders them.
    output = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
    args.out.mkdir(parents=True, exist_ok=True)
    written = []
    for flavor in FLAVORS:
        for source in sources:
            text = source.read_text()
            if "_SEQ_" in source.name:
                text, count = output.subn(rf"\1buf #({args.clock_to_output}) (\2, \3);", text)
                if count == 0:
                    sys.exit(f"cell models: no sequential output found in {source}")
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
            target = args.out / f"{source.stem.replace('RVT', flavor + 'VT')}_{flavor}.v"
            target.write_text(text)
            written.append(target)

    (args.out / "cells.f").write_text("".join(f"{path.resolve()}\n" for path in written))
    print(f"cell models: {len(written)} files in {args.out}, sequential outputs delayed {args.clock_to_output} ns")


if __name__ == "__main__":
    main()
