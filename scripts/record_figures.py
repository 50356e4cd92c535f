#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# record_figures.py : sign-off figures of whole runs as one CSV
# ---------------------------------------------------------------------------

import argparse
import csv
import json
import sys
from pathlib import Path

# The main figures that the sign-off command's record check compares
FIGURES = (
    "bench_latency_cycles", "bench_pass_cycles", "bench_shift_end_ns", "bench_shift_full_ns",
    "bench_window_samples", "cell_area_um2", "core_area_um2", "die_area_um2",
    "excepted_endpoints", "exceptions", "hold_slack_ns", "latency_over_window",
    "max_delays_ns", "period_ns", "power_mw", "setup_slack_ns", "synth_cells",
    "timed_endpoints", "wire_length_um",
)


def main():
    parser = argparse.ArgumentParser(description="sign-off figures of whole runs")
    parser.add_argument("reports", nargs="+", type=Path, help="report.json of each run")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    rows = []
    for report in args.reports:
        data = json.loads(report.read_text())
        figures = data["figures"]
        # A level's report holds only the figures of its own checks and goals
        # (the latency goal is the top's), so a figure it lacks is left out.
        for name in FIGURES:
            if name not in figures:
                print(f"{report}: no figure {name}, left out", file=sys.stderr)
                continue
            value = figures[name]
            rows.append((data["name"], name, f"{value:.6g}" if isinstance(value, float) else value))

    with args.output.open("w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(("name", "figure", "value"))
        writer.writerows(rows)


if __name__ == "__main__":
    main()
