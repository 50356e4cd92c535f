#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_map.py : static IR drop maps from the sign-off runs
# ---------------------------------------------------------------------------

import argparse
import csv
import gzip
import hashlib
import json
import pathlib
import re
import struct
import sys
import tomllib
import zlib

import numpy as np

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------


def open_text(path):
    path = pathlib.Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def read_voltages(path):
    names, xs, ys, volts = [], [], [], []
    with open_text(path) as handle:
        rows = csv.reader(handle)
        header = next(rows)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for row in rows:
            names.append(row[0])
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            volts.append(float(row[5]))
    if not names:
        raise ValueError(f"{path}: no terminal")
    return names, np.array(xs), np.array(ys), np.array(volts)


def read_log_supply(path):
    text = pathlib.Path(path).read_text()
    found = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
    if not found:
        raise ValueError(f"{path}: no supply voltage")
    return float(found.group(1))


def read_macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in pathlib.Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["CLASS"] and words[1] != "BLOCK":
                macro = None
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def read_outlines(def_path, sizes):
    """Die box and the macros' boxes in microns, from the DEF."""
    units = None
    die = None
    macros = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    in_components = False
    with open_text(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = component.match(line)
                if found and found.group(2) in sizes:
                    name, master, x, y, orient = found.groups()
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x0, y0 = float(x) / units, float(y) / units
                    macros.append((name.replace("\\", ""), master, x0, y0, x0 + width, y0 + height))
    if units is None or die is None:
        raise ValueError(f"{def_path}: no units or die area")
    return [value / units for value in die], macros


def read_signoff_item(report_path, rail):
    report = json.loads(pathlib.Path(report_path).read_text())
    checks = report.get("checks", {})
    item = next((entry for entry in checks.get("ir", {}).get("items", []) if entry["name"] == f"drop/{rail}"), None)
    if item is None:
        raise ValueError(f"{report_path}: no ir item drop/{rail}")
    found = re.match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", item["text"])
    if not found:
        raise ValueError(f"{report_path}: cannot read '{item['text']}'")
    percent, limit, millivolts, instance, x, y = found.groups()
    estimate = any("estimate" in note for note in checks.get("power", {}).get("notes", []))
    feed = " ".join(checks["ir"].get("notes", []))
    layouts = {path: digest for path, digest in report.get("inputs", {}).items() if path.endswith(".def")}
    return {"text": item["text"], "status": item["status"], "percent": percent, "limit": limit,
            "millivolts": millivolts, "instance": instance, "x": float(x), "y": float(y),
            "estimate": estimate, "feed": feed, "layouts": layouts}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_sources(path, rail):
    if not path:
        return []
    power = tomllib.loads(pathlib.Path(path).read_text()).get("power", {})
    return [(float(x), float(y)) for _, x, y in power.get("sources", {}).get(rail, [])]


def agrees(mine, shown):
    """Equal to a figure printed with as many decimals as it shows."""
    decimals = len(shown.split(".")[1]) if "." in shown else 0
    return abs(mine - float(shown)) <= 0.5 * 10 ** -decimals + 1e-12


# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

# 5 by 7 glyphs for ASCII 32 to 126, two hex digits a row, top row first
FONT_HEX = (
    "00000000000000040404040400040a0a00000000000a0a1f0a1f0a0a040f140e051e04"
    "181902040813030c12140815120d040400000000000204080808040208040202020408"
    "0004150e1504000004041f040400000000000c04080000001f00000000000000000c0c"
    "000102040810000e11131519110e040c040404040e0e11010204081f1e01010e01011e"
    "02060a121f02021f101e0101110e0608101e11110e1f0102040808080e11110e11110e"
    "0e11110f01020c000c0c000c0c00000c0c000c04080204081008040200001f001f0000"
    "080402010204080e1101020400040e11010d15150e0e11111f1111111e11111e11111e"
    "0e11101010110e1c12111111121c1f10101e10101f1f10101e1010100e11101711110f"
    "1111111f1111110e04040404040e0702020202120c111214181412111010101010101f"
    "111b1515111111111119151311110e11111111110e1e11111e1010100e11111115120d"
    "1e11111e1412110f10100e01011e1f0404040404041111111111110e11111111110a04"
    "1111111515150a11110a040a111111110a040404041f01020408101f0e08080808080e"
    "001008040201000e02020202020e040a11000000000000000000001f08040000000000"
    "00000e010f110f1010161911111e00000e1010110e01010d1311110f00000e111f100e"
    "0609081c080808000f11110f010e1010161911111104000c0404040e0200060202120c"
    "101012141814120c04040404040e00001a151511110000161911111100000e1111110e"
    "00001e111e101000000d130f01010000161910101000000e100e011e08081c08080906"
    "0000111111130d00001111110a040000111115150a0000110a040a11000011110f010e"
    "00001f0204081f03040408040403040404040404041804040204041800000815020000"
)
GLYPH_WIDTH, GLYPH_HEIGHT, ADVANCE, LINE = 5, 7, 6, 11

# Palette: fixed colours, then the heat scale
WHITE, BLACK, MACRO, EMPTY, MARK, FEED = range(6)
FIXED = [(255, 255, 255), (0, 0, 0), (200, 200, 200), (238, 238, 238), (255, 0, 255), (40, 40, 40)]
HEAT_BASE, HEAT_LEVELS = 16, 64
# Blue through yellow to red, the reversed ColorBrewer RdYlBu anchors
ANCHORS = [(0.0, (49, 54, 149)), (0.2, (69, 117, 180)), (0.4, (171, 217, 233)), (0.55, (255, 255, 191)),
           (0.7, (253, 174, 97)), (0.85, (244, 109, 67)), (1.0, (165, 0, 38))]


def palette():
    colours = FIXED + [(0, 0, 0)] * (HEAT_BASE - len(FIXED))
    for level in range(HEAT_LEVELS):
        share = level / (HEAT_LEVELS - 1)
        for (low, low_colour), (high, high_colour) in zip(ANCHORS, ANCHORS[1:]):
            if share <= high:
                weight = (share - low) / (high - low)
                colours.append(tuple(round(a + weight * (b - a)) for a, b in zip(low_colour, high_colour)))
                break
    return colours


def draw_text(image, x, y, text, colour=BLACK):
    for index, char in enumerate(text):
        code = ord(char) - 32 if 32 <= ord(char) < 127 else ord("?") - 32
        rows = FONT_HEX[code * 14:(code + 1) * 14]
        for row in range(GLYPH_HEIGHT):
            bits = int(rows[2 * row:2 * row + 2], 16)
            for column in range(GLYPH_WIDTH):
                if bits & (1 << (GLYPH_WIDTH - 1 - column)):
                    px, py = x + index * ADVANCE + column, y + row
                    if 0 <= py < image.shape[0] and 0 <= px < image.shape[1]:
                        image[py, px] = colour


def draw_box(image, x0, y0, x1, y1, colour):
    height, width = image.shape
    x0, x1 = max(0, min(x0, x1)), min(width - 1, max(x0, x1))
    y0, y1 = max(0, min(y0, y1)), min(height - 1, max(y0, y1))
    image[y0, x0:x1 + 1] = colour
    image[y1, x0:x1 + 1] = colour
    image[y0:y1 + 1, x0] = colour
    image[y0:y1 + 1, x1] = colour


def write_png(path, image, colours, texts):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    height, width = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))
    data = b"\x89PNG\r\n\x1a\n"
    data += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    data += chunk(b"PLTE", b"".join(bytes(colour) for colour in colours))
    for key, value in texts:
        data += chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1", "replace"))
    data += chunk(b"IDAT", zlib.compress(raw, 9))
    data += chunk(b"IEND", b"")
    pathlib.Path(path).write_bytes(data)


