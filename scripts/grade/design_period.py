#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# design_period.py : design description at a speed grade's clock
# ---------------------------------------------------------------------------
"""Write a copy of a design description with one clock's period and target
set to a speed grade's."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--clock", required=True, help="the clock's port")
    parser.add_argument("--period-ps", type=int, required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))
    clocks = [clock for clock in design["clocks"] if clock["port"] == arguments.clock]
    if len(clocks) != 1:
        sys.exit(f"expected one clock on port {arguments.clock}, found {len(clocks)}")
    period_ns = arguments.period_ps / 1000
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    with open(arguments.output, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
