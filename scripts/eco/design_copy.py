#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# design_copy.py : design description of the patched sources
# ---------------------------------------------------------------------------
"""Write a copy of a design description whose RTL, model and testbench
files are taken from a patched copy of the sources."""

import argparse
import json
import os
import sys

PATCHED = ("rtl/", "model/", "tb/")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", required=True, help="folder of the patched copy, ending in /")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))

    def moved(path):
        if not path.startswith(PATCHED):
            return path
        target = arguments.prefix + path
        if not os.path.isfile(target):
            sys.exit(f"{target} is missing from the patched copy")
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    with open(arguments.output, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
