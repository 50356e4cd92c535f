#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cone_patch.py : new logic cones for the changed points, as edits
# ---------------------------------------------------------------------------
"""Write the edits that give each changed point the logic of the new netlist.

The cone of each point is taken from the new netlist down to the first nets
that the base netlist also has, by structure, and that the layout still
drives from the same cell and pin. Registers, macros and ports are always
found by name. Each other cell of the cone is added under a new name.
"""

import argparse
import sys

from netlist import Netlist, read_lef_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="synthesized netlist of the layout's start")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed start")
    parser.add_argument("--points", required=True, help="changed points, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    pins = read_lef_pins(arguments.lef)
    base = Netlist(arguments.base, pins)
    new = Netlist(arguments.new, pins)
    layout = Netlist(arguments.layout, pins)
    points = [line.strip() for line in open(arguments.points) if line.strip()]
    if not points:
        sys.exit("no changed points")

    # Nets of the base that the layout still drives from the same place
    reusable = {}
    for net, (cell, pin) in base.driver.items():
        if cell == "" or (cell in layout.cells and layout.lef[layout.cells[cell].master].get(pin) == "OUTPUT"):
            reusable.setdefault(base.net_hash(net), (cell, pin))

    edits, made, count = [], {}, 0

    def resolve(net):
        nonlocal count
        kind = new.net_hash(net)
        if kind.startswith("const:"):
            return f"const {kind[-1]}"
        if kind.startswith("port:"):
            port = kind[5:]
            if port not in layout.ports:
                sys.exit(f"port {port} not in the layout")
            return f"port {port}"
        if kind.startswith("cell:"):
            cell, pin = kind[5:].rsplit("/", 1)
            if cell not in layout.cells or pin not in layout.cells[cell].pins:
                sys.exit(f"{cell}/{pin} not in the layout")
            return f"existing {cell} {pin}"
        if kind in reusable:
            cell, pin = reusable[kind]
            return f"port {pin}" if cell == "" else f"existing {cell} {pin}"
        if net in made:
            return made[net]
        cell = new.cells[new.driver[net][0]]
        name = f"{arguments.prefix}{count}"
        count += 1
        connections = [(pin, resolve(input_net)) for pin, input_net in new.inputs(cell)]
        edits.append(f"cell {name} {cell.master} {cell.name}")
        for pin, source in connections:
            edits.append(f"pin {name} {pin} {source}")
        made[net] = f"new {name} {new.driver[net][1]}"
        return made[net]

    for point in points:
        if point.startswith("port:"):
            sys.exit(f"an output port changed ({point}); only register and macro inputs are patched")
        cell, pin = point.rsplit("/", 1)
        if cell not in layout.cells:
            sys.exit(f"{cell} not in the layout")
        edits.append(f"sink {cell} {pin} {resolve(new.sinks()[point])}")

    with open(arguments.output, "w") as out:
        out.write("\n".join(edits) + "\n")
    print(f"{len(points)} points, {count} cells to add")
    print("\n".join(edits))


if __name__ == "__main__":
    main()
