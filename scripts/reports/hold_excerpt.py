#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# hold_excerpt.py : summary and worst paths of a shift hold report
# ---------------------------------------------------------------------------

import argparse
import pathlib
import sys

RULE = "-" * 75
KEPT = ("Summary", "Clock arrival of each group", "Worst paths")


def sections(lines):
    """The report's head, then each ruled section by its title."""
    found = {"": []}
    title = ""
    index = 0
    while index < len(lines):
        if lines[index] == RULE and index + 2 < len(lines) and lines[index + 2] == RULE:
            title = lines[index + 1]
            found[title] = []
            index += 3
            continue
        found[title].append(lines[index])
        index += 1
    return found


def main():
    parser = argparse.ArgumentParser(description="Summary and worst paths of a shift hold report")
    parser.add_argument("report")
    parser.add_argument("--target", required=True, help="make target that wrote the report")
    args = parser.parse_args()

    lines = pathlib.Path(args.report).read_text().splitlines()
    found = sections(lines)
    missing = [title for title in KEPT if title not in found]
    if missing or not lines[-1].startswith("shift hold  "):
        print(f"{args.report}: no {', '.join(missing) or 'verdict'}", file=sys.stderr)
        return 1

    out = [f"Excerpt of {args.report}, written by make {args.target}", ""]
    out += [line for line in found[""] if line.strip()]
    for title in KEPT:
        body = found[title]
        while body and not body[-1].strip():
            body = body[:-1]
        out += ["", RULE, title, RULE] + body
    out += ["", lines[-1]]
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
