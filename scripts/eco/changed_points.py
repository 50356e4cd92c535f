#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# changed_points.py : registers and outputs whose logic differs
# ---------------------------------------------------------------------------
"""Compare two gate netlists of one design register by register.

Every input pin of a register, clock gate or macro, and every output port,
is a point. A point whose logic cone has the same structure in both
netlists is equal; each other point is proved equal or different by an SMT
solver over the registers' outputs, the macros' outputs and the input
ports, matched by name. The points that differ are written one a line.
"""

import argparse
import subprocess
import sys

from netlist import Netlist, read_lef_pins, read_liberty_functions, smt_of


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="netlist of the layout's start")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    pins = read_lef_pins(arguments.lef)
    functions = read_liberty_functions(arguments.liberty)
    base = Netlist(arguments.base, pins)
    new = Netlist(arguments.new, pins)

    base_sinks, new_sinks = base.sinks(), new.sinks()
    if set(base_sinks) != set(new_sinks):
        only = sorted(set(base_sinks) ^ set(new_sinks))
        sys.exit(f"the netlists' registers, macros or ports differ: {' '.join(only[:20])}")
    suspects = sorted(point for point in base_sinks
                      if base.net_hash(base_sinks[point]) != new.net_hash(new_sinks[point]))
    print(f"{len(base_sinks)} points, {len(suspects)} with another structure")

    # One definition a net, each netlist under its own prefix
    lines = ["(set-option :produce-models false)"]
    leaves = {}
    defined = set()

    def leaf(kind):
        if kind.startswith("const:"):
            return "true" if kind.endswith("1") else "false"
        if kind not in leaves:
            leaves[kind] = f"v{len(leaves)}"
            lines.append(f"(declare-const {leaves[kind]} Bool)")
        return leaves[kind]

    def define(netlist, prefix, net):
        stack = [(net, False)]
        while stack:
            top, expanded = stack.pop()
            if (prefix, top) in defined:
                continue
            kind = netlist.net_hash(top)
            source = netlist.driver.get(top)
            if kind.startswith(("const:", "port:", "cell:", "undriven")) or source is None:
                defined.add((prefix, top))
                continue
            cell = netlist.cells[source[0]]
            if not expanded:
                stack.append((top, True))
                stack.extend((n, False) for _, n in netlist.inputs(cell) if (prefix, n) not in defined)
                continue
            function = functions.get(cell.master, {}).get(source[1])
            if function is None:
                sys.exit(f"no function for {cell.master}/{source[1]}")
            body = smt_of(function, lambda p, c=cell: term(netlist, prefix, c.pins.get(p, "1'h0")))
            lines.append(f"(define-fun {prefix}{index(prefix, top)} () Bool {body})")
            defined.add((prefix, top))

    names = {}

    def index(prefix, net):
        return names.setdefault((prefix, net), len(names))

    def term(netlist, prefix, net):
        kind = netlist.net_hash(net)
        if kind.startswith(("const:", "port:", "cell:")):
            return leaf(kind)
        if kind == "undriven":
            return "false"
        return f"{prefix}{index(prefix, net)}"

    checks = []
    for point in suspects:
        define(base, "b", base_sinks[point])
        define(new, "n", new_sinks[point])
        left = term(base, "b", base_sinks[point])
        right = term(new, "n", new_sinks[point])
        checks.append(point)
        lines += ["(push 1)", f"(assert (not (= {left} {right})))", "(check-sat)", "(pop 1)"]

    script = "\n".join(lines) + "\n"
    result = subprocess.run([arguments.solver, "-in", "-smt2"], input=script, capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(checks) or any(a not in ("sat", "unsat") for a in answers):
        sys.exit(f"the solver gave {len(answers)} answers for {len(checks)} points: {result.stdout[-300:]} {result.stderr[-300:]}")
    changed = [point for point, answer in zip(checks, answers) if answer == "sat"]
    with open(arguments.output, "w") as out:
        for point in changed:
            out.write(point + "\n")
    print(f"{len(changed)} points differ, {len(checks) - len(changed)} proved equal")
    for point in changed:
        print(f"  {point}")


if __name__ == "__main__":
    main()
