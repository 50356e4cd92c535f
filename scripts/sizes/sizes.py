#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# sizes.py : instance counts of both levels against the plan
# ---------------------------------------------------------------------------

import argparse
import hashlib
import sys

ENGINE = "castres_engine"
TOP = "castres_rte"
ENGINE_COPIES = 4

# Planned sizes of the specification, in instances
ENGINE_PLAN = 23500
TOP_PLAN = 15000
BLOCK_PLAN = ENGINE_COPIES * ENGINE_PLAN + TOP_PLAN

# Macros of each level, the engines counted as the top's blocks
ENGINE_MACROS = {"fakeregfile_64x64": 2}
TOP_MACROS = {ENGINE: ENGINE_COPIES, "fakeram7_2048x39": 4}

KINDS = ("instances", "unplaced", "taps", "fill", "ties", "logic", "buffers", "inverters",
         "hold_buffers", "flops", "clock_gates", "macros")


class CountError(Exception):
    pass


def read_counts(path, design):
    counts = {"masters": {}}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        raise CountError(f"no counts in {path}, see the log beside it")
    for line in lines:
        key, _, value = line.partition(" ")
        value = value.strip()
        if key.startswith("macro:"):
            counts["masters"][key[len("macro:"):]] = int(value)
        elif key in KINDS:
            counts[key] = int(value)
        else:
            counts[key] = value
    missing = [kind for kind in KINDS if kind not in counts]
    if missing:
        raise CountError(f"{path} lacks {', '.join(missing)}")
    if counts.get("design") != design:
        raise CountError(f"{path} counts {counts.get('design')}, not {design}")
    return counts