def render(die, macros, macro_points, cell_points, worst, sources, title_lines, scale_top):
    """Heat map of the drop in mV over the die, with its colour scale."""
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    pixels_per_micron = min(600.0 / die_width, 600.0 / die_height)
    map_width = int(round(die_width * pixels_per_micron))
    map_height = int(round(die_height * pixels_per_micron))
    margin, bar_width, label_width = 12, 14, 60
    top = margin + LINE * len(title_lines) + 6
    width = max(margin + map_width + 16 + bar_width + label_width, margin * 2 + ADVANCE * max(map(len, title_lines)))
    height = top + map_height + margin + LINE

    def to_pixel(x, y):
        column = np.clip(((np.asarray(x) - die[0]) * pixels_per_micron).astype(int), 0, map_width - 1)
        row = np.clip(((die[3] - np.asarray(y)) * pixels_per_micron).astype(int), 0, map_height - 1)
        return column, row

    # Worst drop of the cells in each pixel, spread into empty neighbours
    heat = np.full((map_height, map_width), -1.0)
    xs, ys, drops = cell_points
    columns, rows = to_pixel(xs, ys)
    np.maximum.at(heat, (rows, columns), drops)
    inside_macro = np.zeros_like(heat, dtype=bool)
    for _, _, x0, y0, x1, y1 in macros:
        c0, r1 = to_pixel(x0, y0)
        c1, r0 = to_pixel(x1, y1)
        inside_macro[r0:r1 + 1, c0:c1 + 1] = True
    for _ in range(8):
        empty = (heat < 0) & ~inside_macro
        if not empty.any():
            break
        padded = np.pad(heat, 1, constant_values=-1.0)
        around = np.maximum.reduce([padded[:-2, 1:-1], padded[2:, 1:-1], padded[1:-1, :-2], padded[1:-1, 2:]])
        heat[empty] = around[empty]

    def level(values):
        share = np.clip(np.asarray(values) / scale_top, 0.0, 1.0) if scale_top > 0 else np.zeros_like(values)
        return HEAT_BASE + np.round(share * (HEAT_LEVELS - 1)).astype(int)

    image = np.full((height, width), WHITE, dtype=np.uint8)
    area = np.where(heat >= 0, level(np.maximum(heat, 0.0)), EMPTY)
    area[inside_macro] = MACRO
    image[top:top + map_height, margin:margin + map_width] = area

    # Macro terminals, outlines, feed points, the worst place and the die
    for (x, y, drop) in macro_points:
        column, row = to_pixel(x, y)
        image[top + max(0, row - 3):top + row + 4, margin + max(0, column - 3):margin + column + 4] = BLACK
        image[top + max(0, row - 2):top + row + 3, margin + max(0, column - 2):margin + column + 3] = level(drop)
    for _, _, x0, y0, x1, y1 in macros:
        c0, r1 = to_pixel(x0, y0)
        c1, r0 = to_pixel(x1, y1)
        draw_box(image, margin + c0, top + r0, margin + c1, top + r1, BLACK)
    for x, y in sources:
        column, row = to_pixel(x, y)
        image[top + row, margin + column] = FEED
    column, row = to_pixel(worst[0], worst[1])
    cx, cy = margin + int(column), top + int(row)
    for offset in range(-9, 10):
        if abs(offset) > 2:
            for px, py in ((cx + offset, cy), (cx, cy + offset)):
                if 0 <= py < height and 0 <= px < width:
                    image[py, px] = MARK
    draw_box(image, cx - 3, cy - 3, cx + 3, cy + 3, MARK)
    draw_box(image, margin - 1, top - 1, margin + map_width, top + map_height, BLACK)

    # Colour scale in mV, highest at the top
    bar_left = margin + map_width + 16
    for row in range(map_height):
        image[top + row, bar_left:bar_left + bar_width] = level(scale_top * (1 - row / max(1, map_height - 1)))
    draw_box(image, bar_left - 1, top - 1, bar_left + bar_width, top + map_height, BLACK)
    for step in range(5):
        value = scale_top * (4 - step) / 4
        row = top + round(step * (map_height - 1) / 4)
        image[row, bar_left + bar_width:bar_left + bar_width + 4] = BLACK
        draw_text(image, bar_left + bar_width + 6, min(row - 3, height - GLYPH_HEIGHT), f"{value:.3f}")
    draw_text(image, bar_left, top + map_height + 5, "mV")

    for index, line in enumerate(title_lines):
        draw_text(image, margin, margin + index * LINE, line)
    legend = f"die {die_width:.2f} x {die_height:.2f} um, + worst place, grey macros"
    draw_text(image, margin, top + map_height + 5, legend + (", dots feed points" if sources else ""))
    return image


# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------


def draw(args):
    run = pathlib.Path(args.run)
    ir_dir = run / "ir"
    voltages = next((path for path in (ir_dir / f"{args.rail}.voltage.csv", ir_dir / f"{args.rail}.voltage.csv.gz")
                     if path.exists()), ir_dir / f"{args.rail}.voltage.csv")
    names, xs, ys, volts = read_voltages(voltages)
    run_supply = read_log_supply(ir_dir / f"{args.rail}.log")
    signoff = read_signoff_item(run / "report.json", args.rail)
    sizes = read_macro_sizes(args.lef)
    die, macros = read_outlines(args.def_file, sizes)
    sources = read_sources(args.sources, args.rail)

    # VDD drops below the nominal supply, VSS rises above ground
    if args.rail == "VDD":
        drops = args.supply - volts
        expected_log_supply = args.supply
    else:
        drops = volts.copy()
        expected_log_supply = 0.0
    worst_drop = float(drops.max())
    tied = np.flatnonzero(drops >= worst_drop - 1e-12)
    place = next((index for index in tied if names[index] == signoff["instance"]), tied[0])
    worst_mv = 1000 * worst_drop
    worst_percent = 100 * worst_drop / args.supply

    results = []

    def judge(name, passed, detail):
        results.append(f"{name:<12} {'PASS' if passed else 'FAIL'}  {detail}")

    judge("supply", abs(run_supply - expected_log_supply) < 1e-9,
          f"{args.supply:g} V nominal, the run's {args.rail} log gives {run_supply:g} V on the rail's feeds")
    same_drop = agrees(worst_percent, signoff["percent"]) and agrees(worst_mv, signoff["millivolts"])
    judge("drop", same_drop, f"{worst_mv:.3f} mV, {worst_percent:.5g} % against sign-off's "
          f"{signoff['millivolts']} mV, {signoff['percent']} %")
    same_place = any(abs(xs[index] - signoff["x"]) < 5e-4 and abs(ys[index] - signoff["y"]) < 5e-4
                     and names[index] == signoff["instance"] for index in tied)
    where = "the terminal" if len(tied) == 1 else f"one of the {len(tied)} terminals"
    judge("place", same_place, f"sign-off's {signoff['instance']} ({signoff['x']:g}, {signoff['y']:g}) is "
          f"{'' if same_place else 'not '}{where} at the worst voltage")
    judge("limit", agrees(args.limit, signoff["limit"]), f"{args.limit:g} % here, {signoff['limit']} % in sign-off")
    drawn = sha256(args.def_file)
    judge("layout", drawn in signoff["layouts"].values(),
          f"{args.def_file} is {'' if drawn in signoff['layouts'].values() else 'not '}the DEF that sign-off read "
          f"({', '.join(signoff['layouts']) or 'none listed'})")

    macro_names = {macro[0] for macro in macros}
    is_macro = np.array([name.replace("\\", "") in macro_names for name in names])
    macro_points = [(xs[index], ys[index], 1000 * drops[index]) for index in np.flatnonzero(is_macro)]
    cell_points = (xs[~is_macro], ys[~is_macro], 1000 * drops[~is_macro])

    estimate = " (estimate)" if signoff["estimate"] else ""
    level, workload = run.name.rsplit("-", 1)
    title_lines = [
        f"{level} {workload} workload, {args.rail} static IR drop{estimate}",
        f"worst {worst_mv:.2f} mV ({worst_percent:.3f}% of {args.supply:g} V) at {names[place]}",
        f"({xs[place]:.3f}, {ys[place]:.3f}) um, limit {args.limit:g}%",
    ]
    image = render(die, macros, macro_points, cell_points, (xs[place], ys[place]), sources, title_lines, worst_mv)

    failed = [line for line in results if " FAIL " in line]
    verdict = f"ir map  {'FAIL' if failed else 'PASS'}  " + (
        f"{len(failed)} of {len(results)} items differ from the sign-off run" if failed
        else "same supply, drop, place, limit and layout as the sign-off run")
    note = ("Every figure rests on the macros' power, which is the specification's estimate."
            if signoff["estimate"] else "")
    lines = [
        f"{'picture':<12} {pathlib.Path(args.png).name}",
        f"{'run':<12} {run}",
        f"{'rail':<12} {args.rail}, {len(names)} terminals from {voltages}",
        f"{'worst drop':<12} {worst_mv:.3f} mV, {worst_percent:.5g} % of {args.supply:g} V{estimate}",
        f"{'place':<12} {xs[place]:.3f}, {ys[place]:.3f} um, {names[place]}"
        + (f", one of {len(tied)} terminals at the same voltage" if len(tied) > 1 else ""),
        f"{'limit':<12} {args.limit:g} %, {'within' if worst_percent <= args.limit else 'over'}",
        f"{'sign-off':<12} {signoff['text']}",
        f"{'feeds':<12} {signoff['feed']}",
    ]
    if note:
        lines.append(f"{'note':<12} {note}")
    lines += [""] + results + [verdict]
    text = "\n".join(lines) + "\n"
    print(text, end="")

    if failed:
        pathlib.Path(args.text).with_suffix(".failed").write_text(text)
        return 1
    write_png(args.png, image, palette(), [("Title", title_lines[0]), ("Description", " ".join(title_lines[1:]))])
    pathlib.Path(args.text).write_text(text)
    return 0


