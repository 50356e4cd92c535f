# ---------------------------------------------------------------------------
# manifest.py : hand-off manifest, written and checked
# ---------------------------------------------------------------------------

import argparse
import hashlib
import pathlib
import re
import subprocess
import sys
import textwrap

TITLE = "Castres-RTE hand-off views"
MANIFEST = "MANIFEST.txt"
FILES_HEADING = "Files"
CHANGE_HEADING = "Functional change"
INPUTS_HEADING = "Inputs"
NOTES_HEADING = "Notes"
SHA256 = re.compile(r"^[0-9a-f]{64}$")

VIEWS = {
    ".gds": "GDS layout",
    ".lef": "LEF abstract",
    ".lib": "Liberty timing view",
    ".v": "Verilog netlist",
    ".spef": "SPEF parasitics",
    ".sdc": "SDC constraints",
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def text(path):
    return pathlib.Path(path).read_text(errors="replace")


# ---------------------------------------------------------------------------
# What each file holds
# ---------------------------------------------------------------------------

def liberty_contents(path):
    body = text(path)
    pins = len(re.findall(r"^\s*pin\s*\(", body, re.M))
    arcs = len(re.findall(r"^\s*timing\s*\(\s*\)", body, re.M))
    return f"{count(pins, 'pin')}, {count(arcs, 'timing group')}"


def lef_contents(path):
    body = text(path)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", body, re.M)
    pins = len(re.findall(r"^\s*PIN\s", body, re.M))
    outline = f"{size.group(1)} x {size.group(2)} um, " if size else ""
    return f"{outline}{count(pins, 'pin')}"


def spef_contents(path):
    nets = 0
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                nets += 1
    return count(nets, "net")


def sdc_contents(path):
    body = text(path)
    clocks = len(re.findall(r"^create_clock\s", body, re.M))
    cases = len(re.findall(r"^set_case_analysis\s", body, re.M))
    return f"{count(clocks, 'clock')}, {count(cases, 'case setting')}"


def netlist_contents(path):
    instances = 0
    modules = 0
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("module "):
                modules += 1
            elif re.match(r"^ [A-Za-z_]\w* (\\\S+ |\S+)\s*\(", line):
                instances += 1
    return f"{count(modules, 'module')}, {count(instances, 'instance')}"


CONTENTS = {
    ".lib": liberty_contents,
    ".lef": lef_contents,
    ".spef": spef_contents,
    ".sdc": sdc_contents,
    ".v": netlist_contents,
}


def describe(name, levels, corners, modes):
    """Level, view and corner or mode of a hand-off file, from its name."""
    suffix = pathlib.Path(name).suffix
    stem = name[: -len(suffix)] if suffix else name
    for level in sorted(levels, key=len, reverse=True):
        if stem == level:
            return level, VIEWS.get(suffix), "-"
        if stem.startswith(level + "_"):
            tag = stem[len(level) + 1 :]
            if tag in corners or tag in modes:
                return level, VIEWS.get(suffix), tag
    return None, None, None


# ---------------------------------------------------------------------------
# Writing
# ---------------------------------------------------------------------------

def notes(arguments):
    levels = " and ".join(arguments.levels)
    views = " and ".join(f"constraints/{level}/view.sdc" for level in arguments.levels)
    estimate = (f"{arguments.estimate} is no sign-off corner, and its view is an estimate."
                if arguments.estimate else "")
    paragraphs = [
        f"Each Liberty file holds one cell, written by the layout tool's timing model writer from the "
        f"routed layout with extracted wires and propagated clocks, one session a corner. The constraints "
        f"of the views are {views}. They define every clock and hold no mode by case analysis, and they set "
        f"no driving cell, derate, uncertainty or port budget. A level that contains hardened blocks takes "
        f"each block by the block's own view at the same corner. SS and FF are the sign-off corners. {estimate}",
        "The kit gives the memories fakeram7_2048x39 and fakeregfile_64x64 one Liberty view each, at "
        "tt_1.0_25.0 (0.7 V, 25 C), so every corner's view times the memories at typical. The mode "
        "constraints give the memories twice the derate of the cells (0.90 early, 1.10 late), which the "
        "views leave out.",
        "rst_n: in the functional modes the mode constraints of both levels bound it only to the reset "
        "synchronizers' clear pins (a maximum delay, no hold check), and test_mode holds the synchronizers' "
        "test bypass off by case analysis. The views hold no case analysis and no exception: the engine's "
        "view gives rst_n setup and hold arcs against clk and scan_clk, the top's against clk, and these "
        "also cover the paths through the test bypass. On rst_n the views are therefore no looser than "
        "the functional constraints.",
        "ASAP7 has one set of extraction rules, so the SPEF files of every corner were extracted with the "
        "same rules, each in its own corner's session from the final database. They differ only in the "
        "numbering of a few nodes and the last digits of a few values.",
        f"Each SDC file was written by the layout tool (write_sdc) after reading constraints/LEVEL/MODE.sdc "
        f"on the final database of {levels} with its {arguments.sdc_corner} parasitics. Every mode file "
        f"sources common.sdc and, through it, the sign-off helper /opt/signoff/sdc.tcl, and the top's shift "
        f"and capture files also source scan.sdc, so every written file stands alone. Port budgets refer to the clock pin of "
        f"the register nearest the mean clock arrival at {arguments.sdc_corner} (-reference_pin), and "
        f"every clock is propagated. The top's files name no pin inside the engines, so the table derate "
        f"that flat timing adds there is not in them.",
        "The GDS and Verilog netlists are the flow's final files, copied unchanged. The GDS hold no layout "
        "for the memories, which the kit does not give.",
    ]
    lines = []
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 78) + [""]
    return lines[:-1]


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def change_lines(path):
    """The description that heads a change's patch, and the patch's checksum"""
    description = []
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith(("diff ", "--- ")):
            break
        description.append(line)
    while description and not description[-1].strip():
        description.pop()
    if not description:
        sys.exit(f"{path} has no description ahead of its diff")
    return description + ["", f"The change is the patch {path} (SHA-256 {sha256(path)}) on the RTL and testbench."]