def checksum(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError:
        return "unreadable"
    return digest.hexdigest()[:16]


def number(value):
    return f"{value:,}"


def main():
    parser = argparse.ArgumentParser(description="Instance counts of both levels against the plan")
    parser.add_argument("--engine-layout", required=True)
    parser.add_argument("--top-layout", required=True)
    parser.add_argument("--engine-synth", required=True)
    parser.add_argument("--top-synth", required=True)
    parser.add_argument("--build", default="", help="name of the build, printed in the heading")
    args = parser.parse_args()

    lines = []
    failures = []

    def judge(name, passed, figure):
        lines.append(f"{name:<28} {'PASS' if passed else 'FAIL'}  {figure}")
        if not passed:
            failures.append(name)

    # Counts of each level
    counts = {}
    for key, path, design in (("engine layout", args.engine_layout, ENGINE),
                              ("top layout", args.top_layout, TOP),
                              ("engine synthesis", args.engine_synth, ENGINE),
                              ("top synthesis", args.top_synth, TOP)):
        try:
            counts[key] = read_counts(path, design)
            judge(key, True, f"{number(counts[key]['instances'])} instances in {counts[key]['source']}")
        except (CountError, ValueError) as error:
            judge(key, False, str(error))
    if failures:
        print("\n".join(lines))
        print(f"sizes  FAIL  {', '.join(failures)}")
        return 1

    # A layout's list must hold what its header declares, every instance
    # placed.
    for key in ("engine layout", "top layout"):
        level = counts[key]
        declared = int(level["declared"]) if level["declared"].isdigit() else -1
        judge(f"component list, {key.split()[0]}", declared == level["instances"],
              f"{number(level['instances'])} read, {number(declared)} declared")
        judge(f"placement, {key.split()[0]}", level["unplaced"] == 0,
              f"{number(level['unplaced'])} instances not placed")

    # Twelve macros: two tables in each engine, four buffers and the four
    # engines at the top
    for key, expected in (("engine layout", ENGINE_MACROS), ("top layout", TOP_MACROS),
                          ("engine synthesis", ENGINE_MACROS), ("top synthesis", TOP_MACROS)):
        found = counts[key]["masters"]
        wrong = [f"{master} {found.get(master, 0)}, expected {count}" for master, count in expected.items()
                 if found.get(master, 0) != count]
        wrong += [f"{master} {count}, not expected" for master, count in found.items() if master not in expected]
        judge(f"macros, {key}", not wrong,
              "; ".join(wrong) if wrong else ", ".join(f"{master} {count}" for master, count in sorted(found.items())))

    # The scan swap replaces flops one for one, so layout and synthesis
    # hold the same number.
    for level in ("engine", "top"):
        placed = counts[f"{level} layout"]["flops"]
        synthesized = counts[f"{level} synthesis"]["flops"]
        judge(f"flops, {level}", placed == synthesized,
              f"{number(placed)} placed, {number(synthesized)} synthesized")

    # ---------------------------------------------------------------------
    # Tables
    # ---------------------------------------------------------------------

    engine_synth = counts["engine synthesis"]
    engine_layout = counts["engine layout"]
    top_synth = counts["top synthesis"]
    top_layout = counts["top layout"]

    def standard(level):
        return level["logic"] + level["ties"] + level["taps"] + level["fill"]

    def sram(level):
        return sum(count for master, count in level["masters"].items() if master != ENGINE)

    rows = (
        ("logic cells (no tap, tie or fill)", lambda level: level["logic"]),
        ("tie cells", lambda level: level["ties"]),
        ("tap cells", lambda level: level["taps"]),
        ("fill and decap cells", lambda level: level["fill"]),
        ("all standard cells", standard),
        ("buffers", lambda level: level["buffers"]),
        ("  of which hold buffers", lambda level: level["hold_buffers"]),
        ("inverters", lambda level: level["inverters"]),
        ("clock gates", lambda level: level["clock_gates"]),
        ("flops", lambda level: level["flops"]),
        ("SRAM macros", sram),
    )
    table = []
    heading = "Instances of Castres-RTE against the plan"
    if args.build:
        heading += f", {args.build}"
    table.append(heading)
    table.append("")
    for label, level in (("engine layout", engine_layout), ("top layout", top_layout),
                         ("engine synthesis", engine_synth), ("top synthesis", top_synth)):
        table.append(f"{label:<19}{level['source']:<40} sha256 {checksum(level['source'])}")
    table.append("")
    table.append("Per level (the top's own instances, its engines left out)")
    table.append("")
    table.append(f"{'':<36}{'engine':>24}{'top':>24}")
    table.append(f"{'':<36}{'synthesized':>12}{'placed':>12}{'synthesized':>12}{'placed':>12}")
    for label, value in rows:
        table.append(f"{label:<36}" + "".join(f"{number(value(level)):>12}"
                                              for level in (engine_synth, engine_layout, top_synth, top_layout)))
    table.append(f"{'plan, instances':<36}{number(ENGINE_PLAN):>24}{number(TOP_PLAN):>24}")
    table.append("")

    # Block: the top's own cells, each engine's four times, and the SRAMs
    def block(engine, top, cells):
        engines = ENGINE_COPIES * cells(engine)
        own = cells(top)
        macros = ENGINE_COPIES * sram(engine) + sram(top)
        return engines, own, macros, engines + own + macros

    logic = block(engine_synth, top_synth, lambda level: level["logic"]), \
        block(engine_layout, top_layout, lambda level: level["logic"])
    every = block(engine_layout, top_layout, standard)

    table.append("Block: four engines, the top's own cells and the 12 SRAM macros")
    table.append("")
    table.append(f"{'':<36}{'logic cells':>24}{'all cells':>12}{'plan':>12}")
    table.append(f"{'':<36}{'synthesized':>12}{'placed':>12}{'placed':>12}")
    labels = ("engines, 4 x one engine", "top's own cells", "SRAM macros", "total")
    plan = (ENGINE_COPIES * ENGINE_PLAN, TOP_PLAN, None, BLOCK_PLAN)
    for index, label in enumerate(labels):
        table.append(f"{label:<36}" + "".join(f"{number(figures[index]):>12}"
                                              for figures in (logic[0], logic[1], every))
                     + (f"{number(plan[index]):>12}" if plan[index] else ""))
    table.append(f"{'share of the plan':<36}" + "".join(f"{100 * figures[3] / BLOCK_PLAN:>11.1f}%"
                                                     for figures in logic))
    table.append("")
    table.append("Hold buffers are the instances named holdN, which is how the router names")
    table.append("the buffers of its hold repair. Buffers and inverters are told by their")
    table.append("Liberty function, flops are the sequential cells other than clock gates,")
    table.append("and taps, fill, decap and tie cells by their LEF class.")
    table.append("")
    table.append("Checks")
    table.append("")
    table.extend(lines)
    if failures:
        table.append(f"sizes  FAIL  {', '.join(failures)}")
    else:
        table.append(f"sizes  PASS  block of {number(logic[1][3])} placed instances without taps, ties or fill "
                     f"({100 * logic[1][3] / BLOCK_PLAN:.1f}% of the planned {number(BLOCK_PLAN)})")
    print("\n".join(table))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
