import argparse
import csv
import decimal
import pathlib
import re
import sys

CORNERS = ("SS", "TT", "FF")      # slowest first
MODES = ("func", "shift")
CLOCKS = ("core_clk", "ring_clk")
SPARE_NAME = re.compile(r"^spare_(c\d{2}_\d{2})_(\w+)$", re.ASCII)
SPARE_COLUMNS = ["instance", "master", "x_um", "y_um", "orientation", "cluster"]


def clock_to_output(path):
    """Largest clock-to-output delay of each output pin, from the rising_edge arcs."""
    text = path.read_text()
    delays = {}
    pins = list(re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M))
    for index, pin in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(text)
        body = text[pin.end():end]
        for arc in re.split(r"\btiming\(\)\s*\{", body)[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            if not kind:
                raise ValueError(f"{path}: arc of pin {pin.group(1)} has no timing_type")
            if kind.group(1) != "rising_edge":
                continue
            tables = re.findall(r"cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\(([^;]*)\);", arc)
            if not tables:
                raise ValueError(f"{path}: clock-to-output arc of pin {pin.group(1)} has no delay table")
            values = [float(value) for table in tables for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", table)]
            delays[pin.group(1)] = max(delays.get(pin.group(1), 0.0), max(values))
    if not delays:
        raise ValueError(f"{path}: no clock-to-output arc found")
    return delays


def reserved_tracks(def_path, layer, period):
    """Centres in um of the reserved tracks, the first of each group of period."""
    text = def_path.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    match = re.search(rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {layer} ;", text, re.M)
    if not match:
        raise ValueError(f"{def_path}: no vertical {layer} tracks")
    start, count, step = (int(value) for value in match.groups())
    return [(start + index * step) / units for index in range(0, count, period)]


def blockages(lef_text, layer):
    obs = lef_text[lef_text.index("\n  OBS\n"):]
    match = re.search(rf"\n    LAYER {layer} ;\n((?:\s*RECT[^;]*;\n)+)", obs)
    if not match:
        raise ValueError(f"abstract has no {layer} blockage")
    return [tuple(float(value) for value in rect.split()) for rect in re.findall(r"RECT\s+([^;]*);", match.group(1))]


def abstract_pins(lef_text):
    """Each pin's direction, use and shapes (layer and rectangle), and the block's size."""
    size = re.search(r"^  SIZE ([\d.]+) BY ([\d.]+) ;", lef_text, re.M)
    if not size:
        raise ValueError("abstract has no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", lef_text, re.M | re.S):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                if layer is None:
                    raise ValueError(f"pin {match.group(1)}: RECT before any LAYER")
                shapes.append((layer, tuple(float(value) for value in line[5:].rstrip(" ;").split())))
        kind = tuple(re.findall(r"^\s*(?:DIRECTION|USE) (\w+) ;", match.group(2), re.M))
        pins[match.group(1)] = (kind, sorted(shapes))
    if not pins:
        raise ValueError("abstract has no PIN")
    return size.groups(), pins


def compare_abstracts(lef_text, other_text, tracks, other_tracks, rects, other_rects, wire_half):
    """Differences between this grade's abstract and another's: size, pins and reserved tracks."""
    differences = []
    size, pins = abstract_pins(lef_text)
    other_size, other_pins = abstract_pins(other_text)
    if size != other_size:
        differences.append(f"size {' x '.join(size)} against {' x '.join(other_size)}")
    for name in sorted(set(pins) | set(other_pins)):
        if name not in pins or name not in other_pins:
            differences.append(f"pin {name} only in {'this' if name in pins else 'the other'} abstract")
        elif pins[name] != other_pins[name]:
            shapes = ", ".join(f"{layer} {' '.join(f'{v:g}' for v in rect)}" for layer, rect in pins[name][1][:2])
            other = ", ".join(f"{layer} {' '.join(f'{v:g}' for v in rect)}" for layer, rect in other_pins[name][1][:2])
            differences.append(f"pin {name}: {' '.join(pins[name][0])} {shapes} against {' '.join(other_pins[name][0])} {other}")
    if tracks != other_tracks:
        differences.append(f"reserved tracks: {len(tracks)} from x {tracks[0]:.3f} against {len(other_tracks)} from x {other_tracks[0]:.3f} um")
    for track in tracks:
        for name, blockage in (("this", rects), ("the other", other_rects)):
            if any(x1 < track + wire_half and x2 > track - wire_half for x1, _, x2, _ in blockage):
                differences.append(f"reserved track at x {track:.3f} um under a blockage in {name} abstract")
    return len(pins), differences


def def_spares(def_path):
    """Master, placement, origin in um and orientation of each spare_ component."""
    text = def_path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ValueError(f"{def_path}: no UNITS DISTANCE MICRONS")
    units = int(units.group(1))
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{def_path}: no COMPONENTS section")
    body = re.sub(r'"(?:[^"\\]|\\.)*"', '""', section.group(2))
    body = re.sub(r"(?m)(^|\s)#.*$", r"\1", body)
    statements = [statement.split() for statement in body.split(";")]
    if statements[-1]:
        raise ValueError(f"{def_path}: COMPONENTS ends inside a statement")
    statements = statements[:-1]
    if len(statements) != int(section.group(1)):
        raise ValueError(f"{def_path}: COMPONENTS declares {section.group(1)} components and holds {len(statements)}")
    spares = {}
    for words in statements:
        if len(words) < 3 or words[0] != "-":
            raise ValueError(f"{def_path}: component not understood: {' '.join(words[:8])}")
        if not words[1].startswith("spare_"):
            continue
        if words[1] in spares:
            spares[words[1]] = (words[2], "placed twice", None, None, None)
            continue
        line = " ".join(words[2:])
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (F?[NSEW])\b", line)
        if placed:
            x, y = (decimal.Decimal(value) / units for value in placed.group(1, 2))
            spares[words[1]] = (words[2], "placed", x, y, placed.group(3))
        else:
            spares[words[1]] = (words[2], "not PLACED or FIXED", None, None, None)
    return spares


def compare_spares(map_path, def_path):
    """Differences between the spare map and the spare_ components of the DEF."""
    differences = []
    lines = map_path.read_text().splitlines()
    if not lines or not lines[0].startswith("# generated by "):
        differences.append(f"{map_path} does not begin with its generated-by line")
    rows = list(csv.reader(lines[1:]))
    if not rows or rows[0] != SPARE_COLUMNS:
        differences.append(f"{map_path} has no header {','.join(SPARE_COLUMNS)}")
        return 0, 0, differences
    spares = def_spares(def_path)
    mapped = {}
    for number, row in enumerate(rows[1:], 3):
        if len(row) != len(SPARE_COLUMNS):
            differences.append(f"line {number} of the map has {len(row)} columns: {','.join(row)}")
            continue
        name, master, x, y, orientation, cluster = row
        if name in mapped:
            differences.append(f"{name} is in the map twice")
            continue
        mapped[name] = row
        match = SPARE_NAME.match(name)
        if not match:
            differences.append(f"{name} does not follow spare_cCC_RR_kind")
        elif cluster != match.group(1):
            differences.append(f"{name} is in cluster {match.group(1)} by its name and {cluster} in the map")
        if name not in spares:
            differences.append(f"{name} ({master}) is in the map, not in {def_path}")
            continue
        def_master, status, def_x, def_y, def_orientation = spares[name]
        if def_x is None:
            differences.append(f"{name} is {status} in {def_path}")
            continue
        if master != def_master:
            differences.append(f"{name} is {master} in the map and {def_master} in {def_path}")
        try:
            # The map gives microns to 3 decimals, so it may differ from the DEF by half of the last digit.
            offsets = [abs(decimal.Decimal(value) - exact) for value, exact in ((x, def_x), (y, def_y))]
            moved = any(offset > decimal.Decimal("0.0005") for offset in offsets) \
                or not all(re.fullmatch(r"-?\d+\.\d{3}", value) for value in (x, y))
        except decimal.InvalidOperation:
            moved = True
        if moved or orientation != def_orientation:
            differences.append(f"{name} at ({x}, {y}) {orientation} in the map and "
                               f"({def_x:.3f}, {def_y:.3f}) {def_orientation} in {def_path}")
    for name in sorted(set(spares) - set(mapped)):
        differences.append(f"{name} ({spares[name][0]}) is in {def_path}, not in the map")
    if not spares:
        differences.append(f"no component of {def_path} starts with spare_")
    clusters = {match.group(1) for match in map(SPARE_NAME.match, spares) if match}
    return len(spares), len(clusters), differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=pathlib.Path)
    parser.add_argument("design")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
    parser.add_argument("--ports", type=pathlib.Path, required=True, help="the netlist, for the port list")
    parser.add_argument("--reserved-layer", default="M7")
    parser.add_argument("--reserved-period", type=int, default=3)
    parser.add_argument("--wire-half", type=float, default=0.016, help="half the reserved layer's wire width, um")
    parser.add_argument("--compare", nargs=2, type=pathlib.Path, metavar=("LEF", "DEF"),
                        help="the other grade's abstract and final DEF, which must agree pin for pin")
    parser.add_argument("--spares", type=pathlib.Path, metavar="CSV", help="the spare map, compared with --def")
    args = parser.parse_args()
    faults = []

    # FILES
    names = [f"{args.design}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    names += [f"{args.design}_{mode}_{corner}_latency.rpt" for mode in MODES for corner in CORNERS]
    names += [f"{args.design}_{mode}.sdc" for mode in MODES]
    names += [f"{args.design}.{suffix}" for suffix in ("lef", "v", "spef", "gds")]
    names += [f"{args.design}_audit.rpt", f"{args.design}_registers.csv"]
    for name in names:
        path = args.views / name
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"{name} is missing or empty")
    if faults:
        print("\n".join(faults) + "\nVIEWS FAIL")
        return 1

    # CORNER ORDER
    # A model written with another corner loaded takes that corner's delays, so every output
    # must be slower at SS than at TT, and at TT than at FF.
    for mode in MODES:
        delays = {corner: clock_to_output(args.views / f"{args.design}_{mode}_{corner}.lib") for corner in CORNERS}
        pins = set(delays["SS"])
        for corner in CORNERS[1:]:
            if set(delays[corner]) != pins:
                faults.append(f"{mode}: {corner} has clock-to-output arcs on other pins than SS")
        out_of_order = [pin for pin in sorted(pins) if not all(
            delays[slow].get(pin, 0) > delays[fast].get(pin, 0) for slow, fast in zip(CORNERS, CORNERS[1:]))]
        worst = {corner: max(delays[corner].values()) for corner in CORNERS}
        print(f"Timing views {mode}: {len(pins)} outputs, largest clock-to-output "
              + ", ".join(f"{corner} {worst[corner]:.1f} ps" for corner in CORNERS)
              + f", {len(out_of_order)} outputs out of corner order")
        if out_of_order:
            faults.append(f"{mode}: clock-to-output not slower at SS than TT than FF on {', '.join(out_of_order[:5])}")

    # CLOCK INSERTION DELAY
    # The parent balances its tree to these, so they must fall from SS to TT to FF as well.
    for mode in MODES:
        means = {}
        for corner in CORNERS:
            text = (args.views / f"{args.design}_{mode}_{corner}_latency.rpt").read_text()
            found = {clock: float(value) for clock, value in
                     re.findall(r"^Mean clock arrival: (\w+) (-?[\d.]+) ps, corner " + corner + "$", text, re.M)}
            if set(found) != set(CLOCKS):
                faults.append(f"{mode} {corner}: latency report has mean arrivals for {sorted(found)}, not {list(CLOCKS)}")
                continue
            means[corner] = found
        if len(means) < len(CORNERS):
            continue
        for clock in CLOCKS:
            print(f"Clock arrival {mode}: {clock} mean " + ", ".join(f"{corner} {means[corner][clock]:.1f} ps" for corner in CORNERS))
            if not all(means[slow][clock] > means[fast][clock] > 0 for slow, fast in zip(CORNERS, CORNERS[1:])):
                faults.append(f"{mode}: mean arrival of {clock} not larger at SS than TT than FF")

    # ABSTRACT
    lef = (args.views / f"{args.design}.lef").read_text()
    lef_pins = set(re.findall(r"^  PIN (\S+)", lef, re.M))
    ports = set()
    for match in re.finditer(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", args.ports.read_text(), re.M):
        for name in (name.strip() for name in match.group(3).split(",")):
            if match.group(1) is None:
                ports.add(name)
            else:
                high, low = int(match.group(1)), int(match.group(2))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
    missing = sorted(ports - lef_pins)
    extra = sorted(lef_pins - ports - {"VDD", "VSS"})
    supplies = sorted({"VDD", "VSS"} - lef_pins)
    print(f"Abstract: {len(lef_pins)} pins, {len(ports)} ports in the netlist, {len(missing)} missing, "
          f"{len(extra)} extra, supplies missing: {', '.join(supplies) or 'none'}")
    if missing or extra or supplies:
        faults.append(f"abstract pins differ from the netlist ports: missing {missing[:5]}, extra {extra[:5]}, supplies {supplies}")

    tracks = reserved_tracks(args.def_file, args.reserved_layer, args.reserved_period)
    rects = blockages(lef, args.reserved_layer)
    covered = [track for track in tracks
               if any(x1 < track + args.wire_half and x2 > track - args.wire_half for x1, _, x2, _ in rects)]
    print(f"Abstract: {len(tracks)} reserved {args.reserved_layer} tracks, {len(covered)} under a blockage")
    if covered:
        faults.append(f"reserved {args.reserved_layer} tracks under a blockage at x {', '.join(f'{x:.3f}' for x in covered[:5])} um")

    # THE OTHER GRADE
    # Both grades drop into the same place: the same size, pins (name, direction, layer, rectangle)
    # and reserved tracks, free in both abstracts.
    if args.compare:
        other_lef, other_def = args.compare
        other_rects = blockages(other_lef.read_text(), args.reserved_layer)
        other_tracks = reserved_tracks(other_def, args.reserved_layer, args.reserved_period)
        count, differences = compare_abstracts(lef, other_lef.read_text(), tracks, other_tracks, rects, other_rects,
                                               args.wire_half)
        print(f"Other grade: {count} pins and {len(tracks)} reserved tracks compared with {other_lef}, "
              f"{len(differences)} differences")
        for difference in differences[:10]:
            print(f"Other grade: {difference}")
        if differences:
            faults.append(f"abstract differs from {other_lef} in {len(differences)} places")

    # AUDIT AND REGISTER MAP
    audit = (args.views / f"{args.design}_audit.rpt").read_text()
    counts = re.search(r"^Audit counts: trunk faults (\d+), padding faults (\d+), reserved-track faults (\d+)$", audit, re.M)
    if not counts or "AUDIT PASSED" not in audit:
        faults.append(f"{args.design}_audit.rpt holds no passing audit")
    else:
        print(f"Audit report: trunk, padding and reserved-track faults {', '.join(counts.groups())}")
    registers = (args.views / f"{args.design}_registers.csv").read_text().splitlines()
    if len(registers) < 2 or not registers[0].startswith("address,"):
        faults.append(f"{args.design}_registers.csv holds no register table")
    else:
        print(f"Register map: {len(registers) - 1} registers")

    # SPARE MAP
    # Every spare_ component of the layout, and nothing else, must be in the map as placed.
    if args.spares:
        if not args.spares.is_file() or args.spares.stat().st_size == 0:
            faults.append(f"{args.spares} is missing or empty")
        else:
            try:
                count, clusters, differences = compare_spares(args.spares, args.def_file)
            except ValueError as error:
                count, clusters, differences = 0, 0, [f"not compared: {error}"]
            print(f"Spare map: {count:,} spares in {clusters} clusters compared with {args.def_file}, "
                  f"{len(differences)} differences")
            for difference in differences:
                print(f"Spare map: {difference}")
            if differences:
                faults.append(f"{args.spares} differs from {args.def_file} in {len(differences)} places")

    print("\n".join(faults + ["VIEWS " + ("FAIL" if faults else "PASS")]))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