def heading(lines, title):
    lines += ["", title, "-" * len(title), ""]


def write(arguments):
    folder = pathlib.Path(arguments.folder)
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]

    rows = []
    for path in sorted(folder.iterdir()):
        if path.name == MANIFEST or not path.is_file():
            continue
        level, view, tag = describe(path.name, arguments.levels, arguments.corners, arguments.modes)
        if level is None or view is None:
            sys.exit(f"{path.name}: not a hand-off file name (LEVEL.ext or LEVEL_CORNER/MODE.ext)")
        if path.suffix == ".lib" and tag == arguments.estimate:
            view += ", estimate"
        contents = CONTENTS.get(path.suffix, lambda _: "-")(path)
        rows.append((path.name, str(path.stat().st_size), sha256(path), level, view, tag, contents))

    title = f"{TITLE}, {arguments.grade}" if arguments.grade else TITLE
    lines = [title, "=" * len(title), ""]
    if arguments.grade:
        lines.append(f"{'Grade':<10} {arguments.grade}")
    lines.append(f"{'Commit':<10} {commit}")
    if changes:
        lines.append(f"{'Work tree':<10} modified, {len(changes)} paths differ from the commit:")
        lines += [f"{'':<10} {change}" for change in changes]
    else:
        lines.append(f"{'Work tree':<10} clean")

    if arguments.change:
        heading(lines, CHANGE_HEADING)
        lines += change_lines(arguments.change)

    heading(lines, FILES_HEADING)
    lines.append("Each hand-off file is listed below with its size in bytes and its SHA-256.")
    lines.append("")
    header = ("File", "Bytes", "SHA-256", "Level", "View", "Corner/mode", "Contents")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    table = [header, tuple("-" * width for width in widths)] + rows
    for row in table:
        lines.append("  ".join(f"{cell:<{widths[i]}}" for i, cell in enumerate(row)).rstrip())

    heading(lines, INPUTS_HEADING)
    lines.append("The views were built from the following files, as found at the time of writing.")
    lines.append("")
    width = max(len(path) for path in arguments.inputs)
    for path in arguments.inputs:
        lines.append(f"{path:<{width}}  {sha256(path)}")

    heading(lines, NOTES_HEADING)
    lines += notes(arguments)
    print("\n".join(lines))


# ---------------------------------------------------------------------------
# Checking
# ---------------------------------------------------------------------------

def sections(lines):
    """The lines under each ruled heading, by heading."""
    found = {}
    current = None
    for index, line in enumerate(lines):
        following = lines[index + 1] if index + 1 < len(lines) else ""
        if line and following and set(following) == {"-"} and len(following) == len(line):
            current = line
            found[current] = []
        elif current is not None:
            found[current].append(line)
    return found


def check(arguments):
    folder = pathlib.Path(arguments.folder)
    manifest = folder / MANIFEST
    faults = []

    if not manifest.is_file():
        print(f"handoff check  FAIL  {manifest} is missing")
        return 1
    lines = manifest.read_text().splitlines()

    if not any(re.match(r"^Commit\s+[0-9a-f]{40}$", line) for line in lines):
        faults.append("manifest names no commit")
    if not any(re.match(r"^Work tree\s+(clean|modified)", line) for line in lines):
        faults.append("manifest does not say whether the work tree was clean")

    listed = {}
    for line in sections(lines).get(FILES_HEADING, []):
        fields = line.split()
        if len(fields) >= 3 and fields[1].isdigit() and SHA256.match(fields[2]):
            listed[fields[0]] = (int(fields[1]), fields[2])
    if not listed:
        faults.append("manifest lists no files")

    for name, (size, digest) in sorted(listed.items()):
        path = folder / name
        if not path.is_file():
            faults.append(f"{name}: listed but missing")
        elif path.stat().st_size == 0:
            faults.append(f"{name}: empty")
        elif path.stat().st_size != size:
            faults.append(f"{name}: {path.stat().st_size} bytes, listed as {size}")
        elif sha256(path) != digest:
            faults.append(f"{name}: SHA-256 differs from the manifest")

    for name in arguments.expect:
        if name not in listed:
            faults.append(f"{name}: expected but not listed")

    present = {path.name for path in folder.iterdir() if path.is_file() and path.name != MANIFEST}
    for name in sorted(present - set(listed)):
        faults.append(f"{name}: in the folder but not listed")

    for fault in faults:
        print(f"fault  {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"handoff check  {verdict}  {len(listed)} files listed, {len(arguments.expect)} expected, {count(len(faults), 'fault')}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    writer = commands.add_parser("write")
    writer.add_argument("--folder", required=True)
    writer.add_argument("--levels", nargs="+", required=True)
    writer.add_argument("--corners", nargs="+", required=True)
    writer.add_argument("--modes", nargs="+", required=True)
    writer.add_argument("--estimate", default="", help="corner whose Liberty is an estimate")
    writer.add_argument("--inputs", nargs="+", required=True)
    writer.add_argument("--sdc-corner", required=True, help="corner of the mode constraints' session")
    writer.add_argument("--change", default="", help="patch of a functional change, headed by its description")
    writer.add_argument("--grade", default="", help="speed grade of the views, as the manifest names it")

    checker = commands.add_parser("check")
    checker.add_argument("--folder", required=True)
    checker.add_argument("--expect", nargs="+", required=True)

    arguments = parser.parse_args()
    if arguments.command == "write":
        write(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
