#!/usr/bin/env python3
"""Summarize the worst-path reports of the final timing as a reStructuredText table."""
import re
import sys

HEADER = re.compile(r"^Group: (.+), (setup|hold) at corner (\w+)$")
ROW = re.compile(r"^\s*(?:(\d+)\s+)?(?:([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)(?:\s+\((\S+)\))?$")


def parse(path):
    paths = []
    group = None
    current = None
    for line in open(path):
        line = line.rstrip("\n")
        match = HEADER.match(line)
        if match:
            group = match.groups()
            continue
        if line.startswith("Startpoint: "):
            current = {"group": group, "start": line.split()[1], "cells": 0, "cell": 0.0, "wire": 0.0,
                       "in_data": False, "done": False}
            paths.append(current)
            continue
        if current is None or current["done"]:
            continue
        if line.startswith("Endpoint: "):
            current["end"] = line.split()[1]
        elif line.startswith("Path Group: "):
            current["clock"] = line.split(": ", 1)[1]
        elif "data arrival time" in line:
            current["in_data"] = False
            current["done_data"] = True
        elif line.strip().endswith("slack (MET)") or line.strip().endswith("slack (VIOLATED)"):
            current["slack"] = float(line.split()[0])
            current["done"] = True
        elif not current.get("done_data"):
            row = ROW.match(line)
            if not row:
                continue
            fanout, cap, slew, delay, time, edge, pin, master = row.groups()
            if pin == current["start"] or pin.startswith(current["start"] + "/"):
                current["in_data"] = True
            if not current["in_data"] or master == "in":
                continue
            delay = float(delay)
            if cap is None:
                current["wire"] += delay
            else:
                current["cell"] += delay
                if master is not None:
                    current["cells"] += 1
    for found in paths:
        if "slack" not in found or "end" not in found:
            sys.exit(f"{path}: a path from {found['start']} has no endpoint or slack")
    return paths


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: path_table.py REPORT [REPORT ...]")
    rows = []
    for report in sys.argv[1:]:
        for found in parse(report):
            title, side, corner = found["group"]
            rows.append([f"{title} ({side}, {corner}, {found['clock']})", found["start"], found["end"],
                         f"{found['slack']:.1f}", str(found["cells"]), f"{found['cell']:.1f}", f"{found['wire']:.1f}"])
    if not rows:
        sys.exit("no paths found")
    heads = ["Group", "Startpoint", "Endpoint", "Slack (ps)", "Cells", "Cell delay (ps)", "Wire delay (ps)"]
    print(".. list-table::\n   :header-rows: 1\n")
    for row in [heads] + rows:
        print("   * - " + row[0])
        for cell in row[1:]:
            print("     - " + cell.replace("*", "\\*"))


if __name__ == "__main__":
    main()
