#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# judge_eco_timing.py : slack of the patched top against its start
# ---------------------------------------------------------------------------

import argparse
import pathlib
import sys

COLUMNS = ("scene", "setup_wns", "setup_tns", "hold_wns", "hold_tns")


def read_scenes(path):
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or tuple(lines[0].split()) != COLUMNS:
        raise ValueError("no scene table")
    scenes = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) != len(COLUMNS):
            raise ValueError(f"unread line: {line}")
        scenes[words[0]] = {column: float(word) for column, word in zip(COLUMNS[1:], words[1:])}
    if not scenes:
        raise ValueError("no scenes")
    return scenes


def main():
    parser = argparse.ArgumentParser(description="Slack of the patched top against its start")
    parser.add_argument("--before", required=True, help="scene table of the start")
    parser.add_argument("--after", required=True, help="scene table of the patched top")
    parser.add_argument("--margin", type=float, default=5.0, help="ps that a scene may lose")
    parser.add_argument("--scenes", nargs="+", required=True, help="scenes that must be in both tables")
    args = parser.parse_args()

    try:
        before = read_scenes(args.before)
        after = read_scenes(args.after)
    except (OSError, ValueError) as error:
        print(f"eco timing  FAIL  cannot read the scene tables: {error}")
        return 1

    failures = []
    print(f"{'scene':<12}{'setup before':>14}{'after':>9}{'hold before':>13}{'after':>9}")
    for scene in args.scenes:
        if scene not in before or scene not in after:
            failures.append(f"{scene} not timed")
            print(f"{scene:<12}  missing")
            continue
        old, new = before[scene], after[scene]
        print(f"{scene:<12}{old['setup_wns']:>14.1f}{new['setup_wns']:>9.1f}{old['hold_wns']:>13.1f}{new['hold_wns']:>9.1f}")
        for side in ("setup", "hold"):
            loss = old[f"{side}_wns"] - new[f"{side}_wns"]
            if loss > args.margin:
                failures.append(f"{scene} {side} {loss:.1f} ps worse")
            if new[f"{side}_wns"] < 0:
                failures.append(f"{scene} {side} {new[f'{side}_wns']:.1f} ps")

    if failures:
        print(f"eco timing  FAIL  {', '.join(failures)}")
        return 1
    print(f"eco timing  PASS  setup and hold in {len(args.scenes)} scenes within {args.margin:g} ps of the start and met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
