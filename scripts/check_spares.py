#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import sys

SPARE = re.compile(r"^spare_(c\d{2}_\d{2})_(\w+)$")
TIE_NET = re.compile(r"^spare_(c\d{2}_\d{2})_tie_(lo|hi)$")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACE = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")

# TARGETS
# The share of spares among the placed cells, the straight-line distance from any placed cell to
# the centre of its nearest cluster, and the points of utilization that the spares add.
SHARE_RANGE = (1.5, 3.0)        # percent of the placed cells
DISTANCE_LIMIT = 11.0           # um
UTILIZATION_RISE = 3.0          # points
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_def(path):
    units = 1000
    components = {}
    nets = {}
    section = None
    text = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            text += line
            if not line.rstrip().endswith(";"):
                continue
            statement = " ".join(text.split())
            text = ""
            words = statement.split()
            if section == "components":
                match = PLACE.search(statement)
                place = (int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
                components[words[1]] = (words[2], place)
            else:
                nets[words[1]] = statement
    return units, components, nets


def read_sizes(folder):
    sizes = {}
    for lef in sorted(pathlib.Path(folder).glob("*.lef")):
        master = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def verdict(passed):
    return "PASS" if passed else "FAIL"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="final DEF of the release")
    parser.add_argument("spares", help="final DEF of the spare layout")
    parser.add_argument("--lef-dir", required=True, help="folder of the cells' and macros' LEF")
    args = parser.parse_args()

    units, start_components, start_nets = read_def(args.start)
    spare_units, components, nets = read_def(args.spares)
    sizes = read_sizes(args.lef_dir)
    failed = False
    if units != spare_units or not start_components or not components or not nets:
        print("Spare check: the DEFs could not be read alike FAIL")
        return 1

    # SPARES BY KIND
    spares = {name: value for name, value in components.items() if name.startswith("spare_")}
    placed_cells = [name for name, (master, place) in components.items()
                    if not FILL.match(master) and not name.startswith("spare_") and master in sizes
                    and not master.startswith("fakeram")]
    kinds = {}
    clusters = {}
    for name, (master, place) in sorted(spares.items()):
        match = SPARE.match(name)
        if not match or place is None:
            print(f"Spare check: {name} is misnamed or not placed FAIL")
            return 1
        kinds.setdefault(match.group(2), []).append(master)
        width, height = sizes[master]
        centre = (place[0] / units + width / 2, place[1] / units + height / 2)
        clusters.setdefault(match.group(1), []).append(centre)
    share = 100.0 * len(spares) / len(placed_cells)
    passed = SHARE_RANGE[0] <= share <= SHARE_RANGE[1] and len(spares) > 0
    failed |= not passed
    print(f"Spares: {len(spares)} in {len(clusters)} clusters, {share:.2f}% of {len(placed_cells)} placed cells, "
          f"target {SHARE_RANGE[0]}% to {SHARE_RANGE[1]}% {verdict(passed)}")
    for kind in sorted(kinds):
        print(f"  {kind}: {len(kinds[kind])} ({kinds[kind][0]})")

    # TIES
    # Every spare input sits on its own cluster's tie net, and no spare output drives a net.
    ties = {name: PIN.findall(text.split("+", 1)[0]) for name, text in nets.items() if TIE_NET.match(name)}
    tied = {}
    for net, pins in ties.items():
        for instance, pin in pins:
            tied[(instance, pin)] = net
    faults = []
    for net, text in nets.items():
        if TIE_NET.match(net):
            continue
        for instance, pin in PIN.findall(text.split("+", 1)[0]):
            if instance.startswith("spare_"):
                faults.append(f"{instance}/{pin} is on {net}")
    for net, pins in ties.items():
        cluster = TIE_NET.match(net).group(1)
        drivers = [instance for instance, pin in pins if instance == f"spare_{cluster}_tie{TIE_NET.match(net).group(2)}"]
        strangers = [instance for instance, pin in pins if SPARE.match(instance) is None
                     or SPARE.match(instance).group(1) != cluster]
        if len(drivers) != 1 or strangers:
            faults.append(f"{net} has {len(drivers)} drivers and pins of other cells {strangers[:3]}")
    inputs = {"inv1": 1, "inv2": 1, "buf2": 1, "buf4": 1, "nand2": 2, "nor2": 2, "nand3": 3, "aoi21": 3,
              "oai21": 3, "aoi22": 4, "oai22": 4, "xor2": 2, "xnor2": 2, "dff": 4}
    for name in spares:
        kind = SPARE.match(name).group(2)
        count = sum(1 for instance, pin in tied if instance == name)
        expected = 1 if kind.startswith("tie") else inputs.get(kind)
        if expected is None or count != expected:
            faults.append(f"{name} has {count} pins on its tie nets, {expected} expected")
    for fault in faults[:20]:
        print(f"  {fault}")
    failed |= bool(faults)
    print(f"Spare ties: {len(ties)} tie nets, {len(tied)} pins, every input tied and every output open, "
          f"{len(faults)} faults {verdict(not faults)}")

    # DISTANCE
    centres = {cluster: (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
               for cluster, points in clusters.items()}
    worst = (0.0, None, None)
    for name in placed_cells:
        master, place = components[name]
        width, height = sizes[master]
        x = place[0] / units + width / 2
        y = place[1] / units + height / 2
        nearest = min(((x - cx) ** 2 + (y - cy) ** 2, cluster) for cluster, (cx, cy) in centres.items())
        if nearest[0] > worst[0]:
            worst = (nearest[0], name, nearest[1])
    distance = math.sqrt(worst[0])
    passed = distance <= DISTANCE_LIMIT
    failed |= not passed
    print(f"Spare distance: {distance:.2f} um from {worst[1]} to cluster {worst[2]}, the largest over "
          f"{len(placed_cells)} placed cells, target {DISTANCE_LIMIT} um {verdict(passed)}")

    # UTILIZATION
    def used_area(component_set):
        area = 0.0
        for master, place in component_set.values():
            if FILL.match(master) or master not in sizes:
                continue
            area += sizes[master][0] * sizes[master][1]
        return area

    core = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", pathlib.Path(args.spares).read_text()[:20000])
    die = (int(core.group(3)) - int(core.group(1))) * (int(core.group(4)) - int(core.group(2))) / units ** 2
    before = 100.0 * used_area(start_components) / die
    after = 100.0 * used_area(components) / die
    passed = after - before <= UTILIZATION_RISE
    failed |= not passed
    print(f"Spare utilization: {after:.2f}% with spares, {before:.2f}% without, {after - before:.2f} points "
          f"added, target at most {UTILIZATION_RISE} {verdict(passed)}")

    # WHAT THE ECO CHANGED
    # Released cells keep master, place and orientation; only fillers and decaps may go, and only
    # spares and new fillers come in. Released nets keep their wiring exactly.
    moved = [name for name, value in start_components.items() if name in components and components[name] != value]
    removed = [name for name in start_components if name not in components]
    removed_cells = [name for name in removed if not FILL.match(start_components[name][0])]
    added = [name for name in components if name not in start_components]
    strangers = [name for name in added if not name.startswith(("spare_", "SPAREFILL_"))]
    rerouted = [name for name, text in start_nets.items() if name in nets and nets[name] != text]
    lost = [name for name in start_nets if name not in nets]
    new_nets = [name for name in nets if name not in start_nets]
    other_nets = [name for name in new_nets if not TIE_NET.match(name)]
    problems = moved + removed_cells + strangers + rerouted + lost + other_nets
    for name in problems[:20]:
        print(f"  changed: {name}")
    failed |= bool(problems)
    print(f"Spare ECO: {len(moved)} released cells moved, {len(removed_cells)} removed, "
          f"{len(removed) - len(removed_cells)} fillers and decaps gave way, {len(added)} cells added "
          f"({len(strangers)} neither spares nor fillers); {len(rerouted)} released nets rerouted, "
          f"{len(lost)} lost, {len(new_nets)} tie nets routed ({len(other_nets)} other new nets) "
          f"{verdict(not problems)}")

    print(f"SPARE CHECK {verdict(not failed)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
