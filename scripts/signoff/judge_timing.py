#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# judge_timing.py : setup and hold of the flat timing runs
# ---------------------------------------------------------------------------

import argparse
import pathlib
import sys

FIELDS = ("mode", "corner", "setup wns ps", "hold wns ps", "setup tns ps", "hold tns ps", "port hold wns ps")


def read_summary(path):
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        key, _, value = line.rpartition(" ")
        values[key.strip()] = value.strip()
    missing = [field for field in FIELDS if field not in values]
    if missing:
        raise ValueError(f"no {', '.join(missing)}")
    for field in FIELDS[2:6]:
        values[field] = float(values[field])
    return values


def main():
    parser = argparse.ArgumentParser(description="Setup and hold of the flat timing runs")
    parser.add_argument("--folder", required=True, help="folder of MODE_CORNER.rpt")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--exports", nargs="*", default=[], help="reports of the netlist and parasitics export")
    args = parser.parse_args()

    failures = []
    runs = []
    print(f"{'mode':<10}{'corner':<8}{'setup WNS':>11}{'setup TNS':>13}{'hold WNS':>11}{'hold TNS':>13}"
          f"{'port hold':>11}")
    for mode in args.modes:
        for corner in args.corners:
            path = pathlib.Path(args.folder) / f"{mode}_{corner}.rpt"
            try:
                values = read_summary(path)
                if (values["mode"], values["corner"]) != (mode, corner):
                    raise ValueError(f"holds {values['mode']} {values['corner']}")
            except (OSError, ValueError) as error:
                print(f"{mode:<10}{corner:<8}  cannot read {path}: {error}")
                failures.append(f"{mode} {corner} not timed")
                continue
            runs.append(values)
            print(f"{mode:<10}{corner:<8}{values['setup wns ps']:>11.1f}{values['setup tns ps']:>13.1f}"
                  f"{values['hold wns ps']:>11.1f}{values['hold tns ps']:>13.1f}{values['port hold wns ps']:>11}")

    lines = []
    for side in ("setup", "hold"):
        if not runs:
            break
        worst = min(runs, key=lambda values: values[f"{side} wns ps"])
        slack = worst[f"{side} wns ps"]
        failing = [f"{values['mode']} {values['corner']}" for values in runs if values[f"{side} wns ps"] < 0]
        passed = not failing
        lines.append(f"{side + ' slack':<24} {'PASS' if passed else 'FAIL'}  worst {slack:+.1f} ps "
                     f"({worst['mode']} {worst['corner']})" + (f", negative in {', '.join(failing)}" if failing else ""))
        if not passed:
            failures.append(f"{side} slack")

    # Parasitics: extracted from the routed layout, or a placement estimate
    sources = {}
    for path in args.exports:
        try:
            for line in pathlib.Path(path).read_text().splitlines():
                if line.startswith("parasitics"):
                    sources[path] = line.split()[-1]
        except OSError as error:
            sources[path] = f"unread ({error})"
    estimated = [path for path, source in sources.items() if source != "extracted"]
    if args.exports:
        passed = len(sources) == len(args.exports) and not estimated
        lines.append(f"{'parasitics':<24} {'PASS' if passed else 'FAIL'}  "
                     + ("extracted at every level" if passed else
                        "not extracted: " + ", ".join(f"{pathlib.Path(path).stem} {sources.get(path, 'missing')}"
                                                      for path in args.exports if sources.get(path) != "extracted")))
        if not passed:
            failures.append("parasitics")

    print("\n".join(lines))
    count = f"{len(runs)} of {len(args.modes) * len(args.corners)} mode and corner runs"
    if failures:
        print(f"flat timing  FAIL  {count}; {', '.join(failures)}")
        return 1
    print(f"flat timing  PASS  {count}, no negative setup or hold slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
