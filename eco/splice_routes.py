#!/usr/bin/env python3
import argparse
import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def net_statements(path):
    """Net name to (first line index, last line index) in the NETS section, and the lines."""
    with open(path) as handle:
        lines = handle.readlines()
    statements = {}
    inside = False
    name = None
    for index, line in enumerate(lines):
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
            continue
        if text.startswith("END NETS"):
            break
        if not inside:
            continue
        if text.startswith("- "):
            name = text.split()[1]
            start = index
        if name is not None and text.endswith(";"):
            statements[name] = (start, index)
            name = None
    return statements, lines


def pins(text):
    head = text.split("+", 1)[0]
    return sorted(PIN.findall(head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF with every other net's wiring")
    parser.add_argument("scratch", help="DEF of the session that routed the nets")
    parser.add_argument("nets", help="file of the routed nets' names, one a line")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    base, base_lines = net_statements(args.base)
    scratch, scratch_lines = net_statements(args.scratch)

    faults = []
    replacements = {}
    for name in names:
        if name not in base:
            faults.append(f"{name}: not a net of {args.base}")
            continue
        if name not in scratch:
            faults.append(f"{name}: not routed in {args.scratch}")
            continue
        start, end = scratch[name]
        text = "".join(scratch_lines[start:end + 1])
        base_start, base_end = base[name]
        if pins(text) != pins("".join(base_lines[base_start:base_end + 1])):
            faults.append(f"{name}: other pins in {args.scratch}")
        if "+ ROUTED" not in text:
            faults.append(f"{name}: no wiring in {args.scratch}")
        replacements[base_start] = (base_end, scratch_lines[start:end + 1])
    if faults:
        for fault in faults:
            print(fault)
        print(f"Splice: {len(faults)} faults FAIL")
        return 1

    with open(args.output, "w") as handle:
        index = 0
        while index < len(base_lines):
            if index in replacements:
                end, lines = replacements[index]
                handle.writelines(lines)
                index = end + 1
            else:
                handle.write(base_lines[index])
                index += 1
    print(f"Splice: wiring of {len(names)} nets taken from {args.scratch} into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
