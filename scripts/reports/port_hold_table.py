#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# port_hold_table.py : the worst hold paths at the top's data ports
# ---------------------------------------------------------------------------

"""Reads tables of the worst hold path at each data port (slack_ps, port,
other_end), one a mode, and prints the worst paths over all modes."""

import argparse
import pathlib
import sys


def read_table(path):
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["slack_ps", "port", "other_end"]:
        raise ValueError(f"{path}: unexpected header")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        rows.append((float(fields[0]), fields[1], fields[2]))
    if not rows:
        raise ValueError(f"{path}: no port path")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Worst hold paths at the data ports")
    parser.add_argument("--title", required=True)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("tables", nargs="+", help="MODE=FILE")
    args = parser.parse_args()

    rows = []
    for entry in args.tables:
        mode, _, path = entry.partition("=")
        try:
            rows += [(slack, mode, port, other) for slack, port, other in read_table(path)]
        except (OSError, ValueError) as error:
            print(f"{args.title}: cannot read {path}: {error}")
            return 1
    rows.sort()
    print(f"{args.title}: the {args.count} worst of {len(rows)} port paths (slack ps, mode, port, other end)")
    for slack, mode, port, other in rows[:args.count]:
        print(f"    {slack:8.1f}  {mode:<8} {port:<20} {other}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
