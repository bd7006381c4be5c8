#!/usr/bin/env python3
"""RTL file list of a block's design description."""

import json
import sys


def main():
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    print(" ".join(design["files"]))


if __name__ == "__main__":
    main()
