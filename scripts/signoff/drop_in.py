#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drop_in.py : a grade's abstracts against the released ones
# ---------------------------------------------------------------------------
"""Compare each level's LEF abstract of a speed grade with the released
block's: macro name, size, pin names and every pin shape's layer and
rectangle must be equal, so that chip integration changes only the views."""

import argparse
import re
import sys


def read_lef(path):
    """Macros of a LEF file: name -> {"size": (w, h), "pins": {pin: [(layer, rect)]}}."""
    macros = {}
    macro = pin = layer = None
    in_port = False
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            words = raw.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if macro is None:
                if keyword == "MACRO":
                    macro = {"size": None, "pins": {}}
                    macros[words[1]] = macro
                    macro_name = words[1]
                continue
            if pin is None:
                if keyword == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif keyword == "PIN":
                    pin = words[1]
                    if pin in macro["pins"]:
                        sys.exit(f"{path}:{number}: pin {pin} given twice")
                    macro["pins"][pin] = []
                elif keyword == "END" and len(words) > 1 and words[1] == macro_name:
                    macro = None
                continue
            if keyword == "PORT":
                in_port = True
            elif keyword == "END" and in_port and len(words) == 1:
                in_port = False
            elif keyword == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif in_port and keyword == "LAYER":
                layer = words[1]
            elif in_port and keyword == "RECT":
                values = [float(word) for word in words[1:5]]
                macro["pins"][pin].append((layer, tuple(round(value, 4) for value in values)))
            elif in_port and keyword not in ("CLASS", "WIDTH", ";"):
                sys.exit(f"{path}:{number}: unread port geometry '{keyword}'")
    if macro is not None:
        sys.exit(f"{path}: macro {macro_name} has no END")
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("RELEASED", "GRADE"),
                        help="a released LEF and the grade's LEF of the same level")
    arguments = parser.parse_args()

    failed = 0
    levels = []
    for released_path, grade_path in arguments.pair:
        released = read_lef(released_path)
        grade = read_lef(grade_path)
        if not released or not grade:
            print(f"abstract  FAIL  no macro in {released_path if not released else grade_path}")
            failed += 1
            continue
        for name in sorted(set(released) | set(grade)):
            if name not in released or name not in grade:
                print(f"{name} macro  FAIL  only in {released_path if name in released else grade_path}")
                failed += 1
                continue
            levels.append(name)
            old, new = released[name], grade[name]

            same_size = old["size"] == new["size"]
            print(f"{name} size  {'PASS' if same_size else 'FAIL'}  released {old['size']}, grade {new['size']}")
            failed += not same_size

            missing = sorted(set(old["pins"]) - set(new["pins"]))
            added = sorted(set(new["pins"]) - set(old["pins"]))
            same_names = not missing and not added
            detail = f"{len(old['pins'])} pins in both" if same_names else \
                f"missing {' '.join(missing[:5]) or 'none'}, added {' '.join(added[:5]) or 'none'}"
            print(f"{name} pin names  {'PASS' if same_names else 'FAIL'}  {detail}")
            failed += not same_names

            moved = []
            shapes = 0
            for pin in sorted(set(old["pins"]) & set(new["pins"])):
                shapes += len(old["pins"][pin])
                if sorted(old["pins"][pin]) != sorted(new["pins"][pin]):
                    moved.append(pin)
            if moved:
                first = moved[0]
                print(f"{name} pin shapes  FAIL  {len(moved)} pins differ in layer or place, first {first}: "
                      f"released {sorted(old['pins'][first])[:2]}, grade {sorted(new['pins'][first])[:2]}")
                failed += 1
            else:
                print(f"{name} pin shapes  PASS  {shapes} shapes on the same layers and rectangles")

    if failed:
        print(f"drop in  FAIL  {failed} differences between the grade's abstracts and the released ones")
        sys.exit(1)
    print(f"drop in  PASS  {', '.join(levels)}: size, pin names, layers and places as released")


if __name__ == "__main__":
    main()
