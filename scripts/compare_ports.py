#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
DESIGN = "sagaing_cabac"


def input_holds(path):
    """Least hold slack of each input port in ps, from the timing of record."""
    holds = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("input port"):
        raise ValueError(f"{path}: not a port hold report")
    for line in lines[1:]:
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}: unread line {line!r}")
        holds[words[0]] = float(words[1])
    if not holds:
        raise ValueError(f"{path}: no port")
    return holds


def output_delays(path, kind="rising_edge", tables=r"cell_(?:rise|fall)"):
    """Least and largest value of each pin's arcs of one kind in ps, from a timing model: the
    clock-to-output delay by default, or an input's setup or hold constraint."""
    text = path.read_text()
    wanted = kind
    scale = 1000.0 if re.search(r'time_unit\s*:\s*"1ns"', text) else 1.0
    delays = {}
    pins = list(re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M))
    for index, pin in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(text)
        for arc in re.split(r"\btiming\(\)\s*\{", text[pin.end():end])[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            if not kind or kind.group(1) != wanted:
                continue
            found = re.findall(tables + r"\([^)]*\)\s*\{[^}]*?values\(([^;]*)\);", arc)
            values = [scale * float(value) for table in found
                      for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", table)]
            if not values:
                raise ValueError(f"{path}: arc of {pin.group(1)} has no delay table")
            low, high = delays.get(pin.group(1), (min(values), max(values)))
            delays[pin.group(1)] = (min(low, min(values)), max(high, max(values)))
    if not delays:
        raise ValueError(f"{path}: no {wanted} arc")
    return delays


def insertion(path):
    """Mean arrival and the least and largest latency of each clock in ps."""
    figures = {}
    text = path.read_text()
    for clock, value in re.findall(r"^Mean clock arrival: (\S+) ([-\d.]+) ps", text, re.M):
        figures[f"{clock} mean"] = float(value)
    for block in re.split(r"^Clock ", text, flags=re.M)[1:]:
        clock = block.split()[0]
        for edge, low, high in re.findall(r"^(rise|fall) -> \w+.*?^\s*([-\d.]+)\s+([-\d.]+) latency", block, re.M | re.S):
            figures[f"{clock} {edge} least"] = float(low)
            figures[f"{clock} {edge} largest"] = float(high)
    if not figures:
        raise ValueError(f"{path}: no insertion delay")
    return figures


def compare(name, before, after, limit, unit="ps"):
    """Prints the largest move and each one over the limit; returns the count over it."""
    missing = sorted(set(before) ^ set(after))
    if missing:
        print(f"{name}: {len(missing)} items in one build only, first {missing[0]} FAIL")
        return 1
    if isinstance(next(iter(before.values())), tuple):
        moves = {key: max((a - b for a, b in zip(after[key], before[key])), key=abs) for key in before}
    else:
        moves = {key: after[key] - before[key] for key in before}
    worst = max(moves, key=lambda key: abs(moves[key]))
    over = [key for key in moves if abs(moves[key]) > limit]
    for key in sorted(over)[:10]:
        print(f"  {name}: {key} moved {moves[key]:+.2f} {unit}")
    print(f"{name}: {len(moves)} compared, largest move {moves[worst]:+.2f} {unit} ({worst}), "
          f"{len(over)} over {limit} {unit} {'FAIL' if over else 'PASS'}")
    return len(over)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release", help="build folder of the release")
    parser.add_argument("other", help="build folder of the layout that must drop into its place")
    parser.add_argument("--limit", type=float, default=1.0, help="ps")
    args = parser.parse_args()
    release = pathlib.Path(args.release)
    other = pathlib.Path(args.other)

    failures = 0
    try:
        for mode in MODES:
            report = f"reports/final_port_hold_{mode}_FF.rpt"
            failures += compare(f"input hold {mode} FF", input_holds(release / report),
                                input_holds(other / report), args.limit)
            for corner in CORNERS:
                view = f"views/{DESIGN}_{mode}_{corner}.lib"
                failures += compare(f"clock to output {mode} {corner}", output_delays(release / view),
                                    output_delays(other / view), args.limit)
                for kind in ("setup_rising", "hold_rising"):
                    before = output_delays(release / view, kind, r"(?:rise|fall)_constraint")
                    after = output_delays(other / view, kind, r"(?:rise|fall)_constraint")
                    failures += compare(f"input {kind.split('_')[0]} arc {mode} {corner}", before, after, args.limit)
                latency = f"views/{DESIGN}_{mode}_{corner}_latency.rpt"
                failures += compare(f"insertion delay {mode} {corner}", insertion(release / latency),
                                    insertion(other / latency), args.limit)
    except (OSError, ValueError) as error:
        print(f"Port comparison: {error} FAIL")
        return 1
    print(f"PORT COMPARISON {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
