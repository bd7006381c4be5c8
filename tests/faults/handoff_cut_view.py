#!/usr/bin/env python3
"""Deliberate test fault: a hand-off view cut to half its size"""

import argparse
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="file cut to half its size in place")
    args = parser.parse_args()
    size = os.path.getsize(args.view)
    os.truncate(args.view, size // 2)
    print(f"handoff_cut_view: {args.view} cut from {size} to {size // 2} bytes")


if __name__ == "__main__":
    main()
