#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# memory_profile.py : resident memory of a command and its processes
# ---------------------------------------------------------------------------

"""Run a command and sample the resident memory of every process below it.

    memory_profile.py --out FOLDER [--period 2] [--floor-mb 500] -- COMMAND ...

FOLDER/samples.tsv has one line a sample (time, total resident memory of the
tree, the system's available memory, processes); FOLDER/processes.tsv has one
line for each process that reached the floor (first and last sample, peak
resident memory, command line); FOLDER/summary.txt gives the command's time,
exit status and the peaks. The command's exit status is returned.
"""

import argparse
import os
import signal
import subprocess
import sys
import time

PAGE = os.sysconf("SC_PAGE_SIZE")


def read_processes():
    parents = {}
    resident = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        pid = int(entry)
        try:
            with open(f"/proc/{pid}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{pid}/statm") as handle:
                pages = int(handle.read().split()[1])
        except (OSError, IndexError, ValueError):
            continue
        parents[pid] = int(fields[1])
        resident[pid] = pages * PAGE
    return parents, resident


def descendants(root, parents):
    children = {}
    for pid, parent in parents.items():
        children.setdefault(parent, []).append(pid)
    found = []
    stack = [root]
    while stack:
        pid = stack.pop()
        found.append(pid)
        stack.extend(children.get(pid, []))
    return found


def command_line(pid):
    try:
        with open(f"/proc/{pid}/cmdline", "rb") as handle:
            text = handle.read().replace(b"\0", b" ").decode(errors="replace")
        text = " ".join(text.split())
    except OSError:
        return ""
    return text[:400]


def available_bytes():
    with open("/proc/meminfo") as handle:
        for line in handle:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) * 1024
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", type=float, default=2.0)
    parser.add_argument("--floor-mb", type=float, default=500.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")

    os.makedirs(args.out, exist_ok=True)
    floor = args.floor_mb * 1e6
    start = time.time()
    child = subprocess.Popen(command)
    signal.signal(signal.SIGTERM, lambda *_: child.terminate())

    processes = {}
    peak_total = 0
    peak_time = 0.0
    least_available = available_bytes()
    with open(os.path.join(args.out, "samples.tsv"), "w") as samples:
        samples.write("seconds\ttree_gb\tavailable_gb\tprocesses\n")
        while True:
            status = child.poll()
            now = time.time() - start
            parents, resident = read_processes()
            tree = [pid for pid in descendants(child.pid, parents) if pid in resident]
            total = sum(resident[pid] for pid in tree)
            available = available_bytes()
            least_available = min(least_available, available)
            if total > peak_total:
                peak_total, peak_time = total, now
            for pid in tree:
                record = processes.get(pid)
                if record is None:
                    record = processes[pid] = {"first": now, "last": now, "peak": 0, "command": command_line(pid)}
                record["last"] = now
                record["peak"] = max(record["peak"], resident[pid])
            samples.write(f"{now:.0f}\t{total / 1e9:.2f}\t{available / 1e9:.2f}\t{len(tree)}\n")
            samples.flush()
            if status is not None:
                break
            time.sleep(args.period)

    elapsed = time.time() - start
    large = sorted((record for record in processes.values() if record["peak"] >= floor), key=lambda record: record["first"])
    with open(os.path.join(args.out, "processes.tsv"), "w") as table:
        table.write("first_s\tlast_s\tpeak_gb\tcommand\n")
        for record in large:
            table.write(f"{record['first']:.0f}\t{record['last']:.0f}\t{record['peak'] / 1e9:.2f}\t{record['command']}\n")
    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        summary.write(f"command      {' '.join(' '.join(command).split())}\n")
        summary.write(f"exit status  {status}\n")
        summary.write(f"elapsed      {elapsed / 60:.1f} min\n")
        summary.write(f"peak tree    {peak_total / 1e9:.2f} GB at {peak_time / 60:.1f} min\n")
        summary.write(f"least free   {least_available / 1e9:.2f} GB available\n")
        summary.write(f"sample period {args.period:g} s, processes of {args.floor_mb:g} MB or more: {len(large)}\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
