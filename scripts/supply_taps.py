import argparse
import pathlib
import re
import sys

NETS = ("VDD", "VSS")


def fingers(def_path, layer):
    """Die height, and the centre x in um of each vertical supply stripe on layer, by net."""
    text = def_path.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        raise ValueError(f"{def_path}: no DIEAREA")
    start = text.find("\nSPECIALNETS")
    end = text.find("\nEND SPECIALNETS")
    if start < 0 or end < 0:
        raise ValueError(f"{def_path}: no SPECIALNETS section")
    found = {net: [] for net in NETS}
    net = None
    for line in text[start:end].splitlines():
        head = re.match(r"^\s*- (\S+)", line)
        if head:
            net = head.group(1)
            continue
        stripe = re.match(rf"^\s*(?:\+ ROUTED|NEW) {layer} \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if stripe and net in found:
            x1, y1, x2, y2 = (int(value) / units for value in stripe.groups())
            if x1 != x2:
                raise ValueError(f"{def_path}: {net} stripe on {layer} at y {y1} is not vertical")
            found[net].append(x1)
    for net in NETS:
        if not found[net]:
            raise ValueError(f"{def_path}: no {layer} stripes of {net}")
    return (int(die.group(4)) - int(die.group(2))) / units, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("pitch", type=float, help="distance between taps along a finger, um")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--config", default="signoff/sagaing_cabac.toml")
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    # Rows of taps across every finger, VDD from half a pitch and VSS from 0.5 um above the
    # south edge, as the parent's alternating straps would cross them.
    height, stripes = fingers(args.def_file, args.layer)
    lines = ['name = "sagaing_cabac"', f'include = "{args.config}"', "", "[power]"]
    counts = []
    for net, first in zip(NETS, (args.pitch / 2, 0.5)):
        rows = []
        while first + len(rows) * args.pitch <= height:
            rows.append(first + len(rows) * args.pitch)
        points = [f'["{args.layer}", {x:.3f}, {y:.3f}]' for y in rows for x in sorted(stripes[net])]
        counts.append(f"{net} {len(points)}")
        lines.append(f"sources.{net} = [{', '.join(points)}]")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"Supply taps every {args.pitch} um: {', '.join(counts)} points, {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
