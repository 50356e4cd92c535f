#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_targets.py : skew, shift gaps and shift group shares
# ---------------------------------------------------------------------------

import argparse
import collections
import pathlib
import statistics
import sys

SKEW_LIMIT = 100.0
GAP_LIMIT = 1000.0
GAP_RESOLUTION = 1.0  # ps: the timing reports' resolution, at which gaps are judged
SHARE_LIMIT = 0.25

# Shift groups in the order of their edges: the top first, then engine k
# k + 1 ns later.
GROUPS = [("scan_clk_top", "top")] + [(f"scan_clk_engine{k}", f"u_engine{k}") for k in range(4)]


def read_arrivals(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["clock", "level", "kind", "edge_ps", "arrival_ps"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            rows.append((fields[0], fields[1], fields[2], float(fields[3]), float(fields[4])))
    if not rows:
        raise ValueError(f"{path}: no register")
    return rows


def read_flops(path):
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("flops "):
            return int(line.split()[-1])
    raise ValueError(f"{path}: no flop count")


def main():
    parser = argparse.ArgumentParser(description="Skew, shift gaps and shift group shares")
    parser.add_argument("--folder", required=True, help="folder of MODE_CORNER.tsv and .rpt")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--shift-mode", default="shift")
    parser.add_argument("--period", type=float, default=5000.0, help="shift period in ps")
    args = parser.parse_args()

    lines = []
    failures = []

    def judge(name, passed, figure):
        lines.append(f"{name:<24} {'PASS' if passed else 'FAIL'}  {figure}")
        if not passed:
            failures.append(name)

    arrivals = {}
    for mode in args.modes:
        for corner in args.corners:
            path = pathlib.Path(args.folder) / f"{mode}_{corner}.tsv"
            try:
                arrivals[(mode, corner)] = read_arrivals(path)
            except (OSError, ValueError) as error:
                judge(f"arrivals {mode} {corner}", False, str(error))

    # Skew: the spread of the flops' latencies on one clock
    worst = {}
    for (mode, corner), rows in arrivals.items():
        latencies = collections.defaultdict(list)
        for clock, level, kind, edge, arrival in rows:
            if kind == "flop":
                latencies[clock].append(arrival - edge)
        for clock, values in latencies.items():
            skew = max(values) - min(values)
            if clock not in worst or skew > worst[clock][0]:
                worst[clock] = (skew, mode, corner, len(values))
    for clock, (skew, mode, corner, count) in sorted(worst.items()):
        judge(f"skew {clock}", skew <= SKEW_LIMIT,
              f"{skew:.1f} ps over {count} flops ({mode} {corner}), limit {SKEW_LIMIT:.0f} ps")
    if not worst:
        judge("skew", False, "no clocked flop")

    # Shift gaps, mean to mean, at each corner
    for corner in args.corners:
        rows = arrivals.get((args.shift_mode, corner))
        if rows is None:
            judge(f"shift gaps {corner}", False, f"no {args.shift_mode} run at {corner}")
            continue
        means = []
        for clock, level in GROUPS:
            values = [arrival for row_clock, row_level, kind, edge, arrival in rows
                      if row_clock == clock and row_level == level and kind == "flop"]
            if not values:
                judge(f"shift gaps {corner}", False, f"no flop of {level} on {clock}")
                break
            means.append((level, statistics.fmean(values)))
        else:
            gaps = []
            for index, (level, mean) in enumerate(means):
                following, following_mean = means[(index + 1) % len(means)]
                if index + 1 == len(means):
                    following_mean += args.period
                gaps.append((following_mean - mean, f"{level} to {following}"))
            # Judged after rounding to the reports' resolution of 1 ps, which
            # the verdict line states.
            narrowest = min(gaps)
            rounded = round(narrowest[0] / GAP_RESOLUTION) * GAP_RESOLUTION
            judge(f"shift gaps {corner}", rounded >= GAP_LIMIT,
                  f"narrowest {narrowest[0] / 1000:.4f} ns ({narrowest[1]}), "
                  f"{rounded / 1000:.3f} ns at the {GAP_RESOLUTION:.0f} ps resolution judged, "
                  f"limit {GAP_LIMIT / 1000:.0f} ns")
            lines.append("    gaps " + ", ".join(f"{name} {gap / 1000:.4f} ns" for gap, name in gaps))
            lines.append("    mean arrivals " + ", ".join(f"{level} {mean:.1f} ps" for level, mean in means))

    # Shift groups' shares of all flops
    corner = args.corners[0]
    rows = arrivals.get((args.shift_mode, corner))
    try:
        total = read_flops(pathlib.Path(args.folder) / f"{args.shift_mode}_{corner}.rpt")
    except (OSError, ValueError) as error:
        total = None
        judge("shift group shares", False, str(error))
    if rows is not None and total:
        shares = []
        for clock, level in GROUPS:
            count = sum(1 for row in rows if row[0] == clock and row[1] == level and row[2] == "flop")
            shares.append((count / total, level, count))
        largest = max(shares)
        judge("shift group shares", largest[0] <= SHARE_LIMIT and all(share[2] for share in shares),
              f"largest {100 * largest[0]:.1f}% ({largest[1]}) of {total} flops, limit {100 * SHARE_LIMIT:.0f}%; "
              + ", ".join(f"{level} {count}" for _, level, count in shares))
    elif rows is None:
        judge("shift group shares", False, f"no {args.shift_mode} run at {corner}")

    print("\n".join(lines))
    if failures:
        print(f"clock targets  FAIL  {', '.join(failures)}")
        return 1
    print("clock targets  PASS  skew, shift gaps and shift group shares within their targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
