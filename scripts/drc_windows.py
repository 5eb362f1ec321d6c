"""Which windows of the die each drc sample checked, and whether every macro, every macro's pin
edge and every die edge with pins lay in one of them. Writes reStructuredText for a run record.

Usage: drc_windows.py FINAL.DEF LEF_DIR [--nets=FILE] NAME=SIGNOFF_OUT/drc [NAME=... ...]
With --nets, every window that a wire of a listed net crosses must also have been checked.
Needs the klayout Python module."""
import glob
import os
import re
import statistics
import sys

import klayout.db as db

COLUMNS, ROWS = 17, 12
MACROS = ("fakeram7_128x64", "fakeram7_64x28")


def sample_windows(folder, width, height):
    """Window of each clipped GDS of a sample, as (column, row) from the centre of its clipped layers."""
    files = glob.glob(os.path.join(folder, "window*.gds"))
    if not files:
        sys.exit(f"{folder}: no window GDS")
    found = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        xs, ys = [], []
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if box.empty() or box.width() > 2 * width or box.height() > 2 * height:
                continue
            xs.append(box.center().x)
            ys.append(box.center().y)
        if not xs:
            sys.exit(f"{path}: no clipped layer")
        found.add((int(statistics.median(xs) // width), int(statistics.median(ys) // height)))
    return found


def windows_over(box, width, height):
    x1, y1, x2, y2 = box
    return {(c, r) for c in range(COLUMNS) for r in range(ROWS)
            if c * width < x2 and x1 < (c + 1) * width and r * height < y2 and y1 < (r + 1) * height}


def layout_objects(def_path, lef_dir):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x1, y1, x2, y2 = (int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    die = (x2 - x1, y2 - y1)
    sizes, pin_boxes = {}, {}
    for name in MACROS:
        lef = open(os.path.join(lef_dir, name + ".lef")).read()
        sizes[name] = tuple(map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef).groups()))
        rects = []
        for pin in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", lef, re.S):
            if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                continue
            rects += [tuple(map(float, r.groups())) for r in re.finditer(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin.group(2))]
        pin_boxes[name] = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
    macros, pins = {}, {}
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(fakeram7_\w+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components):
        inst, master, x, y, orient = match.groups()
        w, h = sizes[master]
        x, y = int(x) / units, int(y) / units
        px1, py1, px2, py2 = pin_boxes[master]
        if orient == "FN":
            px1, px2 = w - px2, w - px1
        elif orient != "N":
            sys.exit(f"{inst}: orientation {orient} is not handled")
        macros[inst] = (x, y, x + w, y + h)
        pins[inst] = (x + px1, y + py1, x + px2, y + py2)
    if not macros:
        sys.exit(f"{def_path}: no macro")
    width, height = die[0] / COLUMNS, die[1] / ROWS
    edges = {}
    block_pins = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block_pins):
        x, y = int(match.group(1)) / units, int(match.group(2)) / units
        edge = min((x, "west"), (die[0] - x, "east"), (y, "south"), (die[1] - y, "north"))[1]
        edges.setdefault(edge, set()).add((min(int(x // width), COLUMNS - 1), min(int(y // height), ROWS - 1)))
    return die, macros, pins, edges


def net_windows(def_path, names, width, height):
    """Windows that the routed wires of the named nets cross, from each path's points."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    found = {}
    for statement in nets.split(";"):
        words = statement.split()
        if len(words) < 2 or words[1] not in names:
            continue
        windows = set()
        for path in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            x = y = None
            points = []
            for px, py in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", path.split("RECT")[0]):
                x = int(px) if px != "*" else x
                y = int(py) if py != "*" else y
                points.append((x / units, y / units))
            for (x1, y1), (x2, y2) in zip(points, points[1:] or points):
                windows |= windows_over((min(x1, x2), min(y1, y2), max(x1, x2) + 1e-3, max(y1, y2) + 1e-3), width, height)
        found[words[1]] = windows
    missing = sorted(set(names) - set(found))
    if missing or not all(found.values()):
        sys.exit(f"{def_path}: no wiring for {', '.join(missing or [name for name in found if not found[name]])}")
    return found


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_path, lef_dir, *samples = sys.argv[1:]
    net_file = None
    if samples and samples[0].startswith("--nets="):
        net_file = samples.pop(0).split("=", 1)[1]
    die, macros, pins, edges = layout_objects(def_path, lef_dir)
    width, height = die[0] / COLUMNS, die[1] / ROWS
    union = set()
    print(".. list-table::\n   :header-rows: 1\n   :widths: 12 8 8 72\n")
    print("   * - Sample\n     - Windows\n     - New\n     - Windows checked (column.row, from the south-west)")
    for sample in samples:
        name, folder = sample.split("=", 1)
        seen = sample_windows(folder, width, height)
        print(f"   * - {name}\n     - {len(seen)}\n     - {len(seen - union)}\n     - "
              + " ".join(f"{c}.{r}" for c, r in sorted(seen)))
        union |= seen
    print(f"   * - union\n     - {len(union)} of {COLUMNS * ROWS}\n     -\n     -\n")
    missing = []
    print(".. list-table::\n   :header-rows: 1\n   :widths: 46 27 27\n")
    print("   * - Object\n     - Windows checked\n     - Pin edge windows checked")
    for inst in sorted(macros):
        over, pin = windows_over(macros[inst], width, height), windows_over(pins[inst], width, height)
        print(f"   * - macro ``{inst}``\n     - {len(over & union)} of {len(over)}\n     - {len(pin & union)} of {len(pin)}")
        if not over & union or not pin & union:
            missing.append(inst)
    for edge in sorted(edges):
        print(f"   * - die edge {edge}, windows with pins\n     - {len(edges[edge] & union)} of {len(edges[edge])}\n     -")
        if not edges[edge] & union:
            missing.append(f"{edge} pin edge")
    if net_file:
        names = [line.strip() for line in open(net_file) if line.strip()]
        wires = net_windows(def_path, names, width, height)
        for name in sorted(wires):
            print(f"   * - net ``{name}``\n     - {len(wires[name] & union)} of {len(wires[name])}\n     -")
            if wires[name] - union:
                missing.append(f"net {name}")
    print("\n::\n")
    for row in range(ROWS - 1, -1, -1):
        print("   " + " ".join("#" if (c, row) in union else "." for c in range(COLUMNS)))
    print("\n" + ("Not covered: " + ", ".join(missing) if missing else "Every macro, macro pin edge and die pin edge lay in a checked window."))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
