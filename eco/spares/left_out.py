#!/usr/bin/env python3
import argparse
import re
import sys

SPARE = re.compile(r"^spare_(c\d{2}_\d{2})_(\w+)$")
TIE_NET = re.compile(r"^spare_(c\d{2}_\d{2})_tie_(lo|hi)$")
BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def spare_places(path):
    """Spare name to its placement origin, in microns."""
    places = {}
    units = 1000
    inside = False
    text = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            text += line
            if not line.rstrip().endswith(";"):
                continue
            words = text.split()
            text = ""
            if len(words) > 2 and words[1].startswith("spare_"):
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(words))
                places[words[1]] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="DEF of the placed spares")
    parser.add_argument("report", help="the router's violation report")
    args = parser.parse_args()

    places = spare_places(args.placed)
    with open(args.report) as handle:
        entries = handle.read().split("violation type:")[1:]
    chosen = set()
    faults = 0
    for entry in entries:
        sources = re.search(r"srcs:(.*)", entry).group(1).split()
        box = [float(value) for value in BOX.search(entry).groups()]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        names = [source.split(":", 1)[1] for source in sources]
        spares = [name for name in names if SPARE.match(name) and not TIE_NET.match(name)]
        ties = [TIE_NET.match(name).group(1) for name in names if TIE_NET.match(name)]
        if spares:
            chosen.update(spares)
            continue
        if not ties:
            print(f"violation with no spare in it: {entry.strip().splitlines()[0]} {' '.join(sources)}")
            faults += 1
            continue
        # A tie net's wire breaks a rule: the spare of that cluster nearest the marker goes.
        cluster = ties[0]
        members = [name for name in places if SPARE.match(name).group(1) == cluster
                   and not SPARE.match(name).group(2).startswith("tie")]
        if not members:
            print(f"violation on the tie net of {cluster}, which has no spare gate left")
            faults += 1
            continue
        chosen.add(min(members, key=lambda name: (places[name][0] - centre[0]) ** 2 + (places[name][1] - centre[1]) ** 2))
    for name in sorted(chosen):
        print(name)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