def table(args):
    rows = []
    for path in args.texts:
        fields = {}
        for line in pathlib.Path(path).read_text().splitlines():
            if line[:12].strip() and len(line) > 13:
                fields.setdefault(line[:12].strip(), line[13:])
        worst = re.match(r"([\d.]+) mV, ([\d.]+) %", fields["worst drop"])
        place = re.match(r"([-\d.]+), ([-\d.]+) um, ([^,\s]+)", fields["place"])
        signoff = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", fields["sign-off"])
        rows.append([fields["picture"], worst.group(1), worst.group(2), place.group(1), place.group(2),
                     place.group(3), fields["limit"].split()[0], signoff.group(1), signoff.group(3),
                     "yes" if "(estimate)" in fields["worst drop"] else "no"])
    header = ["picture", "worst_mV", "worst_%", "x_um", "y_um", "instance", "limit_%", "signoff_%", "signoff_mV",
              "estimate"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    out = ["Static IR drop of each rail, from the sign-off runs' terminal voltages", ""]
    for row in [header] + rows:
        out.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    out += ["", "Every figure rests on the SRAMs' power, which is the specification's estimate."
            if all(row[-1] == "yes" for row in rows) else "Rows marked estimate rest on the SRAMs' estimated power."]
    print("\n".join(out))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Static IR drop maps from the sign-off runs")
    commands = parser.add_subparsers(dest="command", required=True)

    one = commands.add_parser("draw", help="one rail of one run")
    one.add_argument("--run", required=True, help="sign-off run folder NAME-WORKLOAD")
    one.add_argument("--rail", required=True, choices=["VDD", "VSS"])
    one.add_argument("--supply", type=float, required=True, help="nominal VDD in volts")
    one.add_argument("--limit", type=float, required=True, help="drop limit in percent of the supply")
    one.add_argument("--def", dest="def_file", required=True)
    one.add_argument("--lef", nargs="+", required=True, help="LEF of every macro master")
    one.add_argument("--sources", help="feed points, in the sign-off configuration's TOML")
    one.add_argument("--png", required=True)
    one.add_argument("--text", required=True)

    many = commands.add_parser("table", help="summary of several maps")
    many.add_argument("texts", nargs="+")

    args = parser.parse_args()
    try:
        return draw(args) if args.command == "draw" else table(args)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"ir map  FAIL  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
